# -----------------------------------------------------------------------------
# reports.mk  layout pictures, size tables, buffer chains
# -----------------------------------------------------------------------------

REPORT_WORK     := $(FLOW_WORK)/project_reports
KLAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
OPENROAD_PYTHON  = openroad -python -no_init -no_splash -exit
PICTURE_LIMIT    = 204800

.PHONY: layout-pictures layout-picture-routed congestion-picture size-report size-report-placed \
        buffer-chains worst-endpoints trace-path liberty-inventory coupling-probe

# =============================================================================
# Pictures
# =============================================================================
# The routed picture is drawn from the GDS written beside the database.
PICTURE_ODB    ?= $(ECO_RESULTS)/6_final.odb
PICTURE_GDS    ?= $(PICTURE_ODB:.odb=.gds)
CONGESTION_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb

layout-pictures: layout-picture-routed congestion-picture

layout-picture-routed:
	mkdir -p $(REPORT_WORK)
	test -s $(PICTURE_GDS)
	$(KLAYOUT_PYTHON) flow/scripts/layout_pictures.py layout --gds $(PICTURE_GDS) \
	  --raw $(REPORT_WORK)/layout.raw.png --out runs/toe_layout.png \
	  --title "toe routed, $(notdir $(patsubst %/,%,$(dir $(PICTURE_GDS))))/$(notdir $(PICTURE_GDS))"
	test $$(stat -c %s runs/toe_layout.png) -lt $(PICTURE_LIMIT)

congestion-picture:
	mkdir -p $(REPORT_WORK)
	$(OPENROAD_PYTHON) flow/scripts/congestion_map.py --odb $(CONGESTION_ODB) \
	  --csv $(REPORT_WORK)/congestion.csv --outline $(REPORT_WORK)/congestion_outline.txt
	$(KLAYOUT_PYTHON) flow/scripts/layout_pictures.py congestion --csv $(REPORT_WORK)/congestion.csv \
	  --outline $(REPORT_WORK)/congestion_outline.txt \
	  --raw $(REPORT_WORK)/congestion.raw.png --out runs/toe_congestion.png \
	  --title "toe tracks taken on Metal2-5, $(notdir $(patsubst %/,%,$(dir $(CONGESTION_ODB))))/$(notdir $(CONGESTION_ODB))"
	test $$(stat -c %s runs/toe_congestion.png) -lt $(PICTURE_LIMIT)

# =============================================================================
# Size by unit and cell class
# =============================================================================
# Each buffer is also dated by the first stage database that holds it.
SIZE_STAGES = synth=$(FLOW_RESULTS)/1_synth.odb floorplan=$(FLOW_RESULTS)/2_floorplan.odb \
              place=$(FLOW_RESULTS)/3_place.odb cts=$(FLOW_RESULTS)/4_cts.odb \
              grt=$(FLOW_RESULTS)/5_1_grt.odb route=$(FLOW_RESULTS)/6_final.odb \
              eco1=$(ECO1_RESULTS)/6_final.odb

size-report:
	mkdir -p $(REPORT_WORK)
	$(OPENROAD_PYTHON) flow/scripts/size_report.py --odb $(ECO_RESULTS)/6_final.odb \
	  --title "final database" --label eco --stages $(SIZE_STAGES) --out $(REPORT_WORK)/size_final.rst

size-report-placed:
	mkdir -p $(REPORT_WORK)
	$(OPENROAD_PYTHON) flow/scripts/size_report.py --odb $(FLOW_RESULTS)/3_place.odb \
	  --title "placed database" --label place --stages $(wordlist 1,2,$(SIZE_STAGES)) \
	  --out $(REPORT_WORK)/size_placed.rst

# =============================================================================
# Buffer chains
# =============================================================================
# Slack at global route before and after the chains are removed, on a copy
# in the session only. The database is not written.
buffer-chains:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/buffer_chain_trial.tcl) RUN_LOG_NAME_STEM=buffer_chains \
	  TRIAL_ODB=$(or $(TRIAL_ODB),5_1_grt.odb) TRIAL_SDC=$(or $(TRIAL_SDC),5_1_grt.sdc)

# =============================================================================
# Ten worst endpoints of the final database
# =============================================================================
# Setup in func at the slow corner and hold in func and shift at the fast
# corner, each in a session with that corner alone and the sign-off command's
# SPEF of it (SIGNOFF_SPEF_DIR, written by `make signoff-run`).
SIGNOFF_SPEF_DIR ?= $(abspath build/signoff/full/parasitics)
ENDPOINTS = $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/scripts/worst_endpoints.tcl) REPORT_ODB=6_final.odb

worst-endpoints:
	mkdir -p $(REPORT_WORK)
	set -o pipefail; $(ENDPOINTS) RUN_LOG_NAME_STEM=endpoints_setup_func CORNERS=slow ENDPOINT_CORNER=slow \
	  ENDPOINT_MODE=func ENDPOINT_CHECK=setup ENDPOINT_SPEF=$(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef \
	  | tee $(REPORT_WORK)/endpoints_setup_func_slow.txt
	set -o pipefail; $(ENDPOINTS) RUN_LOG_NAME_STEM=endpoints_hold_func CORNERS=fast ENDPOINT_CORNER=fast \
	  ENDPOINT_MODE=func ENDPOINT_CHECK=hold ENDPOINT_SPEF=$(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef \
	  | tee $(REPORT_WORK)/endpoints_hold_func_fast.txt
	set -o pipefail; $(ENDPOINTS) RUN_LOG_NAME_STEM=endpoints_hold_shift CORNERS=fast ENDPOINT_CORNER=fast \
	  ENDPOINT_MODE=shift ENDPOINT_CHECK=hold ENDPOINT_SPEF=$(SIGNOFF_SPEF_DIR)/fast_1p32V_m40C.spef \
	  | tee $(REPORT_WORK)/endpoints_hold_shift_fast.txt

# The worst setup paths with their nets, for tracing them to the RTL
TRACE_FROM ?=
trace-path:
	mkdir -p $(REPORT_WORK)
	set -o pipefail; $(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/scripts/trace_path.tcl) REPORT_ODB=6_final.odb \
	  RUN_LOG_NAME_STEM=trace_path CORNERS=slow TRACE_SPEF=$(SIGNOFF_SPEF_DIR)/slow_1p08V_125C.spef \
	  TRACE_FROM='$(TRACE_FROM)' | tee $(REPORT_WORK)/trace_path$(if $(TRACE_FROM),_from).txt

# Liberty files of every reader against the flow's own list
liberty-inventory:
	mkdir -p $(REPORT_WORK)
	$(ORFS) -s print-SLOW_LIB_FILES print-TYP_LIB_FILES print-FAST_LIB_FILES \
	  | sed -n 's/^[A-Z_]*LIB_FILES: //p' | tr ' ' '\n' > $(REPORT_WORK)/flow_libs.txt
	set -o pipefail; $(FLOW_PYTHON) flow/scripts/liberty_inventory.py --build build \
	  --flow-list $(REPORT_WORK)/flow_libs.txt | tee $(REPORT_WORK)/liberty_inventory.txt

# =============================================================================
# Filler coupling
# =============================================================================
# Capacitance of a lone wire beside grounded filler, on the extraction rules
# of the sign-off command (runs/density_fill.rst)
PROBE_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

coupling-probe:
	mkdir -p $(REPORT_WORK)
	set -o pipefail; PROBE_TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef PROBE_RULES=$(PROBE_RULES) \
	  $(OPENROAD_PYTHON) flow/scripts/coupling_probe.py | grep -v "^\[" | tee $(REPORT_WORK)/coupling_probe.txt
