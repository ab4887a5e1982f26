module fbc_lane_back #(
  parameter int STREAMS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  alloc_valid,
  output logic                  alloc_take,
  input  logic [32*STREAMS-1:0] start_slopes,
  input  logic [4*STREAMS-1:0]  top_planes,
  input  logic [12:0]           rate_total,
  input  logic                  tile_slope_bank,
  input  logic                  tile_coef_bank,
  output logic                  slope_done,
  output logic                  slope_done_bank,
  output logic                  coef_done,
  output logic                  coef_done_bank,

  output logic                  slope_rd_en,
  output logic                  slope_rd_bank,
  output logic [7:0]            slope_rd_addr,
  input  logic [31:0]           slope_rd_data,
  output logic                  coef_rd_en,
  output logic                  coef_rd_bank,
  output logic [6:0]            coef_rd_addr,
  input  logic [59:0]           coef_rd_data,

  output logic                  burst_ready,
  input  logic                  burst_pull,
  output logic                  out_valid,
  output logic [127:0]          out_data,
  output logic                  out_last
);

  logic                 result_valid;
  logic                 result_ready;
  logic [4*STREAMS-1:0] result_kept;
  logic [4*STREAMS-1:0] result_top;
  logic                 result_coef_bank;

  logic                 buffer_free;
  logic                 beat_write;
  logic [3:0]           beat_index;
  logic [127:0]         beat_data;
  logic                 burst_done;
  logic [3:0]           burst_last_beat;

  fbc_allocator #(
    .STREAMS (STREAMS)
  ) u_allocator (
    .clk              (clk),
    .rst_n            (rst_n),
    .alloc_valid      (alloc_valid),
    .alloc_take       (alloc_take),
    .start_slopes     (start_slopes),
    .top_planes       (top_planes),
    .rate_total       (rate_total),
    .tile_slope_bank  (tile_slope_bank),
    .tile_coef_bank   (tile_coef_bank),
    .slope_done       (slope_done),
    .slope_done_bank  (slope_done_bank),
    .slope_rd_en      (slope_rd_en),
    .slope_rd_bank    (slope_rd_bank),
    .slope_rd_addr    (slope_rd_addr),
    .slope_rd_data    (slope_rd_data),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_kept      (result_kept),
    .result_top       (result_top),
    .result_coef_bank (result_coef_bank)
  );

  fbc_packer #(
    .STREAMS (STREAMS)
  ) u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_kept      (result_kept),
    .result_top       (result_top),
    .result_coef_bank (result_coef_bank),
    .coef_rd_en       (coef_rd_en),
    .coef_rd_bank     (coef_rd_bank),
    .coef_rd_addr     (coef_rd_addr),
    .coef_rd_data     (coef_rd_data),
    .coef_done        (coef_done),
    .coef_done_bank   (coef_done_bank),
    .buffer_free      (buffer_free),
    .beat_write       (beat_write),
    .beat_index       (beat_index),
    .beat_data        (beat_data),
    .burst_done       (burst_done),
    .burst_last_beat  (burst_last_beat)
  );

  fbc_burst_buffer u_burst_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .beat_write      (beat_write),
    .beat_index      (beat_index),
    .beat_data       (beat_data),
    .burst_done      (burst_done),
    .burst_last_beat (burst_last_beat),
    .buffer_free     (buffer_free),
    .burst_ready     (burst_ready),
    .burst_pull      (burst_pull),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_last        (out_last)
  );

endmodule
