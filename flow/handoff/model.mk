MODEL_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MODEL_FLOW  := $(MODEL_ROOT)/flow/handoff
HANDOFF_DIR ?= build/handoff
MODEL_OUT    = $(abspath $(HANDOFF_DIR))
MODEL_WORK   = $(MODEL_OUT)/work/model

# the routed top after its hold ECO, and the lane release it was built with
HANDOFF_ODB         ?= build/top/eco/7_eco.odb
HANDOFF_TOP_NETLIST ?= build/top/eco/7_eco.v
HANDOFF_LANE        ?= build/lane_release

# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
# An ECO that repaired hold must hand over its own SPEF here, because the
# sessions fail on nets that the SPEF covers only in part.
HANDOFF_TOP_SPEF    ?= build/top/results/asap7/fbc_encoder/base/6_final.spef
HANDOFF_TOP_SPEF_SS ?= $(HANDOFF_TOP_SPEF)
HANDOFF_TOP_SPEF_TT ?= $(HANDOFF_TOP_SPEF)
HANDOFF_TOP_SPEF_FF ?= $(HANDOFF_TOP_SPEF)
HANDOFF_LANE_SPEF   ?= $(HANDOFF_LANE)/fbc_lane.spef

HANDOFF_TOP_SDC  ?= $(MODEL_ROOT)/flow/top/fbc_encoder.sdc
HANDOFF_SCAN_SDC ?= $(MODEL_ROOT)/flow/top/fbc_encoder_scan.sdc
HANDOFF_LANE_SDC      ?= $(MODEL_ROOT)/flow/lane/fbc_lane.sdc
HANDOFF_LANE_SCAN_SDC ?= $(MODEL_ROOT)/flow/lane/fbc_lane_scan.sdc

# A model error within the 10 ps hold uncertainty of both clocks is covered
# by the margin that the level above keeps anyway.
HANDOFF_MODEL_TOLERANCE ?= 10
# The resets reach outputs under set_max_delay, where write_timing_model
# builds no input to output arc, so their figures are reported only.
HANDOFF_MODEL_UNGATED ?= rst_n presetn

MODEL_CORNERS = SS TT FF
MODEL_ENV = HANDOFF_ROOT=$(MODEL_ROOT) HANDOFF_DIR=$(MODEL_OUT) HANDOFF_WORK=$(MODEL_WORK) \
  LANE_RELEASE=$(abspath $(HANDOFF_LANE)) TOP_ODB=$(abspath $(HANDOFF_ODB)) TOP_SDC=$(abspath $(HANDOFF_TOP_SDC))

.PHONY: handoff-model handoff-model-compare handoff-netlist

# timing model, one corner per session
handoff-model:
	mkdir -p $(MODEL_WORK)
	$(foreach corner,$(MODEL_CORNERS),\
	  $(MODEL_ENV) HANDOFF_CORNER=$(corner) TOP_SPEF=$(abspath $(HANDOFF_TOP_SPEF_$(corner))) \
	    openroad -exit -no_splash -threads 4 $(MODEL_FLOW)/timing_model.tcl \
	    > $(MODEL_WORK)/model_$(corner).log 2>&1 || { tail -20 $(MODEL_WORK)/model_$(corner).log; exit 1; };)

# the model against the routed block at the ports, in a one-instance wrapper
handoff-model-compare: handoff-model
	mkdir -p $(MODEL_WORK)/compare
	$(foreach corner,$(MODEL_CORNERS),\
	  $(MODEL_ENV) HANDOFF_CORNER=$(corner) TOP_SPEF=$(abspath $(HANDOFF_TOP_SPEF_$(corner))) \
	    COMPARE_DIR=$(MODEL_WORK)/compare COMPARE_SIDE=block \
	    openroad -exit -no_splash -threads 4 $(MODEL_FLOW)/port_timing.tcl \
	    > $(MODEL_WORK)/compare_block_$(corner).log 2>&1 || { tail -20 $(MODEL_WORK)/compare_block_$(corner).log; exit 1; }; \
	  $(MODEL_ENV) HANDOFF_CORNER=$(corner) COMPARE_DIR=$(MODEL_WORK)/compare COMPARE_SIDE=model \
	    MODEL_LIB=$(MODEL_OUT)/fbc_encoder_$(corner).lib MODEL_LIB_EARLY=$(MODEL_OUT)/fbc_encoder_$(corner)_early.lib \
	    sta -exit -no_splash -threads 4 $(MODEL_FLOW)/port_timing.tcl \
	    > $(MODEL_WORK)/compare_model_$(corner).log 2>&1 || { tail -20 $(MODEL_WORK)/compare_model_$(corner).log; exit 1; };)
	python3 $(MODEL_FLOW)/compare_ports.py --tolerance $(HANDOFF_MODEL_TOLERANCE) \
	  $(foreach port,$(HANDOFF_MODEL_UNGATED),--ungated $(port)) --report $(MODEL_OUT)/fbc_encoder_model_compare.rpt \
	  $(foreach corner,$(MODEL_CORNERS),$(corner):$(MODEL_WORK)/compare/block_$(corner).tsv:$(MODEL_WORK)/compare/model_$(corner).tsv)

# netlists, parasitics and the constraints of both levels, each SDC read back
MODEL_SDC = \
  fbc_encoder_func.sdc:func:$(HANDOFF_TOP_SDC):$(abspath $(HANDOFF_ODB)):$(MODEL_OUT)/fbc_encoder.v:fbc_encoder:1 \
  fbc_encoder_scan_shift.sdc:scan_shift:$(HANDOFF_SCAN_SDC):$(abspath $(HANDOFF_ODB)):$(MODEL_OUT)/fbc_encoder.v:fbc_encoder:1 \
  fbc_lane_func.sdc:func:$(HANDOFF_LANE_SDC):$(abspath $(HANDOFF_LANE))/fbc_lane.odb:$(MODEL_OUT)/fbc_lane.v:fbc_lane:0 \
  fbc_lane_scan_shift.sdc:scan_shift:$(HANDOFF_LANE_SCAN_SDC):$(abspath $(HANDOFF_LANE))/fbc_lane.odb:$(MODEL_OUT)/fbc_lane.v:fbc_lane:0

handoff-netlist:
	mkdir -p $(MODEL_WORK)
	cp $(HANDOFF_TOP_NETLIST) $(MODEL_OUT)/fbc_encoder.v
	$(foreach corner,$(MODEL_CORNERS),\
	  cp $(HANDOFF_TOP_SPEF_$(corner)) $(MODEL_OUT)/fbc_encoder_$(corner).spef && \
	  cp $(HANDOFF_LANE_SPEF) $(MODEL_OUT)/fbc_lane_$(corner).spef &&) true
	cp $(HANDOFF_LANE)/fbc_lane.v $(HANDOFF_LANE)/fbc_lane.lef $(HANDOFF_LANE)/fbc_lane.gds \
	  $(HANDOFF_LANE)/fbc_lane_WC.lib $(HANDOFF_LANE)/fbc_lane_TC.lib $(HANDOFF_LANE)/fbc_lane_BC.lib $(MODEL_OUT)/
	for entry in $(MODEL_SDC); do \
	  IFS=: read name mode sdc odb netlist top views <<< "$$entry"; \
	  spef() { echo $(MODEL_OUT)/$${top}_$$1.spef; }; \
	  $(MODEL_ENV) HANDOFF_BLOCK_VIEWS=$$views SDC_MODE=$$mode SDC_FILE=$$sdc SDC_ODB=$$odb \
	    SDC_SPEF_SS=$$(spef SS) SDC_SPEF_TT=$$(spef TT) SDC_SPEF_FF=$$(spef FF) SDC_OUT=$(MODEL_OUT)/$$name \
	    openroad -exit -no_splash -threads 4 $(MODEL_FLOW)/constraints.tcl \
	    > $(MODEL_WORK)/$$name.log 2>&1 || { tail -20 $(MODEL_WORK)/$$name.log; exit 1; }; \
	  $(MODEL_ENV) HANDOFF_BLOCK_VIEWS=$$views SDC_NETLIST=$$netlist SDC_TOP=$$top \
	    SDC_SPEF_SS=$$(spef SS) SDC_OUT=$(MODEL_OUT)/$$name \
	    sta -exit -no_splash -threads 4 $(MODEL_FLOW)/read_back.tcl \
	    > $(MODEL_WORK)/$$name.read_back.log 2>&1 || { tail -20 $(MODEL_WORK)/$$name.read_back.log; exit 1; }; \
	  grep -E '^(ok|FAIL) ' $(MODEL_WORK)/$$name.read_back.log; \
	done
