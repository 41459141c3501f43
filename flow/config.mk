# -----------------------------------------------------------------------------
# config.mk  OpenROAD-flow-scripts settings for toe
# -----------------------------------------------------------------------------

PROJECT_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR            := $(PROJECT_ROOT)/flow
export FLOW_SCRIPTS := $(FLOW_DIR)/scripts
LIB_DIR             ?= $(PROJECT_ROOT)/build/lib
DESIGN_JSON         ?= $(PROJECT_ROOT)/design.json
PYTHON              ?= python3

# =============================================================================
# Design and platform
# =============================================================================
export PLATFORM             = ihp-sg13g2
export DESIGN_NAME         := $(shell $(PYTHON) $(FLOW_SCRIPTS)/design_files.py top --design $(DESIGN_JSON))
export DESIGN_NICKNAME      = toe
export WORK_HOME           ?= $(PROJECT_ROOT)/build/flow
export FLOW_VARIANT        ?= base
export NUM_CORES           ?= 8

export VERILOG_FILES       := $(shell $(PYTHON) $(FLOW_SCRIPTS)/design_files.py files --design $(DESIGN_JSON))
export VERILOG_INCLUDE_DIRS := $(shell $(PYTHON) $(FLOW_SCRIPTS)/design_files.py inc --design $(DESIGN_JSON))
export SDC_FILE             = $(WORK_HOME)/constraints/toe_flow.sdc
export SDC_LIST             = $(PROJECT_ROOT)/constraints/flow.list
export TOE_PROJECT_ROOT     = $(PROJECT_ROOT)

# =============================================================================
# Restricted library and macros
# =============================================================================
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist \
                      RM_IHPSG13_1P_256x64_c2_bm_bist \
                      RM_IHPSG13_2P_256x32_c2_bm_bist

export SC_LEF          = $(LIB_DIR)/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_GDS  = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

export SLOW_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(LIB_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES  = $(LIB_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)
export CORNERS        = slow fast

# The pad views that the platform adds with a footprint script are not used
export LOAD_ADDITIONAL_FILES = 0

# Wire and via RC fitted to the sign-off extraction, in place of the platform's
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/set_rc.tcl

# =============================================================================
# Synthesis
# =============================================================================
export SYNTH_HDL_FRONTEND     = slang
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1
export ABC_CLOCK_PERIOD_IN_PS = 7299

# =============================================================================
# Floorplan
# =============================================================================
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 0.6667
export CORE_MARGIN        = 10
export PRE_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/pre_floorplan.tcl
export MAKE_TRACKS        = $(FLOW_SCRIPTS)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_SCRIPTS)/fastroute.tcl

# Pins are placed at floorplan, so the flow's own pin placement is skipped
export FOOTPRINT_TCL      = $(FLOW_SCRIPTS)/pins.tcl
export WEST_STRIP_UM      = 100

export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_ARRANGEMENT  ?= west_column
export MACRO_HALO_UM       = 10
export MACRO_PLACE_HALO    = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export MACRO_CHANNEL_UM    = 100
export MACRO_GAP_UM        = 40

export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL     = $(FLOW_SCRIPTS)/pdn.tcl

# =============================================================================
# Placement
# =============================================================================
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_SCRIPTS)/post_global_place.tcl
export SETUP_SLACK_MARGIN     = 0.0
export HOLD_SLACK_MARGIN      = 0.05

# =============================================================================
# Clock tree
# =============================================================================
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   = 100
export CTS_BUF_DISTANCE       = 200
export CTS_BUF_LIST           = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUF           = sg13g2_buf_8
export CTS_TREE_BUF           = sg13g2_buf_8
export CTS_SINK_BUF           = sg13g2_buf_4

# CTS_ARGS replaces the settings above, so they are repeated as flags.
# Liberty's fanout limit of 8 binds the leaves. A cluster of eight flops
# within 100 um loads its leaf buffer with about 50 fF, which a buf_4 drives
# in 0.07 ns at the typical corner. Left to choose, the builder took buf_16
# for every leaf and every tree level. The builder also places the root
# buffer at the root of each gated net and at the last level of each H-tree,
# so the root is a buf_8 as well.
# Macro clock pins are clustered within 150 um, the two ports of one macro
# and the facing macro across its channel. With the default diameter of
# 1,569 um the macro tree's long clusters were matched by 0.3 ns of delay
# buffers at the root of the register tree.
# Dummy loads are left out. Release 1.0 carried 747 of them (9,676 um2) to
# even the leaf loads, and the register skew is no larger without them.
export CTS_MACRO_DIAMETER     = 150
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
                                -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                -macro_clustering_size 4 \
                                -macro_clustering_max_diameter $(CTS_MACRO_DIAMETER) \
                                -buf_list "$(CTS_BUF_LIST)" -root_buf $(CTS_ROOT_BUF) \
                                -tree_buf $(CTS_TREE_BUF) -sink_clustering_buffer $(CTS_SINK_BUF) \
                                -dont_use_dummy_load

# Leaf buffers are then sized down to their load (size_clock_leaves.tcl).
# Their sinks must see at most 0.15 ns at the slow corner once routed, or the
# timing ECO buffers them. The limit at this stage keeps 20% of that for the
# routed wire. The ECO also regroups any clock net over Liberty's fanout
# limit of 8, so the tree's wider nets are regrouped here first.
export CTS_LEAF_SLEW          = 0.12
export CTS_LEAF_BUF_LIST      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_MAX_FANOUT         = 8

# Port budgets follow the built tree, so the SDC is read again before repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export TOE_FLOW_SDC           = $(WORK_HOME)/constraints/toe_flow.sdc
export CTS_SETUP_MARGIN       = 0.15

# =============================================================================
# Routing
# =============================================================================
export MIN_ROUTING_LAYER      = Metal2
export MAX_ROUTING_LAYER      = Metal5
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/route_adjust.tcl

# Plain fill cells go in after routing. Placed before it, they left no room
# for the diodes of the antenna repair, and legalization failed (DPL-0036).
# Decap cells are left out because they break Metal1 spacing (M1.b).
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# =============================================================================
# Timing ECO on the routed database
# =============================================================================
# Setup is repaired to a margin on the sign-off command's parasitics, because
# the nets that the repair changes are only estimated (a margin of 0.05 ns
# left -0.33 ns at sign-off). Hold is repaired to HOLD_SLACK_MARGIN.
export ECO_SETUP_MARGIN       = 0.20

# Clock pins must see at most 150 ps at the typical corner. The slow corner
# reads about 17% slower, so sinks over 150 ps there are buffered.
export ECO_CLOCK_SLEW         = 0.15

# Macro inputs over 0.45 ns of slew at the slow corner, against the SRAM
# views' limit of 0.595 ns, get a buffer beside the pin. At 0.55 ns, five
# inputs still read up to 0.722 ns once extracted.
export ECO_MACRO_SLEW         = 0.45

# Slew and capacitance are repaired to 20% inside their limits, and hold to
# 0.08 ns: with 0.05 ns, seven table inputs read -0.082 ns at the fast corner
# once the changed nets were extracted.
export ECO_DESIGN_MARGIN      = 20
export ECO_HOLD_MARGIN        = 0.08

# After the last hold repair, capacitance is repaired once more to 30%
# inside the limit: a hold buffer that the estimate left under the 20%
# margin read 346 fF against 300 fF once extracted.
export ECO_FINAL_CAP_MARGIN   = 30

# Antenna repair passes, each followed by a detailed route, until
# check_antennas finds no net; a round that needs more stops.
export ECO_ANTENNA_ROUNDS     = 5
export ECO_ANTENNA_MARGIN     = 10

# The database takes fill on TopMetal1 only, from the platform's rules for
# that layer. The GDS filler of Metal1 to Metal5 follows (density-fill).
export ECO_FILL_RULES         = $(PROJECT_ROOT)/flow/fill_topmetal1.json
