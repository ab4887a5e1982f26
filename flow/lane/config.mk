export DESIGN_NAME = fbc_lane
export PLATFORM    = asap7

LANE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_FLOW   := $(LANE_ROOT)/flow/lane
COMMON_FLOW := $(LANE_ROOT)/flow/common
KIT_DIR     := $(FLOW_HOME)/platforms/asap7

# rtl
export VERILOG_FILES = $(addprefix $(LANE_ROOT)/rtl/, \
  fbc_pkg.sv \
  fbc_lane.sv \
  fbc_lane_front.sv \
  fbc_intake.sv \
  fbc_transform.sv \
  fbc_lift.sv \
  fbc_plane_counter.sv \
  fbc_slope_writer.sv \
  fbc_lane_back.sv \
  fbc_allocator.sv \
  fbc_slope_minimum.sv \
  fbc_packer.sv \
  fbc_burst_buffer.sv \
  fbc_clock_gate.sv \
  fbc_sram_128x64.sv \
  fbc_sram_256x32.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(LANE_FLOW)/fbc_lane.sdc

# macros
export ADDITIONAL_LEFS = $(KIT_DIR)/lef/fakeram7_128x64.lef $(KIT_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(KIT_DIR)/lib/NLDM/fakeram7_128x64.lib $(KIT_DIR)/lib/NLDM/fakeram7_256x32.lib

# corners
export CORNER  = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(LANE_FLOW)/synth_arrays.tcl

# floorplan
export DIE_AREA  = 0 0 142.56 88.02
export CORE_AREA = 1.08 1.08 141.48 86.94
export FOOTPRINT_TCL = $(LANE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(LANE_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LANE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
# Repair overfixes slew by a quarter, because the scan_en tree, judged on
# estimated wires, came out up to 18% over the limit once routed (run 005).
export SLEW_MARGIN = 25
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl

# clock tree
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
# scan_en gets a buffer tree of its own after the clock tree (post_cts.tcl)
export SCAN_EN_TREE = 1
export FLOW_SDC = $(SDC_FILE)

# Flat timing reads hold inside a block 4 to 6 ps worse than the block alone.
# Run 011 kept 8 ps and missed hold after routing by 0.6 ps on a path into a
# tile SRAM (50 ps hold time) that repair had judged at 8.0 ps or more on
# estimated wires, an estimate off by at least 8.6 ps. The block keeps 15 ps,
# that error and the flat allowance. (Run 004 kept 20 before the tree was
# fixed, and then every shift step, which has about 19 ps on its own leaf,
# took a hold buffer.)
export HOLD_SLACK_MARGIN = 15

# routing
export MAX_ROUTING_LAYER = M6
