# ============================================================================
# config.mk    srs_tracker layout settings
# ============================================================================

export PROJECT_DIR            ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS           ?= $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME             = srs_tracker
export DESIGN_NICKNAME         = srs_tracker
export PLATFORM                = asap7
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT

export SDC_FILE               ?= $(PROJECT_DIR)/constraints/srs_tracker.func.sdc
export PROJECT_SDC           := $(SDC_FILE)
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Slow for setup and fast for hold
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The tracker takes the west part of the middle row, whose height is set
# here; its width follows from the cell area. At 59 um the top's own logic
# (about 2,900 um2 once placed) fills its fence east of the tracker to
# about 58%.
export PARTITION_HEIGHT        = 59
# Cells grew 10.1% from the scan netlist (1,763 um2) to routing (1,941 um2)
# in run 07; about 4 of those points come after placement.
export PARTITION_UTILIZATION   = 52
export PARTITION_GROWTH        = 1.10
export PARTITION_PLACED_UTILIZATION = 50
export CORE_MARGIN             = 1.08

export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/size_partition.tcl
export FOOTPRINT_TCL           = $(FLOW_SCRIPTS)/pins_tracker.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL     = $(FLOW_SCRIPTS)/macros_tracker.tcl
export MACRO_PLACE_HALO        = 3 2
export MACRO_ROWS_HALO_X       = 3
export MACRO_ROWS_HALO_Y       = 2

export PDN_TCL                 = $(FLOW_SCRIPTS)/pdn_partition.tcl
export POST_PDN_TCL            = $(FLOW_SCRIPTS)/write_floorplan_def.tcl

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PLACE_DENSITY_LB_ADDON  = 0.15
export POST_GLOBAL_PLACE_TCL   = $(FLOW_SCRIPTS)/global_place_post.tcl
# Spare clusters take 2% of the logic cells, spread over the core or the
# fences (flow/scripts/spares.tcl)
export SPARE_SHARE             = 2
# The list field holds SLVT spares of the margin compare's kinds beside the
# list update: revision B's list cone mapped onto the spare kinds takes 40
# AO22, 58 NOR2, 51 INVx1, 29 NAND2 and 13 FA among 215 cells, and the field
# holds about 1.5 times each, 30 full adders.
export SPARE_LIST_FIELD        = FAx1:30 AO22x1:60 NOR2x1:87 INVx1:77 INVx2:9 NAND2x1:44 \
                                 AOI22x1:9 OAI22x1:16 MAJx2:5 XOR2x1:6 XNOR2x1:4 BUFx2:4 \
                                 INVx3:8 NAND2x2:8 NOR2x2:8 AO22x2:8 BUFx4:4
export SCAN_CHAINS             = clk:0,1
export POST_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/report_place.tcl

# Buffers that the layout no longer needs go, and cells shrink, wherever
# paths have slack; the list update is left out. At a share of 50 the
# repair on the slice was taken back whole, since it saved no area.
export POST_RESIZE_TCL         = $(FLOW_SCRIPTS)/recover_place.tcl
# The list update is repaired to 650 ps, the base's bound, which leaves
# revision B's margin compare room within its own bound of 800 ps.
export LIST_LAYOUT_BOUND       = 650
# Revision B's margin compare enters the list update at bin_qualifies,
# whose fan-out to every tap then ends each list path (run 22).
export LIST_TAIL_BOUND         = 300
# The last entry's power (bits 147 to 167) feeds revision B's margin
# compare, so its flip-flops are placed with the drive of that load.
export LIST_TAP_MASTER         = SDFHx3_ASAP7_75t_R
export LIST_TAP_BITS           = 147 167
export RECOVER_PLACE_SHARE     = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Port budgets count from the built tree, so timing is repaired once the
# constraints are read again against it. The tree builder's own options
# are set in tools/pnr.mk.
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/cts_post.tcl
# Repair keeps 10 ps of setup in hand: a slice input path missed by 0.6 ps
# at sign-off after the flow had closed it.
export SETUP_SLACK_MARGIN      = 10
export HOLD_SLACK_MARGIN       = 10
export REPAIR_HOOK             = $(PROJECT_DIR)/tools/hooks/hold_missed_only.tcl

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS     = 1

# Threshold swaps on the routed database, before the fill cells, down to
# 25 ps of setup slack at SS; sign-off's extraction reads a few ps apart.
export PRE_FILLCELL_TCL        = $(FLOW_SCRIPTS)/recover_route.tcl
export RECOVER_ROUTE_MARGIN    = 25
