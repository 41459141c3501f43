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
        report-func layout-picture cts route finish eco1 eco density-fill fill-bound fill-timing fill-timing-case handoff clock-report clock-stats clock-report-case \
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
# Clock gates cloned on the placed database
# =============================================================================
# The base placement is copied into a variant of its own, where every clock
# gate is split into clones of at most CLONE_GROUP_SIZE sinks within
# CLONE_GROUP_SPAN um (box width plus height), so that do-cts can then run
# there.
CLONE_VARIANT    ?= clone
CLONE_RESULTS     = $(FLOW_WORK)/results/ihp-sg13g2/toe/$(CLONE_VARIANT)
CLONE_GROUP_SIZE ?= 8
CLONE_GROUP_SPAN ?= 150

.PHONY: clone-gates

clone-gates:
	mkdir -p $(CLONE_RESULTS)
	cp $(FLOW_RESULTS)/3_place.odb $(CLONE_RESULTS)/3_place_uncloned.odb
	cp $(FLOW_RESULTS)/3_place.sdc $(CLONE_RESULTS)/3_place.sdc
	$(call ORFS_VARIANT,$(CLONE_VARIANT)) run RUN_SCRIPT=$(abspath flow/scripts/clone_clock_gates.tcl) \
	  RUN_LOG_NAME_STEM=3_6_clone_gates CLONE_SOURCE_ODB=3_place_uncloned.odb \
	  CLONE_GROUP_SIZE=$(CLONE_GROUP_SIZE) CLONE_GROUP_SPAN=$(CLONE_GROUP_SPAN) CLONE_GATE_CELLS=sg13g2_slgcp_1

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

# $(1) the round's variant, $(2) its source variant, $(3) the source's results,
# $(4) 1 in the last round, which adds the metal density fill, $(5) the
# variant whose extraction the round repairs on, if not the source.
# The extraction run judges its check against the pending list, which may
# fail it while the parasitics are written, so its files are checked instead.
define eco_round
	-signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) -D variant=$(or $(5),$(2)) --only parasitics \
	  --out build/signoff/$(1)_parasitics
	test -s build/signoff/$(1)_parasitics/parasitics/slow_1p08V_125C.spef && \
	  test -s build/signoff/$(1)_parasitics/parasitics/fast_1p32V_m40C.spef
	mkdir -p $(FLOW_WORK)/results/ihp-sg13g2/toe/$(1)
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_WORK)/results/ihp-sg13g2/toe/$(1)/5_route.sdc
	$(call ORFS_VARIANT,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/eco_timing.tcl) RUN_LOG_NAME_STEM=7_eco \
	  ECO_SOURCE_ODB=$(3)/6_final.odb ECO_SPEF_DIR=$(abspath build/signoff/$(1)_parasitics/parasitics) \
	  ECO_DENSITY_FILL=$(or $(4),0)
	$(call ORFS_VARIANT,$(1)) do-6_final.sdc do-6_report
	$(call ORFS_VARIANT,$(1)) do-gds
endef

eco1: finish
	$(call eco_round,eco1,$(FLOW_VARIANT),$(FLOW_RESULTS))

# The second round repairs on the filler bound of the first round's layout,
# so that setup holds with the filler as grounded metal. Paths of weak hold
# buffers on long nets lose up to 0.2 ns to that bound even when every net
# is kept clear, more than the plain repair's margin leaves.
eco: eco1
	$(MAKE) --no-print-directory density-fill fill-bound FILL_OF=eco1
	$(call eco_round,eco,eco1,$(ECO1_RESULTS),1,eco1-fill)
	$(MAKE) --no-print-directory density-fill

# =============================================================================
# Density fill of the final GDS
# =============================================================================
# The database holds only TopMetal1 fill, so Activ and Metal1 to Metal5
# filler is added to the streamed GDS alone (runs/density_fill.rst). It reads
# the GDS that do-gds merged and writes 6_final.gds over its copy, so that a
# second run starts from the same file. The filler keeps away from the clock
# wires and from every net whose driver has setup slack within
# FILL_CRITICAL_SLACK, found on the sign-off command's extraction of the final
# database. That extraction never sees the filler itself (fill-timing).
FILL_OF             ?= eco
FILL_OF_RESULTS      = $(FLOW_WORK)/results/ihp-sg13g2/toe/$(FILL_OF)
DENSITY_REPORT       = $(FLOW_WORK)/reports/ihp-sg13g2/toe/$(FILL_OF)/density_fill.rpt
FILL_CRITICAL_SLACK  = 0.5
FILL_PARASITICS      = build/signoff/$(FILL_OF)_fill_parasitics

density-fill:
	mkdir -p $(dir $(DENSITY_REPORT))
	-signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) -D variant=$(FILL_OF) --only parasitics --out $(FILL_PARASITICS)
	test -s $(FILL_PARASITICS)/parasitics/slow_1p08V_125C.spef
	$(call ORFS_VARIANT,$(FILL_OF)) run RUN_SCRIPT=$(abspath flow/scripts/critical_nets.tcl) RUN_LOG_NAME_STEM=critical_nets \
	  REPORT_ODB=6_final.odb CORNERS=slow CRITICAL_SLACK=$(FILL_CRITICAL_SLACK) \
	  CRITICAL_SPEF=$(abspath $(FILL_PARASITICS))/parasitics/slow_1p08V_125C.spef \
	  CRITICAL_OUT=$(FILL_OF_RESULTS)/critical_nets.txt
	KEEPOUT_ODB=$(FILL_OF_RESULTS)/6_final.odb KEEPOUT_NETS=$(FILL_OF_RESULTS)/critical_nets.txt \
	  KEEPOUT_OUT=$(FILL_OF_RESULTS)/keepout_shapes.txt openroad -python -no_init -no_splash -exit flow/scripts/keepout_shapes.py
	$(KLAYOUT_PYTHON) flow/scripts/density_fill.py --gds $(FILL_OF_RESULTS)/6_1_merged.gds \
	  --out $(FILL_OF_RESULTS)/6_final.gds --keepout-shapes $(FILL_OF_RESULTS)/keepout_shapes.txt \
	  --jobs $(FLOW_THREADS) --report $(DENSITY_REPORT)

# =============================================================================
# Timing of the filled layout
# =============================================================================
# The extractor reads no fill shape, so a copy of the final database takes
# every filler rectangle of the GDS as a VSS stripe, and the sign-off
# command's extraction and timing run on that copy. Grounded filler bounds
# the floating filler's coupling from above. The clock report reads both
# extractions at every corner.
FILL_VARIANT  = eco-fill
FILL_SIGNOFF  = build/signoff/fill_timing
PLAIN_SIGNOFF = build/signoff/full
FILL_CLOCK    = $(CLOCK_REPORT) FLOW_VARIANT=eco REPORT_ODB=6_final.odb CLOCK_PARASITICS=spef
FILL_SPEF     = slow=slow_1p08V_125C typ=typ_1p20V_25C fast=fast_1p32V_m40C

# Copy of a variant's database with its GDS filler as VSS stripes
FILL_BOUND_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/toe/$(FILL_OF)-fill

fill-bound:
	mkdir -p $(FILL_BOUND_RESULTS)
	$(KLAYOUT_PYTHON) flow/scripts/fill_shapes.py --gds $(FILL_OF_RESULTS)/6_final.gds \
	  --out $(FILL_BOUND_RESULTS)/fill_shapes.txt
	GROUND_FILL_ODB=$(FILL_OF_RESULTS)/6_final.odb GROUND_FILL_SHAPES=$(FILL_BOUND_RESULTS)/fill_shapes.txt \
	  GROUND_FILL_OUT=$(FILL_BOUND_RESULTS)/6_final.odb openroad -python -no_init -no_splash -exit flow/scripts/ground_fill.py
	ln -sf $(FILL_OF_RESULTS)/6_final.gds $(FILL_BOUND_RESULTS)/6_final.gds

fill-timing:
	test -s $(PLAIN_SIGNOFF)/report.json
	mkdir -p $(REPORT_WORK)
	$(MAKE) --no-print-directory fill-bound FILL_OF=eco
	-signoff run $(SIGNOFF_CONFIG) -j $(FLOW_THREADS) -D variant=$(FILL_VARIANT) --only parasitics,slack,clocks \
	  --out $(FILL_SIGNOFF)
	for pair in $(FILL_SPEF); do corner=$${pair%%=*}; name=$${pair#*=}; \
	  $(FILL_CLOCK) CLOCK_CORNER=$$corner CORNERS=$$corner CLOCK_SPEF=$(abspath $(PLAIN_SIGNOFF))/parasitics/$$name.spef \
	    RUN_LOG_NAME_STEM=clock_report_plain_$$corner || exit 1; \
	  $(FILL_CLOCK) CLOCK_CORNER=$$corner CORNERS=$$corner CLOCK_SPEF=$(abspath $(FILL_SIGNOFF))/parasitics/$$name.spef \
	    RUN_LOG_NAME_STEM=clock_report_filled_$$corner || exit 1; \
	done
	$(FLOW_PYTHON) flow/scripts/fill_timing.py --plain $(PLAIN_SIGNOFF)/report.json --filled $(FILL_SIGNOFF)/report.json \
	  --plain-clock $(foreach corner,slow typ fast,$(FLOW_WORK)/logs/ihp-sg13g2/toe/eco/clock_report_plain_$(corner).log) \
	  --filled-clock $(foreach corner,slow typ fast,$(FLOW_WORK)/logs/ihp-sg13g2/toe/eco/clock_report_filled_$(corner).log) \
	  --report $(REPORT_WORK)/fill_timing.rpt

# =============================================================================
# Hand-off views
# =============================================================================
# The views come from the final database after the sign-off command's run,
# whose extraction gives the SPEF of each corner. Each timing view is written
# in a session of its own, with that corner's parasitics, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# views are written in a variant of their own from the func constraints as
# they stand, so that every arc times the port's wire behind its driving cell
# as flat timing does. An input transition in place of the driving cell times
# that wire from an ideal source, which made the slow view of phy_tx_ready
# 14 ps pessimistic. write_timing_model ignores set_timing_derate, so the
# block's derating is added to the input checks afterwards. Its
# clock-to-output arcs come from the latest paths only, so they are timed
# again on the parasitics, the latest paths into the late view
# (toe_<corner>.lib) and the earliest into the early view
# (toe_<corner>_min.lib). The chip's timer adds its own driver into each
# pin's capacitance, so that delay is then taken out of every arc of the
# port, a data driver's derated in the input checks and all others nominal.
VIEWS_RESULTS  := $(FLOW_WORK)/results/ihp-sg13g2/toe/views
HANDOFF        := $(FLOW_WORK)/handoff
HANDOFF_SPEF   ?= $(abspath build/signoff/full/parasitics)
HANDOFF_CHECKS := build/ownchecks/handoff
SRAM_LEFS       = $(foreach m,RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist, \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)
HANDOFF_CORNERS = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
ORFS_LIBS       = $$($(call ORFS_VARIANT,views) print-$(1)_LIB_FILES | sed -n 's/^$(1)_LIB_FILES: //p')

.PHONY: handoff-lef-check handoff-lef-case handoff-abstract-check handoff-abstract-case

handoff:
	for pair in $(HANDOFF_CORNERS); do \
	  test -s $(HANDOFF_SPEF)/$${pair#*:}.spef || { echo "HANDOFF $${pair#*:}.spef missing in $(HANDOFF_SPEF): run the sign-off command first"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(VIEWS_RESULTS)
	mkdir -p $(HANDOFF) $(VIEWS_RESULTS)

	# SDC of each mode
	for mode in func shift; do \
	  $(call ORFS_VARIANT,eco) run RUN_SCRIPT=$(abspath flow/scripts/write_handoff_sdc.tcl) RUN_LOG_NAME_STEM=handoff_sdc_$$mode \
	    CORNERS="slow typ fast" HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_SPEF_DIR=$(HANDOFF_SPEF) \
	    HANDOFF_MODE_LIST=$(abspath constraints/$$mode.list) HANDOFF_SDC=$(HANDOFF)/toe_$$mode.sdc || exit 1; \
	done

	# Timing abstract of each corner
	cp $(ECO_RESULTS)/6_final.odb $(VIEWS_RESULTS)/
	cp $(HANDOFF)/toe_func.sdc $(VIEWS_RESULTS)/6_final.sdc
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(HANDOFF_SPEF)/$${pair#*:}.spef; \
	  cp $$spef $(VIEWS_RESULTS)/6_final.spef && cp $$spef $(HANDOFF)/toe_$$corner.spef && \
	  $(call ORFS_VARIANT,views) do-generate_abstract CORNERS=$$corner && \
	  $(call ORFS_VARIANT,views) run RUN_SCRIPT=$(abspath flow/scripts/abstract_ocv.tcl) RUN_LOG_NAME_STEM=abstract_ocv_$$corner \
	    CORNERS=$$corner OCV_ODB=$(ECO_RESULTS)/6_final.odb OCV_SPEF=$$spef OCV_SDC=$(VIEWS_RESULTS)/6_final.sdc \
	    OCV_LIB_IN=$(VIEWS_RESULTS)/toe_$$corner.lib OCV_LIB_OUT=$(VIEWS_RESULTS)/toe_$${corner}_ocv.lib && \
	  $(call ORFS_VARIANT,views) run RUN_SCRIPT=$(abspath flow/scripts/abstract_outputs.tcl) RUN_LOG_NAME_STEM=abstract_outputs_$$corner \
	    CORNERS=$$corner OUTPUTS_ODB=$(ECO_RESULTS)/6_final.odb OUTPUTS_SPEF=$$spef OUTPUTS_SDC=$(VIEWS_RESULTS)/6_final.sdc \
	    OUTPUTS_LIB_IN=$(VIEWS_RESULTS)/toe_$${corner}_ocv.lib OUTPUTS_LIB_OUT=$(VIEWS_RESULTS)/toe_$${corner}_late.lib \
	    OUTPUTS_MIN_LIB_OUT=$(VIEWS_RESULTS)/toe_$${corner}_early.lib && \
	  env DRIVERS_LIBS="$$($(call ORFS_VARIANT,views) print-$$(echo $$corner | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
	    DRIVERS_SDC=$(VIEWS_RESULTS)/6_final.sdc DRIVERS_LATE_IN=$(VIEWS_RESULTS)/toe_$${corner}_late.lib \
	    DRIVERS_EARLY_IN=$(VIEWS_RESULTS)/toe_$${corner}_early.lib DRIVERS_LATE_OUT=$(HANDOFF)/toe_$$corner.lib \
	    DRIVERS_EARLY_OUT=$(HANDOFF)/toe_$${corner}_min.lib sta -no_init -no_splash -exit flow/scripts/abstract_drivers.tcl \
	    > $(VIEWS_RESULTS)/abstract_drivers_$$corner.log 2>&1; status=$$?; cat $(VIEWS_RESULTS)/abstract_drivers_$$corner.log; \
	  [ $$status -eq 0 ] && grep -q "^DRIVERS written: .*_min.lib" $(VIEWS_RESULTS)/abstract_drivers_$$corner.log || exit 1; \
	done

	# Netlists, layout and the abstract with antenna areas
	env HANDOFF_ODB=$(ECO_RESULTS)/6_final.odb HANDOFF_PWR_NETLIST=$(HANDOFF)/toe_pwr.v \
	  HANDOFF_PORT_PINS=$(VIEWS_RESULTS)/port_pins.txt openroad -no_init -no_splash -threads 1 -exit \
	  flow/scripts/write_handoff_netlist.tcl
	$(FLOW_PYTHON) flow/scripts/lef_antenna.py --lef $(VIEWS_RESULTS)/toe.lef --port-pins $(VIEWS_RESULTS)/port_pins.txt \
	  --cells build/lib/sg13g2_stdcell.lef $(SRAM_LEFS) --out $(HANDOFF)/toe.lef
	cp $(ECO_RESULTS)/6_final.v $(HANDOFF)/toe.v
	cp $(ECO_RESULTS)/6_final.gds $(HANDOFF)/toe.gds

	# Cell list of every stage
	$(FLOW_PYTHON) flow/scripts/count_excluded.py --results $(FLOW_RESULTS) \
	  --rounds eco1=$(ECO1_RESULTS) eco=$(ECO_RESULTS) --files $(HANDOFF)/toe.v $(HANDOFF)/toe_pwr.v \
	  --report $(HANDOFF)/toe_cells.rpt
	ls -l $(HANDOFF)

# The abstract against the final database
handoff-lef-check:
	env LEF_ODB=$(ECO_RESULTS)/6_final.odb LEF_FILE=$(HANDOFF)/toe.lef openroad -no_init -no_splash -threads 1 -exit \
	  flow/scripts/check_lef.tcl

# A pin moved, a supply pin on TopMetal2 and a smaller die must each fail.
handoff-lef-case:
	mkdir -p $(HANDOFF_CHECKS)
	$(FLOW_PYTHON) tests/cases/handoff/bad_lef.py $(HANDOFF)/toe.lef $(HANDOFF_CHECKS)/bad.lef
	env LEF_ODB=$(ECO_RESULTS)/6_final.odb LEF_FILE=$(HANDOFF_CHECKS)/bad.lef openroad -no_init -no_splash -threads 1 -exit \
	  flow/scripts/check_lef.tcl > $(HANDOFF_CHECKS)/bad_lef.log 2>&1; \
	  status=$$?; cat $(HANDOFF_CHECKS)/bad_lef.log; [ $$status -ne 0 ]
	grep -q "^LEF miss: size" $(HANDOFF_CHECKS)/bad_lef.log
	grep -q "^LEF miss: pin axi_awid\[0\] position" $(HANDOFF_CHECKS)/bad_lef.log
	grep -q "^LEF miss: VDD on TopMetal2" $(HANDOFF_CHECKS)/bad_lef.log
	@echo "LEF moved pin, smaller die and TopMetal2 supply rejected as expected"

# The Liberty abstracts against flat timing at every corner
ABSTRACT_CHECK = $(FLOW_PYTHON) flow/scripts/check_abstract.py --spef-dir $(HANDOFF_SPEF) \
                 --libs-slow $(call ORFS_LIBS,SLOW) --libs-typ $(call ORFS_LIBS,TYP) --libs-fast $(call ORFS_LIBS,FAST) \
                 --jobs $(FLOW_THREADS)

handoff-abstract-check:
	$(ABSTRACT_CHECK) --handoff $(HANDOFF) --work $(HANDOFF_CHECKS)/abstract

# An abstract whose APB outputs switch 50 ps early in both views must fail.
handoff-abstract-case:
	mkdir -p $(HANDOFF_CHECKS)/early
	for file in toe.v toe_func.sdc; do cp $(HANDOFF)/$$file $(HANDOFF_CHECKS)/early/; done
	for view in toe_typ toe_typ_min; do \
	  $(FLOW_PYTHON) tests/cases/handoff/fast_apb_outputs.py $(HANDOFF)/$$view.lib $(HANDOFF_CHECKS)/early/$$view.lib || exit 1; \
	done
	$(ABSTRACT_CHECK) --corners typ --handoff $(HANDOFF_CHECKS)/early --work $(HANDOFF_CHECKS)/early_work \
	  > $(HANDOFF_CHECKS)/early.log 2>&1; status=$$?; cat $(HANDOFF_CHECKS)/early.log; [ $$status -ne 0 ]
	grep -q "^ABSTRACT miss: typ apb_out setup: abstract against flat" $(HANDOFF_CHECKS)/early.log
	grep -q "^ABSTRACT miss: typ apb_out hold: abstract against flat" $(HANDOFF_CHECKS)/early.log
	@echo "ABSTRACT early APB outputs rejected as expected"
	mkdir -p $(HANDOFF_CHECKS)/late
	for file in toe.v toe_func.sdc; do cp $(HANDOFF)/$$file $(HANDOFF_CHECKS)/late/; done
	for view in toe_typ toe_typ_min; do \
	  $(FLOW_PYTHON) tests/cases/handoff/late_clock.py $(HANDOFF)/$$view.lib $(HANDOFF_CHECKS)/late/$$view.lib || exit 1; \
	done
	$(ABSTRACT_CHECK) --corners typ --handoff $(HANDOFF_CHECKS)/late --work $(HANDOFF_CHECKS)/late_work \
	  > $(HANDOFF_CHECKS)/late.log 2>&1; status=$$?; cat $(HANDOFF_CHECKS)/late.log; [ $$status -ne 0 ]
	grep -q "^ABSTRACT miss: typ clk early insertion: abstract differs" $(HANDOFF_CHECKS)/late.log
	grep -q "^ABSTRACT miss: typ clk late insertion: abstract differs" $(HANDOFF_CHECKS)/late.log
	@echo "ABSTRACT late clk tree path rejected as expected"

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

# One corner is loaded a session. A routed database takes the sign-off
# extraction of that corner (CLOCK_PARASITICS=spef, CLOCK_SPEF).
CLOCK_CORNER ?= slow
CLOCK_REPORT  = $(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/clock_report.tcl) \
                REPORT_ODB=$(or $(REPORT_ODB),4_cts.odb) CLOCK_PARASITICS=$(or $(CLOCK_PARASITICS),placement) \
                CLOCK_CORNER=$(CLOCK_CORNER) CORNERS=$(CLOCK_CORNER) CLOCK_SPEF=$(CLOCK_SPEF)

clock-report:
	$(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_$(basename $(notdir $(or $(REPORT_ODB),4_cts.odb)))_$(CLOCK_CORNER)

# Tree cells, gated flops and clock power, on a routed database with its SPEF
# or on the tree stage with CLOCK_PARASITICS=placement
clock-stats:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/scripts/clock_stats.tcl) \
	  RUN_LOG_NAME_STEM=clock_stats_$(basename $(notdir $(or $(REPORT_ODB),6_final.odb)))_$(CLOCK_CORNER) \
	  REPORT_ODB=$(or $(REPORT_ODB),6_final.odb) CLOCK_CORNER=$(CLOCK_CORNER) CORNERS=$(CLOCK_CORNER) \
	  CLOCK_PARASITICS=$(or $(CLOCK_PARASITICS),spef) CLOCK_SPEF=$(CLOCK_SPEF)

# The release 1.1 database with the filler of that release grounded misses
# setup (-0.129 ns, figures of the sign-off command's runs on both), which
# must fail the comparison. The clock lines are that database's own report.
FILL_CASE = tests/cases/fill_timing

fill-timing-case:
	mkdir -p $(REPORT_WORK)
	! $(FLOW_PYTHON) flow/scripts/fill_timing.py --plain $(FILL_CASE)/release_1_1.json \
	  --filled $(FILL_CASE)/release_1_1_filler.json --plain-clock $(foreach corner,slow typ fast,$(FILL_CASE)/clock_$(corner).log) \
	  --filled-clock $(foreach corner,slow typ fast,$(FILL_CASE)/clock_$(corner).log) --report $(REPORT_WORK)/fill_timing_case.rpt
	@echo "FILL TIMING release 1.1 filler rejected as expected"

# A source latency past the limit, an unreadable SPEF and a missing one must
# each fail the report, to show that they can.
clock-report-case:
	! $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_case \
	  CLOCK_EXTRA_SDC=$(abspath tests/cases/clock_report/late_source.sdc)
	@echo "CLOCK REPORT late source latency rejected as expected"
	! $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_case_spef CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(abspath tests/cases/clock_report/unreadable.spef)
	grep -q "CLOCK FAIL  read_spef" $(FLOW_WORK)/logs/ihp-sg13g2/toe/$(FLOW_VARIANT)/clock_report_case_spef.log
	@echo "CLOCK REPORT unreadable SPEF rejected as expected"
	! $(CLOCK_REPORT) RUN_LOG_NAME_STEM=clock_report_case_missing CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(FLOW_WORK)/no_such_file.spef
	grep -q "CLOCK FAIL  no readable SPEF" $(FLOW_WORK)/logs/ihp-sg13g2/toe/$(FLOW_VARIANT)/clock_report_case_missing.log
	@echo "CLOCK REPORT missing SPEF rejected as expected"

routed-picture:
	mkdir -p $(FLOW_WORK)/pictures
	env IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_FILE=$(FLOW_WORK)/pictures/routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/scripts/save_layout.tcl
	convert $(FLOW_WORK)/pictures/routed.png -colors 16 -strip runs/toe_routed.png
