# ============================================================================
# flow.mk    floorplan, placement, views and pictures per level
# ============================================================================

-include tools/pnr.mk

FLOW_HOME          ?= /opt/orfs/flow
FLOW_PARTITIONS    := srs_slice srs_tracker
FLOW_LEVELS        := $(FLOW_PARTITIONS) edinal_srs
FLOW_CORES         := 4
FLOW_VIEWER        := $(shell command -v openroad)
FLOW_PICTURE_PX    := 800
FLOW_PICTURE_BYTES := 300000

# Inputs of a level; NETLIST_<level> and SDC_<level> take a trial netlist
flow_netlist = $(or $(NETLIST_$(1)),build/$(1)/synth/$(1).v)
flow_sdc     = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
flow_layout  = $(CURDIR)/build/$(1)/layout
flow_views   = build/$(1)/views

# ----------------------------------------------------------------------------
# The stock flow on one level
# ----------------------------------------------------------------------------
# Its steps run one after the other (-j1), also under make -j, which would
# start a stage before the one it reads from.
flow_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(call flow_layout,$(1)) \
  RESULTS_DIR=$(call flow_layout,$(1)) \
  LOG_DIR=$(call flow_layout,$(1))/logs \
  REPORTS_DIR=$(call flow_layout,$(1))/reports \
  OBJECTS_DIR=$(call flow_layout,$(1))/objects \
  SDC_FILE=$(abspath $(call flow_sdc,$(1))) \
  NUM_CORES=$(FLOW_CORES) \
  OPENROAD_EXE=$(OPENROAD_EXE)

FLOW_SCRIPTS := $(wildcard flow/scripts/*.tcl)

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
# The netlist enters as the stock flow's synthesis result, and the do- steps
# run without the stock dependency checks, which would start synthesis anew.
define flow_place_rule
build/$(1)/layout/3_place.def: $(call flow_netlist,$(1)) $(call flow_sdc,$(1)) \
    flow/$(1)/config.mk $(FLOW_SCRIPTS) $(2)
	rm -rf build/$(1)/layout
	mkdir -p build/$(1)/layout
	cp $(call flow_netlist,$(1)) build/$(1)/layout/1_2_yosys.v
	cp $(call flow_sdc,$(1)) build/$(1)/layout/1_2_yosys.sdc
	$(call flow_orfs,$(1)) do-1_synth do-floorplan do-place
	$(call flow_orfs,$(1)) elapsed > build/$(1)/layout/reports/elapsed.txt

.PHONY: place-$(1)
place-$(1): build/$(1)/layout/3_place.def
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_place_rule,$(level),)))
$(eval $(call flow_place_rule,edinal_srs,\
  $(foreach level,$(FLOW_PARTITIONS),$(call flow_views,$(level))/$(level).lef)))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One corner a session, so that each view keeps its own clock-to-output.
# The platform names its corners WC, TC and BC.
FLOW_VIEW_CORNERS := slow:WC typical:TC fast:BC

flow_view_files = $(call flow_views,$(1))/$(1).lef \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(call flow_views,$(1))/$(1)_$(firstword $(subst :, ,$(corner))).lib)

define flow_views_rule
$(call flow_view_files,$(1)) &: build/$(1)/layout/3_place.def flow/scripts/write_views.tcl
	mkdir -p $(call flow_views,$(1))
	$(foreach corner,$(FLOW_VIEW_CORNERS),
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(firstword $(subst :, ,$(corner))) \
	  CORNER=$(lastword $(subst :, ,$(corner))) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) \
	  VIEW_DIR=$(CURDIR)/$(call flow_views,$(1)))

.PHONY: views-$(1)
views-$(1): $(call flow_view_files,$(1))
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_views_rule,$(level))))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router's session draws no picture, so the viewer reads the placed DEF;
# a level that is not placed yet is left out.
define flow_picture_rule
.PHONY: picture-$(1)
picture-$(1):
	mkdir -p runs/images
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=picture OPENROAD_EXE=$(FLOW_VIEWER) QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(CURDIR)/build/$(1)/layout/3_place.def \
	  PICTURE_PNG=$(CURDIR)/runs/images/$(1)_place.png \
	  PICTURE_SIZE=$(FLOW_PICTURE_PX) PICTURE_BYTES=$(FLOW_PICTURE_BYTES)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture_rule,$(level))))

.PHONY: pictures
pictures: $(foreach level,$(FLOW_LEVELS),\
  $(if $(wildcard build/$(level)/layout/3_place.def),picture-$(level)))

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
FLOW_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef \
            $(wildcard $(foreach level,$(FLOW_PARTITIONS),$(call flow_views,$(level))/$(level).lef))

.PHONY: check-floorplan
check-floorplan:
	@status=0; \
	for level in $(FLOW_LEVELS); do \
	  test -f build/$$level/layout/3_place.def || { echo "$$level: not placed"; continue; }; \
	  python3 scripts/check_floorplan.py --config flow/$$level/config.mk \
	    --def build/$$level/layout/3_place.def --lef $(FLOW_LEFS) || status=1; \
	done; \
	for case in tests/cases/floorplan_*; do \
	  if python3 scripts/check_floorplan.py --config $$case/config.mk \
	       --def $$case/3_place.def --lef $(FLOW_LEFS) $$(ls $$case/*.lef 2>/dev/null); then \
	    echo "$$case: passed, but it holds faults"; status=1; \
	  else \
	    echo "$$case: failed, as it should"; \
	  fi; \
	done; \
	exit $$status
