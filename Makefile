# -----------------------------------------------------------------------------
# Makefile  build, test and sign-off of the toe block
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/toe.toml
THREADS ?= 8

.PHONY: all test print-test-targets bench coverage mutants model pytest fourstate signoff clean

all: place

# Function
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

coverage:
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

mutants:
	signoff run $(CONFIG) --only mutants --out build/signoff/mutants

pytest:
	python3 -m pytest -q tests/model

# The bad netlist must fail, to show that the check can fail.
fourstate: synth
	bash tests/fourstate/run.sh $(FLOW_RESULTS)/1_2_yosys.v build/fourstate/synth
	! bash tests/fourstate/run.sh tests/cases/fourstate/toe_unreset_output.v build/fourstate/bad > /dev/null
	@echo "FOURSTATE bad netlist rejected as expected"

# Physical flow, restricted library and floorplan checks
include flow/flow.mk

# Scan shift, hold buffers and outline
include tests/scan/scan.mk

# Protocol models (outside CI)
include model/murphi/model.mk

# Continuous integration
TEST_TARGETS := bench coverage mutants pytest place check-cells check-floorplan early fourstate \
                scan-shift scan-shift-case hold-buffers hold-buffers-case outline outline-case

test: $(TEST_TARGETS)

print-test-targets:
	@echo $(TEST_TARGETS)

# Full sign-off
signoff: place
	signoff run $(CONFIG) --out build/signoff/full

clean:
	rm -rf build/*
