module fbc_transform (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                start,
  input  logic                read_half,
  output logic                running,
  output logic                rd_en,
  output logic [6:0]          rd_addr,
  input  logic [59:0]         rd_data,
  output logic                coef_wr_en,
  output logic [6:0]          coef_wr_addr,
  output logic [59:0]         coef_wr_data,
  output logic                block_valid,
  output logic [16*12-1:0]    block_coefs
);

  localparam int WINDOW     = 56;
  localparam int READS      = 65;
  localparam int QUEUE      = 3;
  localparam int LAST_BLOCK = 23;
  localparam int LAST_WORD  = 76;

  // per block: the window layout (row width and where its last sample sits) and the read index of its last word
  function automatic logic [9:0] block_plan(input int n);
    int         first;
    int         width;
    int         last;
    logic [6:0] index;
    if (n < 8) begin
      width = 8;
      first = 256 + 64 * (n / 4) + 32 * ((n / 2) % 2) + 4 * (n % 2);
    end else begin
      width = 16;
      first = 64 * ((n - 8) / 4) + 4 * ((n - 8) % 4);
    end
    last  = first + 3 * width + 3;
    index = n < 8 ? 7'(last / 6 - 42) : 7'(last / 6 + 22);
    return {3'((width == 16 ? 3 : 0) + (5 - last % 6) / 2), index};
  endfunction

  // two entries past the last block keep the window closed once every word is in
  function automatic logic [26*10-1:0] plan_table();
    logic [26*10-1:0] plan;
    for (int n = 0; n < 24; n++) begin
      plan[10*n +: 10] = block_plan(n);
    end
    plan[240 +: 10] = {3'b000, 7'(READS - 1)};
    plan[250 +: 10] = {3'b000, 7'(READS - 1)};
    return plan;
  endfunction

  localparam logic [26*10-1:0] PLAN = plan_table();

  // window position of sample k of a block in a layout, counted back from the newest sample
  function automatic int tap(input int layout, input int k);
    int width;
    width = layout >= 3 ? 16 : 8;
    return 2 * (layout % 3) + 3 * width + 3 - width * (k / 4) - k % 4;
  endfunction

  logic              request;
  logic              arrived;
  logic [5:0]        read_word;
  logic [6:0]        issued;
  logic              issue;
  logic [59:0]       queue [QUEUE];
  logic [1:0]        queue_head;
  logic [1:0]        queue_tail;
  logic [1:0]        queued;
  logic [59:0]       incoming;
  logic [6:0]        shifted;
  logic              shift;
  logic              window_clk;
  logic [9:0]        window [WINDOW];

  logic [4:0]        capture_block;
  logic [9:0]        plan_now;
  logic [6:0]        target_next;
  logic              have_target;
  logic              capture;
  logic [9:0]        candidate [16][6];
  logic [9:0]        block_in [16];
  logic [9:0]        samples [16];
  logic              samples_clk;
  logic              samples_valid;

  logic signed [9:0]  level1_ll [4];
  logic signed [10:0] level1_lh [4];
  logic signed [10:0] level1_hl [4];
  logic signed [11:0] level1_hh [4];
  logic signed [9:0]  quad_ll [4];
  logic signed [10:0] quad_lh [4];
  logic signed [10:0] quad_hl [4];
  logic signed [11:0] quad_hh [4];
  logic               quad_clk;
  logic               quad_valid;
  logic               quad_load;

  logic signed [9:0]  level2_ll;
  logic signed [10:0] level2_lh;
  logic signed [10:0] level2_hl;
  logic signed [11:0] level2_hh;
  logic [11:0]        coefs_in [16];
  logic [11:0]        next_coefs [16];
  logic [11:0]        current_coefs [16];
  logic               next_clk;
  logic               current_clk;
  logic               next_valid;
  logic               current_valid;
  logic               next_load;
  logic               current_load;

  logic [6:0]         word;
  logic [3:0]         offset;
  logic [3:0]         offset_next;
  logic               low_offset;
  logic               wrap_offset;
  logic               final_word;
  logic               emit;
  logic               advance;
  logic [11:0]        reach [20];
  logic [11:0]        slot [5];

  // reads: chroma words 42 to 63, then luma words 0 to 42
  assign issue = running && issued != 7'(READS) && 3'(queued) + 3'(arrived) + 3'(request) < 3'(QUEUE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request   <= 1'b0;
      arrived   <= 1'b0;
      read_word <= 6'd0;
      issued    <= 7'd0;
      rd_addr   <= 7'd0;
    end else begin
      request <= issue;
      arrived <= request;
      if (start) begin
        read_word <= 6'd42;
        issued    <= 7'd0;
      end else if (issue) begin
        read_word <= read_word + 6'd1;
        issued    <= issued + 7'd1;
        rd_addr   <= {read_half, read_word};
      end
    end
  end

  assign rd_en = request;

  // every returned word enters the queue, and a word taken straight from the port is popped as it is written
  assign incoming = queued != 2'd0 ? queue[queue_head] : rd_data;

  always_ff @(posedge clk) begin
    if (arrived) begin
      queue[queue_tail] <= rd_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queued     <= 2'd0;
    end else begin
      if (arrived) begin
        queue_tail <= queue_tail == 2'(QUEUE - 1) ? 2'd0 : queue_tail + 2'd1;
      end
      if (shift) begin
        queue_head <= queue_head == 2'(QUEUE - 1) ? 2'd0 : queue_head + 2'd1;
      end
      queued <= queued + 2'(arrived) - 2'(shift);
    end
  end

  // the window stops at the last word of the next block until that block is captured
  assign plan_now    = PLAN[10*capture_block +: 10];
  assign target_next = PLAN[10*(capture_block+5'd1) +: 7];
  assign have_target = shifted > plan_now[6:0];
  assign shift       = running && (queued != 2'd0 || arrived) && (capture ? shifted <= target_next : !have_target);

  fbc_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int k = 6; k < WINDOW; k++) begin
      window[k] <= window[k-6];
    end
    for (int j = 0; j < 6; j++) begin
      window[j] <= incoming[10*(5-j) +: 10];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      shifted <= 7'd0;
    end else if (shift) begin
      shifted <= shifted + 7'd1;
    end
  end

  // block capture
  assign capture = running && capture_block != 5'(LAST_BLOCK + 1) && have_target && (!samples_valid || quad_load);

  for (genvar k = 0; k < 16; k++) begin : g_tap
    for (genvar layout = 0; layout < 6; layout++) begin : g_layout
      assign candidate[k][layout] = plan_now[9:7] == 3'(layout) ? window[tap(layout, k)] : 10'd0;
    end

    assign block_in[k] = candidate[k][0] | candidate[k][1] | candidate[k][2] | candidate[k][3] | candidate[k][4] | candidate[k][5];
  end

  fbc_clock_gate u_samples_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (samples_clk)
  );

  always_ff @(posedge samples_clk) begin
    for (int k = 0; k < 16; k++) begin
      samples[k] <= block_in[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      capture_block <= 5'd0;
    end else if (capture) begin
      capture_block <= capture_block + 5'd1;
    end
  end

  // first level on the four 2x2 quadrants, samples centred by inverting the top bit
  for (genvar q = 0; q < 4; q++) begin : g_quadrant
    localparam int CORNER = 8 * (q / 2) + 2 * (q % 2);

    fbc_lift u_lift (
      .a  ({~samples[CORNER][9],   samples[CORNER][8:0]}),
      .b  ({~samples[CORNER+1][9], samples[CORNER+1][8:0]}),
      .c  ({~samples[CORNER+4][9], samples[CORNER+4][8:0]}),
      .d  ({~samples[CORNER+5][9], samples[CORNER+5][8:0]}),
      .ll (level1_ll[q]),
      .lh (level1_lh[q]),
      .hl (level1_hl[q]),
      .hh (level1_hh[q])
    );
  end

  fbc_clock_gate u_quad_gate (
    .clk         (clk),
    .enable      (quad_load),
    .test_enable (scan_en),
    .gated_clk   (quad_clk)
  );

  always_ff @(posedge quad_clk) begin
    for (int q = 0; q < 4; q++) begin
      quad_ll[q] <= level1_ll[q];
      quad_lh[q] <= level1_lh[q];
      quad_hl[q] <= level1_hl[q];
      quad_hh[q] <= level1_hh[q];
    end
  end

  // second level on the four LL1 values
  fbc_lift u_level2 (
    .a  (quad_ll[0]),
    .b  (quad_ll[1]),
    .c  (quad_ll[2]),
    .d  (quad_ll[3]),
    .ll (level2_ll),
    .lh (level2_lh),
    .hl (level2_hl),
    .hh (level2_hh)
  );

  always_comb begin
    coefs_in[0] = 12'(level2_ll);
    coefs_in[1] = 12'(level2_lh);
    coefs_in[2] = 12'(level2_hl);
    coefs_in[3] = 12'(level2_hh);
    for (int q = 0; q < 4; q++) begin
      coefs_in[4+q]  = 12'(quad_lh[q]);
      coefs_in[8+q]  = 12'(quad_hl[q]);
      coefs_in[12+q] = 12'(quad_hh[q]);
    end
  end

  fbc_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int k = 0; k < 16; k++) begin
      next_coefs[k] <= coefs_in[k];
    end
  end

  fbc_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (current_load),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    for (int k = 0; k < 16; k++) begin
      current_coefs[k] <= next_coefs[k];
    end
  end

  // block pipeline: samples, quadrants, next block, current block
  assign emit         = running && current_valid && (low_offset || next_valid || final_word);
  assign advance      = emit && wrap_offset;
  assign current_load = (!current_valid || advance) && next_valid;
  assign next_load    = quad_valid && (!next_valid || !current_valid || advance);
  assign quad_load    = samples_valid && (!quad_valid || next_load);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      samples_valid <= 1'b0;
      quad_valid    <= 1'b0;
      next_valid    <= 1'b0;
      current_valid <= 1'b0;
    end else begin
      if (capture) begin
        samples_valid <= 1'b1;
      end else if (quad_load) begin
        samples_valid <= 1'b0;
      end
      if (quad_load) begin
        quad_valid <= 1'b1;
      end else if (next_load) begin
        quad_valid <= 1'b0;
      end
      if (next_load) begin
        next_valid <= 1'b1;
      end else if (current_load) begin
        next_valid <= 1'b0;
      end
      if (current_load) begin
        current_valid <= 1'b1;
      end else if (advance) begin
        current_valid <= 1'b0;
      end
    end
  end

  // five coefficients a word, taken from the current block and the head of the next
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      reach[k] = current_coefs[k];
    end
    for (int k = 0; k < 4; k++) begin
      reach[16+k] = next_coefs[k];
    end
    for (int j = 0; j < 5; j++) begin
      slot[j] = reach[5'(offset) + 5'(j)];
    end
    if (final_word) begin
      slot[4] = '0;
    end
  end

  // the offset tests are registered, because offset itself fans out to the whole slot multiplexer
  assign offset_next = start ? 4'd0 : offset + 4'd5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      word         <= 7'd0;
      offset       <= 4'd0;
      low_offset   <= 1'b1;
      wrap_offset  <= 1'b0;
      final_word   <= 1'b0;
      coef_wr_en   <= 1'b0;
      coef_wr_addr <= 7'd0;
    end else begin
      coef_wr_en   <= emit;
      coef_wr_addr <= word;
      if (start || emit) begin
        offset      <= offset_next;
        low_offset  <= offset_next < 4'd12;
        wrap_offset <= offset_next >= 4'd11;
      end
      if (start) begin
        running    <= 1'b1;
        word       <= 7'd0;
        final_word <= 1'b0;
      end else if (emit) begin
        word       <= word + 7'd1;
        final_word <= word == 7'(LAST_WORD - 1);
        if (final_word) begin
          running <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    coef_wr_data <= {slot[4], slot[3], slot[2], slot[1], slot[0]};
  end

  // each block is handed to the plane counters once, in the cycle after it enters the next slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= next_load;
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      block_coefs[12*k +: 12] = next_coefs[k];
    end
  end

endmodule
