# -----------------------------------------------------------------------------
# scan.mk  scan shift, hold buffer share and outline checks
# -----------------------------------------------------------------------------

OWN_CHECKS     := build/ownchecks
OWN_OPENROAD   := openroad -no_init -threads 2 -exit
ODB            ?= build/flow/results/ihp-sg13g2/toe/base/3_place.odb
FLOORPLAN_ODB  ?= $(dir $(ODB))2_floorplan.odb

.PHONY: scan-shift scan-shift-case hold-buffers hold-buffers-case outline outline-case

# =============================================================================
# Scan shift
# =============================================================================
scan-shift:
	env SCAN_ODB=$(ODB) SCAN_NETLIST=$(OWN_CHECKS)/scan/toe.v $(OWN_OPENROAD) tests/scan/write_netlist.tcl
	bash tests/scan/run.sh $(OWN_CHECKS)/scan/toe.v $(OWN_CHECKS)/scan

# A cut chain and a clock gate held off must each fail the simulation.
scan-shift-case:
	env SCAN_ODB=$(ODB) SCAN_NETLIST=$(OWN_CHECKS)/scan_case/toe.v $(OWN_OPENROAD) tests/scan/write_netlist.tcl
	python3 tests/cases/scan/cut_chain.py $(OWN_CHECKS)/scan_case/toe.v $(OWN_CHECKS)/scan_case/cut_chain.v
	bash tests/scan/run.sh $(OWN_CHECKS)/scan_case/cut_chain.v $(OWN_CHECKS)/scan_case/cut_chain \
	  > $(OWN_CHECKS)/scan_case/cut_chain.log 2>&1; \
	  status=$$?; cat $(OWN_CHECKS)/scan_case/cut_chain.log; [ $$status -ne 0 ]
	grep -q "^SCAN chain 3: length not found" $(OWN_CHECKS)/scan_case/cut_chain.log
	python3 tests/cases/scan/gate_off.py $(OWN_CHECKS)/scan_case/toe.v $(OWN_CHECKS)/scan_case/gate_off.v
	bash tests/scan/run.sh $(OWN_CHECKS)/scan_case/gate_off.v $(OWN_CHECKS)/scan_case/gate_off \
	  > $(OWN_CHECKS)/scan_case/gate_off.log 2>&1; \
	  status=$$?; cat $(OWN_CHECKS)/scan_case/gate_off.log; [ $$status -ne 0 ]
	grep -q "^SCAN FAIL: [1-9][0-9]* of 8 chains wrong" $(OWN_CHECKS)/scan_case/gate_off.log
	@echo "SCAN cut chain and held clock gate rejected as expected"

# =============================================================================
# Hold buffers, under 8% of cell area
# =============================================================================
HOLD_LIMIT := 8

hold-buffers:
	env HOLD_ODB=$(ODB) HOLD_LIMIT=$(HOLD_LIMIT) $(OWN_OPENROAD) flow/scripts/report_hold_buffers.tcl

# Buffers renamed as hold buffers up to exactly the limit must fail.
hold-buffers-case:
	env CASE_ODB_IN=$(ODB) CASE_ODB_OUT=$(OWN_CHECKS)/cases/hold_renamed.odb CASE_SHARE=$(HOLD_LIMIT) \
	  $(OWN_OPENROAD) tests/cases/ownchecks/hold_renamed.tcl
	env HOLD_ODB=$(OWN_CHECKS)/cases/hold_renamed.odb HOLD_LIMIT=$(HOLD_LIMIT) \
	  $(OWN_OPENROAD) flow/scripts/report_hold_buffers.tcl > $(OWN_CHECKS)/cases/hold_renamed.log 2>&1; \
	  status=$$?; cat $(OWN_CHECKS)/cases/hold_renamed.log; [ $$status -ne 0 ]
	grep -q "^HOLD BUFFERS FAIL: [0-9.]*% of cell area" $(OWN_CHECKS)/cases/hold_renamed.log
	@echo "HOLD BUFFERS renamed buffers rejected as expected"

# =============================================================================
# Outline 3:2 within 1%, floorplan utilization 52% within 2 points
# =============================================================================
OUTLINE_SETTINGS := OUTLINE_ASPECT=1.5 OUTLINE_ASPECT_TOLERANCE=1 \
                    OUTLINE_UTILIZATION=52 OUTLINE_UTILIZATION_TOLERANCE=2

outline:
	env OUTLINE_ODB=$(ODB) OUTLINE_FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(OUTLINE_SETTINGS) \
	  $(OWN_OPENROAD) flow/scripts/report_outline.tcl

# A core cut to a square must miss both the outline and the utilization.
outline-case:
	env CASE_ODB_IN=$(ODB) CASE_ODB_OUT=$(OWN_CHECKS)/cases/outline_place.odb \
	  $(OWN_OPENROAD) tests/cases/ownchecks/outline_square.tcl
	env CASE_ODB_IN=$(FLOORPLAN_ODB) CASE_ODB_OUT=$(OWN_CHECKS)/cases/outline_floorplan.odb \
	  $(OWN_OPENROAD) tests/cases/ownchecks/outline_square.tcl
	env OUTLINE_ODB=$(OWN_CHECKS)/cases/outline_place.odb \
	  OUTLINE_FLOORPLAN_ODB=$(OWN_CHECKS)/cases/outline_floorplan.odb $(OUTLINE_SETTINGS) \
	  $(OWN_OPENROAD) flow/scripts/report_outline.tcl > $(OWN_CHECKS)/cases/outline_square.log 2>&1; \
	  status=$$?; cat $(OWN_CHECKS)/cases/outline_square.log; [ $$status -ne 0 ]
	grep -q "^OUTLINE miss: width to height" $(OWN_CHECKS)/cases/outline_square.log
	grep -q "^OUTLINE miss: floorplan utilization" $(OWN_CHECKS)/cases/outline_square.log
	@echo "OUTLINE square core rejected as expected"
