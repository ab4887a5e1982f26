module fbc_config_sync (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        scan_en,
  input  logic        commit,
  input  logic        staged_enable,
  input  logic [3:0]  staged_awcache,
  input  logic [2:0]  staged_awprot,
  input  logic [3:0]  staged_axi_id,
  input  logic [31:0] staged_base,
  input  logic [15:0] staged_tiles,
  output logic        pending,
  output logic        settling,

  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        apb_alive,
  output logic [3:0]  copy_awcache,
  output logic [2:0]  copy_awprot,
  output logic [3:0]  copy_axi_id,
  output logic [31:0] copy_base,
  output logic [15:0] copy_tiles,
  output logic        deal_enable,
  output logic        core_ready
);

  // set order: tiles, base, axi_id, awprot, awcache, enable
  localparam logic [59:0] RESET_SET = {16'd0, 32'd0, 4'd0, 3'd0, 4'h3, 1'b0};

  logic [59:0] staged;
  logic [59:0] transfer_q;
  logic        answer_q;
  logic        committed_q;
  logic        request_q;
  logic        releasing_q;
  logic        start_q;
  logic        commit_waiting_q;
  logic [1:0]  settle_q;
  logic        acknowledge_seen;
  logic        copy_wanted;
  logic        acknowledged;
  logic        load_staged;
  logic        raise;

  logic        request_seen;
  logic        acknowledge_q;
  logic        need_copy_q;
  logic        copy_request_q;
  logic        capture;
  logic        copy_enable_q;
  logic        transfer_clk;
  logic        copy_clk;

  // apb side
  fbc_sync u_acknowledge_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_seen)
  );

  fbc_sync u_copy_request_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (copy_request_q),
    .sync_out (copy_wanted)
  );

  // four-phase handshake
  assign staged       = {staged_tiles, staged_base, staged_axi_id, staged_awprot, staged_awcache, staged_enable};
  assign acknowledged = request_q & acknowledge_seen;
  assign load_staged  = (commit & !request_q) | (acknowledged & (commit | commit_waiting_q));
  assign raise        = !request_q & !releasing_q & (start_q | commit | copy_wanted);

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      committed_q      <= 1'b0;
      request_q        <= 1'b0;
      releasing_q      <= 1'b0;
      start_q          <= 1'b0;
      commit_waiting_q <= 1'b0;
      settle_q         <= '0;
    end else begin
      if (load_staged) begin
        committed_q <= 1'b1;
      end

      if (raise) begin
        request_q <= 1'b1;
      end else if (acknowledged) begin
        request_q <= 1'b0;
      end

      if (acknowledged) begin
        releasing_q <= 1'b1;
      end else if (!acknowledge_seen) begin
        releasing_q <= 1'b0;
      end

      if (raise) begin
        start_q <= 1'b0;
      end else if (load_staged) begin
        start_q <= 1'b1;
      end

      if (acknowledged) begin
        commit_waiting_q <= 1'b0;
      end else if (commit & request_q) begin
        commit_waiting_q <= 1'b1;
      end

      if (acknowledged) begin
        settle_q <= 2'd2;
      end else if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
    end
  end

  // the transfer register has no reset, so an APB reset never changes it
  // while the clk side may be taking it, and a copy asked for before any
  // commit since the APB reset carries the reset values
  fbc_clock_gate u_transfer_gate (
    .clk         (pclk),
    .enable      (load_staged | (raise & !committed_q)),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_q <= load_staged ? staged : RESET_SET;
  end

  // only a transfer raised after the copy request was seen ends the core's
  // wait, so the core ready level stays low long enough to be seen here
  // however short the core reset was
  always_ff @(posedge pclk) begin
    if (raise) begin
      answer_q <= copy_wanted;
    end
  end

  assign pending  = request_q | start_q | commit_waiting_q | copy_wanted;
  assign settling = settle_q != 2'd0;

  // clk side
  fbc_sync u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (request_q),
    .sync_out (request_seen)
  );

  // the core takes no set while the APB side is in reset, and asks for a
  // full copy once both sides are out of reset
  assign capture = request_seen & !acknowledge_q & apb_alive;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      acknowledge_q  <= 1'b0;
      need_copy_q    <= 1'b1;
      copy_request_q <= 1'b0;
      core_ready     <= 1'b0;
      copy_enable_q  <= 1'b0;
    end else begin
      acknowledge_q  <= request_seen;
      copy_request_q <= need_copy_q;

      if (!apb_alive) begin
        need_copy_q <= 1'b1;
      end else if (capture & answer_q) begin
        need_copy_q <= 1'b0;
      end

      if (capture & answer_q) begin
        core_ready <= 1'b1;
      end

      if (capture) begin
        copy_enable_q <= transfer_q[0];
      end
    end
  end

  fbc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_awcache <= transfer_q[4:1];
    copy_awprot  <= transfer_q[7:5];
    copy_axi_id  <= transfer_q[11:8];
    copy_base    <= transfer_q[43:12];
    copy_tiles   <= transfer_q[59:44];
  end

  assign deal_enable = copy_enable_q & !need_copy_q & apb_alive;

endmodule
