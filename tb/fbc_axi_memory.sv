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

  request_t      request_queue[$];
  response_t     response_queue[$];
  longint        cycle;
  int            beat;
  int            released_cycles;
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
    outstanding      = 0;
    error_count      = 0;
    cycle            = 0;
    beat             = 0;
    released_cycles  = 0;
  end

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 10) begin
      $display("BENCH FAIL axi cycle %0d: %s", cycle, message);
    end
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

    cycle++;
    burst_done    <= 1'b0;
    response_done <= 1'b0;

    if (!rst_n) begin
      request_queue.delete();
      response_queue.delete();
      beat        = 0;
      outstanding = 0;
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
        if (outstanding > 8) begin
          fail($sformatf("%0d bursts outstanding, at most 8 allowed", outstanding));
        end
        request.address = awaddr;
        request.id      = awid;
        request.cache   = awcache;
        request.prot    = awprot;
        request_queue.push_back(request);
      end

      // data channel
      if (wvalid && wready) begin
        if (request_queue.size() == 0) begin
          fail("W beat ahead of its AW");
        end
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
          if (request_queue.size() > 0) begin
            request = request_queue.pop_front();
            burst_done    <= 1'b1;
            burst_address <= request.address;
            burst_id      <= request.id;
            burst_cache   <= request.cache;
            burst_prot    <= request.prot;
            burst_data    <= collected;
            response.id  = request.id;
            response.due = cycle + longint'($urandom_range(response_delay_max, response_delay_min));
            response_queue.push_back(response);
          end
        end
      end

      // response channel, in order
      if (bvalid && bready) begin
        outstanding--;
        response_done <= 1'b1;
        response_code <= bresp;
      end
      if (!bvalid || bready) begin
        if (response_queue.size() > 0 && !hold_responses && response_queue[0].due <= cycle) begin
          response = response_queue.pop_front();
          bvalid <= 1'b1;
          bid    <= response.id;
          bresp  <= (response_plan.size() > 0) ? response_plan.pop_front() : 2'b00;
        end else begin
          bvalid <= 1'b0;
        end
      end

      awready <= !hold_ready && ($urandom_range(99) >= aw_stall_percent);
      wready  <= !hold_ready && ($urandom_range(99) >= w_stall_percent);
    end
  end

  // valid held until ready, with a stable payload
  a_aw_stable: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n || !checks_on)
                                awvalid && !awready |=> awvalid && $stable({awid, awaddr, awlen, awsize, awburst, awcache, awprot}))
    else fail("AW payload changed or awvalid fell before awready");

  a_w_stable: assert property (@(posedge clk) disable iff (!core_rst_n || !rst_n || !checks_on)
                               wvalid && !wready |=> wvalid && $stable({wdata, wstrb, wlast}))
    else fail("W payload changed or wvalid fell before wready");

endmodule
