module fbc_slope_minimum #(
  parameter int TAG_BITS = 1
) (
  input  logic [16*16-1:0]       codes,
  input  logic [16*TAG_BITS-1:0] tags,
  output logic [3:0]             index,
  output logic [TAG_BITS-1:0]    tag
);

  // two levels of four-way nodes keep the loop at two comparator delays. A
  // node compares all pairs at once and an equal code loses to a lower position
  function automatic logic [3:0] lowest_of_four(input logic [63:0] four);
    logic le01;
    logic le02;
    logic le03;
    logic le12;
    logic le13;
    logic le23;
    le01 = four[15:0] <= four[31:16];
    le02 = four[15:0] <= four[47:32];
    le03 = four[15:0] <= four[63:48];
    le12 = four[31:16] <= four[47:32];
    le13 = four[31:16] <= four[63:48];
    le23 = four[47:32] <= four[63:48];
    return {!le03 && !le13 && !le23,
            !le02 && !le12 && le23,
            !le01 && le12 && le13,
            le01 && le02 && le03};
  endfunction

  function automatic logic [15:0] select_code(input logic [3:0] wins, input logic [63:0] four);
    return ({16{wins[0]}} & four[15:0])
         | ({16{wins[1]}} & four[31:16])
         | ({16{wins[2]}} & four[47:32])
         | ({16{wins[3]}} & four[63:48]);
  endfunction

  function automatic logic [TAG_BITS-1:0] select_tag(input logic [3:0] wins, input logic [4*TAG_BITS-1:0] four);
    return ({TAG_BITS{wins[0]}} & four[TAG_BITS-1:0])
         | ({TAG_BITS{wins[1]}} & four[2*TAG_BITS-1:TAG_BITS])
         | ({TAG_BITS{wins[2]}} & four[3*TAG_BITS-1:2*TAG_BITS])
         | ({TAG_BITS{wins[3]}} & four[4*TAG_BITS-1:3*TAG_BITS]);
  endfunction

  function automatic logic [1:0] encode(input logic [3:1] wins);
    return {wins[3] || wins[2], wins[3] || wins[1]};
  endfunction

  logic [63:0]           group_codes;
  logic [4*TAG_BITS-1:0] group_tags;
  logic [7:0]            group_index;
  logic [3:0]            final_wins;

  // first level
  for (genvar group = 0; group < 4; group++) begin : g_group
    logic [3:0] wins;

    assign wins = lowest_of_four(codes[64*group +: 64]);
    assign group_codes[16*group +: 16] = select_code(wins, codes[64*group +: 64]);
    assign group_tags[TAG_BITS*group +: TAG_BITS] = select_tag(wins, tags[4*TAG_BITS*group +: 4*TAG_BITS]);
    assign group_index[2*group +: 2] = encode(wins[3:1]);
  end

  // second level
  assign final_wins = lowest_of_four(group_codes);
  assign tag        = select_tag(final_wins, group_tags);
  assign index[3:2] = encode(final_wins[3:1]);
  assign index[1:0] = ({2{final_wins[0]}} & group_index[1:0])
                    | ({2{final_wins[1]}} & group_index[3:2])
                    | ({2{final_wins[2]}} & group_index[5:4])
                    | ({2{final_wins[3]}} & group_index[7:6]);

endmodule
