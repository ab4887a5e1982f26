module fbc_axi_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          core_rst_n,
  input  logic          checks_on,
  input  logic          awvalid,
  output logic          awready,
  input  logic [3:0]    awid,
  input  logic [39:0]   awaddr,
  input  logic [7:0]    awlen,
  input  logic [2:0]    awsize,
  input  logic [1:0]    awburst,
  input  logic [3:0]    awcache,
  input  logic [2:0]    awprot,
  input  logic          wvalid,
  output logic          wready,
  input  logic [127:0]  wdata,
  input  logic [15:0]   wstrb,
  input  logic          wlast,
  output logic          bvalid,
  input  logic          bready,
  output logic [3:0]    bid,
  output logic [1:0]    bresp,
  output logic          burst_done,
  output logic [39:0]   burst_address,
  output logic [3:0]    burst_id,
  output logic [3:0]    burst_cache,
  output logic [2:0]    burst_prot,
  output logic [2047:0] burst_data,
  output logic          response_done,
  output logic [1:0]    response_code,
  output logic [3:0]    response_id,
  output int            outstanding,
  output int            error_count
);

  typedef struct {
    logic [39:0] address;
    logic [3:0]  id;
    logic [3:0]  cache;
    logic [2:0]  prot;
  } request_t;

  typedef struct {
    logic [3:0] id;
    longint     due;
  } response_t;

  // knobs
  int         aw_stall_percent   = 0;
  int         w_stall_percent    = 0;
  int         response_delay_min = 1;
  int         response_delay_max = 4;
  bit         hold_ready         = 1'b0;
  bit         hold_responses     = 1'b0;
  logic [1:0] response_plan[$];

  // AWREADY waits for the burst's first W beat, and WREADY for the burst's AW
  bit         address_after_data = 1'b0;

  // The oldest response is held hold_cycles past its due cycle while due responses of other IDs go
  // ahead, and linger_cycles after each of those, so that a register read meets the reordering.
  // hold_limit bounds the wait, so that a master that holds back a new ID until the old one is done still ends.
  bit         reorder_responses  = 1'b0;
  int         hold_cycles        = 300;
  int         linger_cycles      = 100;
  int         hold_limit         = 1000;
  int         reordered          = 0;

  request_t      request_queue[$];
  logic [2047:0] data_queue[$];
  response_t     response_queue[$];
  longint        cycle;
  longint        last_reorder;
  int            beat;
  int            released_cycles;
  int            addresses_taken;
  int            bursts_written;
  int            open_per_id[16];
  int            reset_edges;
  logic [2047:0] collected;

  initial begin
    awready          = 1'b0;
    wready           = 1'b0;
    bvalid           = 1'b0;
    bid              = '0;
    bresp            = '0;
    burst_done       = 1'b0;
    burst_address    = '0;
    burst_id         = '0;
    burst_cache      = '0;
    burst_prot       = '0;
    burst_data       = '0;
    response_done    = 1'b0;
    response_code    = '0;
    response_id      = '0;
    outstanding      = 0;
    error_count      = 0;
    cycle            = 0;
    last_reorder     = -1000000;
    beat             = 0;
    released_cycles  = 0;
    addresses_taken  = 0;
    bursts_written   = 0;
    reset_edges      = 0;
    foreach (open_per_id[i]) begin
      open_per_id[i] = 0;
    end
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 10) begin
      $display("BENCH FAIL axi cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void clear_state();
    request_queue.delete();
    data_queue.delete();
    response_queue.delete();
    beat            = 0;
    outstanding     = 0;
    addresses_taken = 0;
    bursts_written  = 0;
    foreach (open_per_id[i]) begin
      open_per_id[i] = 0;
    end
  endfunction

  // the controller's reset acts at once, since it may be shorter than a clock period
  always @(negedge rst_n) begin
    clear_state();
    awready <= 1'b0;
    wready  <= 1'b0;
    bvalid  <= 1'b0;
  end

  // handshake rules pause for two edges after a reset that no edge saw
  always @(negedge core_rst_n or negedge rst_n) begin
    released_cycles = 0;
    reset_edges     = 2;
  end

  always @(posedge clk) begin
    if (reset_edges > 0 && core_rst_n && rst_n) begin
      reset_edges <= reset_edges - 1;
    end
  end

  // first response of each ID in the queue, since one ID keeps its order
  function automatic bit first_of_id(input int index);
    for (int i = 0; i < index; i++) begin
      if (response_queue[i].id == response_queue[index].id) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int next_response();
    if (response_queue.size() == 0 || hold_responses) begin
      return -1;
    end
    if (!reorder_responses) begin
      return (response_queue[0].due <= cycle) ? 0 : -1;
    end
    for (int i = 1; i < response_queue.size(); i++) begin
      if (response_queue[i].id != response_queue[0].id && response_queue[i].due <= cycle && first_of_id(i)) begin
        return i;
      end
    end
    if (response_queue[0].due > cycle) begin
      return -1;
    end
    if (cycle - response_queue[0].due < hold_cycles ||
        (cycle - last_reorder < linger_cycles && cycle - response_queue[0].due < hold_limit)) begin
      return -1;
    end
    return 0;
  endfunction

  // port rules checked before the edge updates anything
  always @(posedge clk) begin
    if (checks_on && !core_rst_n && (awvalid || wvalid || bready)) begin
      fail($sformatf("awvalid %0b wvalid %0b bready %0b while rst_n is asserted", awvalid, wvalid, bready));
    end
    if (checks_on && core_rst_n && released_cycles > 4 && outstanding > 0 && !bready) begin
      fail($sformatf("bready low with %0d bursts outstanding", outstanding));
    end
    released_cycles = core_rst_n ? released_cycles + 1 : 0;
  end

  always @(posedge clk) begin
    request_t  request;
    response_t response;
    int        pick;

    cycle++;
    burst_done    <= 1'b0;
    response_done <= 1'b0;

    if (!rst_n) begin
      clear_state();
      awready    <= 1'b0;
      wready     <= 1'b0;
      bvalid     <= 1'b0;
    end else begin

      // address channel
      if (awvalid && awready) begin
        if (awlen != 8'd15 || awsize != 3'd4 || awburst != 2'd1) begin
          fail($sformatf("awlen %0d awsize %0d awburst %0d, expected 15 4 1", awlen, awsize, awburst));
        end
        if (awaddr[7:0] != 8'h00) begin
          fail($sformatf("awaddr 0x%010h not aligned to 256 bytes", awaddr));
        end
        outstanding++;
        addresses_taken++;
        open_per_id[awid]++;
        if (outstanding > 8) begin
          fail($sformatf("%0d bursts outstanding, at most 8 allowed", outstanding));
        end
        request.address = awaddr;
        request.id      = awid;
        request.cache   = awcache;
        request.prot    = awprot;
        request_queue.push_back(request);
      end

      // data channel, which may run ahead of the burst's AW
      if (wvalid && wready) begin
        if (wstrb != 16'hFFFF) begin
          fail($sformatf("wstrb 0x%04h on beat %0d, expected 0xffff", wstrb, beat));
        end
        if (wlast != (beat == 15)) begin
          fail($sformatf("wlast %0b on beat %0d", wlast, beat));
        end
        collected[128*beat +: 128] = wdata;
        beat++;
        if (beat == 16) begin
          beat = 0;
          bursts_written++;
          data_queue.push_back(collected);
        end
      end

      // a burst is complete once it has its AW and its last W beat
      if (request_queue.size() > 0 && data_queue.size() > 0) begin
        request = request_queue.pop_front();
        burst_done    <= 1'b1;
        burst_address <= request.address;
        burst_id      <= request.id;
        burst_cache   <= request.cache;
        burst_prot    <= request.prot;
        burst_data    <= data_queue.pop_front();
        response.id  = request.id;
        response.due = cycle + longint'($urandom_range(response_delay_max, response_delay_min));
        response_queue.push_back(response);
      end

      // response channel
      if (bvalid && bready) begin
        outstanding--;
        if (open_per_id[bid] == 0) begin
          fail($sformatf("B response with BID %0h matches no accepted AW", bid));
        end else begin
          open_per_id[bid]--;
        end
        response_done <= 1'b1;
        response_code <= bresp;
        response_id   <= bid;
      end
      if (!bvalid || bready) begin
        pick = next_response();
        if (pick >= 0) begin
          if (pick > 0) begin
            reordered++;
            last_reorder = cycle;
          end
          response = response_queue[pick];
          response_queue.delete(pick);
          bvalid <= 1'b1;
          bid    <= response.id;
          bresp  <= (response_plan.size() > 0) ? response_plan.pop_front() : 2'b00;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // A W beat that waits for AWREADY cannot leave while WREADY is low, so the beat seen before
      // the edge is still offered after it unless it was taken.
      if (address_after_data) begin
        awready <= wvalid && !wready && beat == 0 && addresses_taken == bursts_written;
        wready  <= addresses_taken > bursts_written;
      end else begin
        awready <= !hold_ready && ($urandom_range(99) >= aw_stall_percent);
        wready  <= !hold_ready && ($urandom_range(99) >= w_stall_percent);
      end
    end
  end

  // valid held until ready, with a stable payload
  a_aw_stable: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n || !checks_on || reset_edges > 0)
                                awvalid && !awready |=> awvalid && $stable({awid, awaddr, awlen, awsize, awburst, awcache, awprot}))
    else fail("AW payload changed or awvalid fell before awready");

  a_w_stable: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n || !checks_on || reset_edges > 0)
                               wvalid && !wready |=> wvalid && $stable({wdata, wstrb, wlast}))
    else fail("W payload changed or wvalid fell before wready");

endmodule
