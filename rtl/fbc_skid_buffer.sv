module fbc_skid_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         issue,
  output logic         pull_room,

  output logic         wvalid,
  input  logic         wready,
  output logic [127:0] wdata,
  output logic         wlast
);

  localparam int DEPTH = 8;

  logic             corner_valid_q;
  logic [127:0]     corner_data_q;
  logic [127:0]     fifo [DEPTH];
  logic [DEPTH-1:0] write_select_q;
  logic [DEPTH-1:0] read_select_q;
  logic [127:0]     head;
  logic [3:0]       fill_q;
  logic [3:0]       credits_q;
  logic             returned_q;
  logic [3:0]       beat_index_q;
  logic             take;
  logic             take_last;
  logic             spare_valid_q;
  logic [127:0]     spare_data_q;
  logic             spare_last_q;
  logic             output_free;
  logic             output_load;
  logic             spare_load;
  logic             corner_clk;
  logic             output_clk;
  logic             spare_clk;

  // corner register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corner_valid_q <= 1'b0;
    end else begin
      corner_valid_q <= beat_valid;
    end
  end

  fbc_clock_gate u_corner_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gated_clk   (corner_clk)
  );

  always_ff @(posedge corner_clk) begin
    corner_data_q <= beat_data;
  end

  // credits
  // a pull takes one of the eight credits and a beat leaving on W returns it
  // a cycle later, so every beat in flight has a fifo entry however long
  // wready stays low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q  <= 4'(DEPTH);
      returned_q <= 1'b0;
    end else begin
      returned_q <= wvalid & wready;
      case ({returned_q, issue})
        2'b10: credits_q <= credits_q + 4'd1;
        2'b01: credits_q <= credits_q - 4'd1;
        default: ;
      endcase
    end
  end

  assign pull_room = credits_q != 4'd0;

  // fifo
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q  <= DEPTH'(1);
      fill_q         <= '0;
    end else begin
      if (corner_valid_q) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (take) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      fill_q <= fill_q + {3'd0, corner_valid_q} - {3'd0, take};
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored_q;

    fbc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (corner_valid_q & write_select_q[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_q <= corner_data_q;
    end

    assign fifo[entry] = stored_q;
  end

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | (fifo[entry] & {128{read_select_q[entry]}});
    end
  end

  // burst framing
  // beats need no AW gate, because the master raises awvalid before it pulls
  // a burst's first beat and grants the next burst only after that handshake,
  // so W keeps AW order. The head is taken only while the spare register is
  // empty, so nothing here depends on wready
  assign take      = !spare_valid_q & (fill_q != 4'd0);
  assign take_last = beat_index_q == 4'd15;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index_q <= '0;
    end else if (take) begin
      beat_index_q <= beat_index_q + 4'd1;
    end
  end

  // output and spare registers
  // wready only steers these two registers, sending a taken beat to the
  // output when it drains and to the spare when the output is held
  assign output_free = !wvalid | wready;
  assign output_load = output_free & (spare_valid_q | take);
  assign spare_load  = !output_free & take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wvalid        <= 1'b0;
      wlast         <= 1'b0;
      spare_valid_q <= 1'b0;
      spare_last_q  <= 1'b0;
    end else begin
      if (output_free) begin
        wvalid        <= spare_valid_q | take;
        wlast         <= spare_valid_q ? spare_last_q : take & take_last;
        spare_valid_q <= 1'b0;
      end else if (take) begin
        spare_valid_q <= 1'b1;
        spare_last_q  <= take_last;
      end
    end
  end

  fbc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    wdata <= spare_valid_q ? spare_data_q : head;
  end

  fbc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data_q <= head;
  end

endmodule
