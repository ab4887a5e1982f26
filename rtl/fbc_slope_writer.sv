module fbc_slope_writer #(
  parameter int STREAMS = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     start,
  input  logic                     cb_ready,
  input  logic                     chroma_ready,
  input  logic                     luma_ready,
  input  logic [STREAMS*11*7-1:0]  counts,
  output logic                     wr_en,
  output logic [7:0]               wr_addr,
  output logic [31:0]              wr_data,
  output logic                     finished,
  output logic [32*STREAMS-1:0]    start_slopes,
  output logic [4*STREAMS-1:0]     top_planes,
  output logic [12:0]              rate_total
);

  import fbc_pkg::*;

  localparam int CB_STREAMS = cb_groups(STREAMS);

  // write-out order: Cb streams, chroma LL2 and Cr streams, then luma
  function automatic int stream_at(input int k);
    if (k < STREAMS - 8) begin
      return 8 + k;
    end
    if (k == STREAMS - 8) begin
      return 7;
    end
    return k - (STREAMS - 7);
  endfunction

  // counts are final after the Cb blocks (0), the Cr blocks (1) or the luma blocks (2)
  function automatic int ready_class(input int s);
    if (s >= 8 && s < 8 + CB_STREAMS) begin
      return 0;
    end
    if (s >= 7) begin
      return 1;
    end
    return 2;
  endfunction

  function automatic logic [16*4-1:0] order_table();
    logic [16*4-1:0] order;
    order = '0;
    for (int k = 0; k < STREAMS; k++) begin
      order[4*k +: 4] = 4'(stream_at(k));
    end
    return order;
  endfunction

  function automatic logic [16*2-1:0] class_table();
    logic [16*2-1:0] classes;
    classes = '0;
    for (int k = 0; k < STREAMS; k++) begin
      classes[2*k +: 2] = 2'(ready_class(stream_at(k)));
    end
    return classes;
  endfunction

  // per stream: coefficient count, E0 and whether Q is 2730
  function automatic logic [16*12-1:0] info_table();
    logic [16*12-1:0] info;
    info = '0;
    for (int s = 0; s < STREAMS; s++) begin
      info[12*s +: 12] = {stream_q(STREAMS, s) == 2730 ? 1'b1 : 1'b0, 4'(stream_e0(STREAMS, s)), 7'(stream_size(STREAMS, s))};
    end
    return info;
  endfunction

  localparam logic [16*4-1:0]  ORDER = order_table();
  localparam logic [16*2-1:0]  CLASS = class_table();
  localparam logic [16*12-1:0] INFO  = info_table();

  logic [4:0]   position;
  logic [1:0]   position_class;
  logic         position_ready;
  logic [3:0]   position_stream;
  logic         load;
  logic         loaded;
  logic [3:0]   loaded_stream;
  logic         loaded_last;
  logic [2:0]   word;
  logic [6:0]   held [PLANES];
  logic [6:0]   padded [12];

  logic         pair_valid;
  logic [3:0]   pair_stream;
  logic [2:0]   pair_word;
  logic         pair_last;
  logic [6:0]   pair_count [2];
  logic [3:0]   top;
  logic         empty;
  logic [3:0]   held_top;
  logic         held_empty;

  logic         price_valid;
  logic [3:0]   price_stream;
  logic [2:0]   price_word;
  logic         price_last;
  logic [17:0]  full_product [2];
  logic [17:1]  product [2];
  logic [5:0]   exponent_base [2];
  logic         above_top [2];
  logic         zero_count [2];
  logic [11:0]  pair_info;
  logic [3:0]   plane [2];
  logic [10:0]  stream_rate;

  logic [2:0]   lead [2];
  logic [9:0]   mantissa [2];
  logic [5:0]   exponent [2];
  logic [15:0]  code [2];
  logic         wr_last;
  logic [6:0]   wr_index;
  logic [12:2]  rate_sum;

  // stream sequencing
  assign position_stream = ORDER[4*position[3:0] +: 4];
  assign position_class  = CLASS[2*position[3:0] +: 2];
  assign position_ready  = position_class == 2'd0 ? cb_ready : (position_class == 2'd1 ? chroma_ready : luma_ready);
  assign load            = position != 5'(STREAMS) && position_ready && (!loaded || word == 3'd5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position      <= 5'(STREAMS);
      loaded        <= 1'b0;
      loaded_stream <= 4'd0;
      loaded_last   <= 1'b0;
      word          <= 3'd0;
    end else if (start) begin
      position <= 5'd0;
      loaded   <= 1'b0;
    end else if (load) begin
      position      <= position + 5'd1;
      loaded        <= 1'b1;
      loaded_stream <= position_stream;
      loaded_last   <= position == 5'(STREAMS - 1);
      word          <= 3'd0;
    end else if (loaded) begin
      loaded <= word != 3'd5;
      word   <= word + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      for (int p = 0; p < PLANES; p++) begin
        held[p] <= counts[7*(11*position_stream+p) +: 7];
      end
    end
  end

  // top plane of the held stream
  always_comb begin
    held_top   = 4'd0;
    held_empty = 1'b1;
    for (int p = 0; p < PLANES; p++) begin
      if (held[p] != 7'd0) begin
        held_top   = 4'(p);
        held_empty = 1'b0;
      end
    end
  end

  // pick the two counts of the word, plane 11 being empty
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      padded[p] = held[p];
    end
    padded[11] = 7'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= loaded;
    end
  end

  always_ff @(posedge clk) begin
    pair_stream   <= loaded_stream;
    pair_word     <= word;
    pair_last     <= loaded_last && word == 3'd5;
    pair_count[0] <= padded[{word, 1'b0}];
    pair_count[1] <= padded[{word, 1'b1}];
    top           <= held_top;
    empty         <= held_empty;
  end

  // product, exponent base and the two special cases
  assign pair_info = INFO[12*pair_stream +: 12];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      plane[h] = {pair_word, 1'(h)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      price_valid <= 1'b0;
    end else begin
      price_valid <= pair_valid;
    end
  end

  // 2730 is even, so bit 0 of a product is always zero and is not stored
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      full_product[h] = pair_info[11] ? 18'(pair_count[h]) * 18'd2730 : {pair_count[h], 11'd0};
    end
  end

  always_ff @(posedge clk) begin
    price_stream <= pair_stream;
    price_word   <= pair_word;
    price_last   <= pair_last;
    for (int h = 0; h < 2; h++) begin
      product[h]       <= full_product[h][17:1];
      exponent_base[h] <= 6'(2 * plane[h]) + 6'(pair_info[10:7]) - 6'(plane[h] == top);
      above_top[h]     <= empty || plane[h] > top;
      zero_count[h]    <= pair_count[h] == 7'd0;
    end
  end

  // top planes and the rate with every plane kept
  assign stream_rate = 11'(pair_info[6:0]) * 11'(top + 4'd2);

  // stream sizes are multiples of four, so the two low bits of the rate are zero
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      rate_sum <= '0;
    end else if (pair_valid && pair_word == 3'd0 && !empty) begin
      rate_sum <= rate_sum + 11'(stream_rate[10:2]);
    end
  end

  assign rate_total = {rate_sum, 2'b00};

  for (genvar s = 0; s < STREAMS; s++) begin : g_top
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_planes[4*s +: 4] <= TOP_NONE;
      end else if (pair_valid && pair_word == 3'd0 && pair_stream == 4'(s)) begin
        top_planes[4*s +: 4] <= empty ? TOP_NONE : top;
      end
    end
  end

  // normalize: L = 11 + lead, code = E x 1024 + the ten bits below the leading one
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      lead[h] = 3'd0;
      for (int bit_index = 1; bit_index < 7; bit_index++) begin
        if (product[h][11+bit_index]) begin
          lead[h] = 3'(bit_index);
        end
      end
      mantissa[h] = 10'(product[h] >> lead[h]);
      exponent[h] = exponent_base[h] + 6'(lead[h]);
      if (above_top[h]) begin
        code[h] = SLOPE_NONE;
      end else if (zero_count[h]) begin
        code[h] = 16'd0;
      end else begin
        code[h] = {exponent[h], mantissa[h]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en    <= 1'b0;
      wr_last  <= 1'b0;
      wr_index <= 7'd0;
    end else begin
      wr_en    <= price_valid;
      wr_last  <= price_valid && price_last;
      wr_index <= {price_stream, price_word};
    end
  end

  assign wr_addr = {1'b0, wr_index};

  always_ff @(posedge clk) begin
    wr_data <= {code[1], code[0]};
  end

  assign finished = wr_last;

  // start slope set: word 0 of each stream, loaded as it is written
  for (genvar s = 0; s < STREAMS; s++) begin : g_start
    logic        load_start;
    logic        start_clk;
    logic [31:0] slopes;

    assign load_start = wr_en && wr_addr[7:3] == 5'(s) && wr_addr[2:0] == 3'd0;

    fbc_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (load_start),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk) begin
      slopes <= wr_data;
    end

    assign start_slopes[32*s +: 32] = slopes;
  end

endmodule
