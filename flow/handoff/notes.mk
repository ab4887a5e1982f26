NOTES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# release inputs of the integration notes' tables
HANDOFF_DIR        ?= build/handoff
NOTES_TOP_ODB      ?= build/top/eco/7_eco.odb
NOTES_TOP_SIGNOFF  ?= $(TOP_SIGNOFF_DIR)
NOTES_LANE_SIGNOFF ?= build/signoff/fbc_lane
NOTES_TOP_CHAINS   ?= build/top/reports/asap7/fbc_encoder/base/scan_chains.rpt
NOTES_LANE_CHAINS  ?= build/lane_release/scan_chains.rpt
NOTES_BUMPS        ?= signoff/fbc_encoder.bumps.toml
NOTES_OLD_PINS     ?= doc/generated/pins_release_1_1.rst
NOTES_DOC          ?= $(HANDOFF_DIR)/doc
PYTHON             ?= python3

# The tables name the runs they come from, so both must be given, for
# example NOTES_TOP_RUN=015 NOTES_LANE_RUN=014.
NOTES_TOP_RUN  ?=
NOTES_LANE_RUN ?=

# reset to output delays, which the timing model leaves out; each reset
# gates outputs through the clear of its synchronizer
NOTES_RESETS_GATED      ?= rst_n presetn
NOTES_RESETS_REGISTERED ?=
NOTES_RESET_WORK        ?= $(HANDOFF_DIR)/work/resets

.PHONY: handoff-notes handoff-notes-check

# the notes with their tables regenerated from the release databases
handoff-notes:
	@test -n "$(NOTES_TOP_RUN)" -a -n "$(NOTES_LANE_RUN)" || \
	  { echo "FAIL handoff-notes: set NOTES_TOP_RUN and NOTES_LANE_RUN to the runs of the release"; exit 1; }
	cd $(NOTES_ROOT) && mkdir -p $(NOTES_DOC)/generated
	cd $(NOTES_ROOT) && TOP_ODB=$(NOTES_TOP_ODB) TOP_RUN=$(NOTES_TOP_RUN) \
	  PINS_RST=$(NOTES_DOC)/generated/pins.rst OUTLINE_RST=$(NOTES_DOC)/generated/outline.rst \
	  openroad -exit -no_splash -threads 4 scripts/pin_table.tcl
	cd $(NOTES_ROOT) && $(PYTHON) scripts/moved_pins.py $(NOTES_OLD_PINS) $(NOTES_DOC)/generated/pins.rst \
	  --out $(NOTES_DOC)/generated/moved_pins.rst
	cd $(NOTES_ROOT) && TOP_ODB=$(NOTES_TOP_ODB) TOP_RUN=$(NOTES_TOP_RUN) SPARES_RST=$(NOTES_DOC)/generated/spares.rst \
	  openroad -exit -no_splash -threads 4 scripts/spare_table.tcl
	cd $(NOTES_ROOT) && TOP_SIGNOFF=$(NOTES_TOP_SIGNOFF) LANE_SIGNOFF=$(NOTES_LANE_SIGNOFF) \
	  TOP_CHAINS=$(NOTES_TOP_CHAINS) LANE_CHAINS=$(NOTES_LANE_CHAINS) BUMPS=$(NOTES_BUMPS) \
	  TOP_RUN=$(NOTES_TOP_RUN) LANE_RUN=$(NOTES_LANE_RUN) NOTES_DIR=$(NOTES_DOC)/generated \
	  $(PYTHON) scripts/integration_figures.py
	cd $(NOTES_ROOT) && mkdir -p $(NOTES_RESET_WORK)
	$(foreach corner,SS TT FF,\
	  cd $(NOTES_ROOT) && HANDOFF_ROOT=$(NOTES_ROOT) HANDOFF_WORK=$(NOTES_RESET_WORK) LANE_RELEASE=$(HANDOFF_LANE) \
	    TOP_ODB=$(NOTES_TOP_ODB) TOP_SPEF=$(HANDOFF_TOP_SPEF_$(corner)) TOP_SDC=$(HANDOFF_TOP_SDC) HANDOFF_CORNER=$(corner) \
	    RESETS_GATED='$(NOTES_RESETS_GATED)' RESETS_REGISTERED='$(NOTES_RESETS_REGISTERED)' \
	    RESET_TABLE=$(NOTES_RESET_WORK)/resets_$(corner).tsv \
	    openroad -exit -no_splash -threads 4 flow/handoff/reset_outputs.tcl > $(NOTES_RESET_WORK)/resets_$(corner).log 2>&1 || \
	    { tail -20 $(NOTES_RESET_WORK)/resets_$(corner).log; exit 1; };)
	cd $(NOTES_ROOT) && $(PYTHON) flow/handoff/reset_table.py --run $(NOTES_TOP_RUN) \
	  $(foreach reset,$(NOTES_RESETS_GATED),--gated $(reset)) $(foreach reset,$(NOTES_RESETS_REGISTERED),--registered $(reset)) \
	  --out $(NOTES_DOC)/generated/reset_outputs.rst \
	  $(foreach corner,SS TT FF,$(corner):$(NOTES_RESET_WORK)/resets_$(corner).tsv)
	cd $(NOTES_ROOT) && cp doc/integration.rst $(NOTES_DOC)/

# the committed tables must be those of the release
handoff-notes-check: handoff-notes
	cd $(NOTES_ROOT) && scripts/check_notes.sh doc/generated $(NOTES_DOC)/generated
