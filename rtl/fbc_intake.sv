module fbc_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [119:0] in_data,
  input  logic         accept,
  output logic         active,
  output logic         done,
  output logic         fill_half,
  output logic         wr_en,
  output logic [6:0]   wr_addr,
  output logic [59:0]  wr_data
);

  logic         beat_valid;
  logic         beat_opens;
  logic [119:0] beat_data;
  logic         beat_clk;
  logic [4:0]   beat;
  logic [4:0]   beat_next;
  logic         opening;
  logic         take;
  logic         high_pending;

  // a first beat opens a tile as it enters the lane input register
  assign opening = in_valid && in_first && (accept || active);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_opens <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_opens <= opening;
    end
  end

  fbc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data;
  end

  assign take      = beat_valid && active;
  assign beat_next = beat_opens ? 5'd0 : beat + 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat         <= 5'd0;
      high_pending <= 1'b0;
      active       <= 1'b0;
      fill_half    <= 1'b0;
    end else begin
      high_pending <= take;
      if (take) begin
        beat <= beat_next;
      end
      if (done) begin
        active    <= 1'b0;
        fill_half <= !fill_half;
      end
      if (opening) begin
        active <= 1'b1;
      end
    end
  end

  // low half of a beat now, high half in the next cycle
  assign done    = high_pending && beat == 5'd31;
  assign wr_en   = take || high_pending;
  assign wr_addr = high_pending ? {fill_half, beat, 1'b1} : {fill_half, beat_next, 1'b0};
  assign wr_data = high_pending ? beat_data[119:60] : beat_data[59:0];

endmodule
