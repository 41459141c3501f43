# -----------------------------------------------------------------------------
# flow.mk  restricted library, stages of the flow, checks
# -----------------------------------------------------------------------------

FLOW_CONFIG    := $(abspath flow/config.mk)
FLOW_WORK      := $(abspath build/flow)
FLOW_VARIANT   ?= base
FLOW_RESULTS   := $(FLOW_WORK)/results/ihp-sg13g2/toe/$(FLOW_VARIANT)
FLOW_SDC       := $(FLOW_WORK)/constraints/toe_flow.sdc
FLOW_THREADS   ?= $(or $(THREADS),8)
FLOW_PYTHON    ?= python3
SIGNOFF_CONFIG ?= signoff/toe.toml
ORFS            = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                  FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(FLOW_THREADS) $(FLOW_ARGS)

.PHONY: lib flow-sdc synth floorplan place check-cells check-floorplan early \
        report-func layout-picture cts route finish clock-report clock-report-case \
        routed-picture

# =============================================================================
# Restricted library
# =============================================================================
lib: build/lib/excluded.txt

build/lib/excluded.txt: flow/scripts/restrict_library.py
	$(FLOW_PYTHON) flow/scripts/restrict_library.py --out build/lib

# =============================================================================
# Flow constraints, the files of constraints/flow.list in order
# =============================================================================
flow-sdc: $(FLOW_SDC)

$(FLOW_SDC): constraints/flow.list $(shell cat constraints/flow.list 2>/dev/null)
	mkdir -p $(dir $@)
	cat $(shell cat constraints/flow.list) > $@

# =============================================================================
# Stages
# =============================================================================
synth: lib flow-sdc
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Later stages start from the results already in the variant's folder, so a
# variant can begin from a copy of another's placed database.
cts: | $(FLOW_RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts

route: | $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

finish: | $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

# =============================================================================
# Checks
# =============================================================================
check-cells: lib
	$(FLOW_PYTHON) flow/scripts/count_excluded.py --results $(FLOW_RESULTS) \
	  --stages $(or $(CHECK_STAGES),synthesis floorplan placement)

check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan \
	  FLOORPLAN_ODB=$(FLOW_RESULTS)/2_floorplan.odb PLACED_ODB=$(FLOW_RESULTS)/3_place.odb

early:
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb

# =============================================================================
# Reports
# =============================================================================
report-func:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/report_func.tcl) RUN_LOG_NAME_STEM=report_$(or $(REPORT_MODE),func) \
	  REPORT_ODB=$(or $(REPORT_ODB),3_place.odb) REPORT_MODE=$(or $(REPORT_MODE),func)

layout-picture:
	mkdir -p $(FLOW_WORK)/pictures
	env IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_FILE=$(FLOW_WORK)/pictures/placed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/scripts/save_layout.tcl
	convert $(FLOW_WORK)/pictures/placed.png -colors 16 -strip runs/toe_placed.png

CLOCK_REPORT = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/clock_report.tcl) \
               REPORT_ODB=$(or $(REPORT_ODB),4_cts.odb) CLOCK_PARASITICS=$(or $(CLOCK_PARASITICS),placement)

clock-report:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_$(basename $(notdir $(or $(REPORT_ODB),4_cts.odb)))

# A source latency past the limit must fail the report, to show that it can.
clock-report-case:
	! $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_case \
	  CLOCK_EXTRA_SDC=$(abspath tests/cases/clock_report/late_source.sdc)
	@echo "CLOCK REPORT late source latency rejected as expected"

routed-picture:
	mkdir -p $(FLOW_WORK)/pictures
	env IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE_FILE=$(FLOW_WORK)/pictures/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/scripts/save_layout.tcl
	convert $(FLOW_WORK)/pictures/routed.png -colors 16 -strip runs/toe_routed.png
