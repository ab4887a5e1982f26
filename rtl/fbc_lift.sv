module fbc_lift (
  input  logic signed [9:0]  a,
  input  logic signed [9:0]  b,
  input  logic signed [9:0]  c,
  input  logic signed [9:0]  d,
  output logic signed [9:0]  ll,
  output logic signed [10:0] lh,
  output logic signed [10:0] hl,
  output logic signed [11:0] hh
);

  logic signed [10:0] h0;
  logic signed [10:0] h1;
  logic signed [10:0] sum0;
  logic signed [10:0] sum1;
  logic signed [9:0]  l0;
  logic signed [9:0]  l1;
  logic signed [10:0] low_sum;
  logic signed [11:0] high_sum;

  // b + ((a - b) >>> 1) equals (a + b) >>> 1, so each update runs beside its difference instead of after it
  assign h0   = a - b;
  assign h1   = c - d;
  assign sum0 = a + b;
  assign sum1 = c + d;
  assign l0   = sum0[10:1];
  assign l1   = sum1[10:1];

  assign lh       = l0 - l1;
  assign low_sum  = l0 + l1;
  assign ll       = low_sum[10:1];
  assign hh       = h0 - h1;
  assign high_sum = h0 + h1;
  assign hl       = high_sum[11:1];

endmodule
