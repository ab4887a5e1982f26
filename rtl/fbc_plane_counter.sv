module fbc_plane_counter #(
  parameter int STREAMS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     block_valid,
  input  logic [16*12-1:0]         block_coefs,
  output logic                     cb_ready,
  output logic                     chroma_ready,
  output logic                     luma_ready,
  output logic [STREAMS*11*7-1:0]  counts
);

  import fbc_pkg::*;

  localparam int LUMA = 0;
  localparam int CB   = 1;
  localparam int CR   = 2;

  // subbands of one component that belong to stream s, one bit per subband LL2 to HH1
  function automatic logic [6:0] members(input int s, input int component);
    logic [6:0] mask;
    int         base;
    mask = '0;
    base = component == LUMA ? 128 : (component == CB ? 0 : 64);
    for (int subband = 0; subband < 7; subband++) begin
      if (stream_of(STREAMS, base + (subband < 4 ? subband : 4 * (subband - 3))) == s) begin
        mask[subband] = 1'b1;
      end
    end
    return mask;
  endfunction

  logic [10:0] magnitude [16];
  logic [10:0] level2_ones [4];
  logic [2:0]  level1_count [3][PLANES];
  logic        count_valid;
  logic [4:0]  blocks_counted;
  logic        cb_copy;
  logic        cr_copy;
  logic        restart;
  logic [6:0]  bank [7][PLANES];
  logic [4:0]  chroma_count [7][PLANES];

  // magnitudes and the number of ones per subband and plane
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      magnitude[k] = block_coefs[12*k+11] ? 11'(-block_coefs[12*k +: 12]) : block_coefs[12*k +: 11];
    end
  end

  // a level-2 subband has one coefficient a block, so its count is the magnitude bit itself
  always_ff @(posedge clk) begin
    for (int subband = 0; subband < 4; subband++) begin
      level2_ones[subband] <= magnitude[subband];
    end
    for (int p = 0; p < PLANES; p++) begin
      for (int group = 0; group < 3; group++) begin
        level1_count[group][p] <= 3'(magnitude[4+4*group][p]) + 3'(magnitude[5+4*group][p])
                                + 3'(magnitude[6+4*group][p]) + 3'(magnitude[7+4*group][p]);
      end
    end
  end

  // blocks arrive in transform order: four Cb, four Cr, then sixteen Y
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_valid    <= 1'b0;
      blocks_counted <= 5'd0;
      cb_copy        <= 1'b0;
      cr_copy        <= 1'b0;
      restart        <= 1'b0;
      cb_ready       <= 1'b0;
      chroma_ready   <= 1'b0;
      luma_ready     <= 1'b0;
    end else begin
      count_valid <= block_valid;
      if (count_valid) begin
        blocks_counted <= blocks_counted + 5'd1;
      end
      cb_copy <= count_valid && blocks_counted == 5'd3;
      cr_copy <= count_valid && blocks_counted == 5'd7;
      restart <= count_valid && (blocks_counted == 5'd3 || blocks_counted == 5'd7);
      if (cb_copy) begin
        cb_ready <= 1'b1;
      end
      if (cr_copy) begin
        chroma_ready <= 1'b1;
      end
      if (count_valid && blocks_counted == 5'd23) begin
        luma_ready <= 1'b1;
      end
    end
  end

  // one counter per subband and plane serves each component in turn, and ends the tile holding the luma counts
  for (genvar subband = 0; subband < 7; subband++) begin : g_subband
    localparam int WIDTH = subband < 4 ? 5 : 7;

    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      logic [WIDTH-1:0] count;
      logic [2:0]       increment;

      if (subband < 4) begin : g_level2
        assign increment = count_valid ? 3'(level2_ones[subband][p]) : 3'd0;
      end else begin : g_level1
        assign increment = count_valid ? level1_count[subband-4][p] : 3'd0;
      end

      // the restart selects after the add, so its wide fanout runs beside the adder
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          count <= '0;
        end else if (restart) begin
          count <= WIDTH'(increment);
        end else begin
          count <= count + WIDTH'(increment);
        end
      end

      assign bank[subband][p] = 7'(count);

      // four chroma blocks give at most 4 per level-2 subband and 16 per level-1 subband
      assign chroma_count[subband][p] = subband < 4 ? 5'(count[2:0]) : 5'(count[4:0]);
    end
  end

  for (genvar s = 0; s < 7; s++) begin : g_luma
    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      assign counts[7*(11*s+p) +: 7] = bank[s][p];
    end
  end

  // chroma streams take their sums from the shared counters at the end of each chroma component
  for (genvar s = 7; s < STREAMS; s++) begin : g_chroma
    localparam int         WIDTH   = $clog2(stream_size(STREAMS, s) + 1);
    localparam logic [6:0] CB_MASK = members(s, CB);
    localparam logic [6:0] CR_MASK = members(s, CR);

    logic load;
    logic chroma_clk;

    assign load = (cb_copy && CB_MASK != '0) || (cr_copy && CR_MASK != '0);

    fbc_clock_gate u_chroma_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (chroma_clk)
    );

    for (genvar p = 0; p < PLANES; p++) begin : g_plane
      logic [WIDTH-1:0] total;
      logic [WIDTH-1:0] sum;
      logic [WIDTH-1:0] cb_sum;
      logic [WIDTH-1:0] cr_sum;

      always_comb begin
        cb_sum = '0;
        cr_sum = '0;
        for (int subband = 0; subband < 7; subband++) begin
          if (CB_MASK[subband]) begin
            cb_sum = cb_sum + WIDTH'(chroma_count[subband][p]);
          end
          if (CR_MASK[subband]) begin
            cr_sum = cr_sum + WIDTH'(chroma_count[subband][p]);
          end
        end
      end

      if (CB_MASK == '0) begin : g_cr
        assign sum = cr_sum;
      end else if (CR_MASK == '0) begin : g_cb
        assign sum = cb_sum;
      end else begin : g_both
        assign sum = cb_copy ? cb_sum : total + cr_sum;
      end

      always_ff @(posedge chroma_clk) begin
        total <= sum;
      end

      assign counts[7*(11*s+p) +: 7] = 7'(total);
    end
  end

endmodule
