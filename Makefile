SHELL        := /bin/bash
PYTHON       ?= python3
STREAMS      ?= 12
SIGNOFF      ?= signoff

export TMPDIR := /tmp

.PHONY: all vectors model-check bench lane-port-bench ci ci-function ci-flow clean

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

# the lane's bench at its own ports, fbc_lane_tb: an extra bench of the lane's
# configuration, which sign-off runs in coverage and mutants only. It fails
# on the first run that fails, and prints that run's first BENCH FAIL line.
lane-port-bench:
	$(SIGNOFF) run signoff/fbc_lane.toml --only design,coverage --out build/signoff/lane_port_bench

-include flow/common/*.mk
-include flow/lane/lane.mk
-include flow/lane/views.mk
-include flow/top/top.mk
-include flow/top/eco.mk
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
	$(SIGNOFF) run signoff/fbc_lane.toml --only lock,design,bench,coverage,faults --out build/signoff/ci_lane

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
PROJECT_CHECKS  = top-check top-bumps-check top-ports-check check-slvt check-sram-power check-ir scan-shift-top flat-timing

.PHONY: signoff signoff-build top-signoff
signoff-build:
	$(MAKE) lane-final
	$(MAKE) lane-release LANE_VIEW_SOURCE=6_final
	$(MAKE) top-eco-gds

top-signoff:
	$(SIGNOFF) run $(TOP_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD)

# A check that fails under a row of its own name in signoff/pending is open,
# and one that passes there is a failure, since its row must go.
define run_checks
for check in $(1); do \
  if $(MAKE) $$check; then \
    if grep -q "^$$check[[:space:]]" signoff/pending; then failed="$$failed $$check(passes-under-pending)"; fi; \
  elif grep -q "^$$check[[:space:]]" signoff/pending; then open="$$open $$check"; \
  else failed="$$failed $$check"; fi; \
done
endef

# The lane's sign-off and its own checks run beside the top's build, on
# four threads against the top flow's four to eight, and end before the
# top's sign-off reads the lane's verdict.
signoff:
	$(MAKE) lane-final
	$(MAKE) lane-release LANE_VIEW_SOURCE=6_final
	@mkdir -p build/signoff; rm -f build/signoff/lane_failed.txt build/signoff/lane_open.txt; \
	( failed=""; open=""; \
	  $(SIGNOFF) run signoff/fbc_lane.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) || failed="$$failed fbc_lane"; \
	  $(call run_checks,$(LANE_CHECKS)); \
	  echo "$$failed" > build/signoff/lane_failed.txt; echo "$$open" > build/signoff/lane_open.txt ) \
	  > build/signoff/lane.log 2>&1 & lane_job=$$!; \
	$(MAKE) top-eco-gds; build_status=$$?; \
	wait $$lane_job; cat build/signoff/lane.log; \
	failed="$$(cat build/signoff/lane_failed.txt 2>/dev/null || echo ' lane-job')"; \
	open="$$(cat build/signoff/lane_open.txt 2>/dev/null)"; \
	if [ $$build_status -ne 0 ]; then echo "signoff: the top's build failed"; exit 1; fi; \
	$(MAKE) top-signoff || failed="$$failed fbc_encoder"; \
	$(call run_checks,$(PROJECT_CHECKS)); \
	if [ -n "$$open" ]; then echo "signoff: open under signoff/pending:$$open"; fi; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed$${open:+, except those open under signoff/pending}"

clean:
	rm -rf build/*
