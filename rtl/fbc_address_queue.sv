module fbc_address_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [43:0] push_entry,
  input  logic        pop,

  output logic        valid,
  output logic [43:0] head
);

  logic [43:0] entries [4];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [2:0]  fill_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      fill_q      <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + {1'b0, push};
      read_ptr_q  <= read_ptr_q + {1'b0, pop};
      fill_q      <= fill_q + {2'd0, push} - {2'd0, pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic        entry_clk;
    logic [43:0] stored_q;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (write_ptr_q == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= push_entry;
    end

    assign entries[entry] = stored_q;
  end

  assign valid = fill_q != 3'd0;
  assign head  = entries[read_ptr_q];

endmodule
