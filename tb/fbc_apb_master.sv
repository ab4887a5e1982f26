module fbc_apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  input  logic        irq,
  input  logic        checks_on,
  output int          error_count
);

  // wait states are expected only while the reset synchronizer releases
  int wait_limit = 0;

  initial begin
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = '0;
    pwdata      = '0;
    error_count = 0;
  end

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  request_t    request_queue[$];
  event        request_pushed;
  int          issued = 0;
  int          completed = 0;
  logic [31:0] completed_data;
  logic        completed_error;

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic slave_error);
    request_t request;
    int       ticket;
    request.write   = write;
    request.address = address;
    request.data    = data;
    request_queue.push_back(request);
    issued++;
    ticket = issued;
    -> request_pushed;
    wait (completed == ticket);
    read_data   = completed_data;
    slave_error = completed_error;
  endtask

  // inputs change at the falling edge, away from the edge that the slave samples
  initial begin
    request_t request;
    int       waits;

    forever begin
      while (request_queue.size() == 0) begin
        @(request_pushed);
      end
      request = request_queue.pop_front();

      @(negedge pclk);
      psel    = 1'b1;
      penable = 1'b0;
      pwrite  = request.write;
      paddr   = request.address;
      pwdata  = request.data;

      @(negedge pclk);
      penable = 1'b1;

      waits = 0;
      forever begin
        #1.0;
        if (pready) begin
          break;
        end
        waits++;
        if (waits > 32) begin
          break;
        end
        @(negedge pclk);
      end
      completed_data  = prdata;
      completed_error = pslverr;
      if (waits > wait_limit) begin
        error_count++;
        $display("BENCH FAIL apb access at 0x%03h took %0d wait states, expected at most %0d", request.address, waits, wait_limit);
      end

      @(posedge pclk);
      #0.5;
      psel    = 1'b0;
      penable = 1'b0;
      pwrite  = 1'b0;
      completed++;
    end
  end

  // port rules
  always @(posedge pclk) begin
    if (checks_on && !presetn && pready) begin
      error_count++;
      $display("BENCH FAIL apb_pready high while presetn is asserted");
    end
    if (checks_on && !presetn && irq) begin
      error_count++;
      $display("BENCH FAIL apb_irq high while presetn is asserted");
    end
  end

  always @(negedge pclk) begin
    if (checks_on && presetn && !(psel && penable) && prdata != '0) begin
      error_count++;
      $display("BENCH FAIL apb_prdata expected 0 outside the access phase, got 0x%08h", prdata);
    end
  end

endmodule
