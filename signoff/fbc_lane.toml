include = "signoff/fbc_lane.limits.toml"
patience = 3
design = "designs/fbc_lane.json"

[[mode]]
name = "func"
sdc = ["flow/lane/fbc_lane.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["flow/lane/fbc_lane_scan.sdc"]

# Lane port budgets, derived in the specification from the spine's registers
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones after synthesis and are stitched after global placement"

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"

# the lane is tested where it stands, so the bench needs the spine's sensor model
[[macro]]
name = "fbc_sensor"
lef = "views/fbc_sensor.lef"
lib = { slow = "views/fbc_sensor_ss.lib", typical = "views/fbc_sensor_tt.lib", fast = "views/fbc_sensor_ff.lib" }
model = ["models/fbc_sensor.sv"]

[files]
synth = "build/lane/results/asap7/fbc_lane/base/1_2_yosys.v"
odb = "build/lane/results/asap7/fbc_lane/base/6_final.odb"
gds = "build/lane/results/asap7/fbc_lane/base/6_final.gds"

# the lane at its own ports: every beat against the reference model, and
# out_valid and out_last in every cycle
[[extra_bench]]
top = "fbc_lane_tb"
files = ["tb/fbc_lane_tb.sv"]
plusargs = ["+set=corner", "+set=natural +gaps +seed=1", "+set=workload +gaps +seed=2"]

# out_last inverted in the burst buffer: only the lane's own ports show it,
# since the spine leaves out_last open, so the lane's port bench must fail
[[fault]]
name = "out_last_inverted"
patch = "tests/faults/out_last_inverted.patch"
command = "make lane-port-bench"
says = "out_last 1 with beat 0 of burst 0"
