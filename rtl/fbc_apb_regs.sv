module fbc_apb_regs (
  input  logic        pclk,
  input  logic        apb_rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pslverr,
  output logic        apb_irq,

  output logic        commit,
  output logic        staged_enable,
  output logic [3:0]  staged_awcache,
  output logic [2:0]  staged_awprot,
  output logic [3:0]  staged_axi_id,
  output logic [31:0] staged_base,
  output logic [15:0] staged_tiles,
  input  logic        commit_pending,
  input  logic        commit_settling,

  input  logic        core_ready_seen,
  input  logic        idle_seen,
  input  logic        wait_frame_seen,
  output logic        events_enabled,
  input  logic [15:0] tiles_done,
  input  logic [15:0] frames_done,
  input  logic [15:0] bus_errors,
  input  logic        frame_event,
  input  logic        bus_error_event,

  output logic        sensor_write,
  output logic        sensor_write_enable,
  output logic        sensor_write_channel,
  output logic        sensor_write_start,
  output logic [9:0]  sensor_limit,
  input  logic        sensor_enable,
  input  logic        sensor_channel,
  input  logic [9:0]  sensor_value,
  input  logic        sensor_value_channel,
  input  logic        sensor_valid,
  input  logic        sensor_done_event,
  input  logic        sensor_alarm_event
);

  localparam logic [31:0] ID_VALUE = 32'h4642_4301;

  // word offsets
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_FRAME_BASE   = 10'h002;
  localparam logic [9:0] WORD_FRAME_TILES  = 10'h003;
  localparam logic [9:0] WORD_COMMIT       = 10'h004;
  localparam logic [9:0] WORD_STATUS       = 10'h005;
  localparam logic [9:0] WORD_TILES_DONE   = 10'h006;
  localparam logic [9:0] WORD_FRAMES_DONE  = 10'h007;
  localparam logic [9:0] WORD_BUS_ERRORS   = 10'h008;
  localparam logic [9:0] WORD_IRQ_STATUS   = 10'h009;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'h00A;
  localparam logic [9:0] WORD_SENSOR_CTRL  = 10'h00C;
  localparam logic [9:0] WORD_SENSOR_DATA  = 10'h00D;
  localparam logic [9:0] WORD_SENSOR_LIMIT = 10'h00E;

  logic [9:0]  word;
  logic        access;
  logic        write;
  logic        mapped;
  logic        read_only;
  logic [31:0] read_data;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_enable_q;
  logic [3:0]  irq_set;
  logic [3:0]  irq_clear;
  logic [1:0]  live_q;
  logic        idle;

  assign word   = apb_paddr[11:2];
  assign access = apb_psel & apb_penable & apb_rst_n;
  assign write  = access & apb_pwrite;

  // decode
  always_comb begin
    mapped    = 1'b1;
    read_only = 1'b0;
    read_data = '0;
    case (word)
      WORD_ID: begin
        read_only = 1'b1;
        read_data = ID_VALUE;
      end
      WORD_CTRL: begin
        read_data = {16'd0, staged_axi_id, 1'b0, staged_awprot, staged_awcache, 3'd0, staged_enable};
      end
      WORD_FRAME_BASE: begin
        read_data = staged_base;
      end
      WORD_FRAME_TILES: begin
        read_data = {16'd0, staged_tiles};
      end
      WORD_COMMIT: begin
        read_data = '0;
      end
      WORD_STATUS: begin
        read_only = 1'b1;
        read_data = {28'd0, wait_frame_seen, !core_ready_seen, commit_pending, idle};
      end
      WORD_TILES_DONE: begin
        read_only = 1'b1;
        read_data = {16'd0, tiles_done};
      end
      WORD_FRAMES_DONE: begin
        read_only = 1'b1;
        read_data = {16'd0, frames_done};
      end
      WORD_BUS_ERRORS: begin
        read_only = 1'b1;
        read_data = {16'd0, bus_errors};
      end
      WORD_IRQ_STATUS: begin
        read_data = {28'd0, irq_status_q};
      end
      WORD_IRQ_ENABLE: begin
        read_data = {28'd0, irq_enable_q};
      end
      WORD_SENSOR_CTRL: begin
        read_data = {30'd0, sensor_channel, sensor_enable};
      end
      WORD_SENSOR_DATA: begin
        read_only = 1'b1;
        read_data = {sensor_valid, 14'd0, sensor_value_channel, 6'd0, sensor_value};
      end
      WORD_SENSOR_LIMIT: begin
        read_data = {22'd0, sensor_limit};
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  assign apb_prdata  = (access & !apb_pwrite) ? read_data : 32'd0;
  assign apb_pslverr = access & (!mapped | (apb_pwrite & read_only));

  // staged configuration
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      staged_enable  <= 1'b0;
      staged_awcache <= 4'h3;
      staged_awprot  <= '0;
      staged_axi_id  <= '0;
      staged_base    <= '0;
      staged_tiles   <= '0;
    end else if (write) begin
      if (word == WORD_CTRL) begin
        staged_enable  <= apb_pwdata[0];
        staged_awcache <= apb_pwdata[7:4];
        staged_awprot  <= apb_pwdata[10:8];
        staged_axi_id  <= apb_pwdata[15:12];
      end
      if (word == WORD_FRAME_BASE) begin
        staged_base <= apb_pwdata;
      end
      if (word == WORD_FRAME_TILES) begin
        staged_tiles <= apb_pwdata[15:0];
      end
    end
  end

  assign commit = write & (word == WORD_COMMIT) & apb_pwdata[0];

  // status
  assign idle = core_ready_seen & idle_seen & !commit_pending & !commit_settling;

  // counter events wait two cycles after the core is seen ready, which
  // covers the count synchronizers refilling after an APB reset
  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      live_q <= '0;
    end else begin
      live_q <= {live_q[0], core_ready_seen};
    end
  end

  assign events_enabled = core_ready_seen & live_q[1];

  // interrupts
  assign irq_set   = {sensor_alarm_event, sensor_done_event, bus_error_event, frame_event};
  assign irq_clear = (write & (word == WORD_IRQ_STATUS)) ? apb_pwdata[3:0] : 4'd0;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      irq_status_q <= '0;
      irq_enable_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      if (write & (word == WORD_IRQ_ENABLE)) begin
        irq_enable_q <= apb_pwdata[3:0];
      end
    end
  end

  assign apb_irq = apb_rst_n & ((irq_status_q & irq_enable_q) != 4'd0);

  // sensor
  assign sensor_write         = write & (word == WORD_SENSOR_CTRL);
  assign sensor_write_enable  = apb_pwdata[0];
  assign sensor_write_channel = apb_pwdata[1];
  assign sensor_write_start   = apb_pwdata[4];

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      sensor_limit <= 10'h3FF;
    end else if (write & (word == WORD_SENSOR_LIMIT)) begin
      sensor_limit <= apb_pwdata[9:0];
    end
  end

endmodule
