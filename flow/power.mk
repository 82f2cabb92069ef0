# ============================================================================
# power.mk    own power run of every level on the workload
# ============================================================================

-include tools/power.mk

POWER_MODE      ?= func_1100
POWER_LEVELS    ?= srs_slice srs_tracker edinal_srs
POWER_LAYOUTS   ?= build
POWER_REFERENCE ?=
POWER_WORK      ?= build/work_H
POWER_OUT        = $(POWER_WORK)/$(POWER_MODE)
POWER_KIT        = $(FLOW_HOME)/platforms/asap7

# Shares of the nets and of the connected pins that must have activity, in
# percent. The clock period that the activity shows may differ from the
# mode's by the simulator's rounding of each half period to 1 ps.
POWER_MIN_NETS     := 99.9
POWER_MIN_PINS     := 99.9
POWER_PERIOD_SLACK := 1

# Power of each memory macro beside its Liberty figure, in mW (the
# Edinal-SRS Specification, section 9)
POWER_MACRO_MW := fakeram_256x64=1.2 fakeram7_64x256=2.0

POWER_LIBS = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L SL,\
               $(wildcard $(POWER_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2[0-9][0-9]1[0-9][0-9]*))) \
             $(POWER_KIT)/lib/NLDM/fakeram_256x64.lib $(POWER_KIT)/lib/NLDM/fakeram7_64x256.lib
POWER_LEFS = $(POWER_KIT)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(POWER_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(POWER_KIT)/lef/fakeram_256x64.lef $(POWER_KIT)/lef/fakeram7_64x256.lef \
             $(POWER_LAYOUTS)/srs_slice/views/srs_slice.lef $(POWER_LAYOUTS)/srs_tracker/views/srs_tracker.lef

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Each level runs the bench as its sign-off does, with its routed netlist
# in place of its RTL: the slice as u_slice0 among the top's RTL, the
# tracker as the design under test of its own bench, and the top with the
# netlists of its partitions. The port assertions bind to RTL modules and
# are left out.
POWER_TB_TOP    := $(filter-out sim/srs_assertion_binds.sv,$(shell cat tb/files.f))
POWER_TB_SHELL  := $(filter-out sim/srs_assertion_binds.sv,$(shell cat tb/tracker_files.f))

POWER_BENCH_srs_slice   = $(filter-out rtl/srs_slice.sv,$(POWER_TB_TOP))
POWER_BENCH_srs_tracker = $(filter-out rtl/srs_tracker.sv,$(POWER_TB_SHELL)) -D SRS_TRACKER_BENCH -I .
POWER_BENCH_edinal_srs  = $(filter-out rtl/edinal_srs.sv rtl/srs_slice.sv rtl/srs_tracker.sv,$(POWER_TB_TOP))

POWER_SCOPE_srs_slice   := edinal_srs_tb.dut.u_slice0
POWER_SCOPE_srs_tracker := edinal_srs_tb.dut
POWER_SCOPE_edinal_srs  := edinal_srs_tb.dut

POWER_MODULES_srs_slice   := srs_slice
POWER_MODULES_srs_tracker := srs_tracker
POWER_MODULES_edinal_srs  := srs_slice srs_tracker edinal_srs

# The top is read flat, because the timer passes no activity on from the
# output of a partition's view: the nets behind it went unannotated and
# 4,609 top cells drew no dynamic power. Each partition copy counts at its
# own run's figure all the same.
POWER_PARTS_edinal_srs := u_slice0 u_slice1 u_slice2 u_slice3 u_tracker
power_part_level = $(if $(filter u_slice%,$(1)),srs_slice,srs_tracker)

# $(1) level: bench top, netlists, parasitics, constraints and Liberty
power_top      = $(or $(POWER_TOP_$(1)),edinal_srs_tb)
power_netlists = $(or $(POWER_NETLISTS_$(1)),$(foreach module,$(POWER_MODULES_$(1)),$(POWER_WORK)/netlist/$(module).v))
power_spefs    = $(or $(POWER_SPEFS_$(1)),top=$(POWER_LAYOUTS)/$(1)/layout/6_final.spef \
                   $(foreach part,$(POWER_PARTS_$(1)),$(part)=$(POWER_LAYOUTS)/$(call power_part_level,$(part))/layout/6_final.spef))
power_sdc      = $(or $(POWER_SDC_$(1)),constraints/$(1).$(call grade_sdc,$(POWER_MODE)).sdc)
power_libs     = $(or $(POWER_LIBS_$(1)),$(POWER_LIBS))
power_period   = $(GRADE_PERIOD_$(POWER_MODE))
power_bench_ns = $(shell awk 'BEGIN { print $(power_period) / 1000 }')

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Each step writes beside its output a log and a line of wall time and
# peak memory. $(1) step, $(2) stem, then the command.
power_step = /usr/bin/time -f '%e s, %M kB' -o $(2).$(1).time $(3) > $(2).$(1).log 2>&1

# The workload on the level's netlist at $(2) ns, SAIF of its scope
# $(1) level, $(2) period of the bench in ns, $(3) stem
power_simulate = $(call power_step,simulation,$(3),$(POWER_SIMULATOR) -f $(CHECK_MODELS)/models.f \
  $(POWER_BENCH_$(1)) $(call power_netlists,$(1)) --top $(call power_top,$(1)) $(POWER_SIM_GATES) \
  +test=workload +period_ns=$(2) $(call power_sim_activity,$(3).simulation.saif,$(POWER_SCOPE_$(1)))); \
  status=$$?; \
  if test $$status -ne 0 || test "$$(tail -n 1 $(3).simulation.log)" != "BENCH PASS" || \
     grep -q 'BENCH FAIL\|^ERROR' $(3).simulation.log; then \
    echo "$(1): the workload did not pass (status $$status)"; tail -3 $(3).simulation.log; exit 2; fi

# Net activity of the scope onto the pins of the level's cells
# $(1) level, $(2) the simulator's SAIF, $(3) stem
power_pins = $(call power_step,activity,$(3),python3 scripts/power_own.py activity \
  $(addprefix --netlist ,$(call power_netlists,$(1))) --design $(1) --saif $(2) \
  --scope $(subst .,/,$(POWER_SCOPE_$(1))) --out $(3).saif --period-ps $(power_period) \
  --period-tolerance-ps $(POWER_PERIOD_SLACK) --min-nets $(POWER_MIN_NETS))

# Power at TT with the level's parasitics and the mode's constraints
# $(1) level, $(2) parasitics, $(3) stem
power_sta = $(call power_step,power,$(3),env $(call grade_vars,$(POWER_MODE)) \
  POWER_LEVEL=$(1) POWER_MODE=$(POWER_MODE) POWER_PERIOD_PS=$(power_period) \
  POWER_NETLISTS="$(call power_netlists,$(1))" POWER_LIBS="$(call power_libs,$(1))" \
  POWER_SDC=$(call power_sdc,$(1)) POWER_SPEFS="$(strip $(2))" POWER_PARTITIONS="$(POWER_PARTS_$(1))" \
  POWER_ACTIVITY=$(3).saif POWER_JSON=$(3).json POWER_MIN_PINS=$(POWER_MIN_PINS) \
  POWER_MACRO_MW="$(POWER_MACRO_MW)" $(POWER_STA) scripts/power_own.tcl)

# The lines of a step's log that the run prints, and its time
power_show = grep -h '^ACTIVITY\|^PARASITICS\|^ANNOTATED\|^POWER\|^FAULT\|^  no activity\|^power_own' $(2).$(1).log; \
  echo "  $(1): $$(cat $(2).$(1).time 2>/dev/null | tail -n 1)"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
.PHONY: power-own $(POWER_LEVELS:%=power-own-%) power-own-tools power-own-table

help::
	@echo "power-own                 own power run of every level on the workload at TT"
	@echo "  POWER_MODE=func         the 1.0 GHz grade (default func_1100)"
	@echo "  POWER_LEVELS=LEVELS     levels to run; the top needs its partitions' runs"
	@echo "  POWER_REFERENCE=DIR     sign-off runs to compare with, DIR/LEVEL/report.json"
	@echo "selftest-power-own        the run fails on its bad cases, needs no layout"

power-own-tools:
	@test -n "$(POWER_SIMULATOR)" -a -n "$(POWER_STA)" || { echo "power-own: tools/power.mk is missing"; exit 2; }
	@test -n "$(CHECK_MODELS)" || { echo "power-own: no cell models, tools/checks.mk is missing"; exit 2; }
	@test -n "$(power_period)" || { echo "power-own: mode $(POWER_MODE) has no period"; exit 2; }
	@$(MAKE) --no-print-directory -s $(CHECK_MODELS)/models.f

# The layout flow owns build/LEVEL/layout, so its DEF is no prerequisite:
# the netlists are written anew on every run, and a missing file fails it.
$(POWER_LEVELS:%=power-own-%): power-own-%: power-own-tools
	@mkdir -p $(POWER_OUT) $(POWER_WORK)/netlist
	@for module in $(POWER_MODULES_$*); do \
	  def=$(POWER_LAYOUTS)/$$module/layout/6_final.def; \
	  test -f $$def || { echo "$*: $$def is missing"; exit 2; }; \
	  NETLIST_DEF=$$def NETLIST_LEFS="$(POWER_LEFS)" NETLIST_OUT=$(POWER_WORK)/netlist/$$module.v \
	    $(POWER_OPENROAD) scripts/def_netlist.tcl > $(POWER_WORK)/netlist/$$module.log 2>&1 || \
	    { echo "$*: no netlist of $$module"; tail -3 $(POWER_WORK)/netlist/$$module.log; exit 2; }; \
	done
	@for entry in $(call power_spefs,$*); do \
	  test -f $${entry#*=} || { echo "$*: $${entry#*=} is missing"; exit 2; }; done
	@echo "$*: $(POWER_MODE), workload at $(power_bench_ns) ns"
	@stem=$(POWER_OUT)/$*; rm -f $$stem.*; \
	  $(call power_simulate,$*,$(power_bench_ns),$$stem); \
	  echo "  simulation: $$(tail -n 1 $$stem.simulation.time)"; \
	  $(call power_pins,$*,$$stem.simulation.saif,$$stem); status=$$?; \
	  $(call power_show,activity,$$stem); test $$status -eq 0 || exit $$status; \
	  $(call power_sta,$*,$(call power_spefs,$*),$$stem); status=$$?; \
	  $(call power_show,power,$$stem); exit $$status

# Partitions first, since the top counts each copy at its own run. Every
# level runs whatever the ones before found; the worst status counts.
power-own: power-own-tools
	@worst=0; \
	for level in $(filter srs_slice srs_tracker,$(POWER_LEVELS)) $(filter edinal_srs,$(POWER_LEVELS)); do \
	  $(MAKE) --no-print-directory power-own-$$level; status=$$?; \
	  test $$status -le $$worst || worst=$$status; \
	done; \
	test $$worst -eq 0 || { echo "power-own: $(POWER_MODE) failed, status $$worst"; exit $$worst; }; \
	$(MAKE) --no-print-directory power-own-table

power-own-table:
	@python3 scripts/power_own.py table \
	  $(foreach level,srs_slice srs_tracker edinal_srs,$(if $(filter $(level),$(POWER_LEVELS) $(if $(filter edinal_srs,$(POWER_LEVELS)),srs_slice srs_tracker)),$(POWER_OUT)/$(level).json)) \
	  $(if $(POWER_REFERENCE),$(foreach level,$(POWER_LEVELS),--reference $(level)=$(POWER_REFERENCE)/$(level)/report.json)) \
	  > $(POWER_OUT)/table.txt; status=$$?; cat $(POWER_OUT)/table.txt; exit $$status

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# The small counter of power_own_small runs through every step in func,
# and must pass. Each bad case then damages one input of a step: saif.sed
# the simulator's activity, spef.sed the parasitics, and period_ns runs the
# bench at another period. It must fail with status 1 and the fault that
# its expect file names.
POWER_SMALL := tests/cases/power_own_small
POWER_CASES := $(notdir $(wildcard tests/cases/power_own_bad_*))
POWER_SELF  := $(POWER_WORK)/selftest

POWER_TOP_power_small      := power_small_tb
POWER_SCOPE_power_small    := power_small_tb.dut
POWER_BENCH_power_small    := $(POWER_SMALL)/power_small_tb.sv
POWER_NETLISTS_power_small := $(POWER_SMALL)/power_small.v
POWER_SPEFS_power_small    := top=$(POWER_SMALL)/power_small.spef
POWER_SDC_power_small      := $(POWER_SMALL)/power_small.sdc
POWER_LIBS_power_small      = $(filter %_SEQ_RVT_TT_nldm_220123.lib %_INVBUF_RVT_TT_nldm_220122.lib.gz \
                                %_SIMPLE_RVT_TT_nldm_211120.lib.gz,$(POWER_LIBS))

.PHONY: selftest-power-own power-own-small $(POWER_CASES:%=power-case-%)

selftest-power-own: $(POWER_CASES:%=power-case-%)

power-own-small: POWER_MODE := func
power-own-small: power-own-tools
	@rm -rf $(POWER_SELF)/small; mkdir -p $(POWER_SELF)/small
	@stem=$(POWER_SELF)/small/power_small; \
	  $(call power_simulate,power_small,$(power_bench_ns),$$stem); \
	  $(call power_pins,power_small,$$stem.simulation.saif,$$stem) || \
	    { echo "power_small: activity failed"; cat $$stem.activity.log; exit 1; }; \
	  $(call power_sta,power_small,$(POWER_SPEFS_power_small),$$stem) || \
	    { echo "power_small: power failed"; tail -5 $$stem.power.log; exit 1; }; \
	  grep '^POWER' $$stem.power.log; echo "power_small: passed, as it should"

$(POWER_CASES:%=power-case-%): POWER_MODE := func
$(POWER_CASES:%=power-case-%): power-case-%: power-own-small
	@case=tests/cases/$*; work=$(POWER_SELF)/$*; stem=$$work/power_small; small=$(POWER_SELF)/small/power_small; \
	  rm -rf $$work; mkdir -p $$work; \
	  test -f $$case/expect || { echo "$*: $$case/expect is missing"; exit 1; }; \
	  expected=$$(sed -n 1p $$case/expect); fault=$$(sed -n 2p $$case/expect); \
	  if test -f $$case/period_ns; then \
	    $(call power_simulate,power_small,$$(cat $$case/period_ns),$$stem); \
	  else cp $$small.simulation.saif $$stem.simulation.saif; fi; \
	  if test -f $$case/saif.sed; then sed -i -f $$case/saif.sed $$stem.simulation.saif; fi; \
	  if test -f $$case/spef.sed; then sed -f $$case/spef.sed $(POWER_SMALL)/power_small.spef; \
	    else cat $(POWER_SMALL)/power_small.spef; fi > $$work/power_small.spef; \
	  if cmp -s $$stem.simulation.saif $$small.simulation.saif && cmp -s $$work/power_small.spef $(POWER_SMALL)/power_small.spef; then \
	    echo "$*: the damage did not apply"; exit 1; fi; \
	  $(call power_pins,power_small,$$stem.simulation.saif,$$stem); status=$$?; \
	  if test $$status -eq 0; then \
	    $(call power_sta,power_small,top=$$work/power_small.spef,$$stem); status=$$?; fi; \
	  if test $$status -eq 0; then echo "$*: passed, but it holds faults"; exit 1; fi; \
	  if test $$status -ne $$expected; then echo "$*: status $$status, not $$expected"; \
	    tail -3 $$stem.*.log; exit 1; fi; \
	  grep -h -m 1 -e "$$fault" $$stem.*.log || { echo "$*: failed without '$$fault'"; exit 1; }; \
	  echo "$*: failed, as it should"
