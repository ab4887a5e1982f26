FLOW_HOME ?= /opt/orfs/flow

LANE_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LANE_CONFIG ?= $(LANE_ROOT)/flow/lane/config.mk
LANE_WORK   ?= $(LANE_ROOT)/build/lane
LANE_RESULTS = $(LANE_WORK)/results/asap7/fbc_lane/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and SLVT stays out until the swap by slack at the end.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_SL

# Threads are pinned, since runs repeat exactly only at a fixed count: four
# up to the clock tree, eight for routing.
LANE_ORFS_AT = $(MAKE) --no-print-directory -C $(FLOW_HOME) FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(LANE_CONFIG) WORK_HOME=$(LANE_WORK) NUM_CORES=$(1) \
  DONT_USE_CELLS='$(LANE_DONT_USE)'
LANE_ORFS = $(call LANE_ORFS_AT,4)

# A stage is redone when the content of its inputs changes, not their dates.
# The digest of every input is kept beside the results. While it matches,
# every file that the flow made is given the stamp's date, so that the flow's
# own rules take them as current after a fresh checkout. The logs and objects
# folders are included because the final report's rule makes its log from
# the filled database, and equal dates are current to make.
# The RTL counted is the lane's own, as config.mk lists it, so that a change
# in the spine alone does not build the lane again.
LANE_RTL    := $(addprefix $(LANE_ROOT)/rtl/,$(shell sed -n '/^export VERILOG_FILES/,/^export SYNTH_HDL/p' \
  $(LANE_ROOT)/flow/lane/config.mk | grep -o '[a-z0-9_]*\.sv'))
LANE_INPUTS := $(sort $(LANE_RTL) $(wildcard $(LANE_ROOT)/flow/lane/config.mk \
  $(LANE_ROOT)/flow/lane/*.tcl $(LANE_ROOT)/flow/lane/*.sdc $(LANE_ROOT)/flow/common/*.tcl))
LANE_DIGEST := $(shell cat $(LANE_INPUTS) | md5sum | cut -c1-32)
LANE_STAMP   = $(LANE_WORK)/inputs.md5

.PHONY: lane-stamp
lane-stamp:
	@if [ "$$(cat $(LANE_STAMP) 2>/dev/null)" = "$(LANE_DIGEST)" ]; then \
	  touch $(LANE_STAMP); \
	  find $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/objects -type f -print0 2>/dev/null | \
	    xargs -0r touch -r $(LANE_STAMP); \
	else \
	  rm -rf $(LANE_WORK)/results $(LANE_WORK)/logs $(LANE_WORK)/reports $(LANE_WORK)/objects; \
	  mkdir -p $(LANE_WORK); \
	  echo $(LANE_DIGEST) > $(LANE_STAMP); \
	fi

.PHONY: lane-synth lane-floorplan lane-gpl lane-place lane-cts lane-grt lane-check lane-final clean-lane

lane-synth: lane-stamp
	$(LANE_ORFS) synth

lane-floorplan: lane-synth
	$(LANE_ORFS) floorplan

lane-gpl: lane-floorplan
	$(LANE_ORFS) 3_3_place_gp

lane-place: lane-floorplan
	$(LANE_ORFS) place

lane-cts: lane-place
	$(LANE_ORFS) cts

lane-grt: lane-cts
	$(LANE_ORFS) grt

# The flow's GDS merge depends on its phony check-klayout, which would redo
# the merge on every call, so that check is taken as done.
lane-final: lane-cts
	$(call LANE_ORFS_AT,8) -o check-klayout finish

lane-check: lane-place
	cd $(LANE_ROOT) && LANE_ODB=$(LANE_RESULTS)/3_place.odb LANE_CHAINS=2 \
	  openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

clean-lane:
	rm -rf $(LANE_WORK)
