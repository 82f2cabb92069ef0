# ============================================================================
# config.mk    srs_slice floorplan and placement settings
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

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die spans the top's width; its height follows from the cell area.
export PARTITION_WIDTH         = 180
export PARTITION_UTILIZATION   = 52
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
export POST_DETAIL_PLACE_TCL   = $(FLOW_SCRIPTS)/report_place.tcl
