SHELL        := /bin/bash
PYTHON       ?= python3
STREAMS      ?= 12
SIGNOFF      ?= signoff

export TMPDIR := /tmp

.PHONY: all vectors model-check bench ci ci-function ci-flow clean

all: ci

# reference model and vectors
vectors:
	$(PYTHON) model/gen_vectors.py --out tests/cases --streams $(STREAMS)

model-check:
	$(PYTHON) model/fbc_model.py check

# testbench on the RTL, both levels
bench:
	$(SIGNOFF) run signoff/fbc_lane.toml --only lock,design,bench --out build/signoff/bench_lane
	$(SIGNOFF) run signoff/fbc_encoder.toml --only lock,design,bench --out build/signoff/bench_top

-include flow/common/*.mk
-include flow/lane/lane.mk
-include flow/lane/views.mk
-include flow/top/top.mk
-include flow/top/eco.mk
-include flow/top/bumps.mk
-include flow/top/ports.mk
-include flow/handoff/*.mk

# continuous integration: the function checks and the flow side by side
# The flow runs the ORFS makefile, which is not safe under a job server, so
# the two halves run as separate make processes.
ci:
	@mkdir -p build
	$(MAKE) ci-function > build/ci-function.log 2>&1 & function_pid=$$!; \
	$(MAKE) ci-flow; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat build/ci-function.log; \
	echo "ci: flow exit $$flow_status, function exit $$function_status"; \
	test $$flow_status -eq 0 && test $$function_status -eq 0

ci-function:
	$(PYTHON) model/fbc_model.py check
	$(MAKE) check-x
	$(SIGNOFF) run signoff/fbc_encoder.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
	$(SIGNOFF) run signoff/fbc_lane.toml --only lock,design,bench,coverage --out build/signoff/ci_lane

ci-flow:
	$(MAKE) lane-place
	$(MAKE) lane-check
	$(MAKE) checks-negative
	$(MAKE) scan-shift-selftest LANE_NETLIST=build/lane/results/asap7/fbc_lane/base/3_place.odb \
	  LANE_CHAINS_REPORT=build/lane/reports/asap7/fbc_lane/base/scan_chains.rpt
	CHECK_ODB=build/lane/results/asap7/fbc_lane/base/3_place.odb openroad -exit -no_splash scripts/check_supply.tcl
	$(SIGNOFF) run signoff/fbc_lane.toml --early build/lane/results/asap7/fbc_lane/base/3_place.odb --out build/signoff/ci_lane_early
	$(MAKE) lane-release
	$(MAKE) top-synth
	$(SIGNOFF) run signoff/fbc_encoder.toml --early build/top/results/asap7/fbc_encoder/base/1_2_yosys.v --out build/signoff/ci_top_early

# Both levels from a clean checkout to GDS, then sign-off and the project's
# own scripts. Every step runs, and the target fails if any of them failed.
# SIGNOFF_RECORD=--record writes the figures to runs/signoff.csv.
SIGNOFF_RECORD ?=
SIGNOFF_CORES  ?= 4
LANE_CHECKS     = lane-check check-x scan-shift-lane
PROJECT_CHECKS  = top-check top-bumps-check check-slvt check-sram-power check-ir scan-shift-top flat-timing

PORTS_CHECKS    = top-ports-check top-bumps-ports-check check-slvt-ports check-ir-ports scan-shift-top-ports flat-timing-ports

.PHONY: signoff signoff-build check-slvt-ports check-ir-ports scan-shift-top-ports flat-timing-ports
signoff-build:
	$(MAKE) lane-final
	$(MAKE) lane-release LANE_VIEW_SOURCE=6_final
	$(MAKE) top-eco-gds
	$(MAKE) top-ports-gds

# release 1.1's checks, on the ports ECO's database and its sign-off
check-slvt-ports:
	$(MAKE) check-slvt SLVT_TOP_ODB=build/top/ports/8_ports.odb
check-ir-ports:
	$(MAKE) check-ir TOP_REPORT=$(TOP_PORTS_SIGNOFF)/report.json
scan-shift-top-ports:
	$(MAKE) scan-shift-top TOP_NETLIST=build/top/ports/8_ports.v SCAN_WORK=build/scan_shift_ports
flat-timing-ports:
	$(MAKE) flat-timing TOP_NETLIST=build/top/ports/8_ports.v TOP_SPEF=$(TOP_PORTS_SIGNOFF)/parasitics/SS.spef \
	  FLAT_DIR=build/flat_timing_ports

# The lane's sign-off and its own checks run beside the top's build, on
# four threads against the top flow's four to eight, and end before the
# top's sign-off reads the lane's verdict. The top is judged with the
# [frozen] table only when the hold ECO changed it. Release 1.0's top
# sign-off and checks then run beside the ports ECO, whose sign-off and
# checks come last. A project check that fails under a row of its own name
# in signoff/pending is reported open.
signoff:
	$(MAKE) lane-final
	$(MAKE) lane-release LANE_VIEW_SOURCE=6_final
	@mkdir -p build/signoff; rm -f build/signoff/lane_failed.txt build/signoff/top_failed.txt; \
	( failed=""; \
	  $(SIGNOFF) run signoff/fbc_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || failed="$$failed fbc_lane"; \
	  for check in $(LANE_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	  echo "$$failed" > build/signoff/lane_failed.txt ) > build/signoff/lane.log 2>&1 & lane_job=$$!; \
	$(MAKE) top-eco-gds; build_status=$$?; \
	wait $$lane_job; cat build/signoff/lane.log; \
	failed="$$(cat build/signoff/lane_failed.txt 2>/dev/null || echo ' lane-job')"; \
	if [ $$build_status -ne 0 ]; then echo "signoff: the top's build failed"; exit 1; fi; \
	top_config=signoff/fbc_encoder_eco.toml; \
	if grep -q '^repair  *none' $(TOP_ECO_DIR)/7_eco.rpt; then top_config=signoff/fbc_encoder.toml; fi; \
	( top_failed=""; \
	  $(SIGNOFF) run $$top_config -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || top_failed="$$top_failed fbc_encoder"; \
	  for check in $(PROJECT_CHECKS); do $(MAKE) $$check || top_failed="$$top_failed $$check"; done; \
	  echo "$$top_failed" > build/signoff/top_failed.txt ) > build/signoff/top.log 2>&1 & top_job=$$!; \
	$(MAKE) top-ports-gds TOP_PORTS_AFTER_ECO=1; ports_status=$$?; \
	wait $$top_job; cat build/signoff/top.log; \
	failed="$$failed$$(cat build/signoff/top_failed.txt 2>/dev/null || echo ' top-job')"; \
	if [ $$ports_status -ne 0 ]; then echo "signoff: the ports ECO failed"; exit 1; fi; \
	$(SIGNOFF) run signoff/fbc_encoder_ports.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || failed="$$failed fbc_encoder-ports"; \
	open=""; \
	for check in $(PORTS_CHECKS); do \
	  if ! $(MAKE) $$check; then \
	    if grep -q "^$$check[[:space:]]" signoff/pending; then open="$$open $$check"; else failed="$$failed $$check"; fi; \
	  elif grep -q "^$$check[[:space:]]" signoff/pending; then failed="$$failed $$check(passes-under-pending)"; fi; \
	done; \
	if [ -n "$$open" ]; then echo "signoff: open under signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed$${open:+, except those open under signoff/pending}"

clean:
	rm -rf build/*
