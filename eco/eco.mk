# ============================================================================
# eco.mk    revision B, the displacement margin, as patched copies
# ============================================================================

REVISION       ?= A
REV_B_WORK     := build/rev_b
REV_B_PATCH    := eco/rev_b.patch
REV_B_TB_PATCH := eco/rev_b_tb.patch
REV_B_FILES    := $(REV_B_WORK)/files.f
REV_B_DESIGN   := $(REV_B_WORK)/srs_tracker.json
REV_B_SIGNOFF  := eco/srs_tracker_rev_b.function.toml
REV_B_CORES    ?= 3

ifeq ($(REVISION),B)
REVISION_FILES := $(REV_B_FILES)
REVISION_DEPS  := rtl-rev_b tb-rev_b
REVISION_RUNS   = $(TRACKER_RUNS) test=margin
else ifeq ($(REVISION),A)
REVISION_FILES := tb/files.f
REVISION_DEPS  :=
REVISION_RUNS   = $(TRACKER_RUNS)
else
$(error REVISION is A or B, not $(REVISION))
endif

# The bench runs of the tracker's design file, named as sign-off names them
TRACKER_RUNS = $(shell python3 -c "import json; \
  print(' '.join(a.replace(' +', ',').lstrip('+') \
  for a in json.load(open('designs/srs_tracker.json'))['bench']['plusargs']))")

.PHONY: rtl-rev_b tb-rev_b revision-bench revision-synth trace-compare-rev_b \
  function-rev_b

help::
	@echo "rtl-rev_b, tb-rev_b       RTL and bench of revision B in $(REV_B_WORK)"
	@echo "revision-bench            every bench run of REVISION (A or B)"
	@echo "revision-synth            tracker netlist of REVISION"
	@echo "trace-compare-rev_b       port traces of revision B against the base"
	@echo "function-rev_b            sign-off function checks of revision B"

# ----------------------------------------------------------------------------
# Patched copies
# ----------------------------------------------------------------------------
# git apply takes no fuzz, so a patch whose context has moved fails whole.
# The copy lies outside the repository, where git apply acts as patch.
# $(1) folder, $(2) patch
apply_patch = rm -rf $(REV_B_WORK)/$(1) && mkdir -p $(REV_B_WORK) && cp -r $(1) $(REV_B_WORK)/$(1) && \
  cd $(REV_B_WORK) && git apply --check -p1 $(CURDIR)/$(2) && git apply -p1 $(CURDIR)/$(2)

rtl-rev_b:
	@$(call apply_patch,rtl,$(REV_B_PATCH)) || { echo "$(REV_B_PATCH) does not apply to rtl/"; exit 1; }
	@echo "rtl-rev_b: $(REV_B_PATCH) applied in $(REV_B_WORK)/rtl"

tb-rev_b: $(REV_B_FILES)
	@$(call apply_patch,tb,$(REV_B_TB_PATCH)) || { echo "$(REV_B_TB_PATCH) does not apply to tb/"; exit 1; }
	@echo "tb-rev_b: $(REV_B_TB_PATCH) applied in $(REV_B_WORK)/tb"

$(REV_B_FILES): tb/files.f
	@mkdir -p $(@D)
	sed 's#^rtl/#$(REV_B_WORK)/rtl/#; s#^tb/#$(REV_B_WORK)/tb/#' $< > $@

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------
# A run passes when its last line is BENCH PASS and no line reports a
# failure or an assertion error.
REVISION_WORK := $(REV_B_WORK)/bench_$(REVISION)

revision-bench: $(REVISION_DEPS)
	@rm -rf $(REVISION_WORK) && mkdir -p $(REVISION_WORK)
	@status=0; \
	for run in $(REVISION_RUNS); do \
	  log=$(REVISION_WORK)/$$run.log; \
	  $(CHECK_SIMULATOR) -f $(REVISION_FILES) --top edinal_srs_tb \
	    $$(echo +$$run | sed 's/,/ +/g') +period_ns=1 > $$log 2>&1; \
	  last=$$(awk 'NF { line = $$0 } END { print line }' $$log); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|ERROR\|%Error\|Assertion failed' $$log; then \
	    echo "revision $(REVISION) $$run: pass"; \
	  else \
	    echo "revision $(REVISION) $$run: FAIL"; grep -m 3 'BENCH FAIL\|ERROR\|%Error\|Assertion failed' $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The synthesis target reads rtl/ and writes build/LEVEL/synth under the
# folder it runs in. Revision B runs it in its own folder, whose build link
# points back at that folder, so the netlist lands in
# build/rev_b/srs_tracker/synth.
revision-synth: $(REVISION_DEPS)
ifeq ($(REVISION),B)
	@ln -sfn $(CURDIR)/tools $(REV_B_WORK)/tools
	@ln -sfn $(CURDIR)/constraints $(REV_B_WORK)/constraints
	@ln -sfn . $(REV_B_WORK)/build
	$(MAKE) --no-print-directory -C $(REV_B_WORK) -f $(CURDIR)/tools/tools.mk \
	  LEVELS=srs_tracker synth-srs_tracker
else
	$(MAKE) --no-print-directory synth-srs_tracker
endif

# ----------------------------------------------------------------------------
# Port traces of revision B against the base
# ----------------------------------------------------------------------------
# Both sides run the same bench runs, the base on rtl/ and tb/, revision B
# on its patched copies, and every port of the top must change at the same
# times to the same values. The regs run writes ones to TRK_CTRL, which sets
# MARGIN to 3 in revision B, so it is left out here: the margin is 0 in all
# other runs.
TRACE_REV_B_RUNS = $(filter-out test=regs,$(TRACKER_RUNS))
TRACE_REV_B_WORK := $(REV_B_WORK)/trace

trace-compare-rev_b: rtl-rev_b tb-rev_b
	@rm -rf $(TRACE_REV_B_WORK) && mkdir -p $(TRACE_REV_B_WORK)
	@status=0; \
	for run in $(TRACE_REV_B_RUNS); do \
	  for side in base rev_b; do \
	    files=$$( [ $$side = base ] && echo tb/files.f || echo $(REV_B_FILES) ); \
	    $(CHECK_SIMULATOR) -f $$files tests/checks/trace_top.sv --top trace_top \
	      $$(echo +$$run | sed 's/,/ +/g') +period_ns=1 \
	      +trace_file=$(TRACE_REV_B_WORK)/$$side.$$run.vcd > $(TRACE_REV_B_WORK)/$$side.$$run.log 2>&1; \
	    test -s $(TRACE_REV_B_WORK)/$$side.$$run.vcd || { echo "$$side $$run: no trace"; status=1; }; \
	  done; \
	  echo "$$run:"; \
	  python3 scripts/port_trace_diff.py --rtl rtl/edinal_srs.sv --scope trace_top.bench.dut \
	    $(TRACE_REV_B_WORK)/base.$$run.vcd $(TRACE_REV_B_WORK)/rev_b.$$run.vcd || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off function checks of revision B
# ----------------------------------------------------------------------------
# The design file is the tracker's, with the RTL and bench of the copies.
$(REV_B_DESIGN): designs/srs_tracker.json
	@mkdir -p $(@D)
	sed 's#"rtl/#"$(REV_B_WORK)/rtl/#; s#"tb/#"$(REV_B_WORK)/tb/#' $< > $@

function-rev_b: rtl-rev_b tb-rev_b $(REV_B_DESIGN)
	signoff run $(REV_B_SIGNOFF) -j $(REV_B_CORES) --only design,bench,coverage,mutants \
	  --out $(REV_B_WORK)/signoff_function
