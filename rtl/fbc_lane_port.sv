module fbc_lane_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic [119:0] beat_data,
  input  logic         pull,
  output logic         tile_ready,
  output logic         burst_ready,

  output logic         lane_rst_n,
  output logic         lane_in_valid,
  output logic         lane_in_first,
  output logic [119:0] lane_in_data,
  output logic         lane_burst_pull,
  input  logic         lane_tile_ready,
  input  logic         lane_burst_ready
);

  logic data_clk;

  // Every lane port holds its own copy of the lane reset. The copies are
  // equal, so flat synthesis would merge them into one flop that drives all
  // four lanes across the die; keep stops that.
  (* keep *) always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rst_n <= 1'b0;
    end else begin
      lane_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_in_valid   <= 1'b0;
      lane_in_first   <= 1'b0;
      lane_burst_pull <= 1'b0;
      tile_ready      <= 1'b0;
      burst_ready     <= 1'b0;
    end else begin
      lane_in_valid   <= beat_valid;
      lane_in_first   <= beat_valid & beat_first;
      lane_burst_pull <= pull;
      tile_ready      <= lane_rst_n & lane_tile_ready;
      burst_ready     <= lane_rst_n & lane_burst_ready;
    end
  end

  fbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    lane_in_data <= beat_data;
  end

endmodule
