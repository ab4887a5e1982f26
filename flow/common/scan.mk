SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SCAN_WORK ?= build/scan_shift
PYTHON    ?= python3

LANE_NETLIST       ?= build/lane/results/asap7/fbc_lane/base/6_final.v
LANE_CHAINS_REPORT ?= build/lane/reports/asap7/fbc_lane/base/scan_chains.rpt
TOP_NETLIST        ?= build/top/eco/7_eco.v
TOP_CHAINS_REPORT  ?= build/top/reports/asap7/fbc_encoder/base/scan_chains.rpt

# A netlist may also be given as an OpenROAD database (.odb).
SCAN_LANE = --top fbc_lane --netlist $(LANE_NETLIST) --report fbc_lane=$(LANE_CHAINS_REPORT) \
  --clock clk --high scan_en,rst_n

# Chains 0 to 7 run through the lanes, whose netlist and report complete the
# top's. Chain 9 holds the pclk flops and shifts on pclk.
# The lanes are those of the release that the top was built from.
RELEASE_NETLIST       ?= build/lane_release/fbc_lane.v
RELEASE_CHAINS_REPORT ?= build/lane_release/scan_chains.rpt
SCAN_TOP = --top fbc_encoder --netlist $(TOP_NETLIST) --netlist $(RELEASE_NETLIST) \
  --report fbc_encoder=$(TOP_CHAINS_REPORT) --report fbc_lane=$(RELEASE_CHAINS_REPORT) \
  --clock clk --clock pclk --chain-clock 9=pclk --high scan_en,scan_mode,rst_n,presetn

.PHONY: scan-shift-lane scan-shift-top scan-shift-selftest

scan-shift-lane:
	cd $(SCAN_ROOT) && $(PYTHON) scripts/scan_shift.py run $(SCAN_LANE) --work $(SCAN_WORK)/lane

scan-shift-top:
	cd $(SCAN_ROOT) && $(PYTHON) scripts/scan_shift.py run $(SCAN_TOP) --work $(SCAN_WORK)/top

# Passes only when the check fails on a copy of the lane netlist with chain 0
# one flop short and chain 1 tied low in the middle.
scan-shift-selftest:
	cd $(SCAN_ROOT) && $(PYTHON) scripts/scan_shift.py selftest $(SCAN_LANE) --work $(SCAN_WORK)/selftest
