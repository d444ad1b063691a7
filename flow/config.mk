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

export CORNERS = slow typ fast

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# RTL_DIR selects the sources, so that revision B builds from its patched copy
export RTL_DIR            ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES       = $(RTL_DIR)/dormer_pkg.sv \
                             $(filter-out %/dormer_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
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

# The die is a 3:2 rectangle with the core 30.24 um inside it, a margin of
# 63 sites and 8 rows, sized for 53% utilization of the core less the SRAMs
# in revision B (scripts/outline.py). Release 1.0 used 305 rows by 3,666
# sites and release 1.1 296 rows by 3,560. Release 1.2 sizes the clock tree
# to its loads. Revision B with that tree, placed and routed globally in
# release 1.1's outline (run R27), holds 710,702 um2 of standard cells, and
# release 1.1's growth from global routing to the final database was
# 3,696 um2 (R25). Of the outlines on whole rows this is the smallest whose
# projection, 52.70%, stays at or below 53.0%.
DIE_WIDTH                  = 1735.20
DIE_HEIGHT                 = 1156.68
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
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/place_post.tcl
export PRE_RESIZE_TCL                = $(FLOW_DIR)/resize_pre.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/resize_post.tcl
export SCAN_CHAINS                   = 8

# From placement to the end of global routing, the repairs hold every net
# to this slew at every corner (flow/data_slew.tcl), against the kit's
# 2.5 ns. With the repair's margin of 20% they aim at 0.6 ns, what a
# well-sized stage on a near-critical path shows at the slow corner. The
# routed loop keeps its own rule for weak drivers on near-critical paths.
export DATA_SLEW_MAX                 = 0.75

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
                                -branching_point_buffers_distance 100 \
                                -buf_list $(CLOCK_TREE_BUFFER) \
                                -root_buf sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1

# The tree builder builds every level with the tree buffer and the root
# with sg13g2_buf_16. After the tree is built, each cluster buffer takes the
# smallest of the clock buffer cells that keeps its pins within the slew
# target at the typical corner (flow/size_clock_tree.tcl), and so do the
# balancing chains, early-sink buffers and the test clock chain. The target
# leaves room below sign-off's 150 ps for the extracted wires. No sink may
# lie more than the early limit ahead of the latest, and the clk_core
# spread, hclk registers included in the scan modes, stays within the
# spread bound at every corner, on both edges in func and on the rising
# edge in the scan modes, or the stage stops. The tree builder's delay
# buffers ahead of leaf gates are taken out when the latest sink lies above
# the insertion limit. No sink may stay above the stage's latest-sink cap,
# read with the flow's late derate of 1.05: 2.90 ns there is about 2.76 ns
# without derate, which leaves the 0.18 ns by which routing moved sinks
# later in R36 inside the 3.0 ns limit.
export CLOCK_TREE_BUFFER       = sg13g2_buf_8
export CLOCK_BUFFER_CELLS      = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_SLEW_TARGET       = 0.100
export CLOCK_EARLY_LIMIT       = 0.45
export CLOCK_SPREAD_MAX        = 0.60
export CLOCK_INSERTION_MAX     = 3.0
export CLOCK_TREE_LATEST_MAX   = 2.90
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl

# A leaf gate drives at most six leaf buffers of eight registers, one
# level of tree. Larger leaf gates are cloned by placement. With 48 the
# insertion delay fell from 3.94 to 3.20 ns in trials of the tree builder
# on R11's placement, where 64 and 96 gave 3.39 and 3.45 ns. A cluster of
# registers spanning more than 600 um is cut again, so that no register
# waits behind a tree that crosses the core. At 600 um the two revisions
# take 94 and 88 clones, at 400 um about 130 (R27).
export LEAF_GATE_MAX_FLOPS    = 48
export LEAF_GATE_MAX_SPAN     = 600

# Long nets are buffered below the slew and capacitance limits, because
# extraction read long nets heavier than global routing did (0.66 ns of
# setup and 0.27 ns of SRAM hold). Hold takes only the margin of the routed
# repair, whose rounds time the extracted database at sign-off's corners:
# with 0.15 ns the tree step of R16's first trial inserted 2,192 hold
# buffers and revision B reached 53.06% at global route. The extra SRAM
# hold margin is kept small, because hold buffers at a bank's data pins also
# delay the walker loop into them (three delay cells, 2.2 ns, at A_DIN[4] of
# bank 0 in R11).
export SETUP_SLACK_MARGIN     = 0.10
export HOLD_SLACK_MARGIN      = 0.05
export SRAM_HOLD_UNCERTAINTY  = 0.10
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/recover_area.tcl

# The clock nets are dont_touch through the stage's repairs, and a diode
# cannot join a dont_touch net, so the stage's antenna repair runs at the
# end of flow/recover_area.tcl, once the mark is off, and not in its stock
# place after the repairs
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export GRT_ANTENNA_ITERATIONS       = 5

# ----------------------------------------------------------------------------
# Repair on the routed database
# ----------------------------------------------------------------------------

export ECO_SETUP_MARGIN       = 0.05
export ECO_HOLD_MARGIN        = 0.05

# Clock pin slew on the extracted wires, typical corner, 10 ps inside
# sign-off's clock slew limit of 150 ps
export ECO_CLOCK_SLEW_MAX     = 0.140
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2
