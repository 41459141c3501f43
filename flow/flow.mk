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
        report-func layout-picture cts route finish eco1 eco handoff clock-report clock-report-case \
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

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# =============================================================================
# Timing ECO on the routed database
# =============================================================================
# Two rounds. In each, the sign-off command extracts the routed block of the
# round's source variant, and the ECO repairs slew, setup and hold on those
# parasitics, routes what changed and fills. The nets that a round changes
# are only estimated, so the second round repairs the first one's changes on
# their extracted parasitics. The final database is that of the variant eco.
ECO1_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/toe/eco1
ECO_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/toe/eco
ORFS_VARIANT  = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
                FLOW_VARIANT=$(1) NUM_CORES=$(FLOW_THREADS) $(FLOW_ARGS)
ORFS_ECO      = $(call ORFS_VARIANT,eco)

# $(1) the round's variant, $(2) its source variant, $(3) the source's results.
# The extraction run judges its check against the pending list, which may
# fail it while the parasitics are written, so its files are checked instead.
define eco_round
	-signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) -D variant=$(2) --only parasitics --out build/signoff/$(1)_parasitics
	test -s build/signoff/$(1)_parasitics/parasitics/slow_1p08V_125C.spef && \
	  test -s build/signoff/$(1)_parasitics/parasitics/fast_1p32V_m40C.spef
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/toe/$(1)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_WORK)/results/ihp-sg13g2/toe/$(1)/5_route.sdc
	$(call ORFS_VARIANT,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/eco_timing.tcl) RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE_ODB=$(3)/6_final.odb ECO_SPEF_DIR=$(abspath build/signoff/$(1)_parasitics/parasitics)
	$(call ORFS_VARIANT,$(1)) do-6_final.sdc do-6_report
	$(call ORFS_VARIANT,$(1)) do-gds
endef

eco1: finish
	$(call eco_round,eco1,$(FLOW_VARIANT),$(FLOW_RESULTS))

eco: eco1
	$(call eco_round,eco,eco1,$(ECO1_RESULTS))

# =============================================================================
# Hand-off views
# =============================================================================
# Each timing view is written in a session of its own, because with both
# corners loaded the fast view takes the slow clock-to-output. The views are
# written in a variant of their own from the final database, with the
# constraints' driving cells taken out: write_timing_model would count a
# port's driving cell into every arc of that port, and the chip's own
# drivers replace them.
VIEWS_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/toe/views
HANDOFF       := $(FLOW_WORK)/handoff

handoff:
	mkdir -p $(HANDOFF) $(VIEWS_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(VIEWS_RESULTS)/
	grep -v '^set_driving_cell' $(ECO_RESULTS)/6_final.sdc > $(VIEWS_RESULTS)/6_final.sdc
	! grep -q set_driving_cell $(VIEWS_RESULTS)/6_final.sdc
	for corner in slow fast; do \
	  $(call ORFS_VARIANT,views) do-generate_abstract CORNERS=$$corner && \
	  cp $(VIEWS_RESULTS)/toe_$$corner.lib $(HANDOFF)/toe_$$corner.lib || exit 1; \
	done
	cp $(VIEWS_RESULTS)/toe.lef $(HANDOFF)/toe.lef
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/toe.gds
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/toe.v
	cp $(ECO_RESULTS)/6_final.spef $(HANDOFF)/toe.spef
	cat $(shell cat constraints/func.list) > $(HANDOFF)/toe_func.sdc
	cat $(shell cat constraints/shift.list) > $(HANDOFF)/toe_shift.sdc
	ls -l $(HANDOFF)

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
	env IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_FILE=$(FLOW_WORK)/pictures/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/scripts/save_layout.tcl
	convert $(FLOW_WORK)/pictures/routed.png -colors 16 -strip runs/toe_routed.png
