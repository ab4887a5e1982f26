module fbc_tb;

  // register map
  localparam logic [11:0] ID_ADDRESS           = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS         = 12'h004;
  localparam logic [11:0] FRAME_BASE_ADDRESS   = 12'h008;
  localparam logic [11:0] FRAME_TILES_ADDRESS  = 12'h00C;
  localparam logic [11:0] COMMIT_ADDRESS       = 12'h010;
  localparam logic [11:0] STATUS_ADDRESS       = 12'h014;
  localparam logic [11:0] TILES_DONE_ADDRESS   = 12'h018;
  localparam logic [11:0] FRAMES_DONE_ADDRESS  = 12'h01C;
  localparam logic [11:0] BUS_ERRORS_ADDRESS   = 12'h020;
  localparam logic [11:0] IRQ_STATUS_ADDRESS   = 12'h024;
  localparam logic [11:0] IRQ_ENABLE_ADDRESS   = 12'h028;
  localparam logic [11:0] SENSOR_CTRL_ADDRESS  = 12'h030;
  localparam logic [11:0] SENSOR_DATA_ADDRESS  = 12'h034;
  localparam logic [11:0] SENSOR_LIMIT_ADDRESS = 12'h038;

  localparam logic [31:0] ID_VALUE = 32'h4642_4301;
  localparam int          SENSOR_DONE_CYCLES = 10;

  localparam int STATUS_IDLE           = 0;
  localparam int STATUS_COMMIT_PENDING = 1;
  localparam int STATUS_CORE_RESET     = 2;
  localparam int STATUS_WAIT_FRAME     = 3;

  localparam int IRQ_FRAME        = 0;
  localparam int IRQ_BUS_ERROR    = 1;
  localparam int IRQ_SENSOR_DONE  = 2;
  localparam int IRQ_SENSOR_ALARM = 3;

  // vector sets
  localparam int NATURAL  = 0;
  localparam int CORNER   = 1;
  localparam int WORKLOAD = 2;
  localparam int CAPACITY = 1024;

  typedef struct packed {
    logic        enable;
    logic [3:0]  cache;
    logic [2:0]  prot;
    logic [3:0]  id;
    logic [31:0] base;
    logic [15:0] tiles;
  } setup_t;

  localparam setup_t RESET_SETUP = '{enable: 1'b0, cache: 4'h3, prot: 3'h0, id: 4'h0, base: 32'h0, tiles: 16'h0};

  typedef struct {
    int  tile;
    int  frame;
    int  index;
    bit  last;
  } expected_t;

  typedef struct {
    logic [3:0] id;
    bit         last;
  } written_t;

  // clocks and resets
  logic clk          = 1'b0;
  logic pclk         = 1'b0;
  logic rst_n        = 1'b0;
  logic presetn      = 1'b0;
  logic memory_rst_n = 1'b0;
  logic checks_on    = 1'b0;
  bit   clk_running  = 1'b1;

  // clk stops after a whole cycle and restarts with a whole low phase
  initial begin
    real period_ns;
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    if ($test$plusargs("test=core_reset")) begin
      clk_running = 1'b0;
    end
    forever begin
      wait (clk_running);
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #2.5 pclk = ~pclk;
    end
  end

  // design
  logic         s_axis_tvalid;
  logic         s_axis_tready;
  logic [127:0] s_axis_tdata;
  logic         s_axis_tlast;
  logic         s_axis_tuser;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  logic [9:0]   scan_out;

  fbc_encoder dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (10'b0),
    .scan_out      (scan_out),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq)
  );

  // bench components
  int source_tile;
  int source_beat;
  int source_errors;

  fbc_stream_source u_source (
    .clk         (clk),
    .core_rst_n  (rst_n),
    .checks_on   (checks_on),
    .tvalid      (s_axis_tvalid),
    .tready      (s_axis_tready),
    .tdata       (s_axis_tdata),
    .tlast       (s_axis_tlast),
    .tuser       (s_axis_tuser),
    .beat_tile   (source_tile),
    .beat_number (source_beat),
    .error_count (source_errors)
  );

  logic          burst_done;
  logic [39:0]   burst_address;
  logic [3:0]    burst_id;
  logic [3:0]    burst_cache;
  logic [2:0]    burst_prot;
  logic [2047:0] burst_data;
  logic          response_done;
  logic [1:0]    response_code;
  logic [3:0]    response_id;
  int            outstanding;
  int            memory_errors;

  fbc_axi_memory u_memory (
    .clk           (clk),
    .rst_n         (memory_rst_n),
    .core_rst_n    (rst_n),
    .checks_on     (checks_on),
    .awvalid       (m_axi_awvalid),
    .awready       (m_axi_awready),
    .awid          (m_axi_awid),
    .awaddr        (m_axi_awaddr),
    .awlen         (m_axi_awlen),
    .awsize        (m_axi_awsize),
    .awburst       (m_axi_awburst),
    .awcache       (m_axi_awcache),
    .awprot        (m_axi_awprot),
    .wvalid        (m_axi_wvalid),
    .wready        (m_axi_wready),
    .wdata         (m_axi_wdata),
    .wstrb         (m_axi_wstrb),
    .wlast         (m_axi_wlast),
    .bvalid        (m_axi_bvalid),
    .bready        (m_axi_bready),
    .bid           (m_axi_bid),
    .bresp         (m_axi_bresp),
    .burst_done    (burst_done),
    .burst_address (burst_address),
    .burst_id      (burst_id),
    .burst_cache   (burst_cache),
    .burst_prot    (burst_prot),
    .burst_data    (burst_data),
    .response_done (response_done),
    .response_code (response_code),
    .response_id   (response_id),
    .outstanding   (outstanding),
    .error_count   (memory_errors)
  );

  int apb_errors;

  fbc_apb_master u_apb (
    .pclk        (pclk),
    .presetn     (presetn),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .irq         (apb_irq),
    .checks_on   (checks_on),
    .error_count (apb_errors)
  );

  // failures
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endfunction

  // clk side outputs in a core reset
  // They must be low from the assertion of rst_n until the second clk edge after its release, when
  // the synchronizer lets the clk domain out of reset, whether or not a clk edge falls in between.
  bit core_held     = 1'b0;
  int release_edges = 0;

  function automatic void check_reset_outputs();
    if (s_axis_tready !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axi_bready !== 1'b0) begin
      fail($sformatf("outputs open while the clk domain is in reset, %0d clk edges after the release of rst_n: s_axis_tready %b m_axi_awvalid %b m_axi_wvalid %b m_axi_bready %b",
                     release_edges, s_axis_tready, m_axi_awvalid, m_axi_wvalid, m_axi_bready));
    end
  endfunction

  always @(negedge rst_n) begin
    core_held     = 1'b1;
    release_edges = 0;
    #0.001;
    if (core_held) begin
      check_reset_outputs();
    end
  end

  always @(posedge clk) begin
    if (core_held && rst_n) begin
      release_edges++;
      if (release_edges == 2) begin
        core_held = 1'b0;
      end
    end
  end

  always @(s_axis_tready or m_axi_awvalid or m_axi_wvalid or m_axi_bready) begin
    if (core_held) begin
      check_reset_outputs();
    end
  end

  // vectors
  logic [127:0] tile_beats[CAPACITY * 32];
  logic [127:0] burst_beats[CAPACITY * 16];
  logic [127:0] lines_over_ones[CAPACITY * 32];
  logic [127:0] lines_over_zeros[CAPACITY * 32];
  int           set_first[3];
  int           set_count[3];
  string        set_name[3] = '{"natural", "corner", "workload"};
  string        vector_path = "tests/cases";

  // A line of any value can be in a file, so each file is read twice, over all ones and over all
  // zeros, and its length is where the two copies first differ.
  task automatic read_lines(input string file, input int room, output int count);
    for (int i = 0; i < room; i++) begin
      lines_over_ones[i]  = '1;
      lines_over_zeros[i] = '0;
    end
    $readmemh(file, lines_over_ones);
    $readmemh(file, lines_over_zeros);
    count = 0;
    while (count < room && lines_over_ones[count] == lines_over_zeros[count]) begin
      count++;
    end
    if (count == room) begin
      fail($sformatf("%s holds more than %0d lines", file, room));
    end
  endtask

  task automatic load_set(input int set, input int first);
    string tiles_file;
    string bursts_file;
    int    tile_lines;
    int    burst_lines;

    tiles_file  = {vector_path, "/", set_name[set], ".tiles"};
    bursts_file = {vector_path, "/", set_name[set], ".bursts"};
    read_lines(tiles_file, (CAPACITY - first) * 32, tile_lines);
    for (int i = 0; i < tile_lines; i++) begin
      tile_beats[first * 32 + i] = lines_over_ones[i];
    end
    read_lines(bursts_file, (CAPACITY - first) * 16, burst_lines);
    for (int i = 0; i < burst_lines; i++) begin
      burst_beats[first * 16 + i] = lines_over_ones[i];
    end

    if (tile_lines == 0) begin
      fail($sformatf("no tiles read from %s", tiles_file));
    end
    if (tile_lines % 32 != 0) begin
      fail($sformatf("%s ends inside a tile, %0d lines", tiles_file, tile_lines));
    end
    if (burst_lines != tile_lines / 2) begin
      fail($sformatf("%s holds %0d lines for %0d tiles", bursts_file, burst_lines, tile_lines / 32));
    end
    set_first[set] = first;
    set_count[set] = tile_lines / 32;
  endtask

  task automatic load_vectors();
    int first;
    void'($value$plusargs("vectors=%s", vector_path));
    first = 0;
    for (int set = 0; set < 3; set++) begin
      load_set(set, first);
      first += set_count[set];
    end
    $display("vectors: %0d natural, %0d corner, %0d workload tiles", set_count[NATURAL], set_count[CORNER], set_count[WORKLOAD]);
  endtask

  function automatic int pick(input int set, input int position);
    if (set_count[set] == 0) begin
      return 0;
    end
    return set_first[set] + position % set_count[set];
  endfunction

  function automatic string tile_name(input int tile);
    for (int set = 2; set >= 0; set--) begin
      if (set_count[set] > 0 && tile >= set_first[set]) begin
        return $sformatf("%s tile %0d", set_name[set], tile - set_first[set]);
      end
    end
    return $sformatf("tile %0d", tile);
  endfunction

  // planes removed by the allocator, from the expected header
  function automatic int removals(input int tile);
    logic [127:0] header;
    int           total;
    int           top;
    int           kept;
    header = burst_beats[tile * 16];
    total  = 0;
    for (int s = 0; s < 16; s++) begin
      top  = int'(header[8 * s + 4 +: 4]);
      kept = int'(header[8 * s +: 4]);
      if (top != 15 && top + 1 >= kept) begin
        total += top + 1 - kept;
      end
    end
    return total;
  endfunction

  function automatic int slowest_tile();
    int best;
    best = set_first[NATURAL];
    for (int tile = 0; tile < set_first[WORKLOAD] + set_count[WORKLOAD]; tile++) begin
      if (removals(tile) > removals(best)) begin
        best = tile;
      end
    end
    return best;
  endfunction

  function automatic int fastest_tile();
    int best;
    best = set_first[NATURAL];
    for (int tile = 0; tile < set_first[WORKLOAD] + set_count[WORKLOAD]; tile++) begin
      if (removals(tile) < removals(best)) begin
        best = tile;
      end
    end
    return best;
  endfunction

  // configuration as software sees it
  setup_t staged    = RESET_SETUP;
  setup_t committed = RESET_SETUP;
  setup_t previous  = RESET_SETUP;
  bit     commit_open = 1'b0;

  function automatic logic [31:0] ctrl_value(input setup_t setup);
    return {16'h0, setup.id, 1'b0, setup.prot, setup.cache, 3'b000, setup.enable};
  endfunction

  // dealer model
  longint    cycle = 0;
  bit        waiting_for_frame = 1'b1;
  int        beat_in_tile = 0;
  int        frame = -1;
  int        tile_index = 0;
  int        tiles_started = 0;
  int        tiles_discarded = 0;
  int        beats_dropped = 0;
  longint    start_cycles[$];
  expected_t expected_queue[$];
  written_t  awaiting_response[$];

  setup_t    frame_new[256];
  setup_t    frame_old[256];
  int        frame_choice[256];

  // scoreboard counts
  int        bursts_checked = 0;
  int        responses_seen = 0;
  int        errors_seen = 0;
  int        frames_finished = 0;
  longint    response_cycles[$];
  longint    error_cycles[$];
  longint    frame_cycles[$];

  function automatic void tile_started(input int tile, input bit start_of_frame);
    expected_t entry;
    if (start_of_frame) begin
      frame++;
      tile_index             = 0;
      frame_new[frame % 256] = committed;
      frame_old[frame % 256] = commit_open ? previous : committed;
      frame_choice[frame % 256] = (frame_new[frame % 256] == frame_old[frame % 256]) ? 0 : -1;
      if (frame_new[frame % 256].tiles != frame_old[frame % 256].tiles) begin
        fail("bench: a frame started while a commit of a new FRAME_TILES was in flight");
      end
    end else begin
      tile_index++;
    end
    tiles_started++;
    start_cycles.push_back(cycle);
    if (tile_index < int'(frame_new[frame % 256].tiles)) begin
      entry.tile  = tile;
      entry.frame = frame;
      entry.index = tile_index;
      entry.last  = (tile_index == int'(frame_new[frame % 256].tiles) - 1);
      expected_queue.push_back(entry);
    end else begin
      tiles_discarded++;
    end
  endfunction

  function automatic logic [39:0] tile_address(input setup_t setup, input int index);
    return {setup.base, 8'h00} + {index[31:0], 8'h00};
  endfunction

  function automatic bit setup_matches(input setup_t setup, input int index);
    return burst_address == tile_address(setup, index) && burst_id == setup.id &&
           burst_cache == setup.cache && burst_prot == setup.prot;
  endfunction

  function automatic void check_burst();
    expected_t    entry;
    written_t     written;
    setup_t       setup;
    int           slot;
    logic [127:0] expected_beat;
    logic [127:0] received_beat;

    if (expected_queue.size() == 0) begin
      fail($sformatf("unexpected burst to 0x%010h", burst_address));
      return;
    end
    entry = expected_queue.pop_front();
    bursts_checked++;

    // a frame that started during a commit takes either copy, never a mixture
    slot = entry.frame % 256;
    if (frame_choice[slot] < 0) begin
      frame_choice[slot] = setup_matches(frame_old[slot], entry.index) ? 1 : 0;
      $display("frame %0d started during a commit and took the %s copy", entry.frame,
               (frame_choice[slot] == 1) ? "old" : "new");
    end
    setup = (frame_choice[slot] == 1) ? frame_old[slot] : frame_new[slot];
    if (!setup.enable) begin
      fail($sformatf("%s, frame %0d: tile written under a copy with ENABLE 0 (awaddr 0x%010h, awid %0h)",
                     tile_name(entry.tile), entry.frame, burst_address, burst_id));
    end
    written.id   = burst_id;
    written.last = entry.last;
    awaiting_response.push_back(written);

    if (burst_address != tile_address(setup, entry.index)) begin
      fail($sformatf("%s, frame %0d index %0d: awaddr expected 0x%010h got 0x%010h",
                     tile_name(entry.tile), entry.frame, entry.index, tile_address(setup, entry.index), burst_address));
    end
    if (burst_id != setup.id || burst_cache != setup.cache || burst_prot != setup.prot) begin
      fail($sformatf("%s: awid/awcache/awprot expected %0h/%0h/%0h got %0h/%0h/%0h", tile_name(entry.tile),
                     setup.id, setup.cache, setup.prot, burst_id, burst_cache, burst_prot));
    end
    for (int beat = 0; beat < 16; beat++) begin
      expected_beat = burst_beats[entry.tile * 16 + beat];
      received_beat = burst_data[128 * beat +: 128];
      if (received_beat != expected_beat) begin
        fail($sformatf("%s beat %0d: expected %032h got %032h", tile_name(entry.tile), beat, expected_beat, received_beat));
        break;
      end
    end
  endfunction

  // a response completes the oldest burst written with its ID
  function automatic void take_response();
    int found;
    responses_seen++;
    response_cycles.push_back(cycle);
    if (response_code[1]) begin
      errors_seen++;
      error_cycles.push_back(cycle);
    end
    found = -1;
    foreach (awaiting_response[i]) begin
      if (awaiting_response[i].id == response_id) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("response with BID %0h for no burst written with that ID", response_id));
      return;
    end
    if (awaiting_response[found].last) begin
      frames_finished++;
      frame_cycles.push_back(cycle);
    end
    awaiting_response.delete(found);
  endfunction

  function automatic void forget_traffic();
    waiting_for_frame = 1'b1;
    beat_in_tile      = 0;
    expected_queue.delete();
    awaiting_response.delete();
  endfunction

  // a reset shorter than a clock period still drops everything in flight
  bit reset_seen = 1'b0;

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  // bursts finished before a reset are still checked, so the scoreboard runs first
  always @(posedge clk) begin
    cycle++;

    if (response_done) begin
      take_response();
    end

    if (burst_done) begin
      check_burst();
    end

    if (!rst_n || reset_seen) begin
      forget_traffic();
      reset_seen = 1'b0;
    end
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      if (waiting_for_frame && !s_axis_tuser) begin
        beats_dropped++;
      end else begin
        if (beat_in_tile == 0) begin
          waiting_for_frame = 1'b0;
          tile_started(source_tile, s_axis_tuser);
        end else if (source_beat != beat_in_tile) begin
          fail($sformatf("bench: beat %0d of %s taken as beat %0d", source_beat, tile_name(source_tile), beat_in_tile));
        end
        beat_in_tile = (beat_in_tile + 1) % 32;
      end
    end
  end

  // register access
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        slave_error;
    u_apb.access(1'b1, address, data, unused, slave_error);
    if (slave_error) begin
      fail($sformatf("write 0x%08h to 0x%03h: unexpected pslverr", data, address));
    end
    case (address & 12'hFFC)
      CTRL_ADDRESS: begin
        staged.enable = data[0];
        staged.cache  = data[7:4];
        staged.prot   = data[10:8];
        staged.id     = data[15:12];
      end
      FRAME_BASE_ADDRESS: begin
        staged.base = data;
      end
      FRAME_TILES_ADDRESS: begin
        staged.tiles = data[15:0];
      end
      COMMIT_ADDRESS: begin
        if (data[0]) begin
          previous    = committed;
          committed   = staged;
          commit_open = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic slave_error;
    u_apb.access(1'b0, address, 32'h0, data, slave_error);
    if (slave_error) begin
      fail($sformatf("read of 0x%03h: unexpected pslverr", address));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected) begin
      fail($sformatf("%s expected 0x%08h got 0x%08h", name, expected, data));
    end
  endtask

  task automatic expect_bits(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != expected) begin
      fail($sformatf("%s expected 0x%08h under mask 0x%08h, got 0x%08h", name, expected, mask, data));
    end
  endtask

  task automatic expect_slave_error(input logic write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        slave_error;
    u_apb.access(write, address, data, read_data, slave_error);
    if (!slave_error) begin
      fail($sformatf("%s of 0x%03h: pslverr expected", write ? "write" : "read", address));
    end
    if (!write && read_data != 32'h0) begin
      fail($sformatf("read of unmapped 0x%03h: expected 0 got 0x%08h", address, read_data));
    end
  endtask

  task automatic wait_status(input int bit_number, input logic value, input int limit, input string label);
    logic [31:0] status;
    for (int reads = 0; reads < limit; reads++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status[bit_number] == value) begin
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d stayed at %0b, STATUS 0x%08h", label, bit_number, !value, status));
  endtask

  task automatic commit();
    apb_write(COMMIT_ADDRESS, 32'h1);
    wait_status(STATUS_COMMIT_PENDING, 1'b0, 50, "commit");
    commit_open = 1'b0;
  endtask

  task automatic apply_setup(input setup_t setup);
    apb_write(CTRL_ADDRESS, ctrl_value(setup));
    apb_write(FRAME_BASE_ADDRESS, setup.base);
    apb_write(FRAME_TILES_ADDRESS, {16'h0, setup.tiles});
    commit();
  endtask

  task automatic expect_irq(input logic value, input string label);
    @(negedge pclk);
    if (apb_irq !== value) begin
      fail($sformatf("%s: apb_irq expected %0b got %0b", label, value, apb_irq));
    end
  endtask

  // traffic
  task automatic push_tile(input int tile, input bit start_of_frame);
    for (int beat = 0; beat < 32; beat++) begin
      u_source.push_beat(tile_beats[tile * 32 + beat], start_of_frame && beat == 0, tile, beat);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_started(input int count, input int limit, input string label);
    int waited;
    waited = 0;
    while (tiles_started < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d tiles started, waited for %0d", label, tiles_started, count));
        return;
      end
    end
  endtask

  task automatic wait_drained(input bit with_source, input int limit, input string label);
    int waited;
    waited = 0;
    while ((with_source && u_source.beats_waiting() > 0) || expected_queue.size() > 0 ||
           awaiting_response.size() > 0 || outstanding > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d beats at the source, %0d bursts and %0d responses missing",
                       label, limit, u_source.beats_waiting(), expected_queue.size(), awaiting_response.size()));
        return;
      end
    end

    // counts reach pclk through synchronizers
    repeat (6) @(posedge pclk);
  endtask

  // start-up
  // In the core reset run, rst_n is asserted and released before clk has its first edge.
  task automatic start_up();
    presetn      = 1'b0;
    memory_rst_n = 1'b0;
    if (!$test$plusargs("test=core_reset")) begin
      rst_n = 1'b0;
      repeat (8) @(posedge pclk);
      checks_on = 1'b1;
      #1.3;
      presetn = 1'b1;
      repeat (5) @(posedge clk);
      #0.2;
      rst_n        = 1'b1;
      memory_rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      #0.2;
      rst_n = 1'b0;
      repeat (8) @(posedge pclk);
      checks_on = 1'b1;
      #1.3;
      presetn = 1'b1;
      #3.0;
      rst_n        = 1'b1;
      memory_rst_n = 1'b1;
      #4.0;
      clk_running = 1'b1;
    end
    wait_status(STATUS_CORE_RESET, 1'b0, 50, "start-up");
    wait_status(STATUS_COMMIT_PENDING, 1'b0, 50, "start-up copy");
  endtask

  task automatic assert_core_reset(input bit with_memory);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    if (with_memory) begin
      memory_rst_n = 1'b0;
    end
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #0.3;
    rst_n        = 1'b1;
    memory_rst_n = 1'b1;
  endtask

  // sustained workload
  task automatic run_workload();
    setup_t setup;
    int     total;
    int     half;
    real    interval;

    total = (set_count[WORKLOAD] < 64) ? 64 : set_count[WORKLOAD];
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h2, id: 4'h1, base: 32'h0040_0000, tiles: 16'(total)};
    apply_setup(setup);
    apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_FRAME);
    u_memory.response_delay_min = 2;
    u_memory.response_delay_max = 6;

    for (int i = 0; i < total; i++) begin
      push_tile(pick(WORKLOAD, i), i == 0);
    end
    wait_drained(1'b1, total * 80 + 2000, "workload");

    half = total / 2;
    if (start_cycles.size() == total) begin
      interval = real'(start_cycles[total - 1] - start_cycles[half]) / real'(total - 1 - half);
      $display("FIGURE tile_interval %0.2f", interval);
    end else begin
      fail($sformatf("workload: %0d tiles started, expected %0d", start_cycles.size(), total));
    end

    if (bursts_checked != total) begin
      fail($sformatf("workload: %0d bursts checked, expected %0d", bursts_checked, total));
    end
    expect_register(TILES_DONE_ADDRESS, 32'(total), "TILES_DONE");
    expect_register(FRAMES_DONE_ADDRESS, 32'h1, "FRAMES_DONE");
    expect_register(BUS_ERRORS_ADDRESS, 32'h0, "BUS_ERRORS");
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_FRAME, "IRQ_STATUS after the frame");
    expect_irq(1'b1, "frame interrupt");
    apb_write(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_FRAME);
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clear");
    expect_irq(1'b0, "frame interrupt cleared");
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS after the workload");
  endtask

  // natural and corner content, every corner tile on every lane
  task automatic run_content();
    setup_t first_setup;
    setup_t second_setup;
    int     corner_tiles;
    int     sent;

    u_memory.response_delay_min = 1;
    u_memory.response_delay_max = 12;

    first_setup = '{enable: 1'b1, cache: 4'hF, prot: 3'h1, id: 4'h2, base: 32'h0100_0000, tiles: 16'(set_count[NATURAL])};
    apply_setup(first_setup);
    for (int i = 0; i < set_count[NATURAL]; i++) begin
      push_tile(pick(NATURAL, i), i == 0);
    end

    // a round of even length gets one more tile, so that the four rounds meet all four lanes
    corner_tiles = 4 * set_count[CORNER] + ((set_count[CORNER] % 2 == 0) ? 4 : 0);
    wait_started(1, 2000, "content");
    second_setup = '{enable: 1'b1, cache: 4'h2, prot: 3'h6, id: 4'hA, base: 32'hFFFF_0000, tiles: 16'(corner_tiles)};
    apply_setup(second_setup);
    sent = 0;
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < set_count[CORNER]; i++) begin
        push_tile(pick(CORNER, i), sent == 0);
        sent++;
      end
      if (set_count[CORNER] % 2 == 0) begin
        push_tile(pick(NATURAL, round), 1'b0);
        sent++;
      end
    end

    wait_drained(1'b1, (set_count[NATURAL] + corner_tiles) * 80 + 2000, "content");
    if (bursts_checked != set_count[NATURAL] + corner_tiles) begin
      fail($sformatf("content: %0d bursts checked, expected %0d", bursts_checked, set_count[NATURAL] + corner_tiles));
    end
    expect_register(TILES_DONE_ADDRESS, 32'(bursts_checked), "TILES_DONE");
    expect_register(FRAMES_DONE_ADDRESS, 32'h2, "FRAMES_DONE");
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS after content");
  endtask

  // stalls on every channel
  task automatic run_backpressure();
    setup_t setup;
    int     total;

    total = 40;
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h3, base: 32'h0200_0000, tiles: 16'(total)};
    apply_setup(setup);

    u_source.gap_percent        = 15;
    u_memory.aw_stall_percent   = 30;
    u_memory.w_stall_percent    = 30;
    u_memory.response_delay_min = 1;
    u_memory.response_delay_max = 40;
    for (int i = 0; i < total; i++) begin
      push_tile(pick(WORKLOAD, i), i == 0);
    end

    // long stop mid-stream
    wait_started(10, 4000, "backpressure");
    wait_cycles(7);
    u_memory.hold_ready = 1'b1;
    wait_cycles(400);
    u_memory.hold_ready = 1'b0;

    // responses held until the ninth request must wait
    wait_started(24, 8000, "backpressure");
    u_memory.hold_responses = 1'b1;
    for (int waited = 0; outstanding < 8 && waited < 4000; waited++) begin
      @(posedge clk);
    end
    wait_cycles(200);
    if (outstanding != 8) begin
      fail($sformatf("backpressure: %0d bursts outstanding while responses are held, expected 8", outstanding));
    end
    u_memory.hold_responses = 1'b0;

    wait_drained(1'b1, 12000, "backpressure");
    if (bursts_checked != total) begin
      fail($sformatf("backpressure: %0d bursts checked, expected %0d", bursts_checked, total));
    end
    expect_register(TILES_DONE_ADDRESS, 32'(total), "TILES_DONE");
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS after backpressure");
  endtask

  // error responses
  task automatic run_errors();
    setup_t setup;
    int     total;
    int     first_error;

    total = 24;
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h5, base: 32'h0300_0000, tiles: 16'(total)};
    apply_setup(setup);
    apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_BUS_ERROR);

    u_memory.hold_responses = 1'b1;
    for (int i = 0; i < 8; i++) begin
      u_memory.response_plan.push_back((i % 2 == 0) ? 2'b10 : 2'b11);
    end
    for (int i = 0; i < total; i++) begin
      push_tile(pick(NATURAL, i), i == 0);
    end

    for (int waited = 0; (outstanding < 8 || bursts_checked < 8) && waited < 6000; waited++) begin
      @(posedge clk);
    end
    if (outstanding != 8 || bursts_checked != 8) begin
      fail($sformatf("errors: %0d outstanding and %0d bursts written, expected 8 and 8", outstanding, bursts_checked));
    end
    expect_register(BUS_ERRORS_ADDRESS, 32'h0, "BUS_ERRORS before the responses");
    expect_irq(1'b0, "bus error interrupt before the responses");

    first_error = response_cycles.size();
    u_memory.hold_responses = 1'b0;
    wait_cycles(30);
    if (response_cycles.size() < first_error + 8) begin
      fail("errors: eight responses not taken");
    end else if (response_cycles[first_error + 7] - response_cycles[first_error] != 7) begin
      fail($sformatf("errors: eight responses took %0d cycles, expected 8 consecutive",
                     response_cycles[first_error + 7] - response_cycles[first_error] + 1));
    end

    repeat (6) @(posedge pclk);
    expect_register(BUS_ERRORS_ADDRESS, 32'h8, "BUS_ERRORS after eight errors");
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_BUS_ERROR, "IRQ_STATUS after errors");
    expect_irq(1'b1, "bus error interrupt");
    apb_write(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_BUS_ERROR);
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clear");
    expect_irq(1'b0, "bus error interrupt cleared");

    // EXOKAY has bit 1 clear and is not an error
    u_memory.response_plan.push_back(2'b01);
    wait_drained(1'b1, total * 80 + 3000, "errors");
    if (bursts_checked != total) begin
      fail($sformatf("errors: %0d bursts checked, expected %0d", bursts_checked, total));
    end
    expect_register(BUS_ERRORS_ADDRESS, 32'h8, "BUS_ERRORS at the end");
    expect_register(TILES_DONE_ADDRESS, 32'(total), "TILES_DONE");
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_FRAME, "IRQ_STATUS at the end");
    expect_irq(1'b0, "interrupt with FRAME masked");
  endtask

  // frame setups, restarts and discards
  task automatic run_frames();
    setup_t setup;
    int     next;
    int     slow;
    int     fast;
    int     restart_tile;
    int     started;

    next = 0;
    slow = slowest_tile();
    fast = fastest_tile();
    $display("frames: slow %s with %0d removals, fast %s with %0d", tile_name(slow), removals(slow), tile_name(fast), removals(fast));
    u_memory.response_delay_min = 1;
    u_memory.response_delay_max = 20;
    apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_FRAME);

    // frame 0
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h1, base: 32'h1000_0000, tiles: 16'd4};
    apply_setup(setup);
    for (int i = 0; i < 4; i++) begin
      push_tile(pick(WORKLOAD, next++), i == 0);
    end

    // frame 1 with a new base and attributes, committed during frame 0
    wait_started(1, 2000, "frames");
    setup = '{enable: 1'b1, cache: 4'h7, prot: 3'h3, id: 4'h2, base: 32'h1000_0100, tiles: 16'd4};
    apply_setup(setup);
    for (int i = 0; i < 4; i++) begin
      push_tile(pick(WORKLOAD, next++), i == 0);
    end

    // frame 2 with three tiles, five sent
    wait_started(5, 2000, "frames");
    setup = '{enable: 1'b1, cache: 4'hB, prot: 3'h5, id: 4'h3, base: 32'h2000_0000, tiles: 16'd3};
    apply_setup(setup);
    for (int i = 0; i < 5; i++) begin
      push_tile(pick(WORKLOAD, next++), i == 0);
    end

    // frame 3 from the second of two commits in a row
    wait_started(9, 2000, "frames");
    apb_write(FRAME_BASE_ADDRESS, 32'h3000_0000);
    apb_write(COMMIT_ADDRESS, 32'h1);
    setup = '{enable: 1'b1, cache: 4'h0, prot: 3'h7, id: 4'h4, base: 32'h0ABC_DE00, tiles: 16'd3};
    apb_write(CTRL_ADDRESS, ctrl_value(setup));
    apb_write(FRAME_BASE_ADDRESS, setup.base);
    commit();
    for (int i = 0; i < 3; i++) begin
      push_tile(pick(WORKLOAD, next++), i == 0);
    end

    if (frames_finished == 0) begin
      wait_drained(1'b0, 3000, "frames, first frame");
    end
    repeat (6) @(posedge pclk);
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_FRAME, "IRQ_STATUS after the first frames");
    expect_irq(1'b1, "frame interrupt");
    apb_write(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_FRAME);
    expect_irq(1'b0, "frame interrupt cleared");

    // frame 4 restarted after its slowest tile, frame 5 to the same base
    push_tile(slow, 1'b1);
    push_tile(fast, 1'b1);
    for (int i = 1; i < 3; i++) begin
      push_tile(pick(WORKLOAD, next++), 1'b0);
    end
    restart_tile = tiles_started + 1;

    // frame 6 starts while a commit is in flight
    setup = '{enable: 1'b1, cache: 4'h5, prot: 3'h2, id: 4'h6, base: 32'h4000_0000, tiles: 16'd3};
    apb_write(CTRL_ADDRESS, ctrl_value(setup));
    apb_write(FRAME_BASE_ADDRESS, setup.base);
    for (int i = 0; i < 3; i++) begin
      push_tile(pick(NATURAL, i), i == 0);
    end
    started = restart_tile + 3;
    wait_started(started, 4000, "frames");
    wait_cycles(40);
    commit();

    // frame 7 after the commit
    for (int i = 0; i < 3; i++) begin
      push_tile(pick(CORNER, i), i == 0);
    end

    wait_drained(1'b1, 8000, "frames");
    if (bursts_checked != 4 + 4 + 3 + 3 + 1 + 3 + 3 + 3) begin
      fail($sformatf("frames: %0d bursts checked, expected 24", bursts_checked));
    end
    if (tiles_discarded != 2) begin
      fail($sformatf("frames: %0d tiles beyond FRAME_TILES, expected 2", tiles_discarded));
    end
    expect_register(FRAMES_DONE_ADDRESS, 32'(frames_finished), "FRAMES_DONE");
    if (frames_finished != 7) begin
      fail($sformatf("frames: %0d frames finished, expected 7", frames_finished));
    end
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_FRAME, "IRQ_STATUS at the end");
    expect_irq(1'b1, "frame interrupt at the end");
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS after frames");
  endtask


  // short core resets
  task automatic wait_tready_rise(input int kind, input int limit, input string label);
    logic earlier;
    bit   found;
    found  = 1'b0;
    earlier = s_axis_tready;
    for (int waited = 0; waited < limit && !found; waited++) begin
      @(posedge clk);
      #0.1;
      case (kind)
        0:       found = s_axis_tready && !earlier && s_axis_tvalid && s_axis_tuser;
        1:       found = s_axis_tready && !earlier && m_axi_awvalid;
        default: found = s_axis_tready && !earlier && m_axi_wvalid && m_axi_bready;
      endcase
      earlier = s_axis_tready;
    end
    if (!found) begin
      fail($sformatf("bench: %s, no edge at which s_axis_tready rose in %0d cycles", label, limit));
    end
  endtask

  // Each pulse of rst_n lasts 0.3 ns with no clk edge inside, right after an edge at which
  // s_axis_tready rose. The last one is asserted and released while clk is stopped.
  task automatic short_core_resets(output int dropped);
    string label[4] = '{"a frame's first beat", "AW held", "W held", "clk stopped"};
    int    started;
    int    checked;
    int    frame_tiles;

    dropped = 0;
    for (int kind = 0; kind < 4; kind++) begin
      started     = tiles_started;
      checked     = bursts_checked;
      frame_tiles = (kind == 0) ? 4 : 16;
      for (int i = 0; i < frame_tiles; i++) begin
        push_tile(pick(NATURAL, 3 * kind + i), i == 0);
      end

      case (kind)
        0: ;
        1, 3: begin
          wait_started(started + 2, 3000, "short core reset");
          u_memory.hold_ready = 1'b1;
        end
        default: begin
          wait_started(started + 2, 3000, "short core reset");
          u_memory.w_stall_percent = 100;
        end
      endcase

      if (kind < 3) begin
        wait_tready_rise(kind, 3000, {"short core reset, ", label[kind]});
        rst_n        = 1'b0;
        memory_rst_n = 1'b0;
        #0.3;
        rst_n        = 1'b1;
        memory_rst_n = 1'b1;
      end else begin
        for (int waited = 0; waited < 3000 && !m_axi_awvalid; waited++) begin
          @(posedge clk);
        end
        @(posedge clk);
        #0.1;
        clk_running = 1'b0;
        #2.0;
        rst_n        = 1'b0;
        memory_rst_n = 1'b0;
        #1.0;
        rst_n        = 1'b1;
        memory_rst_n = 1'b1;
        #1.0;
        clk_running = 1'b1;
      end
      u_memory.hold_ready      = 1'b0;
      u_memory.w_stall_percent = 0;

      // a frame's first beat must stay with the source and start its frame after the reset
      if (kind == 0) begin
        wait_drained(1'b1, 5000, {"short core reset, ", label[kind]});
        if (bursts_checked != checked + frame_tiles) begin
          fail($sformatf("short core reset on %s: %0d bursts, expected %0d", label[kind],
                         bursts_checked - checked, frame_tiles));
        end
        continue;
      end

      dropped += u_source.beats_waiting();
      for (int waited = 0; waited < 4000 && u_source.beats_waiting() > 0; waited++) begin
        @(posedge clk);
      end
      checked = bursts_checked;
      started = tiles_started;
      for (int i = 0; i < 4; i++) begin
        push_tile(pick(CORNER, kind + i), i == 0);
      end
      wait_drained(1'b1, 5000, {"short core reset, ", label[kind]});
      if (tiles_started != started + 4 || bursts_checked != checked + 4) begin
        fail($sformatf("short core reset, %s: %0d tiles and %0d bursts in the next frame, expected 4 and 4",
                       label[kind], tiles_started - started, bursts_checked - checked));
      end
    end
  endtask

  // core reset alone
  task automatic run_core_reset();
    setup_t setup;
    int     reset_tile[3] = '{7, 3, 10};
    int     reset_beat[3] = '{13, 28, 1};
    int     busy_offset[2] = '{100, 301};
    int     checked;
    int     started;
    int     dropped;
    int     pulse_dropped;
    int     slow;

    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h6, base: 32'h5000_0000, tiles: 16'd64};
    apply_setup(setup);
    u_memory.response_delay_min = 1;
    u_memory.response_delay_max = 10;
    dropped = 0;

    // three resets inside a tile, each with the memory controller reset too
    foreach (reset_tile[round]) begin
      started = tiles_started;
      for (int i = 0; i < 14; i++) begin
        push_tile(pick((round == 1) ? WORKLOAD : NATURAL, 5 * round + i), i == 0);
      end
      wait_started(started + reset_tile[round], 3000, "core reset");
      while (beat_in_tile != reset_beat[round]) begin
        @(posedge clk);
      end
      assert_core_reset(1'b1);
      dropped += u_source.beats_waiting();
      if (round == 0) begin
        repeat (4) @(posedge pclk);
        expect_bits(STATUS_ADDRESS, 32'h1 << STATUS_CORE_RESET, 32'h1 << STATUS_CORE_RESET, "STATUS.CORE_RESET in reset");
      end
      wait_cycles(30 + 7 * round);
      release_core_reset();
      expect_register(FRAME_BASE_ADDRESS, setup.base, "FRAME_BASE after the core reset");

      // the rest of the source's tiles carry no start of frame and are dropped
      if (round == 0) begin
        wait_cycles(120);
        expect_register(STATUS_ADDRESS, (32'h1 << STATUS_IDLE) | (32'h1 << STATUS_WAIT_FRAME), "STATUS while waiting for a frame");
      end
    end

    // Resets of two cycles land while an allocator is inside a slow tile. Four rounds in a row
    // reach every lane, 100 cycles after its tile is dealt (the previous tile) and 301 after (that tile).
    // The odd offset lands the reset in the other cycle of a removal, with a slope read in flight.
    slow = slowest_tile();
    for (int round = 0; round < 8; round++) begin
      started = tiles_started;
      for (int i = 0; i < 8; i++) begin
        push_tile(slow, i == 0);
      end
      wait_started(started + 4 + round % 4, 3000, "core reset, slow tiles");
      wait_cycles(busy_offset[round / 4]);
      assert_core_reset(1'b1);
      dropped += u_source.beats_waiting();
      wait_cycles(2);
      release_core_reset();

      // one tile of the next frame in every lane
      started = tiles_started;
      checked = bursts_checked;
      for (int i = 0; i < 4; i++) begin
        push_tile(pick(NATURAL, round + i), i == 0);
      end
      wait_drained(1'b1, 5000, "core reset, after a short reset");
      if (tiles_started != started + 4 || bursts_checked != checked + 4) begin
        fail($sformatf("core reset: %0d tiles and %0d bursts after short reset %0d, expected 4 and 4",
                       tiles_started - started, bursts_checked - checked, round));
      end
    end

    short_core_resets(pulse_dropped);
    dropped += pulse_dropped;

    started = tiles_started;
    checked = bursts_checked;
    for (int i = 0; i < 6; i++) begin
      push_tile(pick(WORKLOAD, i), i == 0);
    end
    wait_drained(1'b1, 12000, "core reset, first frame");
    if (tiles_started != started + 6 || bursts_checked != checked + 6) begin
      fail($sformatf("core reset: %0d tiles and %0d bursts after the last reset, expected 6 and 6",
                     tiles_started - started, bursts_checked - checked));
    end
    if (beats_dropped != dropped) begin
      fail($sformatf("core reset: %0d beats dropped while waiting for a frame, expected %0d", beats_dropped, dropped));
    end

    // legal sequence: stop, idle, reset, resume
    setup.enable = 1'b0;
    apply_setup(setup);
    wait_status(STATUS_IDLE, 1'b1, 200, "stop before the core reset");
    if (outstanding != 0) begin
      fail($sformatf("core reset: STATUS.IDLE with %0d bursts outstanding", outstanding));
    end
    assert_core_reset(1'b0);
    wait_cycles(30);
    release_core_reset();
    setup = '{enable: 1'b1, cache: 4'h9, prot: 3'h4, id: 4'h7, base: 32'h5100_0000, tiles: 16'd5};
    apb_write(CTRL_ADDRESS, ctrl_value(setup));
    apb_write(FRAME_BASE_ADDRESS, setup.base);
    apb_write(FRAME_TILES_ADDRESS, {16'h0, setup.tiles});
    commit();
    checked = bursts_checked;
    for (int i = 0; i < 5; i++) begin
      push_tile(pick(CORNER, i), i == 0);
    end
    wait_drained(1'b1, 5000, "core reset, second frame");
    if (bursts_checked != checked + 5) begin
      fail($sformatf("core reset: %0d bursts after the legal reset, expected 5", bursts_checked - checked));
    end
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS after the core resets");
  endtask

  // APB reset alone
  task automatic run_apb_reset();
    setup_t setup;
    int     total;
    int     started;

    total = 14;
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h8, base: 32'h6000_0000, tiles: 16'd1000};
    apply_setup(setup);
    apb_write(IRQ_ENABLE_ADDRESS, 32'hF);
    apb_write(SENSOR_LIMIT_ADDRESS, 32'h155);
    u_memory.response_delay_min = 1;
    u_memory.response_delay_max = 10;
    for (int i = 0; i < total; i++) begin
      push_tile(pick(WORKLOAD, i), i == 0);
    end

    wait_started(5, 3000, "apb reset");
    while (beat_in_tile != 5) begin
      @(posedge clk);
    end
    @(posedge pclk);
    #1.1;
    presetn     = 1'b0;
    started     = tiles_started;
    repeat (6) @(posedge pclk);
    #1.7;
    presetn = 1'b1;

    // the first access may wait while the synchronizer releases
    u_apb.wait_limit = 4;
    expect_register(CTRL_ADDRESS, ctrl_value(RESET_SETUP), "CTRL after the APB reset");
    u_apb.wait_limit = 0;
    staged      = RESET_SETUP;
    previous    = committed;
    committed   = RESET_SETUP;
    commit_open = 1'b1;
    expect_register(FRAME_BASE_ADDRESS, 32'h0, "FRAME_BASE after the APB reset");
    expect_register(FRAME_TILES_ADDRESS, 32'h0, "FRAME_TILES after the APB reset");
    expect_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE after the APB reset");
    expect_register(SENSOR_LIMIT_ADDRESS, 32'h3FF, "SENSOR_LIMIT after the APB reset");
    wait_status(STATUS_COMMIT_PENDING, 1'b0, 50, "copy after the APB reset");
    commit_open = 1'b0;

    // tiles already dealt finish, and nothing new is dealt
    wait_drained(1'b0, 4000, "apb reset");
    wait_cycles(200);
    if (tiles_started != started) begin
      fail($sformatf("apb reset: %0d tiles dealt after the APB reset", tiles_started - started));
    end
    if (beat_in_tile != 0) begin
      fail("apb reset: dealing stopped inside a tile");
    end
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS stopped after the APB reset");
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after the APB reset");
    expect_irq(1'b0, "interrupt after the APB reset");

    // dealing resumes only after software commits again
    apply_setup(setup);
    wait_drained(1'b1, total * 80 + 2000, "apb reset, resumed");
    if (bursts_checked != total) begin
      fail($sformatf("apb reset: %0d bursts checked, expected %0d", bursts_checked, total));
    end
    expect_register(TILES_DONE_ADDRESS, 32'(total), "TILES_DONE");
  endtask

  // registers
  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask, input string name);
    logic [31:0] patterns[4] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    foreach (patterns[i]) begin
      apb_write(address, patterns[i]);
      expect_register(address, patterns[i] & mask, name);
    end
  endtask

  task automatic sensor_conversion(input logic [31:0] control, input int wait_cycles_pclk);
    apb_write(SENSOR_CTRL_ADDRESS, control);
    repeat (wait_cycles_pclk) @(posedge pclk);
  endtask

  // a clear written in the cycle that the conversion ends must leave SENSOR_DONE set
  task automatic sensor_collision();
    bit final_value[12];
    bit dipped[12];
    bit found;
    bit cleared;

    apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_SENSOR_DONE);
    found   = 1'b0;
    cleared = 1'b0;
    for (int offset = 5; offset < 12; offset++) begin
      logic [31:0] status;
      apb_read(IRQ_STATUS_ADDRESS, status);
      if (!status[IRQ_SENSOR_DONE]) begin
        sensor_conversion(32'h13, 14);
      end

      // start write completes at the edge A, the clear at A + offset
      apb_write(SENSOR_CTRL_ADDRESS, 32'h13);
      dipped[offset] = 1'b0;
      fork
        begin
          repeat (offset - 2) @(posedge pclk);
          apb_write(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_SENSOR_DONE);
        end
        begin
          repeat (16) begin
            @(negedge pclk);
            if (!apb_irq) begin
              dipped[offset] = 1'b1;
            end
          end
        end
      join
      final_value[offset] = apb_irq;
      expect_bits(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_SENSOR_DONE, 32'(final_value[offset]) << IRQ_SENSOR_DONE,
                  "IRQ_STATUS against apb_irq");
      if (final_value[offset] && !dipped[offset]) begin
        found = 1'b1;
        if (offset != SENSOR_DONE_CYCLES) begin
          fail($sformatf("sensor: SENSOR_DONE set %0d pclk cycles after the START write, expected %0d",
                         offset, SENSOR_DONE_CYCLES));
        end
      end
      if (final_value[offset] && cleared) begin
        fail($sformatf("sensor: clear %0d cycles after the start left SENSOR_DONE set after an earlier clear removed it", offset));
      end
      if (!final_value[offset]) begin
        cleared = 1'b1;
      end
    end
    if (!found) begin
      fail("sensor: no clear met the end of a conversion with SENSOR_DONE kept set");
    end
    if (!cleared) begin
      fail("sensor: no clear after the end of a conversion removed SENSOR_DONE");
    end
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);
  endtask

  // sensor restarts
  longint pclk_edges = 0;

  always @(posedge pclk) begin
    pclk_edges++;
  end

  task automatic access_at(input logic write, input logic [11:0] address, input logic [31:0] data, input longint end_edge,
                           output logic [31:0] read_data);
    logic slave_error;
    wait (pclk_edges >= end_edge - 2);
    u_apb.access(write, address, data, read_data, slave_error);
    if (pclk_edges != end_edge || slave_error) begin
      fail($sformatf("bench: access to 0x%03h ended at edge %0d with pslverr %b, expected edge %0d",
                     address, pclk_edges, slave_error, end_edge));
    end
  endtask

  // The second START ends its access phase distance edges after the first. SENSOR_DATA is read at
  // every second edge from then on, starting one edge later in phase 1, and apb_irq shows
  // SENSOR_DONE at every edge.
  task automatic sensor_restart(input logic [31:0] first_control, input int distance, input int phase);
    logic [31:0] expected_data;
    logic [31:0] data;
    longint      first_start;
    longint      second_start;
    longint      clear_edge;
    longint      end_edge;
    longint      now;
    longint      last_edge;
    bit          clearing;
    bit          early;
    bit          known;
    bit          wanted;
    bit          watching;
    bit          data_wrong;
    bit          irq_wrong;
    string       name;

    name          = $sformatf("sensor restart, 0x%02h then 0x13 %0d edges later, pass %0d", first_control, distance, phase);
    expected_data = 32'h8001_0000 | fbc_sensor_stimulus::voltage_code;
    clearing      = distance >= SENSOR_DONE_CYCLES;

    apb_write(SENSOR_CTRL_ADDRESS, first_control);
    first_start  = pclk_edges;
    second_start = first_start + distance;
    clear_edge   = second_start + 2;
    last_edge    = second_start + SENSOR_DONE_CYCLES + 5;

    watching   = 1'b1;
    data_wrong = 1'b0;
    irq_wrong  = 1'b0;
    fork
      begin
        access_at(1'b1, SENSOR_CTRL_ADDRESS, 32'h13, second_start, data);
        end_edge = second_start + 2 + phase;
        if (clearing) begin
          access_at(1'b1, IRQ_STATUS_ADDRESS, 32'h1 << IRQ_SENSOR_DONE, clear_edge, data);
          end_edge = clear_edge + 2 + phase;
        end
        while (end_edge <= last_edge) begin
          access_at(1'b0, SENSOR_DATA_ADDRESS, 32'h0, end_edge, data);
          early = end_edge - 1 < second_start + SENSOR_DONE_CYCLES;
          if (!data_wrong && (early ? data[31] : data != expected_data)) begin
            data_wrong = 1'b1;
            fail($sformatf("%s: SENSOR_DATA 0x%08h at edge %0d after the first START, expected %s", name, data,
                           end_edge - first_start, early ? "VALID 0" : $sformatf("0x%08h", expected_data)));
          end
          end_edge += 2;
        end
        watching = 1'b0;
      end

      // the first conversion's SENSOR_DONE is free when it ends at the second START
      begin
        while (watching) begin
          @(negedge pclk);
          now = pclk_edges;
          if (now >= second_start + SENSOR_DONE_CYCLES) begin
            wanted = 1'b1;
            known  = 1'b1;
          end else if (clearing && now >= first_start + SENSOR_DONE_CYCLES && now < clear_edge) begin
            wanted = 1'b1;
            known  = distance > SENSOR_DONE_CYCLES;
          end else begin
            wanted = 1'b0;
            known  = 1'b1;
          end
          if (!irq_wrong && known && apb_irq != wanted) begin
            irq_wrong = 1'b1;
            fail($sformatf("%s: SENSOR_DONE %0s at edge %0d after the first START", name, apb_irq ? "set" : "clear",
                           now - first_start));
          end
        end
      end
    join
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);
  endtask

  task automatic sensor_restarts();
    fbc_sensor_stimulus::temperature_code = 32'h12C;
    fbc_sensor_stimulus::voltage_code     = 32'h2BC;
    apb_write(SENSOR_LIMIT_ADDRESS, 32'h3FF);
    apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_SENSOR_DONE);
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);
    for (int distance = 2; distance <= 13; distance++) begin
      for (int phase = 0; phase < 2; phase++) begin
        sensor_restart(32'h11, distance, phase);
        sensor_restart(32'h13, distance, phase);
      end
    end
    apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    int          done_cycles;
    int          restart_cycles;

    expect_register(STATUS_ADDRESS, (32'h1 << STATUS_IDLE) | (32'h1 << STATUS_WAIT_FRAME), "STATUS after reset");

    // reset values
    expect_register(ID_ADDRESS, ID_VALUE, "ID");
    expect_register(CTRL_ADDRESS, 32'h0000_0030, "CTRL");
    expect_register(FRAME_BASE_ADDRESS, 32'h0, "FRAME_BASE");
    expect_register(FRAME_TILES_ADDRESS, 32'h0, "FRAME_TILES");
    expect_register(COMMIT_ADDRESS, 32'h0, "COMMIT");
    expect_register(TILES_DONE_ADDRESS, 32'h0, "TILES_DONE");
    expect_register(FRAMES_DONE_ADDRESS, 32'h0, "FRAMES_DONE");
    expect_register(BUS_ERRORS_ADDRESS, 32'h0, "BUS_ERRORS");
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS");
    expect_register(IRQ_ENABLE_ADDRESS, 32'h0, "IRQ_ENABLE");
    expect_register(SENSOR_CTRL_ADDRESS, 32'h0, "SENSOR_CTRL");
    expect_bits(SENSOR_DATA_ADDRESS, 32'h8000_0000, 32'h0, "SENSOR_DATA.VALID");
    expect_register(SENSOR_LIMIT_ADDRESS, 32'h3FF, "SENSOR_LIMIT");

    // read and write
    check_read_write(CTRL_ADDRESS, 32'h0000_F7F1, "CTRL");
    check_read_write(FRAME_BASE_ADDRESS, 32'hFFFF_FFFF, "FRAME_BASE");
    check_read_write(FRAME_TILES_ADDRESS, 32'h0000_FFFF, "FRAME_TILES");
    check_read_write(IRQ_ENABLE_ADDRESS, 32'h0000_000F, "IRQ_ENABLE");
    check_read_write(SENSOR_LIMIT_ADDRESS, 32'h0000_03FF, "SENSOR_LIMIT");
    apb_write(SENSOR_CTRL_ADDRESS, 32'h2);
    expect_register(SENSOR_CTRL_ADDRESS, 32'h2, "SENSOR_CTRL");
    apb_write(SENSOR_CTRL_ADDRESS, 32'h0);
    apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
    apb_write(CTRL_ADDRESS, ctrl_value(RESET_SETUP));

    // address bits 1:0 are not decoded
    apb_write(FRAME_BASE_ADDRESS | 12'h3, 32'h1234_5678);
    expect_register(FRAME_BASE_ADDRESS | 12'h1, 32'h1234_5678, "FRAME_BASE at a byte address");

    // read-only registers and unmapped addresses
    expect_slave_error(1'b1, ID_ADDRESS, 32'h0);
    expect_slave_error(1'b1, STATUS_ADDRESS, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, TILES_DONE_ADDRESS, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, FRAMES_DONE_ADDRESS, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, BUS_ERRORS_ADDRESS, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, SENSOR_DATA_ADDRESS, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, 12'h02C, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, 12'h03C, 32'hFFFF_FFFF);
    expect_slave_error(1'b1, 12'h800, 32'hFFFF_FFFF);
    expect_slave_error(1'b0, 12'h02C, 32'h0);
    expect_slave_error(1'b0, 12'h03C, 32'h0);
    expect_slave_error(1'b0, 12'h040, 32'h0);
    expect_slave_error(1'b0, 12'hFFC, 32'h0);
    expect_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    expect_register(TILES_DONE_ADDRESS, 32'h0, "TILES_DONE after a write");
    expect_register(BUS_ERRORS_ADDRESS, 32'h0, "BUS_ERRORS after a write");
    expect_register(FRAME_BASE_ADDRESS, 32'h1234_5678, "FRAME_BASE after unmapped writes");
    expect_register(CTRL_ADDRESS, ctrl_value(RESET_SETUP), "CTRL after unmapped writes");
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clearing nothing");

    // no conversion without ENABLE
    fbc_sensor_stimulus::temperature_code = 32'h2A5;
    fbc_sensor_stimulus::voltage_code     = 32'h3F0;
    apb_write(SENSOR_LIMIT_ADDRESS, 32'h200);
    apb_write(IRQ_ENABLE_ADDRESS, (32'h1 << IRQ_SENSOR_DONE) | (32'h1 << IRQ_SENSOR_ALARM));
    sensor_conversion(32'h10, 16);
    expect_bits(SENSOR_DATA_ADDRESS, 32'h8000_0000, 32'h0, "SENSOR_DATA.VALID without ENABLE");
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS without ENABLE");

    // temperature above the limit, timed by apb_irq
    apb_write(SENSOR_CTRL_ADDRESS, 32'h11);
    done_cycles = 0;
    while (!apb_irq && done_cycles < 40) begin
      @(negedge pclk);
      done_cycles++;
    end
    repeat (2) @(posedge pclk);
    expect_register(SENSOR_CTRL_ADDRESS, 32'h1, "SENSOR_CTRL with START read back");
    expect_register(SENSOR_DATA_ADDRESS, 32'h8000_02A5, "SENSOR_DATA temperature");
    expect_register(IRQ_STATUS_ADDRESS, (32'h1 << IRQ_SENSOR_DONE) | (32'h1 << IRQ_SENSOR_ALARM), "IRQ_STATUS temperature alarm");
    expect_irq(1'b1, "sensor interrupt");
    apb_write(IRQ_STATUS_ADDRESS, (32'h1 << IRQ_SENSOR_DONE) | (32'h1 << IRQ_SENSOR_ALARM));
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clear");
    expect_irq(1'b0, "sensor interrupt cleared");

    // voltage above the limit raises no alarm, and VALID falls at the start
    apb_write(SENSOR_CTRL_ADDRESS, 32'h13);
    expect_bits(SENSOR_DATA_ADDRESS, 32'h8000_0000, 32'h0, "SENSOR_DATA.VALID during a conversion");
    repeat (12) @(posedge pclk);
    expect_register(SENSOR_DATA_ADDRESS, 32'h8001_03F0, "SENSOR_DATA voltage");
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_SENSOR_DONE, "IRQ_STATUS voltage");
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);

    // temperature equal to the limit raises no alarm, one above does
    fbc_sensor_stimulus::temperature_code = 32'h200;
    sensor_conversion(32'h11, 12);
    expect_register(SENSOR_DATA_ADDRESS, 32'h8000_0200, "SENSOR_DATA at the limit");
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_SENSOR_DONE, "IRQ_STATUS at the limit");
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);
    fbc_sensor_stimulus::temperature_code = 32'h201;
    sensor_conversion(32'h11, 12);
    expect_register(IRQ_STATUS_ADDRESS, (32'h1 << IRQ_SENSOR_DONE) | (32'h1 << IRQ_SENSOR_ALARM), "IRQ_STATUS above the limit");
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);

    // a second START restarts the conversion
    apb_write(SENSOR_CTRL_ADDRESS, 32'h13);
    repeat (1) @(posedge pclk);
    apb_write(SENSOR_CTRL_ADDRESS, 32'h13);
    restart_cycles = 0;
    while (!apb_irq && restart_cycles < 40) begin
      @(negedge pclk);
      restart_cycles++;
    end
    if (restart_cycles != done_cycles) begin
      fail($sformatf("sensor: restarted conversion ended %0d cycles after its START, a single one after %0d",
                     restart_cycles, done_cycles));
    end
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);

    sensor_collision();
    sensor_restarts();
    apb_write(IRQ_ENABLE_ADDRESS, 32'h0);
    apb_write(SENSOR_CTRL_ADDRESS, 32'h0);
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS at the end");
    expect_irq(1'b0, "interrupt at the end");

    // staged registers stay off the copy until COMMIT
    apb_write(FRAME_BASE_ADDRESS, 32'h0);
    apb_read(STATUS_ADDRESS, data);
    if (data[STATUS_COMMIT_PENDING]) begin
      fail("registers: COMMIT_PENDING set by a staged write");
    end
  endtask

  // A commit that stops dealing and moves the frame meets a frame's first beat, which is offered
  // 0 to 27 clk cycles after the commit's write begins. The new copy then lands before, inside
  // and after the cycles from the dealer's decision on the beat to its taking the frame's settings.
  task automatic stop_meets_frame_start();
    setup_t running;
    setup_t stopping;
    int     started;
    int     taken;

    running  = '{enable: 1'b1, cache: 4'h9, prot: 3'h4, id: 4'h9, base: 32'h0011_B300, tiles: 16'd1};
    stopping = '{enable: 1'b0, cache: 4'hB, prot: 3'h3, id: 4'h0, base: 32'h0011_C1F0, tiles: 16'd1};
    apply_setup(running);
    taken = 0;
    for (int offset = 0; offset < 28; offset++) begin
      started = tiles_started;
      apb_write(FRAME_BASE_ADDRESS, stopping.base);
      apb_write(CTRL_ADDRESS, ctrl_value(stopping));
      fork
        apb_write(COMMIT_ADDRESS, 32'h1);
        begin
          wait_cycles(offset);
          push_tile(pick(CORNER, offset), 1'b1);
        end
      join
      wait_status(STATUS_COMMIT_PENDING, 1'b0, 50, "stop meeting a frame start");
      commit_open = 1'b0;
      wait_cycles(40);
      if (tiles_started != started) begin
        taken++;
      end

      apb_write(FRAME_BASE_ADDRESS, running.base);
      apb_write(CTRL_ADDRESS, ctrl_value(running));
      commit();
      for (int waited = 0; waited < 2000 && u_source.beats_waiting() > 0; waited++) begin
        @(posedge clk);
      end
      if (tiles_started != started + 1) begin
        fail($sformatf("stop meeting a frame start, offset %0d: %0d tiles dealt, expected 1", offset, tiles_started - started));
      end
    end
    wait_drained(1'b1, 3000, "stop meeting a frame start");
    $display("stop meeting a frame start: tile taken before the stop in %0d of 28 trials", taken);
  endtask

  // stop committed as a tile arrives
  task automatic run_stop_idle();
    setup_t      setup;
    setup_t      stopped;
    int          offsets[8] = '{-16, -8, -4, 0, 3, 6, 10, 16};
    int          accepted_count;
    int          started;
    int          next;
    logic [31:0] status;
    real         period_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    setup   = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h9, base: 32'h7000_0000, tiles: 16'd1000};
    stopped = setup;
    stopped.enable = 1'b0;
    apply_setup(setup);
    u_memory.response_delay_min = 1;
    u_memory.response_delay_max = 8;
    next = 0;
    push_tile(pick(NATURAL, next++), 1'b1);
    wait_drained(1'b1, 2000, "stop and idle, first tile");
    accepted_count = 0;

    foreach (offsets[trial]) begin
      apb_write(CTRL_ADDRESS, ctrl_value(stopped));
      started = tiles_started;
      @(posedge pclk);
      fork
        begin
          repeat (8) @(posedge pclk);
          apb_write(COMMIT_ADDRESS, 32'h1);
          for (int reads = 0; reads < 200; reads++) begin
            apb_read(STATUS_ADDRESS, status);
            if (status[STATUS_IDLE]) begin
              if (expected_queue.size() > 0 || awaiting_response.size() > 0 || outstanding > 0 || beat_in_tile != 0) begin
                fail($sformatf("stop and idle, offset %0d: STATUS.IDLE read 1 with %0d bursts and %0d responses due",
                               offsets[trial], expected_queue.size(), awaiting_response.size()));
              end
              break;
            end
          end
          if (!status[STATUS_IDLE]) begin
            fail($sformatf("stop and idle, offset %0d: STATUS.IDLE never set", offsets[trial]));
          end
        end
        begin
          #(50.0 + offsets[trial] * period_ns);
          push_tile(pick(NATURAL, next++), 1'b0);
        end
      join
      commit_open = 1'b0;

      if (tiles_started != started) begin
        accepted_count++;
      end else begin
        wait_cycles(100);
        if (tiles_started != started) begin
          fail($sformatf("stop and idle, offset %0d: tile dealt after the stop", offsets[trial]));
        end
      end
      apply_setup(setup);
      wait_drained(1'b1, 2000, "stop and idle");
      if (tiles_started != started + 1) begin
        fail($sformatf("stop and idle, offset %0d: %0d tiles dealt, expected 1", offsets[trial], tiles_started - started));
      end
    end
    $display("stop and idle: tile taken before the stop in %0d of %0d trials", accepted_count, $size(offsets));
    if (bursts_checked != 1 + $size(offsets)) begin
      fail($sformatf("stop and idle: %0d bursts checked, expected %0d", bursts_checked, 1 + $size(offsets)));
    end

    stop_meets_frame_start();
    if (bursts_checked != 1 + $size(offsets) + 28) begin
      fail($sformatf("stop meeting a frame start: %0d bursts checked, expected 28", bursts_checked - 1 - $size(offsets)));
    end
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS at the end");
  endtask

  // A count read on pclk lags its events on clk, so the value must lie between the count 40 cycles
  // before the read and the count after it.
  function automatic int events_before(ref longint event_cycles[$], input longint limit);
    int count;
    count = 0;
    foreach (event_cycles[i]) begin
      if (event_cycles[i] <= limit) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic check_count(input logic [11:0] address, ref longint event_cycles[$], input string name);
    logic [31:0] data;
    int          newest;
    int          oldest;
    apb_read(address, data);
    newest = events_before(event_cycles, cycle);
    oldest = events_before(event_cycles, cycle - 40);
    if (data > 32'(newest) || data < 32'(oldest)) begin
      fail($sformatf("%s read %0d, expected %0d to %0d", name, data, oldest, newest));
    end
  endtask

  // counts past bit 7
  task automatic run_counters();
    setup_t setup;
    int     total;
    int     errors_planned;
    bit     running;

    total = 136;
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'hC, base: 32'h0800_0000, tiles: 16'd1};
    apply_setup(setup);
    apb_write(IRQ_ENABLE_ADDRESS, (32'h1 << IRQ_FRAME) | (32'h1 << IRQ_BUS_ERROR));
    u_memory.response_delay_min = 0;
    u_memory.response_delay_max = 3;
    errors_planned = 0;
    for (int i = 0; i < total; i++) begin
      case (i % 11)
        3:       u_memory.response_plan.push_back(2'b00);
        7:       u_memory.response_plan.push_back(2'b01);
        default: u_memory.response_plan.push_back((i % 2 == 0) ? 2'b10 : 2'b11);
      endcase
      if (i % 11 != 3 && i % 11 != 7) begin
        errors_planned++;
      end
    end
    for (int i = 0; i < total; i++) begin
      push_tile(pick(WORKLOAD, 3 * i), 1'b1);
    end

    // responses in runs of eight
    running = 1'b1;
    fork
      begin
        for (int group = 1; group < 12; group++) begin
          wait_started(12 * group, 4000, "counters");
          u_memory.hold_responses = 1'b1;
          for (int waited = 0; outstanding < 8 && waited < 2000; waited++) begin
            @(posedge clk);
          end
          wait_cycles(20);
          u_memory.hold_responses = 1'b0;
        end
        wait_drained(1'b1, total * 80 + 3000, "counters");
        running = 1'b0;
      end
      begin
        while (running) begin
          check_count(TILES_DONE_ADDRESS, response_cycles, "TILES_DONE");
          check_count(FRAMES_DONE_ADDRESS, frame_cycles, "FRAMES_DONE");
          check_count(BUS_ERRORS_ADDRESS, error_cycles, "BUS_ERRORS");
          repeat (7) @(posedge pclk);
        end
      end
    join

    if (bursts_checked != total || frames_finished != total || errors_seen != errors_planned) begin
      fail($sformatf("counters: %0d bursts, %0d frames, %0d errors, expected %0d, %0d, %0d", bursts_checked,
                     frames_finished, errors_seen, total, total, errors_planned));
    end
    expect_register(TILES_DONE_ADDRESS, 32'(total), "TILES_DONE");
    expect_register(FRAMES_DONE_ADDRESS, 32'(total), "FRAMES_DONE");
    expect_register(BUS_ERRORS_ADDRESS, 32'(errors_planned), "BUS_ERRORS");
    expect_register(IRQ_STATUS_ADDRESS, (32'h1 << IRQ_FRAME) | (32'h1 << IRQ_BUS_ERROR), "IRQ_STATUS");
    expect_irq(1'b1, "interrupt");
    apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_SENSOR_DONE);
    expect_irq(1'b0, "interrupt with its sources masked");
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);
    expect_register(IRQ_STATUS_ADDRESS, 32'h0, "IRQ_STATUS after clear");
    expect_register(STATUS_ADDRESS, 32'h1 << STATUS_IDLE, "STATUS after counters");
  endtask

  // random frames, stalls and errors
  task automatic run_random();
    setup_t setup;
    int     frames;
    int     sent;
    int     length;
    int     started;
    int     set;

    frames = 24;
    sent   = 0;
    u_memory.response_delay_min = 1;
    for (int frame_number = 0; frame_number < frames; frame_number++) begin
      setup.enable = 1'b1;
      setup.cache  = 4'($urandom);
      setup.prot   = 3'($urandom);
      setup.id     = 4'($urandom);
      setup.base   = {$urandom} & 32'hFFFF_FF00;
      length       = $urandom_range(8, 1);
      setup.tiles  = 16'($urandom_range(length + 2, (length > 2) ? length - 2 : 1));
      apply_setup(setup);

      u_source.gap_percent        = $urandom_range(30, 0);
      u_memory.aw_stall_percent   = $urandom_range(40, 0);
      u_memory.w_stall_percent    = $urandom_range(40, 0);
      u_memory.response_delay_max = $urandom_range(30, 1);
      for (int i = 0; i < length; i++) begin
        if ($urandom_range(9, 0) == 0) begin
          u_memory.response_plan.push_back(2'b10 | 2'($urandom_range(1, 0)));
        end else begin
          u_memory.response_plan.push_back(2'b00);
        end
      end
      started = sent;
      for (int i = 0; i < length; i++) begin
        set = $urandom_range(2, 0);
        push_tile(pick(set, $urandom_range(set_count[set] - 1, 0)), i == 0);
      end
      sent += length;

      // a long stop of AW and W now and then
      wait_started(started + 1, 4000, "random");
      if ($urandom_range(3, 0) == 0) begin
        u_memory.hold_ready = 1'b1;
        wait_cycles($urandom_range(300, 50));
        u_memory.hold_ready = 1'b0;
      end
    end

    wait_drained(1'b1, 20000, "random");
    if (tiles_started != sent) begin
      fail($sformatf("random: %0d tiles started, %0d sent", tiles_started, sent));
    end
    if (bursts_checked != sent - tiles_discarded) begin
      fail($sformatf("random: %0d bursts checked, expected %0d", bursts_checked, sent - tiles_discarded));
    end
    expect_register(TILES_DONE_ADDRESS, 32'(bursts_checked), "TILES_DONE");
    expect_register(FRAMES_DONE_ADDRESS, 32'(frames_finished), "FRAMES_DONE");
    expect_register(BUS_ERRORS_ADDRESS, 32'(errors_seen), "BUS_ERRORS");
    $display("random: %0d frames, %0d tiles, %0d discarded, %0d frames finished, %0d errors", frames, sent,
             tiles_discarded, frames_finished, errors_seen);
  endtask

  // responses out of order and AWREADY after W
  task automatic watch_frame_interrupt(ref bit running);
    bit reported;
    reported = 1'b0;
    while (running) begin
      @(negedge pclk);
      if (apb_irq && frames_finished == 0 && !reported) begin
        reported = 1'b1;
        fail("apb_irq raised for a frame before its last response");
      end
    end
  endtask

  // FRAMES_DONE reaches pclk at most 40 clk cycles after the frame's last response
  task automatic check_frames_done(input string label, output bit wrong);
    logic [31:0] data;
    int          oldest;
    wrong = 1'b0;
    apb_read(FRAMES_DONE_ADDRESS, data);
    oldest = events_before(frame_cycles, cycle - 40);
    if (data > 32'(frames_finished)) begin
      wrong = 1'b1;
      fail($sformatf("%s: frame counted before its last response, FRAMES_DONE %0d with %0d frames complete",
                     label, data, frames_finished));
    end else if (data < 32'(oldest)) begin
      wrong = 1'b1;
      fail($sformatf("%s: FRAMES_DONE %0d, expected at least %0d", label, data, oldest));
    end
    apb_read(IRQ_STATUS_ADDRESS, data);
    if (data[IRQ_FRAME] && frames_finished == 0) begin
      wrong = 1'b1;
      fail($sformatf("%s: IRQ_STATUS.FRAME set before the frame's last response", label));
    end
  endtask

  // Software writes FRAME_BASE, FRAME_TILES, CTRL and COMMIT every 24 pclk cycles, with CTRL.AXI_ID
  // alternating between two IDs, while frames of two tiles arrive at full rate.
  task automatic alternate_ids(ref bit running, input setup_t setup, input logic [3:0] other_id);
    logic [3:0] ids[2];
    int         changes;
    longint     started;
    ids     = '{setup.id, other_id};
    changes = 0;
    while (running) begin
      started = pclk_edges;
      changes++;
      setup.id   = ids[changes % 2];
      setup.base = setup.base + 32'h10;
      apb_write(FRAME_BASE_ADDRESS, setup.base);
      apb_write(FRAME_TILES_ADDRESS, {16'h0, setup.tiles});
      apb_write(CTRL_ADDRESS, ctrl_value(setup));
      commit();
      while (running && pclk_edges < started + 24) begin
        @(posedge pclk);
      end
    end
  endtask

  // one tile every 64 cycles while the ID changes and each response comes back 150 cycles after its
  // burst, and frame counts that follow each frame's own last response when other IDs overtake it
  task automatic ids_at_rate();
    setup_t setup;
    int     total;
    int     first;
    int     earlier;
    int     id_changes;
    longint gap;
    longint longest;
    real    mean;
    bit     running;
    bit     wrong;
    logic [3:0] last_id;

    // in order, 150 cycles late
    total = 200;
    u_memory.reorder_responses  = 1'b0;
    u_memory.response_delay_min = 150;
    u_memory.response_delay_max = 150;
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h0, base: 32'h0B00_0000, tiles: 16'd2};
    apply_setup(setup);
    first = start_cycles.size();
    earlier = bursts_checked;
    for (int i = 0; i < total; i++) begin
      push_tile(pick(WORKLOAD, i % set_count[WORKLOAD]), i % 2 == 0);
    end
    running = 1'b1;
    fork
      alternate_ids(running, setup, 4'h1);
      begin
        id_changes = 0;
        last_id    = setup.id;
        while (running) begin
          @(posedge clk);
          if (u_memory.burst_done && u_memory.burst_id != last_id) begin
            id_changes++;
            last_id = u_memory.burst_id;
          end
        end
      end
      begin
        wait_drained(1'b1, total * 80 + 4000, "IDs at rate");
        running = 1'b0;
      end
    join
    if (start_cycles.size() != first + total || bursts_checked != earlier + total) begin
      fail($sformatf("IDs at rate: %0d tiles started and %0d bursts checked, expected %0d",
                     start_cycles.size() - first, bursts_checked - earlier, total));
    end else begin
      longest = 0;
      for (int i = first + 1; i < first + total; i++) begin
        gap = start_cycles[i] - start_cycles[i - 1];
        longest = (gap > longest) ? gap : longest;
      end
      mean = real'(start_cycles[first + total - 1] - start_cycles[first]) / real'(total - 1);
      $display("IDs at rate: mean interval %0.2f cycles, longest %0d, %0d changes of ID between bursts",
               mean, longest, id_changes);
      if (longest > 64 || mean > 64.0) begin
        fail($sformatf("IDs at rate: a tile every %0.2f cycles on average and %0d at most, expected 64 while the ID changes",
                       mean, longest));
      end
      if (id_changes < 20) begin
        fail($sformatf("IDs at rate: only %0d changes of ID between bursts", id_changes));
      end
    end

    // responses 100 to 200 cycles late, and a due response of one ID overtakes the older ones of the other
    total = 64;
    u_memory.reorder_responses  = 1'b1;
    u_memory.hold_cycles        = 60;
    u_memory.linger_cycles      = 30;
    u_memory.response_delay_min = 100;
    u_memory.response_delay_max = 200;
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h6, base: 32'h0C00_0000, tiles: 16'd2};
    apply_setup(setup);
    earlier = u_memory.reordered;
    for (int i = 0; i < total; i++) begin
      push_tile(pick(CORNER, i % set_count[CORNER]), i % 2 == 0);
    end
    running = 1'b1;
    fork
      alternate_ids(running, setup, 4'h7);
      begin
        wrong = 1'b0;
        while (running) begin
          if (!wrong) begin
            check_frames_done("IDs at rate, reordered", wrong);
          end
          repeat (3) @(posedge pclk);
        end
      end
      begin
        wait_drained(1'b1, total * 200 + 4000, "IDs at rate, reordered");
        running = 1'b0;
      end
    join
    $display("IDs at rate, reordered: %0d responses returned ahead of an older one of another ID",
             u_memory.reordered - earlier);
    if (u_memory.reordered - earlier < 4) begin
      fail($sformatf("IDs at rate, reordered: only %0d responses overtook an older one", u_memory.reordered - earlier));
    end
    expect_register(FRAMES_DONE_ADDRESS, 32'(frames_finished), "FRAMES_DONE after the reordered frames");
    u_memory.reorder_responses = 1'b0;
  endtask

  task automatic run_axi_order();
    setup_t frame_a;
    setup_t frame_b;
    setup_t setup;
    int     seen;
    int     checked;
    int     waited;
    int     lengths[4] = '{2, 1, 1, 3};
    bit     running;
    bit     wrong;

    u_memory.response_delay_min = 1;
    u_memory.response_delay_max = 4;
    u_memory.reorder_responses  = 1'b1;
    apb_write(IRQ_ENABLE_ADDRESS, 32'h1 << IRQ_FRAME);

    // frame A under ID 0, then frame B under ID 1, and B's first response ahead of A's
    frame_a = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h0, base: 32'h0900_0000, tiles: 16'd1};
    frame_b = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h1, base: 32'h0900_0100, tiles: 16'd2};
    apply_setup(frame_a);
    push_tile(pick(NATURAL, 0), 1'b1);
    wait_started(1, 2000, "axi order");
    apply_setup(frame_b);
    push_tile(pick(NATURAL, 1), 1'b1);
    push_tile(pick(NATURAL, 2), 1'b0);

    running = 1'b1;
    fork
      watch_frame_interrupt(running);
      begin
        seen   = 0;
        waited = 0;
        while (responses_seen < 3 && waited < 6000) begin
          if (u_memory.reordered > seen) begin
            seen = u_memory.reordered;
            repeat (8) @(posedge pclk);
            check_frames_done($sformatf("response %0d of another ID ahead of an older one", seen), wrong);
          end
          @(posedge clk);
          waited++;
        end
        wait_drained(1'b1, 4000, "axi order, frames A and B");
        running = 1'b0;
      end
    join
    $display("axi order: %0d responses returned ahead of an older one of another ID", u_memory.reordered);
    expect_register(TILES_DONE_ADDRESS, 32'd3, "TILES_DONE after frames A and B");
    expect_register(FRAMES_DONE_ADDRESS, 32'd2, "FRAMES_DONE after frames A and B");
    expect_register(IRQ_STATUS_ADDRESS, 32'h1 << IRQ_FRAME, "IRQ_STATUS after frames A and B");
    apb_write(IRQ_STATUS_ADDRESS, 32'hF);

    // four frames under IDs 2 and 3, FRAMES_DONE read throughout
    running = 1'b1;
    fork
      begin
        wrong = 1'b0;
        while (running) begin
          if (!wrong) begin
            check_frames_done("four frames under two IDs", wrong);
          end
          repeat (3) @(posedge pclk);
        end
      end
      begin
        checked = bursts_checked;
        foreach (lengths[frame_number]) begin
          setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'(2 + frame_number % 2),
                    base: 32'h0910_0000 + 32'h100 * frame_number, tiles: 16'(lengths[frame_number])};
          apply_setup(setup);
          for (int i = 0; i < lengths[frame_number]; i++) begin
            push_tile(pick(CORNER, 4 * frame_number + i), i == 0);
          end

          // the next commit waits for this frame's first beat
          for (int waited = 0; waited < 4000 && u_source.beats_waiting() >= 32 * lengths[frame_number]; waited++) begin
            @(posedge clk);
          end
        end
        wait_drained(1'b1, 8000, "axi order, four frames");
        running = 1'b0;
      end
    join
    if (bursts_checked != checked + 7 || frames_finished != 6) begin
      fail($sformatf("axi order: %0d bursts and %0d frames, expected %0d and 6", bursts_checked - checked, frames_finished, 7));
    end
    expect_register(FRAMES_DONE_ADDRESS, 32'd6, "FRAMES_DONE after six frames");
    $display("axi order: %0d responses returned ahead of an older one of another ID", u_memory.reordered);
    u_memory.reorder_responses = 1'b0;

    // AWREADY only once the burst's first W beat is offered
    u_memory.address_after_data = 1'b1;
    setup = '{enable: 1'b1, cache: 4'h3, prot: 3'h0, id: 4'h4, base: 32'h0A00_0000, tiles: 16'd8};
    apply_setup(setup);
    checked = bursts_checked;
    for (int i = 0; i < 8; i++) begin
      push_tile(pick(WORKLOAD, i), i == 0);
    end
    waited = 0;
    while ((bursts_checked < checked + 8 || outstanding > 0) && waited < 6000) begin
      @(posedge clk);
      waited++;
    end
    if (bursts_checked != checked + 8 || outstanding != 0) begin
      fail($sformatf("W held for AWREADY: %0d of 8 bursts written and %0d outstanding after %0d cycles, m_axi_awvalid %b m_axi_wvalid %b",
                     bursts_checked - checked, outstanding, waited, m_axi_awvalid, m_axi_wvalid));
    end
    u_memory.address_after_data = 1'b0;

    ids_at_rate();
  endtask

  // Each test runs in its own process. Verilator inlines every task into its caller, and a single
  // process holding all tests takes minutes to compile.
  string test = "workload";
  event  test_start;
  bit    test_done = 1'b0;

  initial begin
    @(test_start);
    if (test == "workload") begin
      run_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "content") begin
      run_content();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "backpressure") begin
      run_backpressure();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "errors") begin
      run_errors();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "frames") begin
      run_frames();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "core_reset") begin
      run_core_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "apb_reset") begin
      run_apb_reset();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "registers") begin
      run_registers();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "stop_idle") begin
      run_stop_idle();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "counters") begin
      run_counters();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "random") begin
      run_random();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test == "axi_order") begin
      run_axi_order();
      test_done = 1'b1;
    end
  end

  initial begin
    real limit_us;

    void'($value$plusargs("test=%s", test));
    limit_us = 40.0;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0.0f us", test, limit_us));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    load_vectors();
    start_up();
    $display("test %s", test);
    if (!(test inside {"workload", "content", "backpressure", "errors", "frames", "core_reset", "apb_reset",
                       "registers", "stop_idle", "counters", "random", "axi_order"})) begin
      fail($sformatf("unknown test %s", test));
      test_done = 1'b1;
    end
    -> test_start;
    wait (test_done);

    wait_cycles(20);
    if (expected_queue.size() > 0) begin
      fail($sformatf("%0d bursts never arrived", expected_queue.size()));
    end
    failures += source_errors + memory_errors + apb_errors;
    $display("%s: %0d tiles, %0d bursts checked, %0d responses, %0d cycles", test, tiles_started, bursts_checked,
             responses_seen, cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d checks failed", test, failures);
    end
    $finish;
  end

endmodule
