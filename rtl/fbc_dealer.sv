module fbc_dealer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [119:0] s_axis_tdata,
  input  logic         s_axis_tuser,

  input  logic         deal_enable,
  input  logic [31:0]  copy_base,
  input  logic [15:0]  copy_tiles,
  input  logic [3:0]   copy_axi_id,
  input  logic [3:0]   copy_awcache,
  input  logic [2:0]   copy_awprot,

  input  logic [3:0]   lane_ready,

  output logic [3:0]   beat_lane,
  output logic         beat_first,
  output logic [119:0] beat_data,

  output logic [3:0]   queue_push,
  output logic [43:0]  queue_entry,

  output logic         between_tiles,
  output logic         wait_frame
);

  logic         tready_q;
  logic         accept;
  logic [4:0]   beat_count_q;
  logic         wait_frame_q;

  logic         in_valid_q;
  logic         in_first_q;
  logic         in_user_q;
  logic [119:0] in_data_q;

  logic [3:0]   lane_ready_q;
  logic [1:0]   rotation_q;
  logic         tile_keep_q;
  logic [1:0]   tile_lane_q;
  logic [15:0]  tile_index_q;
  logic         next_inside_q;

  logic [31:0]  offer_base_q;
  logic [15:0]  offer_tiles_q;
  logic [3:0]   offer_axi_id_q;
  logic [3:0]   offer_awcache_q;
  logic [2:0]   offer_awprot_q;

  logic [31:0]  frame_base_q;
  logic [15:0]  frame_tiles_q;
  logic [3:0]   frame_axi_id_q;
  logic [3:0]   frame_awcache_q;
  logic [2:0]   frame_awprot_q;

  logic         frame_start;
  logic [15:0]  next_index;
  logic         next_keep;
  logic         keep;
  logic [1:0]   lane;
  logic         last_tile;
  logic [31:0]  tile_address;
  logic         in_clk;
  logic         offer_clk;
  logic         frame_clk;
  logic         beat_clk;
  logic         entry_clk;

  assign s_axis_tready = tready_q;
  assign accept        = s_axis_tvalid & tready_q;

  // lane readiness
  // tile_ready is two registers old here, which is safe because the dealer
  // comes back to a lane only after three other whole tiles (192 cycles)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready_q <= '0;
    end else begin
      lane_ready_q <= lane_ready;
    end
  end

  // pacing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tready_q <= 1'b0;
    end else if (tready_q) begin
      tready_q <= 1'b0;
    end else begin
      tready_q <= (beat_count_q != 5'd0) | (deal_enable & lane_ready_q[rotation_q]);
    end
  end

  // settings under which tready rises
  // taken with each decision on tready between tiles and held while tready is
  // high, so a frame gets the settings of the copy whose ENABLE admitted its
  // first beat even when a commit lands before that beat is registered
  fbc_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (!tready_q & (beat_count_q == 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_base_q    <= copy_base;
    offer_tiles_q   <= copy_tiles;
    offer_axi_id_q  <= copy_axi_id;
    offer_awcache_q <= copy_awcache;
    offer_awprot_q  <= copy_awprot;
  end

  // beat count and frame wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count_q <= '0;
      wait_frame_q <= 1'b1;
    end else if (accept) begin
      if (!wait_frame_q) begin
        beat_count_q <= beat_count_q + 5'd1;
      end else if (s_axis_tuser) begin
        beat_count_q <= 5'd1;
        wait_frame_q <= 1'b0;
      end
    end
  end

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_first_q <= 1'b0;
      in_user_q  <= 1'b0;
    end else begin
      in_valid_q <= accept & (!wait_frame_q | s_axis_tuser);
      in_first_q <= beat_count_q == 5'd0;
      in_user_q  <= s_axis_tuser;
    end
  end

  fbc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data_q <= s_axis_tdata;
  end

  // tile decision on the first beat
  // the index saturates, so tiles beyond 65535 in a frame stay discarded
  assign frame_start = in_first_q & in_user_q;
  assign next_index  = frame_start ? 16'd0 : tile_index_q + {15'd0, tile_index_q != 16'hFFFF};
  assign next_keep   = frame_start ? offer_tiles_q != 16'd0 : next_inside_q;
  assign keep        = in_first_q ? next_keep : tile_keep_q;
  assign lane        = in_first_q ? rotation_q : tile_lane_q;

  // the index and frame settings hold still for a whole tile, so whether the
  // next tile lies inside the frame is registered ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_inside_q <= 1'b0;
    end else begin
      next_inside_q <= (tile_index_q != 16'hFFFF) & (tile_index_q + 16'd1 < frame_tiles_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_q   <= '0;
      tile_keep_q  <= 1'b0;
      tile_lane_q  <= '0;
      tile_index_q <= '0;
    end else if (in_valid_q & in_first_q) begin
      rotation_q   <= rotation_q + {1'b0, next_keep};
      tile_keep_q  <= next_keep;
      tile_lane_q  <= rotation_q;
      tile_index_q <= next_index;
    end
  end

  fbc_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (in_valid_q & frame_start),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    frame_base_q    <= offer_base_q;
    frame_tiles_q   <= offer_tiles_q;
    frame_axi_id_q  <= offer_axi_id_q;
    frame_awcache_q <= offer_awcache_q;
    frame_awprot_q  <= offer_awprot_q;
  end

  // dealt beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_lane  <= '0;
      beat_first <= 1'b0;
    end else begin
      beat_lane  <= (in_valid_q & keep) ? 4'b0001 << lane : 4'b0000;
      beat_first <= in_valid_q & keep & in_first_q;
    end
  end

  fbc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid_q & keep),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= in_data_q;
  end

  // queue entry
  // pushed two cycles after the first beat, once the tile index and frame
  // settings are registered, so the address adder gets a whole cycle
  assign last_tile    = tile_index_q + 16'd1 == frame_tiles_q;
  assign tile_address = frame_base_q + {16'd0, tile_index_q};

  fbc_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (beat_first),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    queue_entry <= {last_tile, frame_axi_id_q, frame_awcache_q, frame_awprot_q, tile_address};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push <= '0;
    end else begin
      queue_push <= beat_first ? beat_lane : 4'b0000;
    end
  end

  assign between_tiles = beat_count_q == 5'd0;
  assign wait_frame    = wait_frame_q;

endmodule
