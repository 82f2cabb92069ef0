# ============================================================================
# mutants.mk    top port traces of the tracker's surviving mutants
# ============================================================================

MUTANT_WORK    := build/mutant_traces
MUTANT_CORES   ?= 11-14
MUTANT_JOBS    ?= 2
MUTANT_TIMEOUT ?= 600

# Survivors of the draw "all" under the top's bench (run 15), numbered as in
# each revision's mutants.csv. The tracker's own bench catches 7 and 17
# (revision B: 7 and 16) at the tracker's pins since run 16; the traces here
# show what the top's ports see of each.
MUTANT_BASE    := 5 7 8 17 22
MUTANT_REV_B   := 6 7 8 16 21 29

# Both hold u_list.entry_live[0] at 0
MUTANT_BASE_CAUGHT  := 28
MUTANT_REV_B_CAUGHT := 27

# Inputs of each revision. The margin run is revision B's: the base bench
# has no such test.
MUTANT_FILES_base  := tb/files.f
MUTANT_RTL_base    := rtl
MUTANT_TB_base     := tb
MUTANT_RUNS_base    = $(TRACKER_RUNS)
MUTANT_FILES_rev_b  = $(REV_B_FILES)
MUTANT_RTL_rev_b    = $(REV_B_WORK)/rtl
MUTANT_TB_rev_b     = $(REV_B_WORK)/tb
MUTANT_RUNS_rev_b   = $(TRACKER_RUNS) test=margin

mutant_simulate = taskset -c $(MUTANT_CORES) $(CHECK_SIMULATOR) -f {files} tests/checks/trace_top.sv \
  --top trace_top {plusargs} +period_ns=1 +trace_file={trace}

# $(1) revision, $(2) mutants, $(3) equal or differ, $(4) work folder
mutant_traces = python3 tests/mutants/port_traces.py --revision $(1) --files $(MUTANT_FILES_$(1)) \
  --rtl $(MUTANT_RTL_$(1)) --tb $(MUTANT_TB_$(1)) --diffs tests/mutants/$(1) --mutants $(2) \
  --runs $(MUTANT_RUNS_$(1)) --expect $(3) --work $(4) --jobs $(MUTANT_JOBS) --timeout $(MUTANT_TIMEOUT) \
  --simulate '$(mutant_simulate)' --errors '$(BENCH_ERRORS)' --fired '$(call BENCH_FIRED,(\w+))'

.PHONY: mutant-traces mutant-traces-rev_b mutant-traces-selftest

help::
	@echo "mutant-traces             top port traces of the base's surviving mutants"
	@echo "mutant-traces-rev_b       the same for the survivors of revision B"
	@echo "mutant-traces-selftest    a caught mutant of each revision changes the traces"

# ----------------------------------------------------------------------------
# Survivors
# ----------------------------------------------------------------------------
mutant-traces:
	@$(call mutant_traces,base,$(MUTANT_BASE),equal,$(MUTANT_WORK)/base)

mutant-traces-rev_b: rtl-rev_b tb-rev_b
	@$(call mutant_traces,rev_b,$(MUTANT_REV_B),equal,$(MUTANT_WORK)/rev_b)

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
mutant-traces-selftest: rtl-rev_b tb-rev_b
	@status=0; \
	$(call mutant_traces,base,$(MUTANT_BASE_CAUGHT),differ,$(MUTANT_WORK)/selftest_base) || status=1; \
	$(call mutant_traces,rev_b,$(MUTANT_REV_B_CAUGHT),differ,$(MUTANT_WORK)/selftest_rev_b) || status=1; \
	if test $$status -eq 0; then echo "mutant-traces-selftest: the caught mutants differ, as they should"; \
	else echo "mutant-traces-selftest: FAIL"; fi; \
	exit $$status
