# ============================================================================
# spares.mk    spare cell report of every level and its self-test
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
SPARE_LEVELS := srs_slice srs_tracker edinal_srs srs_tracker_rev_b
SPARE_WORK   ?= build/spares
SPARE_CASES  := tests/cases
SPARE_KIT    := $(FLOW_HOME)/platforms/asap7
SPARE_LEFS   := $(foreach vt,R L SL,$(SPARE_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_LIBS    = $(wildcard $(SPARE_KIT)/lib/NLDM/*_TT_*)

# Revision B is an ECO on the base's routed layout, which holds its spares.
SPARE_PLACED                   := 3_place.def
SPARE_PLACED_srs_tracker_rev_b := 6_0_base.def

# $(1) level, $(2) placed DEF, $(3) final DEF, $(4) report
spare_report = rm -f $(4); python3 scripts/spare_report.py --level $(1) --placed $(2) --final $(3) \
  --lef $(SPARE_LEFS) --liberty $(SPARE_LIBS) --report $(4)

.PHONY: spare-report selftest-spare-report

help::
	@echo "spare-report              spares of every level, placed against final"
	@echo "selftest-spare-report     the spare report fails on a missing and a moved spare"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The DEFs are read where they are and never made from here, so that a
# missing one fails the report instead of starting a layout run.
spare-report:
	@mkdir -p $(SPARE_WORK)
	@status=0; \
	$(foreach level,$(SPARE_LEVELS),\
	  $(call spare_report,$(level),build/$(level)/layout/$(or $(SPARE_PLACED_$(level)),$(SPARE_PLACED)),\
	    build/$(level)/layout/final.def,$(SPARE_WORK)/$(level).rpt) || status=1; echo;) \
	exit $$status

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The bad case must fail with exactly the FAIL lines of its expect file, the
# good case must pass and print every line of its own.
selftest-spare-report:
	@mkdir -p $(SPARE_WORK)/selftest
	@case=$(SPARE_CASES)/spare_good; out=$(SPARE_WORK)/selftest/spare_good.rpt; \
	  $(call spare_report,spare_good,$$case/3_place.def,$$case/final.def,$$out) > /dev/null || \
	    { echo "spare_good: failed, but every spare is in place"; grep '^FAIL' $$out; exit 1; }; \
	  while IFS= read -r line; do \
	    grep -Fxq -- "$$line" $$out || { echo "spare_good: no line '$$line'"; exit 1; }; \
	  done < $$case/expect; \
	  echo "spare_good: passed, as it should"
	@case=$(SPARE_CASES)/spare_bad_missing; out=$(SPARE_WORK)/selftest/spare_bad_missing.rpt; status=0; \
	  $(call spare_report,spare_bad_missing,$$case/3_place.def,$$case/final.def,$$out) > /dev/null || \
	    status=$$?; \
	  test $$status -eq 1 || { echo "spare_bad_missing: status $$status, not 1"; exit 1; }; \
	  grep '^FAIL' $$out | grep -v '^FAIL spare_bad_missing:' | diff - $$case/expect > /dev/null || \
	    { echo "spare_bad_missing: failed, but not on exactly its missing and moved spare"; \
	      grep '^FAIL' $$out; exit 1; }; \
	  echo "spare_bad_missing: failed on its missing and moved spare, as it should"
