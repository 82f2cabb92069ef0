# ============================================================================
# config.mk    srs_slice layout settings
# ============================================================================

export PROJECT_DIR            ?= $(realpath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_SCRIPTS           ?= $(PROJECT_DIR)/flow/scripts

export DESIGN_NAME             = srs_slice
export DESIGN_NICKNAME         = srs_slice
export PLATFORM                = asap7
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT SLVT

export SDC_FILE               ?= $(PROJECT_DIR)/constraints/srs_slice.func.sdc
export PROJECT_SDC           := $(SDC_FILE)
export ADDITIONAL_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Slow for setup and fast for hold
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die spans the top's width; its height follows from the cell area.
export PARTITION_WIDTH         = 180
# With clock gates, cells grow about 12% from the scan netlist (3,500 um2)
# to routing, against 10.3% before (run 07): the gates' leaf trees and the
# hold buffers between them. Run 19 routed 52.9% at a growth of 1.10.
# At 1.12 it places at 48.2% and routes at 51.5%: the trees and the hold
# buffers come after placement.
export PARTITION_UTILIZATION   = 52
export PARTITION_GROWTH        = 1.12
export PARTITION_PLACED_UTILIZATION = 48
export CORE_MARGIN             = 1.08

export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/size_partition.tcl
export FOOTPRINT_TCL           = $(FLOW_SCRIPTS)/pins_slice.tcl
export POST_FLOORPLAN_TCL      = $(FLOW_SCRIPTS)/scan_swap.tcl

export MACRO_PLACEMENT_TCL     = $(FLOW_SCRIPTS)/macros_slice.tcl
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
export SCAN_CHAINS             = clk:0,1
export POST_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/report_place.tcl

# Buffers that the layout no longer needs go, and cells shrink, wherever
# paths have slack; the list update is left out. At a share of 50 the
# repair on the slice was taken back whole, since it saved no area.
export POST_RESIZE_TCL         = $(FLOW_SCRIPTS)/recover_place.tcl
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
# Slew is held to 270 ps against the kit's 320 after the swaps, since the
# layout's extraction reads slews up to 25 ps under sign-off's.
export SLEW_ROUTE_LIMIT        = 270
