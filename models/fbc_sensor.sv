module fbc_sensor (
  input  logic       clk,
  input  logic       enable,
  input  logic       start,
  input  logic       channel,
  output logic       done,
  output logic [9:0] value
);

  logic       done_q;
  logic [9:0] value_q;
  logic [3:0] remaining_q;
  logic       channel_q;

  // the macro has no reset, and its outputs are low from power-up
  initial begin
    done_q      = 1'b0;
    value_q     = 10'd0;
    remaining_q = 4'd0;
    channel_q   = 1'b0;
  end

  function automatic logic [9:0] code_of(input logic voltage);
    int unsigned code;
    code = voltage ? fbc_sensor_stimulus::voltage_code : fbc_sensor_stimulus::temperature_code;
    return (code > 1023) ? 10'h3FF : code[9:0];
  endfunction

  // done falls in the cycle after start and rises eight cycles after it
  always @(posedge clk) begin
    if (!enable) begin
      done_q      <= 1'b0;
      remaining_q <= 4'd0;
    end else if (start) begin
      done_q      <= 1'b0;
      remaining_q <= 4'd7;
      channel_q   <= channel;
    end else if (remaining_q != 4'd0) begin
      remaining_q <= remaining_q - 4'd1;
      if (remaining_q == 4'd1) begin
        done_q  <= 1'b1;
        value_q <= code_of(channel_q);
      end
    end
  end

  assign done  = done_q;
  assign value = value_q;

endmodule
