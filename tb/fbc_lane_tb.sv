// Bench of fbc_lane at its own ports, as the specification states them in
// its section Lane ports. The spine leaves out_last open, so only this bench
// sees it. It feeds the reference model's tiles into the lane,
// pulls every burst and compares each beat with the model's bursts. In every
// cycle it checks out_valid against the pulls two cycles before, and out_last
// against beat 15 of the burst, whether out_valid is high or not.
//
// Plusargs:
//   +set=natural|corner|workload   the vector set (tests/cases)
//   +gaps                          random extra spacing between beats, tiles,
//                                  pulls and bursts; without it every spacing
//                                  is the least that the ports allow
//   +seed=N                        seed for +gaps and for in_data between beats
module fbc_lane_tb;

  localparam int CAPACITY    = 128;
  localparam int TILE_BEATS  = 32;
  localparam int BURST_BEATS = 16;
  localparam int TILE_GAP    = 192;   // cycles from a tile's last beat to the next tile's first
  localparam int BURST_GAP   = 48;    // cycles from a burst's last pull to the next burst's first
  localparam int MAX_REPORTS = 20;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = 2'b00;
  logic [1:0]   scan_out;
  logic         tile_ready;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [119:0] in_data = '0;
  logic         burst_ready;
  logic         burst_pull = 1'b0;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_last;

  fbc_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .tile_ready  (tile_ready),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .burst_ready (burst_ready),
    .burst_pull  (burst_pull),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_last    (out_last)
  );

  // clock
  initial begin
    real period_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= MAX_REPORTS) begin
      $display("BENCH FAIL %s", message);
    end
  endfunction

  // vectors
  logic [127:0] tile_beats[CAPACITY * TILE_BEATS];
  logic [127:0] burst_beats[CAPACITY * BURST_BEATS];
  logic [127:0] lines_over_ones[CAPACITY * TILE_BEATS];
  logic [127:0] lines_over_zeros[CAPACITY * TILE_BEATS];
  int           tiles;

  // A line of any value can be in a file, so each file is read twice, over
  // all ones and over all zeros, and its length is where the copies differ.
  task automatic read_lines(input string file, output int count);
    for (int i = 0; i < CAPACITY * TILE_BEATS; i++) begin
      lines_over_ones[i]  = '1;
      lines_over_zeros[i] = '0;
    end
    $readmemh(file, lines_over_ones);
    $readmemh(file, lines_over_zeros);
    count = 0;
    while (count < CAPACITY * TILE_BEATS && lines_over_ones[count] == lines_over_zeros[count]) begin
      count++;
    end
  endtask

  task automatic load_vectors(input string set);
    int tile_lines;
    int burst_lines;
    read_lines({"tests/cases/", set, ".tiles"}, tile_lines);
    for (int i = 0; i < tile_lines; i++) begin
      tile_beats[i] = lines_over_ones[i];
    end
    read_lines({"tests/cases/", set, ".bursts"}, burst_lines);
    for (int i = 0; i < burst_lines; i++) begin
      burst_beats[i] = lines_over_ones[i];
    end
    tiles = tile_lines / TILE_BEATS;
    if (tile_lines == 0 || tile_lines % TILE_BEATS != 0 || tile_lines == CAPACITY * TILE_BEATS) begin
      fail($sformatf("set %s: %0d tile lines, not whole tiles within %0d", set, tile_lines, CAPACITY));
      tiles = 0;
    end else if (burst_lines != tiles * BURST_BEATS) begin
      fail($sformatf("set %s: %0d burst lines for %0d tiles", set, burst_lines, tiles));
      tiles = 0;
    end
  endtask

  // cycle count, and the spacing rules' time stamps
  int cycle = 0;
  int last_beat_cycle = -TILE_GAP;
  int last_pull_cycle = -BURST_GAP;
  bit gaps;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int extra(input int most);
    return gaps ? int'($urandom_range(most)) : 0;
  endfunction

  // The bench drives its inputs a little after each rising edge. The lane
  // takes in_data on a gated clock, which rises a delta after clk, so an input
  // changed at the edge itself would race it.
  localparam realtime DRIVE_DELAY = 0.1;

  task automatic tick();
    @(posedge clk);
    #(DRIVE_DELAY);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) tick();
  endtask

  // tile driver: one beat at most every second cycle, a tile only while
  // tile_ready is high and at least TILE_GAP cycles after the tile before
  int tiles_sent = 0;

  task automatic send_tiles();
    for (int tile = 0; tile < tiles; tile++) begin
      wait_cycles(extra(40));
      while (!(tile_ready && cycle - last_beat_cycle >= TILE_GAP)) begin
        tick();
      end
      for (int beat = 0; beat < TILE_BEATS; beat++) begin
        in_valid = 1'b1;
        in_first = (beat == 0);
        in_data  = tile_beats[tile * TILE_BEATS + beat][119:0];
        tick();
        last_beat_cycle = cycle - 1;
        in_valid = 1'b0;
        in_first = 1'b0;
        in_data  = {$urandom, $urandom, $urandom, $urandom};
        wait_cycles(extra(2));
        if (beat < TILE_BEATS - 1) begin
          tick();
        end
      end
      tiles_sent++;
    end
  endtask

  // burst puller: a burst's first pull only while burst_ready is high and at
  // least BURST_GAP cycles after the previous burst's last pull
  int bursts_pulled = 0;

  task automatic pull_bursts();
    for (int burst = 0; burst < tiles; burst++) begin
      wait_cycles(extra(30));
      while (!(burst_ready && cycle - last_pull_cycle >= BURST_GAP)) begin
        tick();
      end
      for (int beat = 0; beat < BURST_BEATS; beat++) begin
        burst_pull = 1'b1;
        tick();
        last_pull_cycle = cycle - 1;
        burst_pull = 1'b0;
        if (beat < BURST_BEATS - 1) begin
          wait_cycles(extra(2));
        end
      end
      bursts_pulled++;
    end
  endtask

  // the two drivers run side by side once reset is over
  bit started     = 1'b0;
  bit tiles_done  = 1'b0;
  bit bursts_done = 1'b0;

  initial begin
    wait (started);
    send_tiles();
    tiles_done = 1'b1;
  end

  initial begin
    wait (started);
    pull_bursts();
    bursts_done = 1'b1;
  end

  // output checks, in every cycle after reset has acted
  bit checks_on = 1'b0;
  bit in_reset  = 1'b0;
  logic pull_1 = 1'b0;      // burst_pull one cycle before
  logic pull_2 = 1'b0;      // two cycles before
  bit   first_pull_1 = 1'b0;
  bit   first_beat_1 = 1'b0;
  int   beats_seen = 0;
  int   last_seen = 0;

  always @(posedge clk) begin
    if (in_reset) begin
      if (tile_ready || burst_ready || out_valid || out_last) begin
        fail($sformatf("cycle %0d: in reset tile_ready %b burst_ready %b out_valid %b out_last %b",
                       cycle, tile_ready, burst_ready, out_valid, out_last));
      end
    end
    if (checks_on) begin
      if (out_valid !== pull_2) begin
        fail($sformatf("cycle %0d: out_valid %b, pull two cycles before %b", cycle, out_valid, pull_2));
      end
      if (out_valid === 1'b1) begin
        if (beats_seen >= tiles * BURST_BEATS) begin
          fail($sformatf("cycle %0d: beat %0d beyond the last burst", cycle, beats_seen));
        end else begin
          if (out_data !== burst_beats[beats_seen]) begin
            fail($sformatf("cycle %0d: burst %0d beat %0d is %h, expected %h", cycle, beats_seen / BURST_BEATS,
                           beats_seen % BURST_BEATS, out_data, burst_beats[beats_seen]));
          end
          if (out_last !== (beats_seen % BURST_BEATS == BURST_BEATS - 1)) begin
            fail($sformatf("cycle %0d: out_last %b with beat %0d of burst %0d", cycle, out_last,
                           beats_seen % BURST_BEATS, beats_seen / BURST_BEATS));
          end
        end
        beats_seen++;
      end else if (out_last !== 1'b0) begin
        fail($sformatf("cycle %0d: out_last %b while out_valid is %b", cycle, out_last, out_valid));
      end
      if (out_last === 1'b1) begin
        last_seen++;
      end
      // a ready falls in the cycle after the beat or pull that it admitted
      if (first_pull_1 && burst_ready !== 1'b0) begin
        fail($sformatf("cycle %0d: burst_ready %b in the cycle after a burst's first pull", cycle, burst_ready));
      end
      if (first_beat_1 && tile_ready !== 1'b0) begin
        fail($sformatf("cycle %0d: tile_ready %b in the cycle after a tile's first beat", cycle, tile_ready));
      end
    end
    first_pull_1 = burst_pull && burst_ready && !pull_1;
    first_beat_1 = in_valid && in_first;
    pull_2 = pull_1;
    pull_1 = burst_pull;
  end

  // watchdog
  int    watchdog_limit = 0;
  string watchdog_set;

  always @(posedge clk) begin
    if (watchdog_limit > 0 && cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: set %s not done after %0d cycles, %0d tiles sent, %0d bursts pulled",
                     watchdog_set, watchdog_limit, tiles_sent, bursts_pulled));
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  initial begin
    string set;
    int    seed;
    int    limit;

    gaps = $test$plusargs("gaps");
    if (!$value$plusargs("set=%s", set)) begin
      set = "corner";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    load_vectors(set);
    limit = 2000 + tiles * 1000;
    watchdog_limit = limit;
    watchdog_set   = set;

    // synchronous reset: judge outputs from the cycle after the first edge in reset
    tick();
    in_reset = 1'b1;
    wait_cycles(8);
    rst_n = 1'b1;
    in_reset = 1'b0;
    checks_on = 1'b1;
    // tile_ready rises at the first edge after rst_n is released
    tick();
    if (tile_ready !== 1'b1) begin
      fail($sformatf("cycle %0d: tile_ready %b in the cycle after the first edge out of reset", cycle, tile_ready));
    end

    started = 1'b1;
    wait (tiles_done && bursts_done);
    wait_cycles(2 * BURST_GAP);

    if (beats_seen != tiles * BURST_BEATS) begin
      fail($sformatf("%0d beats seen, expected %0d", beats_seen, tiles * BURST_BEATS));
    end
    if (last_seen != tiles) begin
      fail($sformatf("out_last high in %0d cycles for %0d bursts", last_seen, tiles));
    end
    $display("lane set %s, gaps %0d: %0d tiles, %0d bursts, %0d beats checked, %0d cycles", set, gaps, tiles_sent,
             bursts_pulled, beats_seen, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL lane set %s: %0d checks failed", set, failures);
    end
    $finish;
  end

endmodule
