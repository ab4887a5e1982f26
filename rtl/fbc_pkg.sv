package fbc_pkg;

  localparam int TILE_SAMPLES   = 384;
  localparam int TILE_BEATS     = 32;
  localparam int COEF_WORDS     = 77;
  localparam int COEF_BITS      = 12;
  localparam int PLANES         = 11;
  localparam int PAYLOAD_BITS   = 1920;
  localparam int MAX_REMOVALS   = 112;
  localparam int MAX_STREAMS    = 16;
  localparam logic [15:0] SLOPE_NONE = 16'hFFFF;
  localparam logic [3:0]  TOP_NONE   = 4'hF;

  // subband of coefficient j of a block
  localparam int SB_LL2 = 0;
  localparam int SB_LH2 = 1;
  localparam int SB_HL2 = 2;
  localparam int SB_HH2 = 3;
  localparam int SB_LH1 = 4;
  localparam int SB_HL1 = 5;
  localparam int SB_HH1 = 6;

  // component of block n in transform order: 0 Y, 1 Cb, 2 Cr
  function automatic int block_component(input int block);
    if (block < 4) begin
      return 1;
    end
    if (block < 8) begin
      return 2;
    end
    return 0;
  endfunction

  function automatic int subband_of(input int j);
    if (j < 4) begin
      return j;
    end
    if (j < 8) begin
      return SB_LH1;
    end
    if (j < 12) begin
      return SB_HL1;
    end
    return SB_HH1;
  endfunction

  function automatic int cb_groups(input int streams);
    if (streams >= 15) begin
      return 4;
    end
    if (streams >= 13) begin
      return 3;
    end
    return 2;
  endfunction

  // stream of a level-1 chroma subband (0 LH1, 1 HL1, 2 HH1) relative to the group base
  function automatic int level1_offset(input int groups, input int level1);
    if (groups == 4) begin
      return 1 + level1;
    end
    if (groups == 3) begin
      return (level1 == 2) ? 2 : 1;
    end
    return 1;
  endfunction

  function automatic int cr_groups(input int streams);
    if (streams == 16) begin
      return 4;
    end
    if (streams >= 14) begin
      return 3;
    end
    return 2;
  endfunction

  // stream of coefficient i (0 to 383) of a tile
  function automatic int stream_of(input int streams, input int i);
    int block;
    int subband;
    int component;
    int base;
    int groups;
    block     = i / 16;
    subband   = subband_of(i % 16);
    component = block_component(block);
    if (component == 0) begin
      return subband;
    end
    if (subband == SB_LL2) begin
      return 7;
    end
    base   = (component == 1) ? 8 : 8 + cb_groups(streams);
    groups = (component == 1) ? cb_groups(streams) : cr_groups(streams);
    if (subband <= SB_HH2) begin
      return base;
    end
    return base + level1_offset(groups, subband - SB_LH1);
  endfunction

  // coefficients in stream s
  function automatic int stream_size(input int streams, input int s);
    int count;
    count = 0;
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      if (stream_of(streams, i) == s) begin
        count++;
      end
    end
    return count;
  endfunction

  // slope mantissa Q(s): 2730 for groups of three subbands, else 2048
  function automatic int stream_q(input int streams, input int s);
    int size;
    size = stream_size(streams, s);
    if (size == 12 || size == 48) begin
      return 2730;
    end
    return 2048;
  endfunction

  // slope exponent offset E0(s) = x(s) + 10
  function automatic int stream_e0(input int streams, input int s);
    int size;
    size = stream_size(streams, s);
    case (s)
      0: return 10;
      1: return 8;
      2: return 8;
      3: return 6;
      4: return 4;
      5: return 4;
      6: return 2;
      7: return 11;
      default: ;
    endcase
    if (size == 12) begin
      return 8;
    end
    if (size == 32) begin
      return 5;
    end
    if (size == 48) begin
      return 4;
    end
    // 16-coefficient chroma level-1 streams: HH1 has a quarter of the weight
    for (int i = 0; i < TILE_SAMPLES; i++) begin
      if (stream_of(streams, i) == s) begin
        return (subband_of(i % 16) == SB_HH1) ? 4 : 6;
      end
    end
    return 0;
  endfunction

endpackage
