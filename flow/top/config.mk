export DESIGN_NAME = fbc_encoder
export PLATFORM    = asap7

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_FLOW    := $(TOP_ROOT)/flow/top
COMMON_FLOW := $(TOP_ROOT)/flow/common
LANE_VIEWS  ?= $(TOP_ROOT)/build/lane_release

# rtl
export VERILOG_FILES = $(addprefix $(TOP_ROOT)/rtl/, \
  fbc_pkg.sv \
  fbc_encoder.sv \
  fbc_reset_sync.sv \
  fbc_sync.sv \
  fbc_apb_regs.sv \
  fbc_config_sync.sv \
  fbc_gray_count_sync.sv \
  fbc_dealer.sv \
  fbc_deal_stage.sv \
  fbc_lane_port.sv \
  fbc_address_queue.sv \
  fbc_beat_merge.sv \
  fbc_write_master.sv \
  fbc_skid_buffer.sv \
  fbc_sensor_ctrl.sv \
  fbc_clock_gate.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_FLOW)/fbc_encoder.sdc

# macros
LANE_LEF     = $(LANE_VIEWS)/fbc_lane.lef
LANE_SLOW    = $(LANE_VIEWS)/fbc_lane_WC.lib
LANE_FAST    = $(LANE_VIEWS)/fbc_lane_BC.lib
SENSOR_LEF   = $(TOP_ROOT)/views/fbc_sensor.lef
SENSOR_SLOW  = $(TOP_ROOT)/views/fbc_sensor_ss.lib
SENSOR_FAST  = $(TOP_ROOT)/views/fbc_sensor_ff.lib
export ADDITIONAL_LEFS = $(LANE_LEF) $(SENSOR_LEF)
export ADDITIONAL_LIBS = $(LANE_SLOW) $(SENSOR_SLOW)
export ADDITIONAL_GDS  = $(LANE_VIEWS)/fbc_lane.gds
# The sensor comes as LEF and Liberty only; its layout is merged later.
export GDS_ALLOW_EMPTY = fakeram.*|fbc_sensor

# corners
export CORNER  = WC
export CORNERS = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_SLOW) $(SENSOR_SLOW)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_FAST) $(SENSOR_FAST)
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export POST_SYNTH_TCL = $(COMMON_FLOW)/scan_replace.tcl
# the reset synchronizers stay plain flops
export SCAN_EXCLUDE = u_*_reset_sync.stage*

# floorplan
# The die follows the lane abstract: two lanes and the spine across, and the
# stacked pairs with their channel in the lower two thirds of the height.
export TOP_SPINE_WIDTH  = 48
export TOP_LANE_CHANNEL = 5.4
export TOP_CORE_MARGIN  = 1.08
DIE_SIZE := $(shell python3 -c "import math,re,sys; \
  w,h=map(float,re.search(r'SIZE ([0-9.]+) BY ([0-9.]+)',open(sys.argv[1]).read()).groups()); \
  m=$(TOP_CORE_MARGIN); up=lambda v,g: math.ceil(v/g-1e-9)*g; \
  print('%.3f %.3f' % (up(2*w+$(TOP_SPINE_WIDTH)+2*m,0.054), up(1.5*(2*h+$(TOP_LANE_CHANNEL)+2*m),0.27)))" $(LANE_LEF) 2>/dev/null)
DIE_WIDTH  = $(word 1,$(DIE_SIZE))
DIE_HEIGHT = $(word 2,$(DIE_SIZE))
export DIE_AREA  = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(TOP_CORE_MARGIN) $(TOP_CORE_MARGIN) $(shell python3 -c "print('%.3f %.3f' % ($(DIE_WIDTH)-$(TOP_CORE_MARGIN), $(DIE_HEIGHT)-$(TOP_CORE_MARGIN)))")
export TOP_SENSOR_HALO = 6
export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2.7
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/sensor_supply.tcl
export FOOTPRINT_TCL = $(TOP_FLOW)/pins.tcl

# placement
export PLACE_DENSITY = 0.55
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/connect_supplies.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
# port cells beside their pins (post_global_place.tcl)
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export PORT_BUFFER_REACH = 10
export SCAN_CHAIN_CLOCKS = 8 clk 9 pclk
export SCAN_NO_END = *stage1*

# clock tree
# The lanes stay on the tree, which balances their insertion delay from their
# timing views against the spine's registers.
export PRE_CTS_TCL = $(COMMON_FLOW)/pre_cts.tcl
export CTS_DETACH_MASTERS =
export CTS_BALANCE_MACROS = fbc_lane
export CTS_BALANCE_LIBS = $(LANE_SLOW)
# routed over estimated clock arrival at the spine's registers on the lane
# ports, slow corner, run 012 (0.850 to 0.866 for the four lanes)
export CTS_BALANCE_ROUTED_RATIO = 0.86
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
# The tree builder takes the lanes' clock pins and the clock gates as macro
# sinks and grouped them four at a time over up to 285 um, so one gate hung
# 167 um from its leaf buffer and its flops were clocked 90 ps late (run 006).
# Macro clusters stay within 40 um.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) \
  -macro_clustering_max_diameter 40 -macro_clustering_size 4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/post_cts.tcl
# scan_en gets a buffer tree of its own after the clock tree (post_cts.tcl)
export SCAN_EN_TREE = 1
export FLOW_SDC = $(SDC_FILE)
# Routing took about 7 ps of hold from the margin that repair left at global
# route: the worst endpoint ended at +1.1 ps at FF in the trial top of run
# 037 against 8 ps asked. 15 ps leaves about as much again after routing.
export HOLD_SLACK_MARGIN = 15
# Repair at placement and global route buffers every net whose slew comes
# within 30% of the limit. In run 037 the lane's out_valid net ran 115 um up
# the spine to the write master and read 348 ps at SS after routing (limit
# 320), though no pin was within 8% of the limit on global route's estimate.
export SLEW_MARGIN = 30

# routing
export MAX_ROUTING_LAYER = M7

# The platform gives M8 and M9 no resistance, which stops the final report's
# drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
