# Release 1.1: port buffers beside the pins, as an ECO on release 1.0's
# routed top (the hold ECO's output), which stays as it is
TOP_PORTS_DIR     = $(TOP_WORK)/ports
TOP_PORTS_ODB     = $(TOP_PORTS_DIR)/8_ports.odb
TOP_PORTS_VARIANT = ports
TOP_PORTS_RESULTS = $(TOP_WORK)/results/asap7/fbc_encoder/$(TOP_PORTS_VARIANT)
TOP_PORTS_EXEMPT  = $(TOP_ROOT)/flow/top/port_exempt.txt
TOP_PORTS_SIGNOFF ?= build/signoff/fbc_encoder-ports
PYTHON            ?= python3

# measure PREFIX ODB SPEF WORK: output transitions at each corner, then the
# port table, the excerpt of the worst ports and the list of misses
define ports_measure
	mkdir -p $(4)
	for corner in SS TT FF; do \
	  HANDOFF_ROOT=$(TOP_ROOT) HANDOFF_CORNER=$$corner HANDOFF_WORK=$(4)/work_$$corner LANE_RELEASE=$(abspath $(LANE_RELEASE)) \
	  PORTS_ODB=$(2) PORTS_SPEF=$(3) PORTS_OUT=$(4)/$(1)_slews_$$corner.tsv \
	  openroad -exit -no_splash -threads 4 $(TOP_ROOT)/scripts/port_slews.tcl > $(4)/$(1)_slews_$$corner.log 2>&1 || \
	  { tail -20 $(4)/$(1)_slews_$$corner.log; exit 1; }; \
	done
endef

.PHONY: top-ports-before top-ports top-ports-gds top-ports-check

# release 1.0's ports, measured on the flow's parasitics; a port that misses
# the targets goes on the ECO's list, so this measurement fails by design
top-ports-before: top-eco
	$(call ports_measure,before,$(abspath $(TOP_ECO_ODB)),$(abspath $(TOP_RESULTS)/6_final.spef),$(TOP_PORTS_DIR))
	openroad -python -exit -no_splash $(TOP_ROOT)/scripts/port_wires.py --odb $(TOP_ECO_ODB) \
	  --slews $(foreach corner,SS TT FF,$(TOP_PORTS_DIR)/before_slews_$(corner).tsv) \
	  --exempt $(TOP_PORTS_EXEMPT) --out $(TOP_PORTS_DIR)/before_ports.tsv \
	  --worst $(TOP_PORTS_DIR)/before_worst.rst --misses $(TOP_PORTS_DIR)/misses.tsv \
	  > $(TOP_PORTS_DIR)/before_ports.log 2>&1; \
	  status=$$?; tail -4 $(TOP_PORTS_DIR)/before_ports.log; test $$status -le 1 -a -s $(TOP_PORTS_DIR)/misses.tsv

top-ports: top-ports-before
	cd $(TOP_PORTS_DIR) && ECO_ROOT=$(TOP_ROOT) ECO_LANE_VIEWS=$(abspath $(LANE_RELEASE)) \
	  ECO_IN_ODB=$(abspath $(TOP_ECO_ODB)) ECO_OUT_ODB=$(abspath $(TOP_PORTS_ODB)) \
	  PORT_MISSES=$(abspath $(TOP_PORTS_DIR))/misses.tsv DONT_USE_CELLS='$(TOP_DONT_USE)' \
	  openroad -exit -no_splash -threads 8 $(TOP_ROOT)/flow/top/port_eco.tcl > $(TOP_PORTS_DIR)/8_ports.log 2>&1; \
	  status=$$?; tail -30 $(TOP_PORTS_DIR)/8_ports.log; test $$status -eq 0

# the flow's merge, from a variant of its own, as for the hold ECO
top-ports-gds: top-ports
	mkdir -p $(TOP_PORTS_RESULTS) $(TOP_WORK)/logs/asap7/fbc_encoder/$(TOP_PORTS_VARIANT)
	cp $(TOP_PORTS_DIR)/8_ports.def $(TOP_PORTS_RESULTS)/6_final.def
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_PORTS_VARIANT) do-gds
	cp $(TOP_PORTS_RESULTS)/6_final.gds $(TOP_PORTS_DIR)/8_ports.gds

# the ECO's ports against its targets, on sign-off's parasitics of the ECO
top-ports-check:
	test -f $(TOP_PORTS_SIGNOFF)/parasitics/SS.spef
	$(foreach corner,SS TT FF,test -f $(TOP_PORTS_SIGNOFF)/parasitics/$(corner).spef;)
	mkdir -p $(TOP_PORTS_DIR)/check
	for corner in SS TT FF; do \
	  HANDOFF_ROOT=$(TOP_ROOT) HANDOFF_CORNER=$$corner HANDOFF_WORK=$(TOP_PORTS_DIR)/check/work_$$corner LANE_RELEASE=$(abspath $(LANE_RELEASE)) \
	  PORTS_ODB=$(abspath $(TOP_PORTS_ODB)) PORTS_SPEF=$(abspath $(TOP_PORTS_SIGNOFF))/parasitics/$$corner.spef \
	  PORTS_OUT=$(TOP_PORTS_DIR)/check/slews_$$corner.tsv \
	  openroad -exit -no_splash -threads 4 $(TOP_ROOT)/scripts/port_slews.tcl > $(TOP_PORTS_DIR)/check/slews_$$corner.log 2>&1 || \
	  { tail -20 $(TOP_PORTS_DIR)/check/slews_$$corner.log; exit 1; }; \
	done
	openroad -python -exit -no_splash $(TOP_ROOT)/scripts/port_wires.py --odb $(TOP_PORTS_ODB) \
	  --slews $(foreach corner,SS TT FF,$(TOP_PORTS_DIR)/check/slews_$(corner).tsv) \
	  --exempt $(TOP_PORTS_EXEMPT) --out $(TOP_PORTS_DIR)/check/ports.tsv \
	  --worst $(TOP_PORTS_DIR)/check/worst.rst --check
