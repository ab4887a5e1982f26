module fbc_deal_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   beat_lane_in,
  input  logic         beat_first_in,
  input  logic [119:0] beat_data_in,
  input  logic [3:0]   pull_in,

  output logic [3:0]   beat_lane,
  output logic         beat_first,
  output logic [119:0] beat_data,
  output logic [3:0]   pull
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lane  <= '0;
      beat_first <= 1'b0;
      pull       <= '0;
    end else begin
      beat_lane  <= beat_lane_in;
      beat_first <= beat_first_in;
      pull       <= pull_in;
    end
  end

  fbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_lane_in != 4'b0000),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    beat_data <= beat_data_in;
  end

endmodule
