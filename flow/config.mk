# ============================================================================
# config.mk
# Flow settings of the dormer block
# ============================================================================

export PROJECT_DIR     := $(abspath $(dir $(DESIGN_CONFIG))/..)
export FLOW_DIR        := $(PROJECT_DIR)/flow

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = dormer
export DESIGN_NICKNAME = dormer

export NUM_CORES       = 8
export OR_SEED         = 11

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist \
              RM_IHPSG13_1P_512x16_c2_bm_bist \
              RM_IHPSG13_1P_256x16_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

export CORNERS = slow fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export VERILOG_FILES       = $(PROJECT_DIR)/rtl/dormer_pkg.sv \
                             $(filter-out %/dormer_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
# The flow unsets SDC_FILE after synthesis, and the clock tree step reads the
# constraints again, so they go under a name of their own as well
export SDC_FILE            = $(PROJECT_DIR)/constraints/dormer.sdc
export DORMER_SDC          = $(SDC_FILE)

export SYNTH_HDL_FRONTEND  = slang
export SYNTH_SCRIPT        = $(FLOW_DIR)/synth.tcl
export SYNTH_HIERARCHICAL  = 0
export ABC_AREA            = 1
export LEAF_GATE_MIN_FLOPS = 4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The die is a 3:2 rectangle with the core about 30 um inside it. Revision
# A is sized for 49% utilization of the core less the SRAMs, so that
# revision B, with about 8% more logic, reaches 53% in the same outline.
# The trial die measured 782,000 um2 of standard cells after the tree and
# its repair, and a leaner tree saves about 12,000 um2. With 770,000 um2 of
# cells and 480,107 um2 of SRAMs the core needs 2,051,000 um2, and at 3:2
# the die is about 1,829 x 1,219 um. The margin and the core are rounded to
# whole 0.48 um sites and 3.78 um rows from the die's origin, a margin of
# 63 sites and 8 rows and a core of 3,689 sites by 307 rows.
DIE_WIDTH                  = 1831.20
DIE_HEIGHT                 = 1220.94
CORE_MARGIN                = 30.24

export DIE_AREA            = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA           = $(CORE_MARGIN) $(CORE_MARGIN) \
                             $(shell awk "BEGIN { print $(DIE_WIDTH) - $(CORE_MARGIN) }") \
                             $(shell awk "BEGIN { print $(DIE_HEIGHT) - $(CORE_MARGIN) }")
export REMOVE_ABC_BUFFERS  = 1
export UTILIZATION_MAX     = 53

export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_HALO          = 20
export MACRO_PLACE_HALO    = 20 20
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_checks.tcl
export SCAN_CHAINS                   = 8

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The kit's fanout limit of 8 holds on clock nets too. With repeaters every
# 300 um in place of 100 and clusters of up to 100 um, the tree arrived
# 0.45 ns earlier with 380 fewer buffers. Other distances and smaller
# clusters were slower. Without buffers at the branch points, the root of
# each leaf gate's tree drove 16 to 32 branches, so branches longer than
# 100 um get a buffer at their fork. CTS_ARGS replaces the stock settings.
export CTS_ARGS               = -sink_clustering_enable \
                                -repair_clock_nets \
                                -sink_clustering_size 8 \
                                -sink_clustering_max_diameter 100 \
                                -distance_between_buffers 300 \
                                -branching_point_buffers_distance 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# Hold is repaired with margin, and long nets are buffered below the slew
# and capacitance limits, because extraction read long nets heavier than
# global routing did (0.66 ns of setup and 0.27 ns of SRAM hold).
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.15
export SRAM_HOLD_UNCERTAINTY  = 0.30
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_pre.tcl
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
