CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Each takes the default inputs that its script names. LANE_ODB and TOP_ODB,
# SRAM_POWER_TABLE, and LANE_REPORT and TOP_REPORT name others.
SRAM_POWER_TABLE ?= build/signoff/fbc_lane/power/instances.tsv
LANE_REPORT      ?= build/signoff/fbc_lane/report.json
TOP_REPORT       ?= build/signoff/fbc_encoder/report.json

.PHONY: checks check-x check-slvt check-sram-power check-ir checks-negative

checks: check-x check-slvt check-sram-power check-ir

check-x:
	cd $(CHECKS_ROOT) && scripts/xcheck.sh

SLVT_LANE_ODB ?= build/lane/results/asap7/fbc_lane/base/6_final.odb
SLVT_TOP_ODB  ?= build/top/eco/7_eco.odb

check-slvt:
	cd $(CHECKS_ROOT) && LANE_ODB=$(SLVT_LANE_ODB) TOP_ODB=$(SLVT_TOP_ODB) \
	  openroad -exit -no_splash -threads 4 scripts/slvt_share.tcl

check-sram-power:
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/sram_power.py $(SRAM_POWER_TABLE)

check-ir:
	cd $(CHECKS_ROOT) && $(PYTHON) scripts/ir_sum.py --lane $(LANE_REPORT) --top $(TOP_REPORT)

# Every check above and the floorplan, scan and supply checks must fail on an
# input broken on purpose. It reads the placed lane, so it runs after lane-place.
checks-negative:
	cd $(CHECKS_ROOT) && scripts/check_negatives.sh
