FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLAT_FLOW_HOME ?= /opt/orfs/flow

TOP_NETLIST  ?= build/top/eco/7_eco.v
# the lane as released to the top
RELEASE_NETLIST ?= build/lane_release/fbc_lane.v

# Sign-off's own extraction is taken where it exists, since that is what
# sign-off timed. ASAP7 has one RC set, so one SPEF serves both corners.
TOP_SPEF  ?= $(firstword $(wildcard build/signoff/fbc_encoder/parasitics/SS.spef) build/top/results/asap7/fbc_encoder/base/6_final.spef)
LANE_SPEF ?= $(firstword $(wildcard build/signoff/fbc_lane/parasitics/SS.spef) build/lane_release/fbc_lane.spef)

FLAT_DIR     ?= build/flat_timing
FLAT_MODES   ?= func scan_shift
FLAT_CORNERS ?= slow fast
FLAT_JOBS    ?= 2
FLAT_UNCONSTRAINED ?= flow/common/flat_unconstrained.txt

.PHONY: flat-timing

# loads that may lack parasitics for a known defect of the run, named one by one
FLAT_ALLOW_LOADS ?=

flat-timing:
	cd $(FLAT_ROOT) && FLAT_ALLOW_LOADS='$(FLAT_ALLOW_LOADS)' $(PYTHON) scripts/flat_timing.py \
	  --top-netlist $(TOP_NETLIST) --lane-netlist $(RELEASE_NETLIST) \
	  --top-spef $(TOP_SPEF) --lane-spef $(LANE_SPEF) --unconstrained $(FLAT_UNCONSTRAINED) \
	  --top-chains $(TOP_CHAINS_REPORT) --platform $(FLAT_FLOW_HOME)/platforms/asap7 --out $(FLAT_DIR) \
	  --modes '$(FLAT_MODES)' --corners '$(FLAT_CORNERS)' --jobs $(FLAT_JOBS) \
	  $(if $(filter 1,$(FLAT_ALLOW_MISS)),--allow-miss)
