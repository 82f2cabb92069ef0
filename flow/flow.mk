# ============================================================================
# flow.mk    layout, views and pictures of every level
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
  $(call grade_vars,$(FLOW_GRADE)) \
  NUM_CORES=$(FLOW_CORES) \
  CTS_ARGS="$(CTS_ARGS_$(1))" \
  OPENROAD_EXE=$(OPENROAD_EXE)

# Scripts of the later stages restart the flow from the clock tree only.
FLOW_LATE_SCRIPTS := flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
                     flow/scripts/cts_top.tcl flow/scripts/clock_trunk_top.tcl flow/scripts/write_views.tcl \
                     flow/scripts/write_stage_def.tcl flow/scripts/recover_route.tcl
FLOW_SCRIPTS      := $(filter-out $(FLOW_LATE_SCRIPTS),$(wildcard flow/scripts/*.tcl))

# The top's own scripts leave the partitions as they are.
FLOW_TOP_SCRIPTS  := $(wildcard flow/scripts/*_top.tcl flow/scripts/top_*.tcl)
flow_scripts       = $(if $(filter edinal_srs,$(1)),$(FLOW_SCRIPTS),\
                       $(filter-out $(FLOW_TOP_SCRIPTS),$(FLOW_SCRIPTS)))

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------
# The netlist enters as the stock flow's synthesis result, and the do- steps
# run without the stock dependency checks, which would start synthesis anew.
define flow_place_rule
build/$(1)/layout/3_place.def: $(call flow_netlist,$(1)) $(call flow_sdc,$(1)) \
    flow/$(1)/config.mk flow/grades.mk $(call flow_scripts,$(1)) $(2)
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
# Clock tree, routing and finish
# ----------------------------------------------------------------------------
# Each stage starts from the database that the one before saved, and leaves
# a DEF of it. The top waits for the partitions' routed layouts, whose GDS it
# merges, and balances its tree against theirs.
flow_stage_def = $(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_stage_def.tcl \
  RUN_LOG_NAME_STEM=def_$(2) STAGE_NAME=$(2)

define flow_route_rule
build/$(1)/layout/4_cts.odb: build/$(1)/layout/3_place.def \
    flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl $(3)
	$(call flow_orfs,$(1)) do-cts
	$(call flow_stage_def,$(1),4_cts)

build/$(1)/layout/5_route.odb: build/$(1)/layout/4_cts.odb flow/scripts/recover_route.tcl
	$(call flow_orfs,$(1)) do-route
	$(call flow_stage_def,$(1),5_route)

build/$(1)/layout/final.def build/$(1)/layout/final.gds &: build/$(1)/layout/5_route.odb $(2)
	$(call flow_orfs,$(1)) do-finish do-gds
	cp build/$(1)/layout/6_final.def build/$(1)/layout/final.def
	cp build/$(1)/layout/6_final.gds build/$(1)/layout/final.gds
	$(call flow_orfs,$(1)) elapsed > build/$(1)/layout/reports/elapsed.txt

.PHONY: cts-$(1) route-$(1) final-$(1)
cts-$(1): build/$(1)/layout/4_cts.odb
route-$(1): build/$(1)/layout/5_route.odb
final-$(1): build/$(1)/layout/final.def
endef

$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_route_rule,$(level),)))
$(eval $(call flow_route_rule,edinal_srs,\
  $(foreach level,$(FLOW_PARTITIONS),build/$(level)/layout/final.gds),\
  flow/scripts/cts_top.tcl flow/scripts/clock_trunk_top.tcl))

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# From the routed layout, one corner a session, so that each view keeps its
# own clock-to-output. The platform names its corners WC, TC and BC. The
# top also gets views of the 1.0 GHz grade (edinal_srs_1000_CORNER.lib).
FLOW_VIEW_CORNERS := slow:WC typical:TC fast:BC

# The top's view of a corner times its partitions by their views of the
# same corner; the configuration's ADDITIONAL_LIBS holds the slow ones.
flow_view_libs = $(if $(filter $(FLOW_PARTITIONS),$(1)),,ADDITIONAL_LIBS="$(foreach part,$(FLOW_PARTITIONS),\
  $(CURDIR)/$(call flow_views,$(part))/$(part)_$(2).lib)")

flow_view_files = $(call flow_views,$(1))/$(1).lef \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(call flow_views,$(1))/$(1)_$(firstword $(subst :, ,$(corner))).lib) \
  $(if $(filter edinal_srs,$(1)),$(foreach corner,$(FLOW_VIEW_CORNERS),\
    $(call flow_views,$(1))/$(1)_1000_$(firstword $(subst :, ,$(corner))).lib))


define flow_views_rule
$(call flow_view_files,$(1)) &: build/$(1)/layout/final.def flow/scripts/write_views.tcl
	mkdir -p $(call flow_views,$(1))
	$(foreach corner,$(FLOW_VIEW_CORNERS),
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(firstword $(subst :, ,$(corner))) \
	  CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) \
	  $(call flow_view_libs,$(1),$(firstword $(subst :, ,$(corner)))) \
	  VIEW_DIR=$(CURDIR)/$(call flow_views,$(1)))
	$(if $(filter edinal_srs,$(1)),$(foreach corner,$(FLOW_VIEW_CORNERS),
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_1000_$(firstword $(subst :, ,$(corner))) \
	  CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) VIEW_GRADE=1000 \
	  $(call flow_view_libs,$(1),$(firstword $(subst :, ,$(corner)))) \
	  VIEW_DIR=$(CURDIR)/$(call flow_views,$(1)) $(call grade_vars,func)))

.PHONY: views-$(1)
views-$(1): $(call flow_view_files,$(1))
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_views_rule,$(level))))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Each level's GDS, abstract, timing views, parasitics and netlist, and its
# constraints by mode, in build/handoff/LEVEL. The GDS carries its time of
# writing, so its content digest, with the dates cleared, is given apart:
# it stays the same over rebuilds of one layout.
FLOW_HANDOFF := build/handoff

# $(1) folder, $(2) design, $(3) GDS, $(4) views folder, $(5) prerequisites
define flow_handoff_rule
.PHONY: handoff-$(1)
handoff-$(1): $(5)
	rm -rf $(FLOW_HANDOFF)/$(1)
	mkdir -p $(FLOW_HANDOFF)/$(1)
	cp $(3) $(FLOW_HANDOFF)/$(1)/$(2).gds
	cp $(4)/$(2).lef $(4)/$(2).v $(4)/$(2)_*.lib $(4)/$(2)_*.spef $(FLOW_HANDOFF)/$(1)/
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(FLOW_HANDOFF)/$(1)/
	cd $(FLOW_HANDOFF)/$(1) && sha256sum * > SHA256SUMS
	python3 scripts/gds_digest.py $(FLOW_HANDOFF)/$(1)/$(2).gds > $(FLOW_HANDOFF)/$(1)/GDS_CONTENT_MD5
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_handoff_rule,$(level),$(level),\
  build/$(level)/layout/final.gds,$(call flow_views,$(level)),$(call flow_view_files,$(level)))))

.PHONY: handoff
handoff: $(FLOW_LEVELS:%=handoff-%)

# ----------------------------------------------------------------------------
# Hold misses by class
# ----------------------------------------------------------------------------
# HOLD_STAGE names a saved stage; with HOLD_SLACK_MARGIN far below zero in
# a scratch run, the misses are those that repair would meet.
HOLD_STAGE ?= 5_1_grt

.PHONY: $(FLOW_LEVELS:%=hold-classes-%)
$(FLOW_LEVELS:%=hold-classes-%): hold-classes-%:
	$(call flow_orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl \
	  RUN_LOG_NAME_STEM=hold_classes HOLD_STAGE=$(HOLD_STAGE) | grep '^HOLD'

# ----------------------------------------------------------------------------
# List update slack of the tracker
# ----------------------------------------------------------------------------
# The routed base tracker in each functional mode, read with the mode's own
# constraints. Its loop is held to LIST_BOUND_PS, the base's 650 ps, and
# every mode runs whatever the one before found.
LIST_BOUND_PS ?= 650
LIST_MODES    ?= $(GRADE_MODES)
LIST_WORK     ?= build/list_slack
LIST_STARTS   := u_list.list_* u_list.bin_power* u_list.bin_qualifies*
LIST_ENDS     := u_list.list_* u_list.dec_*

.PHONY: list-slack
list-slack:
	@mkdir -p $(LIST_WORK)
	@worst=0; \
	$(foreach mode,$(LIST_MODES),\
	$(call flow_orfs,srs_tracker) run RUN_SCRIPT=$(CURDIR)/scripts/list_slack.tcl \
	  RUN_LOG_NAME_STEM=list_slack.$(mode) LOG_DIR=$(CURDIR)/$(LIST_WORK)/logs LIST_STAGE=5_1_grt \
	  LIST_SDC=$(CURDIR)/constraints/srs_tracker.$(call grade_sdc,$(mode)).sdc LIST_MODE=$(mode) \
	  LIST_PERIOD_PS=$(GRADE_PERIOD_$(mode)) LIST_BOUND_PS=$(LIST_BOUND_PS) \
	  LIST_FROM='$(LIST_STARTS)' LIST_TO='$(LIST_ENDS)' $(call grade_vars,$(mode)) \
	  > $(LIST_WORK)/list_slack.$(mode).log 2>&1; \
	status=$$?; \
	grep -h '^LIST\|^VIOLATION\|^list_slack' $(LIST_WORK)/list_slack.$(mode).log; \
	grep -q '^list_slack: $(mode), ' $(LIST_WORK)/list_slack.$(mode).log || \
	  { echo "list_slack $(mode): ended without its closing line, status $$status"; \
	    tail -3 $(LIST_WORK)/list_slack.$(mode).log; status=2; }; \
	test $$status -le $$worst || worst=$$status;) \
	exit $$worst

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The router's session draws no picture, so the viewer reads the placed and
# the final DEF; a stage not reached yet is left out.
define flow_picture_rule
.PHONY: picture-$(1)-$(2)
picture-$(1)-$(2):
	mkdir -p runs/images
	$(call flow_orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=picture_$(2) OPENROAD_EXE=$(FLOW_VIEWER) QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(CURDIR)/build/$(1)/layout/$(3) PICTURE_LAYERS="$(4)" \
	  PICTURE_PNG=$(CURDIR)/runs/images/$(1)_$(2).png \
	  PICTURE_SIZE=$(FLOW_PICTURE_PX) PICTURE_BYTES=$(FLOW_PICTURE_BYTES)
endef

# The top's final picture shows M7, its own layer over the slices.
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_picture_rule,$(level),place,3_place.def,)))
$(foreach level,$(FLOW_PARTITIONS),$(eval $(call flow_picture_rule,$(level),final,final.def,)))
$(eval $(call flow_picture_rule,edinal_srs,final,final.def,M7))

.PHONY: pictures
pictures: $(foreach level,$(FLOW_LEVELS),\
  $(if $(wildcard build/$(level)/layout/3_place.def),picture-$(level)-place) \
  $(if $(wildcard build/$(level)/layout/final.def),picture-$(level)-final))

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
	  for stage in 3_place final; do \
	    test -f build/$$level/layout/$$stage.def || continue; \
	    test $$stage = 3_place -o $$level != edinal_srs || continue; \
	    python3 scripts/check_floorplan.py --config flow/$$level/config.mk \
	      --def build/$$level/layout/$$stage.def --lef $(FLOW_LEFS) || status=1; \
	  done; \
	done; \
	for case in tests/cases/floorplan_*; do \
	  python3 scripts/check_floorplan.py --config $$case/config.mk \
	    --def $$(ls $$case/*.def) --lef $(FLOW_LEFS) $$(ls $$case/*.lef 2>/dev/null) \
	    > build/floorplan_case.log; \
	  if [ $$? -eq 0 ]; then \
	    echo "$$case: passed, but it holds faults"; status=1; \
	  elif [ -f $$case/expect ] && ! grep -q "FAIL  $$(cat $$case/expect):" build/floorplan_case.log; then \
	    echo "$$case: failed, but not on $$(cat $$case/expect)"; status=1; \
	  else \
	    echo "$$case: failed, as it should"; grep "FAIL" build/floorplan_case.log | head -3; \
	  fi; \
	done; \
	exit $$status
