module fbc_lane_front #(
  parameter int STREAMS = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   tile_ready,
  input  logic                   in_valid,
  input  logic                   in_first,
  input  logic [119:0]           in_data,
  output logic                   alloc_valid,
  input  logic                   alloc_take,
  output logic [32*STREAMS-1:0]  start_slopes,
  output logic [4*STREAMS-1:0]   top_planes,
  output logic [12:0]            rate_total,
  output logic                   tile_slope_bank,
  output logic                   tile_coef_bank,
  input  logic                   slope_done,
  input  logic                   slope_done_bank,
  input  logic                   coef_done,
  input  logic                   coef_done_bank,
  output logic                   slope_wr_en,
  output logic                   slope_wr_bank,
  output logic [7:0]             slope_wr_addr,
  output logic [31:0]            slope_wr_data,
  output logic                   coef_wr_en,
  output logic                   coef_wr_bank,
  output logic [6:0]             coef_wr_addr,
  output logic [59:0]            coef_wr_data
);

  logic                    intake_active;
  logic                    intake_done;
  logic                    fill_half;
  logic                    intake_wr_en;
  logic [6:0]              intake_wr_addr;
  logic [59:0]             intake_wr_data;
  logic                    accept;

  logic                    tile_waiting;
  logic                    slopes_pending;
  logic                    bank;
  logic [1:0]              coef_free;
  logic [1:0]              slope_free;
  logic                    start_allowed;
  logic                    start;
  logic                    running;

  logic                    tile_rd_en;
  logic [6:0]              tile_rd_addr;
  logic [63:0]             tile_rdata;
  logic                    sram_ce;
  logic [6:0]              sram_addr;

  logic                    block_valid;
  logic [16*12-1:0]        block_coefs;
  logic                    cb_ready;
  logic                    chroma_ready;
  logic                    luma_ready;
  logic [STREAMS*11*7-1:0] counts;
  logic                    finished;

  // a tile is taken only while the tile SRAM port is free for the whole intake
  assign accept = !intake_active && !tile_waiting && !running;

  fbc_intake u_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .accept    (accept),
    .active    (intake_active),
    .done      (intake_done),
    .fill_half (fill_half),
    .wr_en     (intake_wr_en),
    .wr_addr   (intake_wr_addr),
    .wr_data   (intake_wr_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_ready <= 1'b0;
    end else begin
      tile_ready <= accept && !(in_valid && in_first);
    end
  end

  // tile SRAM: intake writes and transform reads never overlap
  assign sram_ce   = intake_wr_en || tile_rd_en;
  assign sram_addr = intake_wr_en ? intake_wr_addr : tile_rd_addr;

  fbc_sram_128x64 u_tile_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (intake_wr_en),
    .addr  (sram_addr),
    .wdata ({4'b0000, intake_wr_data}),
    .rdata (tile_rdata)
  );

  // transform start and bank ownership, with start registered because it clears most of the front
  assign start_allowed = tile_waiting && !running && !slopes_pending && !alloc_valid && coef_free[bank] && slope_free[bank] && !start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start          <= 1'b0;
      tile_waiting   <= 1'b0;
      slopes_pending <= 1'b0;
      alloc_valid    <= 1'b0;
      bank           <= 1'b0;
      coef_free      <= 2'b11;
      slope_free     <= 2'b11;
    end else begin
      start <= start_allowed;
      if (intake_done) begin
        tile_waiting <= 1'b1;
      end else if (start) begin
        tile_waiting <= 1'b0;
      end
      if (start) begin
        slopes_pending <= 1'b1;
      end else if (finished) begin
        slopes_pending <= 1'b0;
      end
      if (finished) begin
        alloc_valid <= 1'b1;
      end else if (alloc_take) begin
        alloc_valid <= 1'b0;
      end
      if (alloc_valid && alloc_take) begin
        bank <= !bank;
      end
      for (int index = 0; index < 2; index++) begin
        if (start && bank == 1'(index)) begin
          coef_free[index]  <= 1'b0;
          slope_free[index] <= 1'b0;
        end
        if (coef_done && coef_done_bank == 1'(index)) begin
          coef_free[index] <= 1'b1;
        end
        if (slope_done && slope_done_bank == 1'(index)) begin
          slope_free[index] <= 1'b1;
        end
      end
    end
  end

  assign tile_slope_bank = bank;
  assign tile_coef_bank  = bank;
  assign slope_wr_bank   = bank;
  assign coef_wr_bank    = bank;

  fbc_transform u_transform (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (start),
    .read_half    (!fill_half),
    .running      (running),
    .rd_en        (tile_rd_en),
    .rd_addr      (tile_rd_addr),
    .rd_data      (tile_rdata[59:0]),
    .coef_wr_en   (coef_wr_en),
    .coef_wr_addr (coef_wr_addr),
    .coef_wr_data (coef_wr_data),
    .block_valid  (block_valid),
    .block_coefs  (block_coefs)
  );

  fbc_plane_counter #(
    .STREAMS (STREAMS)
  ) u_counter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (start),
    .block_valid    (block_valid),
    .block_coefs    (block_coefs),
    .cb_ready       (cb_ready),
    .chroma_ready   (chroma_ready),
    .luma_ready     (luma_ready),
    .counts         (counts)
  );

  fbc_slope_writer #(
    .STREAMS (STREAMS)
  ) u_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .start          (start),
    .cb_ready       (cb_ready),
    .chroma_ready   (chroma_ready),
    .luma_ready     (luma_ready),
    .counts         (counts),
    .wr_en          (slope_wr_en),
    .wr_addr        (slope_wr_addr),
    .wr_data        (slope_wr_data),
    .finished       (finished),
    .start_slopes   (start_slopes),
    .top_planes     (top_planes),
    .rate_total     (rate_total)
  );

endmodule
