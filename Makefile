SHELL        := /bin/bash
PYTHON       ?= python3
STREAMS      ?= 16
SIGNOFF      ?= signoff

export TMPDIR := /tmp

.PHONY: all vectors model-check bench ci signoff clean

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
-include flow/top/top.mk

clean:
	rm -rf build/*
