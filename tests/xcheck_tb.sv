`timescale 1ns / 1ps

module fbc_xcheck_tb;

  localparam int CONTROL_COUNT = 18;

  // clocks
  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    #0.7;
    forever begin
      #2.5 pclk = ~pclk;
    end
  end

  // resets and APB requests
  logic        rst_n       = 1'b0;
  logic        presetn     = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;

  // outputs
  logic [9:0]   scan_out;
  logic         s_axis_tready;
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  // the stream and the write channels stay idle, the memory side is always ready
  fbc_encoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (128'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b1),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awcache  (m_axi_awcache),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b1),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq)
  );

  // control outputs
  logic [CONTROL_COUNT-1:0] control;
  string                    control_name [CONTROL_COUNT];
  int                       unknown_count [CONTROL_COUNT];
  int                       first_unknown_ns [CONTROL_COUNT];

  assign control = {scan_out, apb_irq, apb_pslverr, apb_pready, m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid, s_axis_tready};

  initial begin
    control_name[0] = "s_axis_tready";
    control_name[1] = "m_axi_awvalid";
    control_name[2] = "m_axi_wvalid";
    control_name[3] = "m_axi_wlast";
    control_name[4] = "m_axi_bready";
    control_name[5] = "apb_pready";
    control_name[6] = "apb_pslverr";
    control_name[7] = "apb_irq";
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      control_name[8 + bit_index] = $sformatf("scan_out[%0d]", bit_index);
    end
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      unknown_count[index]    = 0;
      first_unknown_ns[index] = -1;
    end
  end

  // sampling on both falling edges
  logic checking = 1'b0;
  int   samples  = 0;

  task automatic sample();
    samples++;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if ($isunknown(control[index])) begin
        if (unknown_count[index] == 0) begin
          first_unknown_ns[index] = int'($realtime);
        end
        unknown_count[index]++;
      end
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      sample();
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      sample();
    end
  end

  // APB access
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;

    @(negedge pclk);
    apb_penable = 1'b1;

    for (int waits = 0; waits < 16; waits++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end

    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic configure();
    apb_access(1'b0, 12'h000, 32'h0);
    apb_access(1'b1, 12'h00C, 32'd4);
    apb_access(1'b1, 12'h004, 32'h0000_0031);
    apb_access(1'b1, 12'h010, 32'h1);
    apb_access(1'b1, 12'h028, 32'hF);
    apb_access(1'b1, 12'h030, 32'h11);
    apb_access(1'b0, 12'h014, 32'h0);
    apb_access(1'b0, 12'hFFC, 32'h0);
    apb_access(1'b1, 12'h000, 32'h1);
  endtask

  // sequence
  initial begin
    int misses;

    // both domains start in reset, and checking begins once the synchronous resets have acted
    repeat (3) @(posedge pclk);
    checking = 1'b1;
    repeat (5) @(posedge pclk);

    #1.3;
    presetn = 1'b1;
    repeat (5) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    repeat (40) @(posedge clk);
    configure();
    repeat (200) @(posedge clk);

    // core reset alone, then an access in the first pclk cycle after its release
    #0.3;
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    apb_access(1'b0, 12'h014, 32'h0);
    repeat (100) @(posedge clk);

    // APB reset alone
    #0.3;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    configure();
    repeat (200) @(posedge clk);

    misses = 0;
    for (int index = 0; index < CONTROL_COUNT; index++) begin
      if (unknown_count[index] == 0) begin
        $display("%-14s  pass  unknown in 0 of %0d samples", control_name[index], samples);
      end else begin
        $display("%-14s  FAIL  unknown in %0d of %0d samples, first at %0d ns",
                 control_name[index], unknown_count[index], samples, first_unknown_ns[index]);
        misses++;
      end
    end

    if (misses == 0) begin
      $display("XCHECK PASS  %0d control outputs known in %0d samples", CONTROL_COUNT, samples);
    end else begin
      $display("XCHECK FAIL  %0d of %0d control outputs unknown after reset", misses, CONTROL_COUNT);
    end
    $finish;
  end

endmodule
