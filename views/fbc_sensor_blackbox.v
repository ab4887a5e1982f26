(* blackbox *)
module fbc_sensor (
  input        clk,
  input        enable,
  input        start,
  input        channel,
  output       done,
  output [9:0] value
);
endmodule
