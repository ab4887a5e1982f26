module fbc_write_master (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       queue_valid,
  input  logic [3:0][43:0] queue_head,
  output logic [3:0]       queue_pop,
  input  logic [3:0]       burst_ready,
  input  logic             dealer_between,

  output logic [3:0]       pull,
  output logic             issue,
  input  logic             pull_room,

  output logic             awvalid,
  input  logic             awready,
  output logic [3:0]       awid,
  output logic [39:0]      awaddr,
  output logic [3:0]       awcache,
  output logic [2:0]       awprot,
  input  logic             bvalid,
  output logic             bready,
  input  logic [3:0]       bid,
  input  logic             bus_error_response,

  output logic             tile_done,
  output logic             frame_done,
  output logic             bus_error,
  output logic             idle
);

  logic [3:0]  burst_ready_q;
  logic [1:0]  grant_lane_q;
  logic [1:0]  pull_lane_q;
  logic [4:0]  pulls_left_q;
  logic [3:0]  outstanding_q;
  logic [43:0] granted_entry;
  logic        grant_condition;
  logic        grant;
  logic        aw_done;
  logic        b_fire;

  // grant in the dealer's rotation
  // burst_ready is two registers old here, which is safe because the master
  // comes back to a lane only after three other bursts of 16 pulls each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_ready_q <= '0;
    end else begin
      burst_ready_q <= burst_ready;
    end
  end

  // the grant is registered to keep its wide fanout off the select logic,
  // which is safe because every term of the condition stays true until a
  // grant, and the grant itself clears the register for the next lane
  assign grant_condition = queue_valid[grant_lane_q] & burst_ready_q[grant_lane_q] & !awvalid & (pulls_left_q == 5'd0) & (outstanding_q != 4'd8);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 1'b0;
    end else begin
      grant <= grant_condition & !grant;
    end
  end

  assign granted_entry = queue_head[grant_lane_q];
  assign queue_pop     = grant ? 4'b0001 << grant_lane_q : 4'b0000;

  // pulls
  assign issue = (pulls_left_q != 5'd0) & pull_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_lane_q <= '0;
      pull_lane_q  <= '0;
      pulls_left_q <= '0;
      pull         <= '0;
    end else begin
      if (grant) begin
        grant_lane_q <= grant_lane_q + 2'd1;
        pull_lane_q  <= grant_lane_q;
        pulls_left_q <= 5'd16;
      end else if (issue) begin
        pulls_left_q <= pulls_left_q - 5'd1;
      end
      pull <= issue ? 4'b0001 << pull_lane_q : 4'b0000;
    end
  end

  // write address
  assign aw_done = awvalid & awready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid <= 1'b0;
      awid    <= '0;
      awaddr  <= '0;
      awcache <= '0;
      awprot  <= '0;
    end else if (grant) begin
      awvalid <= 1'b1;
      awid    <= granted_entry[42:39];
      awaddr  <= {granted_entry[31:0], 8'h00};
      awcache <= granted_entry[38:35];
      awprot  <= granted_entry[34:32];
    end else if (aw_done) begin
      awvalid <= 1'b0;
    end
  end

  // responses
  assign b_fire = bvalid & bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
      bready        <= 1'b0;
    end else begin
      case ({aw_done, b_fire})
        2'b10: begin
          outstanding_q <= outstanding_q + 4'd1;
          bready        <= 1'b1;
        end
        2'b01: begin
          outstanding_q <= outstanding_q - 4'd1;
          bready        <= outstanding_q != 4'd1;
        end
        default: ;
      endcase
    end
  end

  // bursts in flight, oldest first: the ID and last-tile flag of each granted
  // burst until its response. Responses keep issue order only within one ID,
  // so a response completes the oldest entry with its BID, and the entries
  // above it move down one place. The response is registered first, which
  // keeps the search off the input's budget; its entry goes in the cycle
  // after the handshake, as outstanding_q counts it down, so at a grant,
  // which follows the previous AW handshake and needs fewer than eight
  // bursts outstanding, at most seven entries remain and eight are enough.
  logic             response_q;
  logic [3:0]       response_id_q;
  logic [7:0]       entry_valid_q;
  logic [7:0][3:0]  entry_id_q;
  logic [7:0]       entry_last_q;
  logic [7:0]       entry_match;
  logic [7:0]       entry_taken;
  logic [7:0]       entry_shift;
  logic [7:0]       kept_valid;
  logic [7:0]       entry_write;
  logic [8:0]       next_valid;
  logic [8:0][3:0]  next_id;
  logic [8:0]       next_last;
  logic             match_found;
  logic             taken_below;
  logic             filled_below;
  logic             taken_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_q <= 1'b0;
    end else begin
      response_q <= b_fire;
    end
  end

  always_ff @(posedge clk) begin
    response_id_q <= bid;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry_match[i] = entry_valid_q[i] & (entry_id_q[i] == response_id_q);
    end

    // the oldest entry with the response's ID; a response whose ID matches
    // none, which AXI does not allow, completes the oldest entry
    match_found = 1'b0;
    for (int i = 0; i < 8; i++) begin
      entry_taken[i] = entry_match[i] & !match_found;
      match_found    = match_found | entry_match[i];
    end
    if (!match_found) begin
      entry_taken = 8'b0000_0001;
    end
    taken_last = |(entry_taken & entry_last_q);

    // on a registered response, the taken entry and every entry above it take the next one's place
    next_valid = {1'b0, entry_valid_q};
    next_id    = {4'd0, entry_id_q};
    next_last  = {1'b0, entry_last_q};
    taken_below = 1'b0;
    for (int i = 0; i < 8; i++) begin
      taken_below    = taken_below | entry_taken[i];
      entry_shift[i] = response_q & taken_below;
      kept_valid[i]  = entry_shift[i] ? next_valid[i + 1] : entry_valid_q[i];
    end

    // a grant fills the lowest empty place, since the held entries stay packed from place 0
    filled_below = 1'b1;
    for (int i = 0; i < 8; i++) begin
      entry_write[i] = grant & !kept_valid[i] & filled_below;
      filled_below   = kept_valid[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
    end else begin
      entry_valid_q <= kept_valid | entry_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (entry_write[i]) begin
        entry_id_q[i]   <= granted_entry[42:39];
        entry_last_q[i] <= granted_entry[43];
      end else if (entry_shift[i]) begin
        entry_id_q[i]   <= next_id[i + 1];
        entry_last_q[i] <= next_last[i + 1];
      end
    end
  end

  // counter events and idle; idle waits for the last response's frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_done  <= 1'b0;
      frame_done <= 1'b0;
      bus_error  <= 1'b0;
      idle       <= 1'b0;
    end else begin
      tile_done  <= b_fire;
      frame_done <= response_q & taken_last;
      bus_error  <= b_fire & bus_error_response;
      idle       <= dealer_between & (queue_valid == 4'b0000) & !awvalid & (pulls_left_q == 5'd0) & (outstanding_q == 4'd0) &
                    !response_q;
    end
  end

endmodule
