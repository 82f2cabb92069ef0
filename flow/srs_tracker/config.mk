# ============================================================================
# config.mk    srs_tracker floorplan and placement settings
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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The tracker takes the west part of the middle row, whose height is set
# here; its width follows from the cell area. At 59 um the top's own logic
# (about 2,900 um2 once placed) fills its fence east of the tracker to
# about 58%.
export PARTITION_HEIGHT        = 59
export PARTITION_UTILIZATION   = 52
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
export POST_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/report_place.tcl
