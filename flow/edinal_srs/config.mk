# ============================================================================
# config.mk    edinal_srs layout settings
# ============================================================================

export PROJECT_DIR            ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS           ?= $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME             = edinal_srs
export DESIGN_NICKNAME         = edinal_srs
export PLATFORM                = asap7
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT

export SDC_FILE               ?= $(PROJECT_DIR)/constraints/edinal_srs.func.sdc
export PROJECT_SDC           := $(SDC_FILE)

# Partitions as hard macros, from their views at the slow corner
export ADDITIONAL_LEFS         = $(PROJECT_DIR)/build/srs_slice/views/srs_slice.lef \
                                 $(PROJECT_DIR)/build/srs_tracker/views/srs_tracker.lef
export ADDITIONAL_LIBS         = $(PROJECT_DIR)/build/srs_slice/views/srs_slice_slow.lib \
                                 $(PROJECT_DIR)/build/srs_tracker/views/srs_tracker_slow.lib

# Slow for setup and fast for hold, with each partition's view of the
# same corner
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) \
                                 $(PROJECT_DIR)/build/srs_slice/views/srs_slice_fast.lib \
                                 $(PROJECT_DIR)/build/srs_tracker/views/srs_tracker_fast.lib
export ADDITIONAL_GDS          = $(PROJECT_DIR)/build/srs_slice/layout/final.gds \
                                 $(PROJECT_DIR)/build/srs_tracker/layout/final.gds

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline follows from the partitions' sizes. A fence holds the top's
# own cells east of the tracker, and one the bin ingest in the strip west of
# it; the lane between tracker and top logic takes the repeaters
# of the tracker's broadcasts, which leave on its east edge. Channels of 40
# rows keep every partition's edge clear of the top's M6 straps, 5.4 um
# apart; at 44 rows the tracker's edge came 0.06 um from one.
export TOP_STRIP               = 5
export TOP_CHANNEL             = 10.8
export TOP_LANE                = 5
export CORE_MARGIN             = 1.08

export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/size_top.tcl
export FOOTPRINT_TCL           = $(FLOW_SCRIPTS)/pins_top.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL     = $(FLOW_SCRIPTS)/macros_top.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_SCRIPTS)/top_fence.tcl
export MACRO_PLACE_HALO        = 1 1
export MACRO_ROWS_HALO_X       = 1
export MACRO_ROWS_HALO_Y       = 1

export PDN_TCL                 = $(FLOW_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL            = $(FLOW_SCRIPTS)/supply_pins_top.tcl
# M5 straps stop this far short of a partition's M5 pin (pdn_top.tcl)
export PDN_PIN_KEEPOUT         = 1.0
export PDN_PIN_KEEPOUT_SIDE    = 0.1
# Bumps 38 um apart for each rail, so that ten columns of alternating
# rails fit the die's 190 um, each with a pad of half the pitch
export SUPPLY_BUMP_PITCH       = 38
export SUPPLY_BUMP_LENGTH      = 19
export PRE_FINAL_REPORT_TCL    = $(FLOW_SCRIPTS)/top_layer_rc.tcl

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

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
export SCAN_CHAINS             = clk:10 axil_clk:11
export POST_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/report_place.tcl

# Buffers that the layout no longer needs go, and cells shrink, wherever
# paths have slack; the list update is left out. At a share of 50 the
# repair on the slice was taken back whole, since it saved no area.
export POST_RESIZE_TCL         = $(FLOW_SCRIPTS)/recover_place.tcl
export RECOVER_PLACE_SHARE     = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The trunk, the launch buffers and the branches to the partitions are
# placed by clock_trunk_top.tcl; the tree builder makes only the leaf
# trees of the register groups, and cts_top.tcl brings every branch to one
# arrival. Port budgets count from the built tree, so timing is repaired
# once the constraints are read again against it. The tree builder's own
# options are set in tools/pnr.mk.
export SKIP_CTS_REPAIR_TIMING  = 1
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/clock_trunk_top.tcl
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/cts_top.tcl
export SETUP_SLACK_MARGIN      = 0
export HOLD_SLACK_MARGIN       = 10
# Bin inputs held 6 ps beyond their minimum delay in the layout alone:
# sign-off read slice 0's bin inputs 3 ps short of hold at FF where the
# layout's repair had left 10 ps. At 20 ps the tree stage took 1,752 hold
# buffers, over the 1,000 allowed.
export LAYOUT_BIN_HOLD         = 6
export REPAIR_HOOK             = $(PROJECT_DIR)/tools/hooks/hold_missed_only.tcl
# Hold repair may take the kit's delay cells, which the platform bars
# with its other *xp* cells; a delay cell of about 34 ps at FF does the
# work of two or three BUFx2 (run 21).
export HOLD_REPAIR_CELLS       = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R \
                                 HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL    = $(REPAIR_HOOK)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export SKIP_REPORT_METRICS     = 1

# Threshold swaps on the routed database, before the fill cells, down to
# 25 ps of setup slack at SS; sign-off's extraction reads a few ps apart.
export PRE_FILLCELL_TCL        = $(FLOW_SCRIPTS)/recover_route.tcl
export RECOVER_ROUTE_MARGIN    = 25
