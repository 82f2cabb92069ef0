# ============================================================================
# grades.mk    speed grades by mode: period and partition budget
# ============================================================================

# Both grades read the functional constraints with the grade's period and
# partition budget, as the sign-off configurations' modes set them.
GRADE_MODES          := func func_1100
GRADE_SDC_func       := func
GRADE_SDC_func_1100  := func
GRADE_SDC_shift      := shift
GRADE_PERIOD_func      := 1000
GRADE_PERIOD_func_1100 := 909
GRADE_PERIOD_shift     := 10000

GRADE_VARS_func      := CLK_PERIOD_PS=1000 PORT_INPUT_MAX_PS=700 PORT_OUTPUT_MAX_PS=800
GRADE_VARS_func_1100 := CLK_PERIOD_PS=909 PORT_INPUT_MAX_PS=609 PORT_OUTPUT_MAX_PS=709
GRADE_VARS_shift     :=

# The layout is built for the faster grade, which bounds the other.
FLOW_GRADE ?= func_1100

# $(1) mode: its constraint file's suffix and its variables
grade_sdc  = $(or $(GRADE_SDC_$(1)),$(1))
grade_vars = $(GRADE_VARS_$(1))

# ----------------------------------------------------------------------------
# Worst paths by class
# ----------------------------------------------------------------------------
# Read from a sign-off run's layout and parasitics (PATH_RUN/LEVEL), in one
# mode at one corner: the start and end of each class, levels of logic,
# cell and wire delay and the threshold mix of its worst path.
PATH_RUN     ?= build/signoff
PATH_MODE    ?= func_1100
PATH_CORNER  ?= SS
PATH_SIDE    ?= max
PATH_COUNT   ?= 3000
PATH_LEVELS  ?= srs_slice srs_tracker edinal_srs
PATH_WORK    ?= build/path_classes
PATH_KIT     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
PATH_VIEWS_SS := slow
PATH_VIEWS_FF := fast
PATH_VIEWS_TT := typical
path_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L SL,\
    $(wildcard $(PATH_KIT)/asap7sc7p5t_$(group)_$(vt)VT_$(PATH_CORNER)_nldm_2[0-9][0-9]1[0-9][0-9]*))) \
  $(PATH_KIT)/fakeram_256x64.lib $(PATH_KIT)/fakeram7_64x256.lib \
  $(if $(filter edinal_srs,$(1)),$(foreach part,srs_slice srs_tracker,\
    $(CURDIR)/build/$(part)/views/$(part)_$(PATH_VIEWS_$(PATH_CORNER)).lib))

.PHONY: path-classes

path-classes:
	@mkdir -p $(PATH_WORK)
	@status=0; for level in $(PATH_LEVELS); do \
	  run=$(PATH_RUN)/$$level; stem=$(PATH_WORK)/$$level.$(PATH_MODE).$(PATH_CORNER).$(PATH_SIDE); \
	  test -f $$run/layout/final.odb -a -f $$run/parasitics/$(PATH_CORNER).spef || \
	    { echo "path-classes: $$run holds no layout or parasitics"; status=2; continue; }; \
	  libs="$(call path_libs,edinal_srs)"; test $$level = edinal_srs || libs="$(call path_libs,part)"; \
	  env $(call grade_vars,$(PATH_MODE)) PATH_DB=$$run/layout/final.odb PATH_SPEF=$$run/parasitics/$(PATH_CORNER).spef \
	    PATH_LIBS="$$libs" PATH_SDC=constraints/$$level.$(call grade_sdc,$(PATH_MODE)).sdc \
	    PATH_SIDE=$(PATH_SIDE) PATH_COUNT=$(PATH_COUNT) PATH_JSON=$$stem.json \
	    openroad -no_init -exit -threads 4 scripts/path_classes.tcl > $$stem.log 2>&1 || \
	    { tail -3 $$stem.log; status=2; continue; }; \
	  python3 scripts/path_classes.py $$stem.json --title "$$level $(PATH_MODE) $(PATH_CORNER) $(PATH_SIDE)" \
	    > $$stem.txt || status=2; cat $$stem.txt; \
	done; exit $$status
