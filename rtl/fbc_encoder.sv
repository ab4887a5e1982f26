module fbc_encoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [0:0]   s_axis_tuser,

  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // resets
  logic              core_rst_n;
  logic              apb_rst_n;
  logic              apb_alive;

  // configuration and status crossings
  logic              commit;
  logic              staged_enable;
  logic [3:0]        staged_awcache;
  logic [2:0]        staged_awprot;
  logic [3:0]        staged_axi_id;
  logic [31:0]       staged_base;
  logic [15:0]       staged_tiles;
  logic              commit_pending;
  logic              commit_settling;
  logic [3:0]        copy_awcache;
  logic [2:0]        copy_awprot;
  logic [3:0]        copy_axi_id;
  logic [31:0]       copy_base;
  logic [15:0]       copy_tiles;
  logic              deal_enable;
  logic              core_ready;
  logic              core_idle;
  logic              wait_frame;
  logic              core_ready_seen;
  logic              idle_seen;
  logic              wait_frame_seen;
  logic              events_enabled;
  logic              tile_done;
  logic              frame_done;
  logic              bus_error;
  logic [15:0]       tiles_done;
  logic [15:0]       frames_done;
  logic [15:0]       bus_errors;
  logic              frame_event;
  logic              bus_error_event;

  // dealing
  logic              dealer_tready;
  logic [3:0]        beat_lane;
  logic              beat_first;
  logic [119:0]      beat_data;
  logic [3:0]        queue_push;
  logic [43:0]       queue_entry;
  logic              between_tiles;
  logic [3:0]        spine_lane;
  logic              spine_first;
  logic [119:0]      spine_data;
  logic [3:0]        spine_pull;

  // lanes
  logic [3:0]        tile_ready;
  logic [3:0]        burst_ready;
  logic [3:0]        lane_rst_n;
  logic [3:0]        lane_in_valid;
  logic [3:0]        lane_in_first;
  logic [3:0][119:0] lane_in_data;
  logic [3:0]        lane_burst_pull;
  logic [3:0]        lane_tile_ready;
  logic [3:0]        lane_burst_ready;
  logic [3:0]        lane_out_valid;
  logic [3:0][127:0] lane_out_data;

  // write path
  logic [3:0]        queue_valid;
  logic [3:0][43:0]  queue_head;
  logic [3:0]        queue_pop;
  logic [3:0]        pull;
  logic              issue;
  logic              pull_room;
  logic              awvalid;
  logic              wvalid;
  logic              bready;
  logic [1:0]        pair_valid;
  logic [1:0][127:0] pair_data;
  logic              return_valid;
  logic [127:0]      return_data;

  // sensor
  logic              sensor_write;
  logic              sensor_write_enable;
  logic              sensor_write_channel;
  logic              sensor_write_start;
  logic [9:0]        sensor_limit;
  logic              sensor_control_enable;
  logic              sensor_control_channel;
  logic [9:0]        sensor_data_value;
  logic              sensor_data_channel;
  logic              sensor_data_valid;
  logic              sensor_done_event;
  logic              sensor_alarm_event;
  logic              sensor_enable;
  logic              sensor_start;
  logic              sensor_channel;
  logic              sensor_done;
  logic [9:0]        sensor_value;

  // resets
  fbc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .sync_rst_n  (core_rst_n)
  );

  fbc_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .scan_mode   (scan_mode),
    .sync_rst_n  (apb_rst_n)
  );

  fbc_sync u_apb_alive_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (apb_rst_n),
    .sync_out (apb_alive)
  );

  // APB registers
  fbc_apb_regs u_apb_regs (
    .pclk                 (pclk),
    .apb_rst_n            (apb_rst_n),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pslverr          (apb_pslverr),
    .apb_irq              (apb_irq),
    .commit               (commit),
    .staged_enable        (staged_enable),
    .staged_awcache       (staged_awcache),
    .staged_awprot        (staged_awprot),
    .staged_axi_id        (staged_axi_id),
    .staged_base          (staged_base),
    .staged_tiles         (staged_tiles),
    .commit_pending       (commit_pending),
    .commit_settling      (commit_settling),
    .core_ready_seen      (core_ready_seen),
    .idle_seen            (idle_seen),
    .wait_frame_seen      (wait_frame_seen),
    .events_enabled       (events_enabled),
    .tiles_done           (tiles_done),
    .frames_done          (frames_done),
    .bus_errors           (bus_errors),
    .frame_event          (frame_event),
    .bus_error_event      (bus_error_event),
    .sensor_write         (sensor_write),
    .sensor_write_enable  (sensor_write_enable),
    .sensor_write_channel (sensor_write_channel),
    .sensor_write_start   (sensor_write_start),
    .sensor_limit         (sensor_limit),
    .sensor_enable        (sensor_control_enable),
    .sensor_channel       (sensor_control_channel),
    .sensor_value         (sensor_data_value),
    .sensor_value_channel (sensor_data_channel),
    .sensor_valid         (sensor_data_valid),
    .sensor_done_event    (sensor_done_event),
    .sensor_alarm_event   (sensor_alarm_event)
  );

  assign apb_pready = apb_rst_n;

  // crossings
  fbc_config_sync u_config_sync (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .scan_en         (scan_en),
    .commit          (commit),
    .staged_enable   (staged_enable),
    .staged_awcache  (staged_awcache),
    .staged_awprot   (staged_awprot),
    .staged_axi_id   (staged_axi_id),
    .staged_base     (staged_base),
    .staged_tiles    (staged_tiles),
    .pending         (commit_pending),
    .settling        (commit_settling),
    .clk             (clk),
    .core_rst_n      (core_rst_n),
    .apb_alive       (apb_alive),
    .copy_awcache    (copy_awcache),
    .copy_awprot     (copy_awprot),
    .copy_axi_id     (copy_axi_id),
    .copy_base       (copy_base),
    .copy_tiles      (copy_tiles),
    .deal_enable     (deal_enable),
    .core_ready      (core_ready)
  );

  fbc_sync #(.WIDTH(3)) u_status_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in ({core_ready, core_idle, wait_frame}),
    .sync_out ({core_ready_seen, idle_seen, wait_frame_seen})
  );

  fbc_gray_count_sync u_tiles_done_sync (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .increment      (tile_done),
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .events_enabled (events_enabled),
    .count          (tiles_done),
    .changed        ()
  );

  fbc_gray_count_sync u_frames_done_sync (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .increment      (frame_done),
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .events_enabled (events_enabled),
    .count          (frames_done),
    .changed        (frame_event)
  );

  fbc_gray_count_sync u_bus_errors_sync (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .increment      (bus_error),
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .events_enabled (events_enabled),
    .count          (bus_errors),
    .changed        (bus_error_event)
  );

  // dealer
  fbc_dealer u_dealer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (dealer_tready),
    .s_axis_tdata  (s_axis_tdata[119:0]),
    .s_axis_tuser  (s_axis_tuser[0]),
    .deal_enable   (deal_enable),
    .copy_base     (copy_base),
    .copy_tiles    (copy_tiles),
    .copy_axi_id   (copy_axi_id),
    .copy_awcache  (copy_awcache),
    .copy_awprot   (copy_awprot),
    .lane_ready    (tile_ready),
    .beat_lane     (beat_lane),
    .beat_first    (beat_first),
    .beat_data     (beat_data),
    .queue_push    (queue_push),
    .queue_entry   (queue_entry),
    .between_tiles (between_tiles),
    .wait_frame    (wait_frame)
  );

  fbc_deal_stage u_deal_stage (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_lane_in  (beat_lane),
    .beat_first_in (beat_first),
    .beat_data_in  (beat_data),
    .pull_in       (pull),
    .beat_lane     (spine_lane),
    .beat_first    (spine_first),
    .beat_data     (spine_data),
    .pull          (spine_pull)
  );

  // lanes
  fbc_lane_port u_lane_port_0 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (spine_lane[0]),
    .beat_first       (spine_first),
    .beat_data        (spine_data),
    .pull             (spine_pull[0]),
    .tile_ready       (tile_ready[0]),
    .burst_ready      (burst_ready[0]),
    .lane_rst_n       (lane_rst_n[0]),
    .lane_in_valid    (lane_in_valid[0]),
    .lane_in_first    (lane_in_first[0]),
    .lane_in_data     (lane_in_data[0]),
    .lane_burst_pull  (lane_burst_pull[0]),
    .lane_tile_ready  (lane_tile_ready[0]),
    .lane_burst_ready (lane_burst_ready[0])
  );

  fbc_lane u_lane_0 (
    .clk         (clk),
    .rst_n       (lane_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0]),
    .tile_ready  (lane_tile_ready[0]),
    .in_valid    (lane_in_valid[0]),
    .in_first    (lane_in_first[0]),
    .in_data     (lane_in_data[0]),
    .burst_ready (lane_burst_ready[0]),
    .burst_pull  (lane_burst_pull[0]),
    .out_valid   (lane_out_valid[0]),
    .out_data    (lane_out_data[0]),
    .out_last    ()
  );

  fbc_lane_port u_lane_port_1 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (spine_lane[1]),
    .beat_first       (spine_first),
    .beat_data        (spine_data),
    .pull             (spine_pull[1]),
    .tile_ready       (tile_ready[1]),
    .burst_ready      (burst_ready[1]),
    .lane_rst_n       (lane_rst_n[1]),
    .lane_in_valid    (lane_in_valid[1]),
    .lane_in_first    (lane_in_first[1]),
    .lane_in_data     (lane_in_data[1]),
    .lane_burst_pull  (lane_burst_pull[1]),
    .lane_tile_ready  (lane_tile_ready[1]),
    .lane_burst_ready (lane_burst_ready[1])
  );

  fbc_lane u_lane_1 (
    .clk         (clk),
    .rst_n       (lane_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2]),
    .tile_ready  (lane_tile_ready[1]),
    .in_valid    (lane_in_valid[1]),
    .in_first    (lane_in_first[1]),
    .in_data     (lane_in_data[1]),
    .burst_ready (lane_burst_ready[1]),
    .burst_pull  (lane_burst_pull[1]),
    .out_valid   (lane_out_valid[1]),
    .out_data    (lane_out_data[1]),
    .out_last    ()
  );

  fbc_lane_port u_lane_port_2 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (spine_lane[2]),
    .beat_first       (spine_first),
    .beat_data        (spine_data),
    .pull             (spine_pull[2]),
    .tile_ready       (tile_ready[2]),
    .burst_ready      (burst_ready[2]),
    .lane_rst_n       (lane_rst_n[2]),
    .lane_in_valid    (lane_in_valid[2]),
    .lane_in_first    (lane_in_first[2]),
    .lane_in_data     (lane_in_data[2]),
    .lane_burst_pull  (lane_burst_pull[2]),
    .lane_tile_ready  (lane_tile_ready[2]),
    .lane_burst_ready (lane_burst_ready[2])
  );

  fbc_lane u_lane_2 (
    .clk         (clk),
    .rst_n       (lane_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4]),
    .tile_ready  (lane_tile_ready[2]),
    .in_valid    (lane_in_valid[2]),
    .in_first    (lane_in_first[2]),
    .in_data     (lane_in_data[2]),
    .burst_ready (lane_burst_ready[2]),
    .burst_pull  (lane_burst_pull[2]),
    .out_valid   (lane_out_valid[2]),
    .out_data    (lane_out_data[2]),
    .out_last    ()
  );

  fbc_lane_port u_lane_port_3 (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (spine_lane[3]),
    .beat_first       (spine_first),
    .beat_data        (spine_data),
    .pull             (spine_pull[3]),
    .tile_ready       (tile_ready[3]),
    .burst_ready      (burst_ready[3]),
    .lane_rst_n       (lane_rst_n[3]),
    .lane_in_valid    (lane_in_valid[3]),
    .lane_in_first    (lane_in_first[3]),
    .lane_in_data     (lane_in_data[3]),
    .lane_burst_pull  (lane_burst_pull[3]),
    .lane_tile_ready  (lane_tile_ready[3]),
    .lane_burst_ready (lane_burst_ready[3])
  );

  fbc_lane u_lane_3 (
    .clk         (clk),
    .rst_n       (lane_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6]),
    .tile_ready  (lane_tile_ready[3]),
    .in_valid    (lane_in_valid[3]),
    .in_first    (lane_in_first[3]),
    .in_data     (lane_in_data[3]),
    .burst_ready (lane_burst_ready[3]),
    .burst_pull  (lane_burst_pull[3]),
    .out_valid   (lane_out_valid[3]),
    .out_data    (lane_out_data[3]),
    .out_last    ()
  );

  fbc_address_queue u_queue_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (queue_push[0]),
    .push_entry (queue_entry),
    .pop        (queue_pop[0]),
    .valid      (queue_valid[0]),
    .head       (queue_head[0])
  );

  fbc_address_queue u_queue_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (queue_push[1]),
    .push_entry (queue_entry),
    .pop        (queue_pop[1]),
    .valid      (queue_valid[1]),
    .head       (queue_head[1])
  );

  fbc_address_queue u_queue_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (queue_push[2]),
    .push_entry (queue_entry),
    .pop        (queue_pop[2]),
    .valid      (queue_valid[2]),
    .head       (queue_head[2])
  );

  fbc_address_queue u_queue_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .push       (queue_push[3]),
    .push_entry (queue_entry),
    .pop        (queue_pop[3]),
    .valid      (queue_valid[3]),
    .head       (queue_head[3])
  );

  // return path
  fbc_beat_merge u_left_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .a_valid    (lane_out_valid[0]),
    .a_data     (lane_out_data[0]),
    .b_valid    (lane_out_valid[1]),
    .b_data     (lane_out_data[1]),
    .beat_valid (pair_valid[0]),
    .beat_data  (pair_data[0])
  );

  fbc_beat_merge u_right_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .a_valid    (lane_out_valid[2]),
    .a_data     (lane_out_data[2]),
    .b_valid    (lane_out_valid[3]),
    .b_data     (lane_out_data[3]),
    .beat_valid (pair_valid[1]),
    .beat_data  (pair_data[1])
  );

  fbc_beat_merge u_spine_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .a_valid    (pair_valid[0]),
    .a_data     (pair_data[0]),
    .b_valid    (pair_valid[1]),
    .b_data     (pair_data[1]),
    .beat_valid (return_valid),
    .beat_data  (return_data)
  );

  // write master
  fbc_write_master u_write_master (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .queue_valid        (queue_valid),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .burst_ready        (burst_ready),
    .dealer_between     (between_tiles),
    .pull               (pull),
    .issue              (issue),
    .pull_room          (pull_room),
    .awvalid            (awvalid),
    .awready            (m_axi_awready),
    .awid               (m_axi_awid),
    .awaddr             (m_axi_awaddr),
    .awcache            (m_axi_awcache),
    .awprot             (m_axi_awprot),
    .bvalid             (m_axi_bvalid),
    .bready             (bready),
    .bid                (m_axi_bid),
    .bus_error_response (m_axi_bresp[1]),
    .tile_done          (tile_done),
    .frame_done         (frame_done),
    .bus_error          (bus_error),
    .idle               (core_idle)
  );

  fbc_skid_buffer u_skid_buffer (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .beat_valid (return_valid),
    .beat_data  (return_data),
    .issue      (issue),
    .pull_room  (pull_room),
    .wvalid     (wvalid),
    .wready     (m_axi_wready),
    .wdata      (m_axi_wdata),
    .wlast      (m_axi_wlast)
  );

  assign m_axi_awlen   = 8'd15;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wstrb   = 16'hFFFF;

  // the synchronized reset clears these as soon as rst_n is asserted, with
  // no clock edge, and releases them two edges after rst_n, when the flops
  // behind them have been reset, so they never open while the domain is in
  // reset and cannot glitch on release
  assign s_axis_tready = dealer_tready & core_rst_n;
  assign m_axi_awvalid = awvalid & core_rst_n;
  assign m_axi_wvalid  = wvalid & core_rst_n;
  assign m_axi_bready  = bready & core_rst_n;

  // sensor
  fbc_sensor_ctrl u_sensor_ctrl (
    .pclk            (pclk),
    .apb_rst_n       (apb_rst_n),
    .control_write   (sensor_write),
    .control_enable  (sensor_write_enable),
    .control_channel (sensor_write_channel),
    .control_start   (sensor_write_start),
    .limit           (sensor_limit),
    .enable          (sensor_control_enable),
    .channel         (sensor_control_channel),
    .data_value      (sensor_data_value),
    .data_channel    (sensor_data_channel),
    .data_valid      (sensor_data_valid),
    .done_event      (sensor_done_event),
    .alarm_event     (sensor_alarm_event),
    .sensor_enable   (sensor_enable),
    .sensor_start    (sensor_start),
    .sensor_channel  (sensor_channel),
    .sensor_done     (sensor_done),
    .sensor_value    (sensor_value)
  );

  fbc_sensor u_sensor (
    .clk     (pclk),
    .enable  (sensor_enable),
    .start   (sensor_start),
    .channel (sensor_channel),
    .done    (sensor_done),
    .value   (sensor_value)
  );

  assign scan_out[9:8] = 2'b00;

endmodule
