include = ["signoff/fbc_encoder.limits.toml", "signoff/fbc_encoder.bumps.toml"]
patience = 3
design = "design.json"

[[mode]]
name = "func"
sdc = ["flow/top/fbc_encoder.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/top/fbc_encoder_scan.sdc"]

# ports that the locked budgets leave out: clocks, resets, scan ports in
# functional mode and functional ports in shift
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "s_axis_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "m_axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.61]
output_ns = [0.0, 0.61]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "apb_*"
modes = ["scan_shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fbc_lane"
lef = "build/lane_release/fbc_lane.lef"
gds = "build/lane_release/fbc_lane.gds"
lib = { slow = "build/lane_release/fbc_lane_WC.lib", typical = "build/lane_release/fbc_lane_TC.lib", fast = "build/lane_release/fbc_lane_BC.lib" }

[[macro]]
name = "fbc_sensor"
lef = "views/fbc_sensor.lef"
lib = { slow = "views/fbc_sensor_ss.lib", typical = "views/fbc_sensor_tt.lib", fast = "views/fbc_sensor_ff.lib" }
model = ["models/fbc_sensor.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["scan_shift"]
reason = "scan mode bypasses the reset synchronizers, so the tester drives each reset straight to its domain and holds it during shift"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "chain inputs are idle in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.request_q", "u_config_sync.acknowledge_q", "u_config_sync.copy_request_q"]
reason = "levels of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_reset_sync.stage2", "u_config_sync.core_ready", "u_write_master.idle", "u_dealer.wait_frame"]
reason = "reset and status levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_tiles_done_sync.gray_q", "u_frames_done_sync.gray_q", "u_bus_errors_sync.gray_q"]
reason = "counts in Gray code, so one bit changes for each event"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.transfer_q", "u_config_sync.answer_q"]
reason = "the configuration word and the flag that answers a copy request are loaded together on pclk when the request is raised and held until the acknowledge, and the clk side takes both under its synchronized request"

[[allow]]
what = "unread_input"
names = ["s_axis_tlast", "s_axis_tdata[127]", "s_axis_tdata[126]", "s_axis_tdata[125]", "s_axis_tdata[124]", "s_axis_tdata[123]", "s_axis_tdata[122]", "s_axis_tdata[121]", "s_axis_tdata[120]", "m_axi_bresp[0]", "apb_paddr[0]", "apb_paddr[1]"]
reason = "the interface specification leaves tlast, the top byte of a beat, the low bit of the response and the byte offset of an APB address unread"

[[allow]]
what = "constant_output"
names = ["m_axi_awlen", "m_axi_awsize", "m_axi_awburst", "m_axi_wstrb", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awaddr[6]", "m_axi_awaddr[7]"]
reason = "every burst is 16 beats of 16 bytes, INCR, aligned to 256 bytes, with all strobes set"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after synthesis and are stitched into chains after placement"

[files]
synth = "build/top/results/asap7/fbc_encoder/base/1_2_yosys.v"
odb = "build/top/eco/7_eco.odb"
gds = "build/top/eco/7_eco.gds"
