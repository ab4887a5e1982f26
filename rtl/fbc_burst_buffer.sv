module fbc_burst_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_write,
  input  logic [3:0]   beat_index,
  input  logic [127:0] beat_data,
  input  logic         burst_done,
  input  logic [3:0]   burst_last_beat,
  output logic         buffer_free,

  output logic         burst_ready,
  input  logic         burst_pull,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_last
);

  logic [2047:0] beats;
  logic [15:0]   beat_enable;
  logic [3:0]    last_beat;
  logic          pull;
  logic [3:0]    read_index;
  logic          out_clk;
  logic [15:0]   read_select;
  logic [127:0]  read_data;

  function automatic logic [127:0] select_beat(input logic [2047:0] all, input logic [15:0] select);
    logic [127:0] data;
    data = '0;
    for (int b = 0; b < 16; b++) begin
      data |= {128{select[b]}} & all[128*b +: 128];
    end
    return data;
  endfunction

  // one clock gate per beat replaces the load enable of 128 flops
  for (genvar b = 0; b < 16; b++) begin : g_beat
    logic         beat_clk;
    logic [127:0] data;

    assign beat_enable[b] = beat_write && beat_index == 4'(b);

    // beats after the last payload beat were not written for this burst and read as zero
    if (b == 0) begin : g_header
      assign read_select[b] = read_index == 4'd0;
    end else begin : g_payload
      assign read_select[b] = read_index == 4'(b) && 4'(b) <= last_beat;
    end

    fbc_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_enable[b]),
      .test_enable (scan_en),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      data <= beat_data;
    end

    assign beats[128*b +: 128] = data;
  end

  // burst state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_ready <= 1'b0;
      buffer_free <= 1'b1;
      last_beat   <= '0;
    end else begin
      if (burst_done) begin
        burst_ready <= 1'b1;
        buffer_free <= 1'b0;
        last_beat   <= burst_last_beat;
      end else begin
        // cleared from the pin rather than from pull, so it is low in the cycle after the first pull
        if (burst_pull) begin
          burst_ready <= 1'b0;
        end
        if (pull && read_index == 4'd15) begin
          buffer_free <= 1'b1;
        end
      end
    end
  end

  // pull register at the pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull       <= 1'b0;
      read_index <= '0;
      out_valid  <= 1'b0;
      out_last   <= 1'b0;
    end else begin
      pull      <= burst_pull;
      out_valid <= pull;
      out_last  <= pull && read_index == 4'd15;
      if (pull) begin
        read_index <= read_index + 4'd1;
      end
    end
  end

  // output register, loaded on a pull only
  fbc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pull),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  assign read_data = select_beat(beats, read_select);

  always_ff @(posedge out_clk) begin
    out_data <= read_data;
  end

endmodule
