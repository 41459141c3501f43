# -----------------------------------------------------------------------------
# Makefile  build, test and sign-off of the toe block
# -----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/toe.toml
THREADS ?= 8

.PHONY: all test print-test-targets bench coverage mutants model pytest fourstate clean

all: place

# Function
# The sign-off configuration names the restricted Liberty views, so they are
# cut first.
bench: lib
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench

coverage: lib
	signoff run $(CONFIG) --only coverage --out build/signoff/coverage

mutants: lib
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
include flow/reports.mk

# Scan shift, hold buffers and outline
include tests/scan/scan.mk

# APB reset against clk edges
include tests/apb_reset/apb_reset.mk

# Protocol models (outside CI)
include model/murphi/model.mk

# Continuous integration
TEST_TARGETS := bench apb-reset coverage mutants pytest place check-cells check-floorplan early fourstate \
                scan-shift scan-shift-case hold-buffers hold-buffers-case outline outline-case \
                density-run-case fill-timing-case

test: $(TEST_TARGETS)

print-test-targets:
	@echo $(TEST_TARGETS)

# Full sign-off
# The command runs every check on the routed block. The hand-off views are
# written after it, from its extracted parasitics, and the own checks then
# run on the final database, its netlist and the views. Each records its exit
# status, so that every check runs, and the summary fails if any missed.
FINAL_ODB    = $(ECO_RESULTS)/6_final.odb
FINAL_CHECKS = final-cells final-hold-buffers final-outline final-clock final-scan final-fourstate \
               final-lef final-abstract final-fill-timing

.PHONY: signoff handoff-views signoff-run signoff-fill density-run-case after-run final-checks $(FINAL_CHECKS)

define own_check
	mkdir -p build/signoff
	set -o pipefail; ( $(1) ) 2>&1 | tee build/signoff/$@.log; echo $$? > build/signoff/$@.status
endef

# The density run goes beside the views and own checks, which need only the
# main run's extraction.
signoff: eco
	$(MAKE) --no-print-directory signoff-run
	$(MAKE) --no-print-directory -j 2 signoff-fill after-run
	bash flow/scripts/signoff_summary.sh build/signoff signoff-run signoff-fill handoff-views $(FINAL_CHECKS)

after-run:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory final-checks

handoff-views:
	$(call own_check,$(MAKE) --no-print-directory handoff)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a
# release run whose figures are then committed.
SIGNOFF_FLAGS ?=

signoff-run:
	$(call own_check,signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full)

# The kit's density deck runs on the same GDS in a configuration of its own.
# Its verdict is not the block's: every rule must pass but those under a
# 'tool:' row of signoff/pending.
DENSITY_CONFIG := signoff/toe_fill.toml

signoff-fill:
	$(call own_check,signoff run $(DENSITY_CONFIG) -j $(THREADS) --only drc --out build/signoff/fill; \
	  python3 flow/scripts/density_run.py build/signoff/fill/report.json)

# The drc items of the density run on the GDS without its added filler
# (signoff run signoff/toe_fill.toml --only drc, release 1.1 layout), where
# Metal2 to Metal5 miss the kit's minimum, must fail the judgement.
density-run-case:
	! python3 flow/scripts/density_run.py tests/cases/density/unfilled_report.json
	@echo "DENSITY RUN unfilled GDS rejected as expected"

final-checks: $(FINAL_CHECKS)

# Every stage of the base variant, then each ECO round, the last of which
# holds the final database
final-cells:
	$(call own_check,$(FLOW_PYTHON) flow/scripts/count_excluded.py --results $(FLOW_RESULTS) \
	  --rounds eco1=$(ECO1_RESULTS) eco=$(ECO_RESULTS))

final-hold-buffers:
	$(call own_check,$(MAKE) --no-print-directory hold-buffers ODB=$(FINAL_ODB))

final-outline:
	$(call own_check,$(MAKE) --no-print-directory outline ODB=$(FINAL_ODB) FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb)

# Both corners run, each on its own extraction, and either may fail the check
FINAL_SPEF = $(abspath build/signoff/full/parasitics)
FINAL_CLOCK = $(MAKE) --no-print-directory clock-report FLOW_VARIANT=eco REPORT_ODB=6_final.odb CLOCK_PARASITICS=spef

final-clock:
	$(call own_check,$(FINAL_CLOCK) CLOCK_CORNER=slow CLOCK_SPEF=$(FINAL_SPEF)/slow_1p08V_125C.spef; slow=$$?; \
	  $(FINAL_CLOCK) CLOCK_CORNER=fast CLOCK_SPEF=$(FINAL_SPEF)/fast_1p32V_m40C.spef && test $$slow -eq 0)

final-scan:
	$(call own_check,$(MAKE) --no-print-directory scan-shift ODB=$(FINAL_ODB))

final-fourstate:
	$(call own_check,bash tests/fourstate/run.sh $(ECO_RESULTS)/6_final.v build/fourstate/final)

final-lef:
	$(call own_check,$(MAKE) --no-print-directory handoff-lef-check)

final-abstract:
	$(call own_check,$(MAKE) --no-print-directory handoff-abstract-check)

final-fill-timing:
	$(call own_check,$(MAKE) --no-print-directory fill-timing)

clean:
	rm -rf build/*
