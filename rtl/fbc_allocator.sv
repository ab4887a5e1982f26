module fbc_allocator
  import fbc_pkg::*;
#(
  parameter int STREAMS = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  alloc_valid,
  output logic                  alloc_take,
  input  logic [32*STREAMS-1:0] start_slopes,
  input  logic [4*STREAMS-1:0]  top_planes,
  input  logic [12:0]           rate_total,
  input  logic                  tile_slope_bank,
  input  logic                  tile_coef_bank,
  output logic                  slope_done,
  output logic                  slope_done_bank,

  output logic                  slope_rd_en,
  output logic                  slope_rd_bank,
  output logic [7:0]            slope_rd_addr,
  input  logic [31:0]           slope_rd_data,

  output logic                  result_valid,
  input  logic                  result_ready,
  output logic [4*STREAMS-1:0]  result_kept,
  output logic [4*STREAMS-1:0]  result_top,
  output logic                  result_coef_bank
);

  typedef enum logic [2:0] {
    IDLE,
    PICK,
    REMOVE,
    SUM,
    DROP,
    DONE
  } state_t;

  state_t               state;
  state_t               state_next;

  logic [15:0]          current [STREAMS];
  logic [15:0]          upcoming [STREAMS];
  logic [3:0]           kept [STREAMS];
  logic [3:0]           top [STREAMS];
  logic [12:0]          total;
  logic [6:0]           removals;
  logic                 slope_bank;
  logic                 coef_bank;

  logic [3:0]           winner;
  logic                 reading;
  logic [2:0]           read_row;
  logic                 filling;
  logic                 fill_high;
  logic [9:2]           drop_bits;

  logic [7:0]           stream_rate [STREAMS];
  logic [8*STREAMS-1:0] drop_rates;
  logic [3:0]           read_plane [STREAMS];
  logic [9:0]           drop_sum;
  logic [9:0]           removed_bits;
  logic [12:0]          total_after;
  logic                 still_over;

  logic [16*16-1:0]     leaf_codes;
  logic [16*5-1:0]      leaf_tags;
  logic [3:0]           best_index;
  logic [4:0]           best_tag;
  logic [15:0]          fill_code;

  function automatic logic [9:0] sum_of(input logic [8*STREAMS-1:0] rates);
    logic [9:0] sum;
    sum = '0;
    for (int s = 0; s < STREAMS; s++) begin
      sum += 10'(rates[8*s +: 8]);
    end
    return sum;
  endfunction

  // a minimum leaf also carries the bank row of the plane after next, so the
  // read in REMOVE is addressed straight from flops
  for (genvar s = 0; s < 16; s++) begin : g_stream
    if (s < STREAMS) begin : g_used
      localparam int SIZE = stream_size(STREAMS, s);

      assign stream_rate[s]         = (kept[s] == 4'd1) ? 8'(2 * SIZE) : 8'(SIZE);
      assign drop_rates[8*s +: 8]   = (kept[s] == 4'd0) ? 8'd0 : stream_rate[s];
      assign read_plane[s]          = top[s] - kept[s] + 4'd3;
      assign leaf_codes[16*s +: 16] = current[s];
      assign leaf_tags[5*s +: 5]    = {kept[s] >= 4'd3, read_plane[s]};
      assign result_kept[4*s +: 4]  = kept[s];
      assign result_top[4*s +: 4]   = top[s];
    end else begin : g_unused
      assign leaf_codes[16*s +: 16] = SLOPE_NONE;
      assign leaf_tags[5*s +: 5]    = '0;
    end
  end

  assign drop_sum = sum_of(drop_rates);

  // minimum over the current codes
  fbc_slope_minimum #(
    .TAG_BITS (5)
  ) u_minimum (
    .codes (leaf_codes),
    .tags  (leaf_tags),
    .index (best_index),
    .tag   (best_tag)
  );

  // total after a removal or a uniform step
  assign removed_bits = (state == DROP) ? {drop_bits, 2'b00} : 10'(stream_rate[winner]);
  assign total_after  = total - 13'(removed_bits);
  assign still_over   = total_after > 13'(PAYLOAD_BITS);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (alloc_valid && rate_total > 13'(PAYLOAD_BITS)) begin
          state_next = PICK;
        end else if (alloc_valid) begin
          state_next = DONE;
        end
      end
      PICK: begin
        state_next = REMOVE;
      end
      REMOVE: begin
        if (!still_over) begin
          state_next = DONE;
        end else if (removals == 7'(MAX_REMOVALS - 1)) begin
          state_next = SUM;
        end else begin
          state_next = PICK;
        end
      end
      SUM: begin
        state_next = DROP;
      end
      DROP: begin
        if (still_over) begin
          state_next = SUM;
        end else begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (result_ready) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      removals   <= '0;
      slope_bank <= 1'b0;
      coef_bank  <= 1'b0;
      winner     <= '0;
      reading    <= 1'b0;
      read_row   <= '0;
      filling    <= 1'b0;
      fill_high  <= 1'b0;
      slope_done <= 1'b0;
    end else begin
      state      <= state_next;
      reading    <= (state == PICK) && best_tag[4];
      filling    <= reading;
      slope_done <= (state != DONE) && (state_next == DONE);

      if (alloc_take) begin
        removals   <= '0;
        slope_bank <= tile_slope_bank;
        coef_bank  <= tile_coef_bank;
      end

      if (state == PICK) begin
        winner    <= best_index;
        read_row  <= best_tag[3:1];
        fill_high <= best_tag[0];
      end

      if (state == REMOVE) begin
        removals <= removals + 7'd1;
      end
    end
  end

  // the read lands in upcoming at the end of the next PICK, while winner still
  // names the stream, so a stream that wins twice in a row needs no forwarding
  assign fill_code = fill_high ? slope_rd_data[31:16] : slope_rd_data[15:0];

  // running total
  always_ff @(posedge clk) begin
    if (alloc_take) begin
      total <= rate_total;
    end else if (state == REMOVE || state == DROP) begin
      total <= total_after;
    end

    // every stream size is a multiple of four, so the two low bits of a sum are zero
    if (state == SUM) begin
      drop_bits <= drop_sum[9:2];
    end
  end

  // codes and counts per stream
  always_ff @(posedge clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (alloc_take) begin
        current[s]  <= start_slopes[32*s +: 16];
        upcoming[s] <= start_slopes[32*s+16 +: 16];
        top[s]      <= top_planes[4*s +: 4];
        kept[s]     <= (top_planes[4*s +: 4] == TOP_NONE) ? 4'd0 : top_planes[4*s +: 4] + 4'd1;
      end else if (state == REMOVE && winner == 4'(s)) begin
        current[s] <= upcoming[s];
        kept[s]    <= kept[s] - 4'd1;
        if (!reading) begin
          upcoming[s] <= SLOPE_NONE;
        end
      end else if (state == DROP && kept[s] != 4'd0) begin
        kept[s] <= kept[s] - 4'd1;
      end else if (filling && winner == 4'(s)) begin
        upcoming[s] <= fill_code;
      end
    end
  end

  // handshakes and bank reads
  assign alloc_take       = (state == IDLE) && alloc_valid;
  assign slope_done_bank  = slope_bank;
  assign slope_rd_en      = reading;
  assign slope_rd_bank    = slope_bank;
  assign slope_rd_addr    = {1'b0, winner, read_row};

  assign result_valid     = (state == DONE);
  assign result_coef_bank = coef_bank;

endmodule
