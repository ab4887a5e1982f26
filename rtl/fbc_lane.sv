module fbc_lane #(
  parameter int STREAMS = 12
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  output logic         tile_ready,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [119:0] in_data,
  output logic         burst_ready,
  input  logic         burst_pull,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last
);

  logic                    alloc_valid;
  logic                    alloc_take;
  logic [32*STREAMS-1:0]   start_slopes;
  logic [4*STREAMS-1:0]    top_planes;
  logic [12:0]             rate_total;
  logic                    tile_slope_bank;
  logic                    tile_coef_bank;
  logic                    slope_done;
  logic                    slope_done_bank;
  logic                    coef_done;
  logic                    coef_done_bank;

  logic                    slope_wr_en;
  logic                    slope_wr_bank;
  logic [7:0]              slope_wr_addr;
  logic [31:0]             slope_wr_data;
  logic                    slope_rd_en;
  logic                    slope_rd_bank;
  logic [7:0]              slope_rd_addr;
  logic [31:0]             slope_rd_data;

  logic                    coef_wr_en;
  logic                    coef_wr_bank;
  logic [6:0]              coef_wr_addr;
  logic [59:0]             coef_wr_data;
  logic                    coef_rd_en;
  logic                    coef_rd_bank;
  logic [6:0]              coef_rd_addr;
  logic [59:0]             coef_rd_data;

  logic [1:0]              slope_ce;
  logic [1:0]              slope_we;
  logic [7:0]              slope_addr [2];
  logic [31:0]             slope_rdata [2];
  logic                    slope_rd_bank_q;

  logic [1:0]              coef_ce;
  logic [1:0]              coef_we;
  logic [6:0]              coef_addr [2];
  logic [63:0]             coef_rdata [2];
  logic                    coef_rd_bank_q;

  // scan chains are stitched in the netlist
  assign scan_out = 2'b00;

  fbc_lane_front #(
    .STREAMS (STREAMS)
  ) u_front (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tile_ready      (tile_ready),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .alloc_valid     (alloc_valid),
    .alloc_take      (alloc_take),
    .start_slopes    (start_slopes),
    .top_planes      (top_planes),
    .rate_total      (rate_total),
    .tile_slope_bank (tile_slope_bank),
    .tile_coef_bank  (tile_coef_bank),
    .slope_done      (slope_done),
    .slope_done_bank (slope_done_bank),
    .coef_done       (coef_done),
    .coef_done_bank  (coef_done_bank),
    .slope_wr_en     (slope_wr_en),
    .slope_wr_bank   (slope_wr_bank),
    .slope_wr_addr   (slope_wr_addr),
    .slope_wr_data   (slope_wr_data),
    .coef_wr_en      (coef_wr_en),
    .coef_wr_bank    (coef_wr_bank),
    .coef_wr_addr    (coef_wr_addr),
    .coef_wr_data    (coef_wr_data)
  );

  fbc_lane_back #(
    .STREAMS (STREAMS)
  ) u_back (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (alloc_valid),
    .alloc_take      (alloc_take),
    .start_slopes    (start_slopes),
    .top_planes      (top_planes),
    .rate_total      (rate_total),
    .tile_slope_bank (tile_slope_bank),
    .tile_coef_bank  (tile_coef_bank),
    .slope_done      (slope_done),
    .slope_done_bank (slope_done_bank),
    .coef_done       (coef_done),
    .coef_done_bank  (coef_done_bank),
    .slope_rd_en     (slope_rd_en),
    .slope_rd_bank   (slope_rd_bank),
    .slope_rd_addr   (slope_rd_addr),
    .slope_rd_data   (slope_rd_data),
    .coef_rd_en      (coef_rd_en),
    .coef_rd_bank    (coef_rd_bank),
    .coef_rd_addr    (coef_rd_addr),
    .coef_rd_data    (coef_rd_data),
    .burst_ready     (burst_ready),
    .burst_pull      (burst_pull),
    .out_valid       (out_valid),
    .out_data        (out_data),
    .out_last        (out_last)
  );

  // bank ports: the front while it writes a bank, the back otherwise
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      slope_ce[bank]   = (slope_wr_en && slope_wr_bank == 1'(bank)) || (slope_rd_en && slope_rd_bank == 1'(bank));
      slope_we[bank]   = slope_wr_en && slope_wr_bank == 1'(bank);
      slope_addr[bank] = slope_we[bank] ? slope_wr_addr : slope_rd_addr;
      coef_ce[bank]    = (coef_wr_en && coef_wr_bank == 1'(bank)) || (coef_rd_en && coef_rd_bank == 1'(bank));
      coef_we[bank]    = coef_wr_en && coef_wr_bank == 1'(bank);
      coef_addr[bank]  = coef_we[bank] ? coef_wr_addr : coef_rd_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_rd_bank_q <= 1'b0;
      coef_rd_bank_q  <= 1'b0;
    end else begin
      if (slope_rd_en) begin
        slope_rd_bank_q <= slope_rd_bank;
      end
      if (coef_rd_en) begin
        coef_rd_bank_q <= coef_rd_bank;
      end
    end
  end

  assign slope_rd_data = slope_rdata[slope_rd_bank_q];
  assign coef_rd_data  = coef_rdata[coef_rd_bank_q][59:0];

  // slope banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_slope_bank
    fbc_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (slope_ce[bank]),
      .we    (slope_we[bank]),
      .addr  (slope_addr[bank]),
      .wdata (slope_wr_data),
      .rdata (slope_rdata[bank])
    );
  end

  // coefficient banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_coef_bank
    fbc_sram_128x64 u_sram (
      .clk   (clk),
      .ce    (coef_ce[bank]),
      .we    (coef_we[bank]),
      .addr  (coef_addr[bank]),
      .wdata ({4'b0000, coef_wr_data}),
      .rdata (coef_rdata[bank])
    );
  end

endmodule
