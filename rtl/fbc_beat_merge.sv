module fbc_beat_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         a_valid,
  input  logic [127:0] a_data,
  input  logic         b_valid,
  input  logic [127:0] b_data,

  output logic         beat_valid,
  output logic [127:0] beat_data
);

  logic data_clk;

  // every lane returns a beat a fixed number of cycles after its pull, and
  // pulls go out one per cycle, so the two sides never carry a beat together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= a_valid | b_valid;
    end
  end

  fbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (a_valid | b_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= a_valid ? a_data : b_data;
  end

endmodule
