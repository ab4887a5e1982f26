module fbc_sensor_ctrl (
  input  logic       pclk,
  input  logic       apb_rst_n,

  input  logic       control_write,
  input  logic       control_enable,
  input  logic       control_channel,
  input  logic       control_start,
  input  logic [9:0] limit,

  output logic       enable,
  output logic       channel,
  output logic [9:0] data_value,
  output logic       data_channel,
  output logic       data_valid,
  output logic       done_event,
  output logic       alarm_event,

  output logic       sensor_enable,
  output logic       sensor_start,
  output logic       sensor_channel,
  input  logic       sensor_done,
  input  logic [9:0] sensor_value
);

  logic       start;
  logic       start_q;
  logic       start_delayed_q;
  logic       done_q;
  logic [9:0] value_q;
  logic       waiting_low_q;
  logic       converting_q;
  logic       conversion_channel_q;
  logic       done_current;
  logic       conversion_end;

  assign start = control_write & control_start & control_enable;

  // control register and sensor inputs
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      enable  <= 1'b0;
      channel <= 1'b0;
      start_q <= 1'b0;
    end else begin
      if (control_write) begin
        enable  <= control_enable;
        channel <= control_channel;
      end
      start_q <= start;
    end
  end

  assign sensor_enable  = enable;
  assign sensor_channel = channel;
  assign sensor_start   = start_q;

  // sensor outputs
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      start_delayed_q <= 1'b0;
      done_q          <= 1'b0;
      value_q         <= '0;
    end else begin
      start_delayed_q <= start_q;
      done_q          <= sensor_done;
      value_q         <= sensor_value;
    end
  end

  // conversion
  // done stays high from the previous conversion until the sensor has seen
  // the new start, so the end is taken only after done has been low once.
  // done_q shows the sensor as it was before the start for two cycles after
  // it, when the previous conversion may just have ended, so it is read only
  // after that.
  assign done_current   = !start_q & !start_delayed_q;
  assign conversion_end = !start & enable & converting_q & done_q;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      waiting_low_q        <= 1'b0;
      converting_q         <= 1'b0;
      conversion_channel_q <= 1'b0;
      data_valid           <= 1'b0;
      data_channel         <= 1'b0;
      data_value           <= '0;
    end else if (start) begin
      waiting_low_q        <= 1'b1;
      converting_q         <= 1'b0;
      conversion_channel_q <= control_channel;
      data_valid           <= 1'b0;
    end else if (!enable) begin
      waiting_low_q <= 1'b0;
      converting_q  <= 1'b0;
    end else if (waiting_low_q & done_current & !done_q) begin
      waiting_low_q <= 1'b0;
      converting_q  <= 1'b1;
    end else if (conversion_end) begin
      converting_q <= 1'b0;
      data_valid   <= 1'b1;
      data_channel <= conversion_channel_q;
      data_value   <= value_q;
    end
  end

  assign done_event  = conversion_end;
  assign alarm_event = conversion_end & !conversion_channel_q & (value_q > limit);

endmodule
