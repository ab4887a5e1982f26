module fbc_packer
  import fbc_pkg::*;
#(
  parameter int STREAMS = 16
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 result_valid,
  output logic                 result_ready,
  input  logic [4*STREAMS-1:0] result_kept,
  input  logic [4*STREAMS-1:0] result_top,
  input  logic                 result_coef_bank,

  output logic                 coef_rd_en,
  output logic                 coef_rd_bank,
  output logic [6:0]           coef_rd_addr,
  input  logic [59:0]          coef_rd_data,
  output logic                 coef_done,
  output logic                 coef_done_bank,

  input  logic                 buffer_free,
  output logic                 beat_write,
  output logic [3:0]           beat_index,
  output logic [127:0]         beat_data,
  output logic                 burst_done,
  output logic [3:0]           burst_last_beat
);

  localparam int SLOTS = 5;
  localparam int LAST_WORD = COEF_WORDS - 1;

  logic                loaded;
  logic                packing;
  logic                start;
  logic                reading;
  logic [6:0]          word;
  logic [3:0]          copy_kept [STREAMS];
  logic [3:0]          copy_top [STREAMS];
  logic                copy_bank;

  logic [4:0]          slot_table [COEF_WORDS][SLOTS];
  logic [12*SLOTS-1:0] field;
  logic [4*SLOTS-1:0]  length;
  logic [6*SLOTS-1:0]  offset;
  logic [5:0]          chunk_length;

  logic [12*SLOTS-1:0] stage2_field;
  logic [6*SLOTS-1:0]  stage2_offset;
  logic [5:0]          stage2_length;
  logic [59:0]         chunk;

  logic [59:0]         stage3_chunk;
  logic [5:0]          stage3_length;

  logic [127:0]        stored;
  logic [6:0]          fill;
  logic [3:0]          beat;
  logic [187:0]        merged;
  logic [7:0]          filled;
  logic                spill;
  logic [127:0]        header;

  logic                last_stage1;
  logic                last_stage2;
  logic                last_stage3;
  logic                flush;

  // stream of every coefficient slot
  for (genvar w = 0; w < COEF_WORDS; w++) begin : g_word
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      localparam int INDEX  = SLOTS * w + slot;
      localparam int STREAM = (INDEX < TILE_SAMPLES) ? stream_of(STREAMS, INDEX) : MAX_STREAMS;
      assign slot_table[w][slot] = 5'(STREAM);
    end
  end

  // tile copy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_bank <= 1'b0;
    end else if (result_valid && result_ready) begin
      copy_bank <= result_coef_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid && result_ready) begin
      for (int s = 0; s < STREAMS; s++) begin
        copy_kept[s] <= result_kept[4*s +: 4];
        copy_top[s]  <= result_top[4*s +: 4];
      end
    end
  end

  assign result_ready = !loaded;
  assign start        = loaded && !packing && buffer_free;

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded      <= 1'b0;
      packing     <= 1'b0;
      reading     <= 1'b0;
      word        <= '0;
      last_stage1 <= 1'b0;
      last_stage2 <= 1'b0;
      last_stage3 <= 1'b0;
      flush       <= 1'b0;
    end else begin
      last_stage1 <= reading && word == 7'(LAST_WORD);
      last_stage2 <= last_stage1;
      last_stage3 <= last_stage2;
      flush       <= last_stage3;

      if (result_valid && result_ready) begin
        loaded <= 1'b1;
      end else if (flush) begin
        loaded <= 1'b0;
      end

      if (start) begin
        packing <= 1'b1;
        reading <= 1'b1;
      end else if (flush) begin
        packing <= 1'b0;
      end

      if (reading) begin
        if (word == 7'(LAST_WORD)) begin
          reading <= 1'b0;
          word    <= '0;
        end else begin
          word <= word + 7'd1;
        end
      end
    end
  end

  assign coef_rd_en     = reading;
  assign coef_rd_bank   = copy_bank;
  assign coef_rd_addr   = word;
  assign coef_done      = flush;
  assign coef_done_bank = copy_bank;

  // kept magnitude bits from the top plane down, then the sign
  function automatic logic [11:0] kept_bits(input logic [11:0] coefficient, input logic [3:0] top, input logic [3:0] kept);
    logic [10:0] magnitude;
    logic [11:0] reversed;
    logic [11:0] aligned;
    logic [11:0] bits;
    magnitude = coefficient[11] ? 11'(-coefficient) : coefficient[10:0];
    reversed  = '0;
    for (int i = 0; i < 11; i++) begin
      reversed[i] = magnitude[10-i];
    end
    aligned = reversed >> (4'd10 - top);
    for (int i = 0; i < 12; i++) begin
      if (4'(i) < kept) begin
        bits[i] = aligned[i];
      end else if (4'(i) == kept && kept != 4'd0) begin
        bits[i] = coefficient[11];
      end else begin
        bits[i] = 1'b0;
      end
    end
    return bits;
  endfunction

  function automatic logic [59:0] place_fields(input logic [12*SLOTS-1:0] fields, input logic [6*SLOTS-1:0] offsets);
    logic [59:0] placed;
    placed = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      placed |= 60'(fields[12*slot +: 12]) << offsets[6*slot +: 6];
    end
    return placed;
  endfunction

  // stage 0 looks up the count and top plane of every slot being read, stage 1
  // extracts the kept bits when the word arrives
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [4:0] stream;
    logic [3:0] kept;
    logic [3:0] stage1_kept;
    logic [3:0] stage1_top;

    assign stream = slot_table[word][slot];
    assign kept   = (reading && !stream[4]) ? copy_kept[stream[3:0]] : 4'd0;

    // zero counts flow down the pipeline between tiles and clear every stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage1_kept <= '0;
      end else begin
        stage1_kept <= kept;
      end
      stage1_top <= copy_top[stream[3:0]];
    end

    assign field[12*slot +: 12] = kept_bits(coef_rd_data[12*slot +: 12], stage1_top, stage1_kept);
    assign length[4*slot +: 4]  = (stage1_kept == 4'd0) ? 4'd0 : stage1_kept + 4'd1;

    // a field is at most 15 bits long, so the offset of slot k never exceeds 15k
    if (slot == 0) begin : g_first
      assign offset[5:0]        = '0;
      assign stage2_offset[5:0] = '0;
    end else begin : g_next
      localparam int WIDTH = $clog2(15 * slot + 1);

      logic [WIDTH-1:0] offset_q;

      assign offset[6*slot +: 6] = offset[6*(slot-1) +: 6] + 6'(length[4*(slot-1) +: 4]);

      always_ff @(posedge clk) begin
        offset_q <= WIDTH'(offset[6*slot +: 6]);
      end

      assign stage2_offset[6*slot +: 6] = 6'(offset_q);
    end
  end

  assign chunk_length = offset[6*(SLOTS-1) +: 6] + 6'(length[4*(SLOTS-1) +: 4]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_length <= '0;
    end else begin
      stage2_length <= chunk_length;
    end
    stage2_field <= field;
  end

  // stage 2: the five fields side by side
  assign chunk = place_fields(stage2_field, stage2_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_length <= '0;
    end else begin
      stage3_length <= stage2_length;
    end
    stage3_chunk <= chunk;
  end

  // stage 3: append to the beat being filled
  assign merged = {60'd0, stored} | (188'(stage3_chunk) << fill);
  assign filled = 8'(fill) + 8'(stage3_length);
  assign spill  = filled[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      beat <= 4'd1;
    end else if (start) begin
      fill <= '0;
      beat <= 4'd1;
    end else begin
      fill <= filled[6:0];
      if (spill) begin
        beat <= beat + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stored <= '0;
    end else if (spill) begin
      stored <= {68'd0, merged[187:128]};
    end else begin
      stored <= merged[127:0];
    end
  end

  // header beat
  for (genvar s = 0; s < 16; s++) begin : g_header
    if (s < STREAMS) begin : g_used
      assign header[8*s +: 8] = {copy_top[s], copy_kept[s]};
    end else begin : g_unused
      assign header[8*s +: 8] = 8'd0;
    end
  end

  // burst buffer writes: header at start, a beat at every spill, the last part at flush
  assign beat_write      = start || spill || (flush && fill != 7'd0);
  assign beat_index      = start ? 4'd0 : beat;
  assign beat_data       = start ? header : merged[127:0];
  assign burst_done      = flush;
  assign burst_last_beat = (fill != 7'd0) ? beat : beat - 4'd1;

endmodule
