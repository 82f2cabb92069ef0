# ============================================================================
# Makefile    build and check targets of Edinal-SRS
# ============================================================================

LEVELS := edinal_srs srs_slice srs_tracker

.PHONY: help
help::
	@echo "levels: $(LEVELS)"
	@echo "check-LEVEL               sign-off lock, design and bench checks"
	@echo "early-LEVEL               sign-off constraint checks before routing"

include flow/grades.mk
-include flow/power.mk
include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include eco/eco.mk
-include flow/spares.mk
-include eco/held.mk
include tests/mutants/mutants.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: $(LEVELS:%=check-%) $(LEVELS:%=early-%)

$(LEVELS:%=check-%): check-%:
	signoff run signoff/$*.toml --only lock,design,bench

# The placed database is judged once it exists, the netlist before that.
$(LEVELS:%=early-%): early-%: synth-%
	signoff run signoff/$*.toml --early $(firstword $(wildcard build/$*/layout/3_place.def) build/$*/synth/$*.v)

# ----------------------------------------------------------------------------
# Placed design check
# ----------------------------------------------------------------------------
# The slice's placed DEF is read with its constraints in each mode; the bad
# cases damage a copy of it, and each must fail with its own fault class.
PLACED_LEVEL   := srs_slice
PLACED_DEF     := build/$(PLACED_LEVEL)/layout/3_place.def
PLACED_MODES   := func shift
PLACED_WORK    := build/check_placed
PLACED_THREADS := 1
PLACED_KIT     := $(FLOW_HOME)/platforms/asap7
PLACED_VTS     := R L SL
PLACED_LEFS    := $(PLACED_KIT)/lef/asap7_tech_1x_201209.lef \
                  $(PLACED_VTS:%=$(PLACED_KIT)/lef/asap7sc7p5t_28_%_1x_220121a.lef) \
                  $(PLACED_KIT)/lef/fakeram_256x64.lef
PLACED_LIBS    := $(foreach vt,$(PLACED_VTS),\
                    $(wildcard $(PLACED_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_SS_nldm_2*.lib*)) \
                  $(PLACED_KIT)/lib/NLDM/fakeram_256x64.lib
PLACED_CASES   := $(notdir $(wildcard tests/cases/placed_bad_*))

placed_check = PLACED_DEF=$(1) PLACED_SDC=$(2) PLACED_LEFS="$(PLACED_LEFS)" \
  PLACED_LIBS="$(PLACED_LIBS)" openroad -exit -no_init -threads $(PLACED_THREADS) \
  scripts/check_placed.tcl

.PHONY: check-placed check-placed-selftest $(PLACED_MODES:%=placed-mode-%) \
  $(PLACED_CASES:%=placed-case-%)

help::
	@echo "check-placed              placed slice: constraints, macros, supplies"
	@echo "check-placed-selftest     each placed_bad case fails with its fault"

check-placed: $(PLACED_MODES:%=placed-mode-%)

$(PLACED_MODES:%=placed-mode-%): placed-mode-%:
	@test -f $(PLACED_DEF) || { echo "$(PLACED_DEF) is missing"; exit 1; }
	@mkdir -p $(PLACED_WORK)
	@$(call placed_check,$(PLACED_DEF),constraints/$(PLACED_LEVEL).$*.sdc) \
	  > $(PLACED_WORK)/$(PLACED_LEVEL).$*.log 2>&1; \
	  status=$$?; grep '^FAULT\|^check_placed' $(PLACED_WORK)/$(PLACED_LEVEL).$*.log; \
	  exit $$status

# The fault class is the word after placed_bad_ in the case's name.
check-placed-selftest: $(PLACED_CASES:%=placed-case-%)

$(PLACED_CASES:%=placed-case-%): placed-case-%:
	@test -f $(PLACED_DEF) || { echo "$(PLACED_DEF) is missing"; exit 1; }
	@work=$(PLACED_WORK)/$*; case=tests/cases/$*; \
	  class=$$(echo $* | sed 's/^placed_bad_//; s/_.*//'); \
	  sdc=constraints/$(PLACED_LEVEL).func.sdc; \
	  rm -rf $$work; mkdir -p $$work; \
	  if test -f $$case/def.sed; then sed -f $$case/def.sed $(PLACED_DEF); \
	    else cat $(PLACED_DEF); fi > $$work/3_place.def; \
	  if test -f $$case/sdc.sed; then sed -f $$case/sdc.sed $$sdc; \
	    else cat $$sdc; fi > $$work/func.sdc; \
	  if cmp -s $$work/3_place.def $(PLACED_DEF) && cmp -s $$work/func.sdc $$sdc; then \
	    echo "$*: the damage did not apply"; exit 1; \
	  fi; \
	  if $(call placed_check,$$work/3_place.def,$$work/func.sdc) > $$work/check.log 2>&1; then \
	    echo "$*: passed, but it holds faults"; exit 1; \
	  fi; \
	  grep -m 1 "^FAULT $$class:" $$work/check.log || { \
	    echo "$*: failed without a $$class fault"; tail -5 $$work/check.log; exit 1; }; \
	  echo "$*: failed, as it should"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Steps run side by side in five lanes, one step at a time in each lane, and
# a step starts once the steps whose files it reads have passed. After a
# failure no further step starts, and the steps still running finish.
CI_OUT      := build/ci
CI_FUNCTION := lock,design,bench,coverage,mutants

# Cores of each lane, 15 in all. The top's function run holds about twice
# the work of a partition's. Synthesis and the router take 4 threads.
CI_FUNCTION_CORES_edinal_srs  := 4
CI_FUNCTION_CORES_srs_slice   := 2
CI_FUNCTION_CORES_srs_tracker := 2
CI_LAYOUT_CORES               := 4
CI_CHECK_CORES                := 3

CI_EARLY_CORES_srs_slice      := $(CI_CHECK_CORES)
CI_EARLY_CORES_srs_tracker    := $(CI_LAYOUT_CORES)
CI_EARLY_CORES_edinal_srs     := $(CI_LAYOUT_CORES)

# Lanes
CI_LANE_LAYOUT := ci-place ci-layout-srs_slice ci-layout-srs_tracker ci-synth-edinal_srs \
                  ci-early-srs_tracker ci-early-edinal_srs ci-equiv
CI_LANE_CHECKS := ci-model ci-selftests ci-check-placed ci-early-srs_slice ci-floorplan
CI_LANES       := 5
CI_STEPS       := $(CI_LANE_CHECKS) $(LEVELS:%=ci-function-%) $(CI_LANE_LAYOUT)

# Synthesis and the bench pin cores of their own. In CI they get every core
# that CI was given instead, so that no lane is crowded onto those.
CI_CORE_LIST = $(shell taskset -cp $$$$ | sed 's/.*: //')

# signoff exits 0 on PARTIAL and OPEN as well, so the last line decides;
# with --only or --early the best verdict is PARTIAL.
ci_signoff = mkdir -p $(CI_OUT)/signoff; \
  out=$(CI_OUT)/signoff/$(1).$(2); \
  signoff run signoff/$(1).toml -j $(4) --out $$out $(3) > $$out.log 2>&1; \
  status=$$?; cat $$out.log; \
  verdict=$$(awk 'NF { line = $$0 } END { print line }' $$out.log); \
  case "$$verdict" in \
    "SIGNOFF PARTIAL "*) test $$status -eq 0 ;; \
    *) echo "$(1): $(2) run ended without a passing verdict"; exit 1 ;; \
  esac

# The step's make leaves the jobserver of the lanes, whose slots count
# steps and not cores, and runs as it would alone. Its log is printed whole
# when it ends.
ci_step = steps=$(CI_OUT)/steps; \
  flock $$steps/print.lock echo "ci: $(1) started"; start=$$(date +%s); \
  MAKEFLAGS=$$(echo "$$MAKEFLAGS" | sed 's/ -j[0-9]*\| --jobserver-auth=[^ ]*//g') \
    $(MAKE) --no-print-directory $(1) > $$steps/$(1).log 2>&1; \
  status=$$?; seconds=$$(( $$(date +%s) - start )); \
  if test $$status -eq 0; then result="passed in $$seconds s"; else result="failed after $$seconds s"; fi; \
  echo "$$result" > $$steps/$(1).result; \
  flock $$steps/print.lock sh -c 'cat "$$1"; echo "ci: $$2 $$3"' ci $$steps/$(1).log $(1) "$$result"; \
  exit $$status

.PHONY: ci ci-steps $(CI_STEPS) ci-function ci-early $(CI_STEPS:%=ci-step-%)

help::
	@echo "ci                        every check that runs at each landing"

ci:
	@rm -rf $(CI_OUT)/steps; mkdir -p $(CI_OUT)/steps
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_LANES) SYNTH_CORES=$(CI_CORE_LIST) BENCH_CORES=$(CI_CORE_LIST) ci-steps; \
	status=$$?; \
	echo "ci: steps"; \
	for step in $(CI_STEPS); do \
	  printf "  %-26s %s\n" $$step "$$(cat $(CI_OUT)/steps/$$step.result 2>/dev/null || echo 'not run')"; \
	done; \
	if test $$status -eq 0; then echo "ci: passed in $$(( $$(date +%s) - start )) s"; \
	else echo "ci: failed after $$(( $$(date +%s) - start )) s"; fi; \
	exit $$status

ci-steps: $(CI_STEPS:%=ci-step-%)

$(CI_STEPS:%=ci-step-%): ci-step-%:
	@$(call ci_step,$*)

# Files each step reads
ci-step-ci-check-placed ci-step-ci-equiv ci-step-ci-early-srs_slice: ci-step-ci-place
ci-step-ci-layout-srs_slice: ci-step-ci-place
ci-step-ci-early-srs_tracker: ci-step-ci-layout-srs_tracker
ci-step-ci-synth-edinal_srs ci-step-ci-floorplan: ci-step-ci-layout-srs_slice ci-step-ci-layout-srs_tracker
ci-step-ci-early-edinal_srs: ci-step-ci-synth-edinal_srs

# Order within each lane
ci_lane = $(if $(word 2,$(1)),$(eval ci-step-$(word 2,$(1)): | ci-step-$(word 1,$(1)))$(call ci_lane,$(wordlist 2,$(words $(1)),$(1))))
$(call ci_lane,$(CI_LANE_LAYOUT))
$(call ci_lane,$(CI_LANE_CHECKS))

ci-model:
	python3 -m pytest -q model/

# Function of every level: sources, bench runs and mutants
ci-function: $(PARTITIONS:%=ci-function-%) ci-function-edinal_srs

$(LEVELS:%=ci-function-%): ci-function-%:
	@$(call ci_signoff,$*,function,--only $(CI_FUNCTION),$(CI_FUNCTION_CORES_$*))

# The slice through placement, from the netlist of this run
ci-place:
	$(MAKE) --no-print-directory synth-srs_slice
	$(MAKE) --no-print-directory -o build/srs_slice/synth/srs_slice.v place-srs_slice

ci-check-placed:
	$(MAKE) --no-print-directory -j $(CI_CHECK_CORES) check-placed check-placed-selftest

ci-equiv:
	$(MAKE) --no-print-directory equiv-srs_slice

# Early checks on the placed DEF where this run places, else on the netlist.
# The partitions' views come first, so that the top's synthesis and its
# early run time the paths into and out of the partitions.
ci-early:
	$(MAKE) --no-print-directory ci-layout-srs_tracker ci-layout-srs_slice
	$(MAKE) --no-print-directory ci-synth-edinal_srs
	$(MAKE) --no-print-directory $(PARTITIONS:%=ci-early-%) ci-early-edinal_srs

ci-layout-srs_slice:
	$(MAKE) --no-print-directory -o build/srs_slice/synth/srs_slice.v views-srs_slice

ci-layout-srs_tracker:
	$(MAKE) --no-print-directory synth-srs_tracker
	$(MAKE) --no-print-directory -o build/srs_tracker/synth/srs_tracker.v views-srs_tracker

ci-synth-edinal_srs:
	$(MAKE) --no-print-directory synth-edinal_srs

$(LEVELS:%=ci-early-%): ci-early-%:
	@$(call ci_signoff,$*,early,--early $(firstword $(wildcard build/$*/layout/3_place.def) build/$*/synth/$*.v),$(CI_EARLY_CORES_$*))

ci-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# The project's own checks, each on its bad cases. selftest-gate-report
# damages the same copy of the small netlist as self-clock-gate, so it runs
# after the others. The held route and the layer diff get the cores of CI
# and one thread, since their own default cores may lie outside CI's.
ci-selftests:
	$(MAKE) --no-print-directory -j $(CI_CHECK_CORES) --output-sync=target selftest-trace selftest-checks selftest-grades \
	  selftest-assertions check-tracker-shell selftest-tracker-shell check-view-corners-handoff \
	  selftest-view-corners selftest-power-groups selftest-launch-vt selftest-power-own selftest-spare-report selftest-held-route selftest-layer-diff \
	  ingest-sweep selftest-ingest-sweep \
	  HELD_CORES=$(CI_CORE_LIST) HELD_THREADS=1
	$(MAKE) --no-print-directory selftest-gate-report

# ----------------------------------------------------------------------------
# Checks beyond sign-off
# ----------------------------------------------------------------------------
-include tools/checks.mk

.PHONY: checks
checks: check-flat-timing check-clock-tree check-slvt check-reset-x check-scan \
  check-view-corners check-launch-vt

# ----------------------------------------------------------------------------
# Threshold of the flip-flops that launch between levels
# ----------------------------------------------------------------------------
# They stay RVT for hold at FF. The bad case has an SLVT flip-flop that
# drives a port through a buffer.
.PHONY: check-launch-vt selftest-launch-vt

help::
	@echo "check-launch-vt           no LVT or SLVT flip-flop launches to a port or partition"

check-launch-vt:
	python3 scripts/launch_vt.py $(foreach level,srs_slice srs_tracker edinal_srs srs_tracker_rev_b,\
	  build/$(level)/layout/final.def)

selftest-launch-vt:
	@status=0; python3 scripts/launch_vt.py tests/cases/launch_vt_bad/small.def > /dev/null || status=$$?; \
	  test $$status -eq 1 || { echo "launch_vt_bad: status $$status, not 1"; exit 1; }; \
	  echo "launch_vt_bad: failed, as it should"

# ----------------------------------------------------------------------------
# Clock gates by level
# ----------------------------------------------------------------------------
.PHONY: gate-report selftest-gate-report

help::
	@echo "gate-report               clock gates by level: fan-out, insertion they add"

# The bad case puts u_b's registers behind a gate that no clock reaches.
# The small design's own constraints run its clock at 60 ps.
selftest-gate-report: FLAT_PERIOD := 60
selftest-gate-report:
	@mkdir -p $(SELF_WORK)
	@$(call self_damage,clock_gate_unclocked.sed,$(SELF_WORK)/flat_small.v)
	@$(call self_expect_fail,$@,$(call check_flat,scripts/gate_report.tcl,func,\
	  $(SELF_FLAT)/flat_part.v $(SELF_WORK)/flat_small.v,flat_small,$(SELF_FLAT)/flat_small.sdc,\
	  u_a u_b,none,propagated),^VIOLATION clock_b is reached by no clock)

gate-report: $(CHECK_NETLISTS)
	@mkdir -p $(CHECK_WORK)
	@$(call check_modes,scripts/gate_report.tcl,func,$(CHECK_WORK)/gate_report,\
	  $(CHECK_NETLISTS),edinal_srs,constraints/edinal_srs.%.sdc,$(CHECK_PARTS),\
	  $(CHECK_SPEFS),propagated)

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------
# Each level's sign-off power run split into memories, registers, clock
# network and combinational cells, the partitions counted by copy.
POWER_RUNS ?= build/signoff

.PHONY: power-groups selftest-power-groups

help::
	@echo "power-groups              power of every level by group, from the sign-off runs"
	@echo "selftest-power-groups     the grouping fails on its bad cases"

power-groups:
	python3 scripts/power_groups.py $(POWER_RUNS)/edinal_srs build/edinal_srs/layout/final.def \
	  --config signoff/edinal_srs.toml \
	  --part srs_slice=$(POWER_RUNS)/srs_slice,build/srs_slice/layout/final.def,signoff/srs_slice.toml \
	  --part srs_tracker=$(POWER_RUNS)/srs_tracker,build/srs_tracker/layout/final.def,signoff/srs_tracker.toml

selftest-power-groups:
	python3 scripts/power_groups.py --self-test tests/cases/power_bad

# ----------------------------------------------------------------------------
# Timing views by corner
# ----------------------------------------------------------------------------
# A view written with several corners loaded keeps the slow clock-to-output
# in its fast copy, which hides hold misses at the level above. The bad
# case is a fast view that is the slow one renamed.
VIEW_SETS    = $(foreach level,$(CHECK_LEVELS),$(CHECK_LAYOUTS)/$(level)/views/$(level)) \
               $(CHECK_LAYOUTS)/srs_tracker_rev_b/views/srs_tracker $(CHECK_LAYOUTS)/edinal_srs_rev_b/views/edinal_srs
VIEW_HANDOFF = $(foreach folder,base rev_b,handoff/$(folder)/edinal_srs handoff/$(folder)/edinal_srs_1000)
VIEW_WORK   := build/work_checks/view_corners

.PHONY: check-view-corners check-view-corners-handoff selftest-view-corners

help::
	@echo "check-view-corners        every level's views keep their own corner"
	@echo "selftest-view-corners     the check fails on a fast view with slow arcs"

check-view-corners:
	python3 scripts/check_view_corners.py $(VIEW_SETS) $(VIEW_HANDOFF)

check-view-corners-handoff:
	python3 scripts/check_view_corners.py $(VIEW_HANDOFF)

selftest-view-corners:
	@rm -rf $(VIEW_WORK) && mkdir -p $(VIEW_WORK)
	@cp handoff/base/edinal_srs_slow.lib handoff/base/edinal_srs_typical.lib $(VIEW_WORK)/
	@sed 's/^library (edinal_srs_slow)/library (edinal_srs_fast)/' handoff/base/edinal_srs_slow.lib \
	  > $(VIEW_WORK)/edinal_srs_fast.lib
	@python3 scripts/check_view_corners.py $(VIEW_WORK)/edinal_srs > $(VIEW_WORK)/bad.log 2>&1; \
	  status=$$?; head -3 $(VIEW_WORK)/bad.log; \
	  if test $$status -ne 1; then echo "selftest-view-corners: status $$status, not 1"; exit 1; fi; \
	  grep -q 'not in falling order' $(VIEW_WORK)/bad.log || \
	    { echo "selftest-view-corners: failed without the corner fault"; exit 1; }; \
	  echo "selftest-view-corners: failed, as it should"

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every level is rebuilt to GDS, the partitions first, since the top is
# placed on their routed views and its levels check reads their runs.
SIGNOFF_PARTITIONS := srs_slice srs_tracker

# --release holds every level to the release bars: nothing may be open.
SIGNOFF_FLAGS ?=

.PHONY: signoff release layouts $(LEVELS:%=signoff-%)

help::
	@echo "signoff                   every level to GDS, sign-off and own checks"
	@echo "release                   the same, each level's sign-off at the release bars"

layouts:
	$(MAKE) --no-print-directory $(SIGNOFF_PARTITIONS:%=final-%) $(SIGNOFF_PARTITIONS:%=views-%)
	$(MAKE) --no-print-directory final-edinal_srs views-edinal_srs

$(LEVELS:%=signoff-%): signoff-%:
	signoff run signoff/$*.toml $(SIGNOFF_FLAGS)

# Revision B follows the base: the tracker by ECO on the routed base, and
# the top with it.
signoff: layouts
	status=0; \
	for level in $(SIGNOFF_PARTITIONS) edinal_srs; do \
	  $(MAKE) --no-print-directory signoff-$$level || status=1; \
	done; \
	$(MAKE) --no-print-directory signoff-srs_tracker_rev_b || status=1; \
	$(MAKE) --no-print-directory signoff-edinal_srs_rev_b || status=1; \
	$(MAKE) --no-print-directory -k checks check-floorplan list-slack || status=1; \
	exit $$status

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release

# ----------------------------------------------------------------------------
# Port traces before and after an RTL change
# ----------------------------------------------------------------------------
# Every bench run goes on the RTL of TRACE_BASE and on the working tree, and
# every port of the top must change at the same times to the same values.
# Both sides take the clock gate's model of the working tree, since the RTL
# places the kit's cell by name. A base without gates leaves it unused.
TRACE_BASE  ?= HEAD
TRACE_RUNS  ?= $(TB_RUNS)
TRACE_WORK  := build/trace
TRACE_CELLS := $(CURDIR)/sim/icg_cell.sv

.PHONY: trace-compare selftest-trace

help::
	@echo "trace-compare             port traces of TRACE_BASE against the working tree"

trace-compare:
	@test -n "$(TRACE_RUNS)" || { echo "trace-compare: no bench runs, tb/bench.mk is missing"; exit 1; }
	rm -rf $(TRACE_WORK) && mkdir -p $(TRACE_WORK)
	git worktree prune
	git worktree add --detach $(TRACE_WORK)/base $(TRACE_BASE) > /dev/null
	status=0; \
	for run in $(TRACE_RUNS); do \
	  for side in base work; do \
	    root=$$( [ $$side = base ] && echo $(TRACE_WORK)/base || echo . ); \
	    trace=$(CURDIR)/$(TRACE_WORK)/$$side.$$run; \
	    ( cd $$root && $(CHECK_SIMULATOR) -f tb/files.f $(TRACE_CELLS) $(CURDIR)/tests/checks/trace_top.sv \
	        --top trace_top $$(echo +$$run | sed 's/,/ +/g') +period_ns=1 +trace_file=$$trace.vcd \
	        > $$trace.log 2>&1 ); \
	    test -s $$trace.vcd || { echo "$$side $$run: no trace"; tail -3 $$trace.log; status=1; }; \
	  done; \
	  echo "$$run:"; \
	  python3 scripts/port_trace_diff.py --rtl rtl/edinal_srs.sv --scope trace_top.bench.dut \
	    $(TRACE_WORK)/base.$$run.vcd $(TRACE_WORK)/work.$$run.vcd || status=1; \
	done; \
	git worktree remove --force $(TRACE_WORK)/base; \
	exit $$status

# The bad case differs in one value of one port and must fail.
selftest-trace:
	@if python3 scripts/port_trace_diff.py --rtl tests/checks/trace_bad/small.sv --module small \
	    --scope top.dut tests/checks/trace_bad/before.vcd tests/checks/trace_bad/after.vcd; then \
	  echo "trace_bad: passed, but the traces differ"; exit 1; \
	else echo "trace_bad: failed, as it should"; fi
