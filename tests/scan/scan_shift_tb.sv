`timescale 1ns/1ps

// scripts/scan_shift.py fills in each field between at signs
module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int CLOCKS = @CLOCKS@;
  localparam int CLOCK_OF [CHAINS] = '{@CLOCK_OF@};
  localparam int CYCLES [CHAINS] = '{@CYCLES@};
  localparam real HALF_PERIOD_NS [CLOCKS] = '{@HALF_PERIODS@};
  localparam real LIMIT_NS = @LIMIT_NS@;

  wire [CLOCKS-1:0] clocks;
  wire [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  int log_file;

  // clocks
  for (genvar k = 0; k < CLOCKS; k++) begin : clock
    logic level = 1'b0;
    always #(HALF_PERIOD_NS[k]) level = ~level;
    assign clocks[k] = level;
  end

  // design under test
@DUT@

  // One 32-bit Galois LFSR a chain, each from its own seed, so that a chain
  // wired to another chain's scan_in never matches. scan_in changes and
  // scan_out is logged on the falling edge of the chain's own clock.
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    logic [31:0] lfsr = 32'h2545F491 ^ (32'h9E3779B9 * (c + 1));
    logic finished = 1'b0;
    int cycle = 0;

    assign scan_in[c] = lfsr[0];
    assign done[c] = finished;

    always @(negedge clocks[CLOCK_OF[c]]) begin
      if (cycle < CYCLES[c]) begin
        $fwrite(log_file, "%0d %0d %b %b\n", c, cycle, scan_in[c], scan_out[c]);
        lfsr <= {1'b0, lfsr[31:1]} ^ (lfsr[0] ? 32'h80200003 : 32'h0);
        cycle <= cycle + 1;
      end else begin
        finished <= 1'b1;
      end
    end
  end

  initial begin
    log_file = $fopen("@LOG@", "w");
    wait (&done);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    $fdisplay(log_file, "time-out");
    $fclose(log_file);
    $finish;
  end

endmodule
