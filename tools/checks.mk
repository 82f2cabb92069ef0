# ============================================================================
# checks.mk    project checks beyond sign-off, and their bad cases
# ============================================================================

CHECK_WORK      := build/work_checks
CHECK_THREADS   ?= 2
CHECK_KIT       := $(FLOW_HOME)/platforms/asap7
CHECK_PARTS     := u_slice0 u_slice1 u_slice2 u_slice3 u_tracker

# Tools
CHECK_STA       ?= sta -no_init -no_splash -threads $(CHECK_THREADS) -exit
CHECK_OPENROAD  ?= openroad -no_init -threads 1 -exit
CHECK_SIMULATOR ?= poppy sim --threads $(CHECK_THREADS)
CHECK_GATE_SIM  ?= -nospecify
CHECK_SEED      ?= 1

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------
# CHECK_STAGE names the flow's result: 6_final once routed, 3_place before.
# CHECK_LAYOUTS holds each level's layout/ and views/, as build does, or a
# copy of them that the flow does not rebuild under a running check.
# Each level's netlist is written from its DEF; CHECK_NETLIST_<level>
# takes another netlist.
CHECK_STAGE     ?= 6_final
CHECK_LAYOUTS   ?= build
CHECK_LEVELS    := srs_slice srs_tracker edinal_srs
CHECK_LEFS       = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(CHECK_KIT)/lef/fakeram_256x64.lef $(CHECK_KIT)/lef/fakeram7_64x256.lef \
                   $(CHECK_LAYOUTS)/srs_slice/views/srs_slice.lef $(CHECK_LAYOUTS)/srs_tracker/views/srs_tracker.lef

check_netlist = $(or $(CHECK_NETLIST_$(1)),$(CHECK_WORK)/$(CHECK_STAGE)/$(1).v)
CHECK_NETLISTS   = $(foreach level,$(CHECK_LEVELS),$(call check_netlist,$(level)))

# The layout flow owns build/LEVEL/layout and has rules that rebuild it,
# so its DEF is no prerequisite here: the netlist is written anew each run.
.PHONY: check-always
$(CHECK_WORK)/$(CHECK_STAGE)/%.v: check-always
	@mkdir -p $(@D)
	@test -f $(CHECK_LAYOUTS)/$*/layout/$(CHECK_STAGE).def || { echo "$(CHECK_LAYOUTS)/$*/layout/$(CHECK_STAGE).def is missing"; exit 1; }
	@NETLIST_DEF=$(CHECK_LAYOUTS)/$*/layout/$(CHECK_STAGE).def NETLIST_LEFS="$(CHECK_LEFS)" NETLIST_OUT=$@ \
	  $(CHECK_OPENROAD) scripts/def_netlist.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

# Parasitics of the routed levels, as the flow writes them at each level;
# before routing, none and ideal clocks
ifeq ($(CHECK_STAGE),6_final)
CHECK_SPEFS     ?= top=$(CHECK_LAYOUTS)/edinal_srs/layout/6_final.spef \
                   $(foreach part,$(CHECK_PARTS),$(part)=$(CHECK_LAYOUTS)/$(if $(filter u_slice%,$(part)),srs_slice,srs_tracker)/layout/6_final.spef)
CHECK_CLOCKS    ?= propagated
else
CHECK_SPEFS     ?= none
CHECK_CLOCKS    ?= ideal
endif

# Liberty: every threshold voltage of the kit, and the memories' typical views
CHECK_CELL_LIBS  = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,R L SL,\
                     $(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2[0-9][0-9]1[0-9][0-9]*)))
CHECK_MEMORY_LIBS := $(CHECK_KIT)/lib/NLDM/fakeram_256x64.lib $(CHECK_KIT)/lib/NLDM/fakeram7_64x256.lib
CHECK_SLOW_LIBS  = $(call CHECK_CELL_LIBS,SS) $(CHECK_MEMORY_LIBS)
CHECK_FAST_LIBS  = $(call CHECK_CELL_LIBS,FF) $(CHECK_MEMORY_LIBS)

# Limits, in ps and percent (the Edinal-SRS Specification, sections 8 and 9).
# The list update's length is bounded in the functional modes: 650 ps in the
# base and 800 ps in revision B, whose top is checked with
# CHECK_LIST_BOUND=800.
CHECK_LIST_BOUND  ?= 650
CHECK_INSERTION   := 590
CHECK_WINDOW      := 100
CHECK_LEVEL_SKEW  := 40
CHECK_PORT_SKEW   := 30
CHECK_SLVT_LIMIT  := 32
CHECK_SKIP_PORTS  := clk axil_clk rst_n axil_rst_n scan_en

# Agreement of the top's clock arrivals with a sign-off run, in ps
CHECK_AGREE       := 10

# One flat session: $(1) script, $(2) mode, $(3) netlists, $(4) top,
# $(5) constraints, $(6) partition instances, $(7) parasitics, $(8) clocks.
# The mode's variables and period come from the grade table, FLAT_PERIOD
# overriding the period, and a % in FLAT_REFERENCE stands for the mode.
check_flat = $(call grade_vars,$(2)) FLAT_NETLISTS="$(strip $(3))" FLAT_TOP=$(strip $(4)) \
  FLAT_MODE=$(2) FLAT_SDC=$(strip $(5)) FLAT_PERIOD_PS=$(or $(FLAT_PERIOD),$(GRADE_PERIOD_$(2))) \
  FLAT_SLOW_LIBS="$(CHECK_SLOW_LIBS)" FLAT_FAST_LIBS="$(CHECK_FAST_LIBS)" \
  FLAT_SPEFS="$(strip $(7))" FLAT_CLOCKS=$(strip $(8)) FLAT_LEVELS="$(strip $(6))" \
  FLAT_LIST_FROM='$(FLAT_LIST_FROM)' FLAT_LIST_TO='$(FLAT_LIST_TO)' \
  FLAT_LIST_BOUND=$(if $(filter $(2),$(GRADE_MODES)),$(CHECK_LIST_BOUND)) \
  CLOCK_INSERTION=$(CHECK_INSERTION) CLOCK_WINDOW=$(CHECK_WINDOW) \
  CLOCK_LEVEL=$(CHECK_LEVEL_SKEW) CLOCK_PORTS=$(CHECK_PORT_SKEW) \
  CLOCK_SKIP_PORTS="$(CLOCK_SKIP)" \
  FLAT_REFERENCE="$(subst %,$(2),$(FLAT_REFERENCE))" FLAT_AGREE=$(CHECK_AGREE) \
  FLAT_REFERENCE_ONLY=$(FLAT_REFERENCE_ONLY) \
  $(CHECK_STA) $(1)

# Flat sessions one mode after the other, each run whatever the one before
# it found. The worst status counts, and a log that lacks its closing line
# counts as a run not made. $(1) script, $(2) modes, $(3) log prefix, then
# $(4) to $(9) as $(3) to $(8) of check_flat, with % in $(6) for the suffix
# of the mode's constraint file.
check_modes = ( worst=0; \
  $(foreach mode,$(2),\
    $(call check_flat,$(1),$(mode),$(4),$(5),$(subst %,$(call grade_sdc,$(mode)),$(6)),$(7),$(8),$(9)) \
      > $(3).$(mode).log 2>&1; \
    status=$$?; \
    grep -h '^PARASITICS\|^ARRIVALS\|^SLACK\|^CROSSING\|^LIST\|^CLOCK\|^GATES\|^LEVEL\|^PORTS\|^VIOLATION\|^flat_timing\|^clock_tree_check' $(3).$(mode).log; \
    grep -q "^$(basename $(notdir $(1))): $(mode), " $(3).$(mode).log || \
      { echo "$(basename $(notdir $(1))) $(mode): ended without its closing line, status $$status"; \
        tail -3 $(3).$(mode).log; status=2; }; \
    test $$status -le $$worst || worst=$$status;) \
  exit $$worst )

# Sink arrivals of a sign-off run's timing logs in mode $(1)
signoff_reference = slow=$(CHECK_SIGNOFF_RUN)/timing/$(1)/SS/sta.tsv \
                    fast=$(CHECK_SIGNOFF_RUN)/timing/$(1)/FF/sta.tsv

.PHONY: check-flat-timing check-clock-tree check-slvt check-reset-x check-scan \
  selftest-checks selftest-grades selftest-list-slack selftest-eco-timing selftest-arrivals \
  $(GRADE_MODES:%=flat-timing-%) flat-timing-shift check-netlists

help::
	@echo "check-flat-timing         flat timing of all levels in every mode, DR-4 and DR-11"
	@echo "flat-timing-MODE          the same in one mode: $(GRADE_MODES) shift"
	@echo "check-clock-tree          insertion and skew of every clock sink, both grades"
	@echo "check-slvt                SLVT share of each level and the block"
	@echo "check-reset-x             control outputs defined after reset"
	@echo "check-scan                scan chains traced and shifted"
	@echo "selftest-checks           each check fails on its bad case"
	@echo "selftest-grades           the flat checks fail on their bad cases in both grades"
	@echo "selftest-list-slack       list-slack fails on a short bound, needs the routed layouts"
	@echo "selftest-eco-timing       eco-timing fails on a short bound, needs revision B's layout"
	@echo "selftest-arrivals         top's clock arrivals against a sign-off run"
	@echo "  CHECK_STAGE=3_place     judge the placed layouts"
	@echo "  CHECK_LAYOUTS=DIR       judge a copy of build's layouts and views"
	@echo "  CHECK_SIGNOFF_RUN=DIR   sign-off run of the same layouts, --only clocks"
	@echo "  CHECK_LIST_BOUND=800    revision B's bound of the list update"

check-netlists: $(CHECK_NETLISTS)

# ----------------------------------------------------------------------------
# Flat timing and clock tree
# ----------------------------------------------------------------------------
FLAT_LIST_FROM      := u_tracker/u_list.list_* u_tracker/u_list.bin_power* u_tracker/u_list.bin_qualifies*
FLAT_LIST_TO        := u_tracker/u_list.list_* u_tracker/u_list.dec_*
CLOCK_SKIP          := $(CHECK_SKIP_PORTS)
FLAT_REFERENCE      :=
FLAT_REFERENCE_ONLY := 0
CHECK_SIGNOFF_RUN   ?=

# Every mode runs, each at both corners, whatever the ones before found.
check-flat-timing: $(CHECK_NETLISTS)
	@mkdir -p $(CHECK_WORK)
	@$(call check_modes,scripts/flat_timing.tcl,$(GRADE_MODES) shift,$(CHECK_WORK)/flat_timing,\
	  $(CHECK_NETLISTS),edinal_srs,constraints/edinal_srs.%.sdc,$(CHECK_PARTS),\
	  $(CHECK_SPEFS),$(CHECK_CLOCKS))

$(GRADE_MODES:%=flat-timing-%) flat-timing-shift: flat-timing-%: $(CHECK_NETLISTS)
	@mkdir -p $(CHECK_WORK)
	@$(call check_modes,scripts/flat_timing.tcl,$*,$(CHECK_WORK)/flat_timing,\
	  $(CHECK_NETLISTS),edinal_srs,constraints/edinal_srs.%.sdc,$(CHECK_PARTS),\
	  $(CHECK_SPEFS),$(CHECK_CLOCKS))

check-clock-tree: $(CHECK_NETLISTS)
	@mkdir -p $(CHECK_WORK)
	@$(call check_modes,scripts/clock_tree_check.tcl,$(GRADE_MODES),$(CHECK_WORK)/clock_tree,\
	  $(CHECK_NETLISTS),edinal_srs,constraints/edinal_srs.%.sdc,$(CHECK_PARTS),\
	  $(CHECK_SPEFS),propagated)

# Both flat scripts read the routed layouts as in their checks and hold the
# arrivals at the top's registers to those that a sign-off run of the same
# layouts logs, at SS and FF, in both functional modes. The run is made by
#   signoff run signoff/edinal_srs.toml --only clocks --out DIR
# and its netlist must be the one written here from the top's DEF.
selftest-arrivals: FLAT_REFERENCE = $(call signoff_reference,%)
selftest-arrivals: FLAT_REFERENCE_ONLY := 1
selftest-arrivals: $(CHECK_NETLISTS)
	@test -n "$(CHECK_SIGNOFF_RUN)" || { echo "$@: CHECK_SIGNOFF_RUN names no sign-off run"; exit 2; }
	@test "$(CHECK_STAGE)" = 6_final || { echo "$@: needs the routed layouts"; exit 2; }
	@mkdir -p $(CHECK_WORK)/arrivals
	@for netlist in $(CHECK_SIGNOFF_RUN)/layout/final.v $(call check_netlist,edinal_srs); do \
	  test -f $$netlist || { echo "$@: $$netlist is missing"; exit 2; }; \
	  grep -v '^//' $$netlist > $(CHECK_WORK)/arrivals/$$(echo $$netlist | tr / _); done
	@cmp -s $(CHECK_WORK)/arrivals/$$(echo $(CHECK_SIGNOFF_RUN)/layout/final.v | tr / _) \
	  $(CHECK_WORK)/arrivals/$$(echo $(call check_netlist,edinal_srs) | tr / _) || \
	  { echo "$@: the sign-off run read another top than $(CHECK_LAYOUTS)/edinal_srs/layout/$(CHECK_STAGE).def"; exit 2; }
	@$(call check_modes,scripts/clock_tree_check.tcl,$(GRADE_MODES),$(CHECK_WORK)/arrivals/clock_tree,\
	  $(CHECK_NETLISTS),edinal_srs,constraints/edinal_srs.%.sdc,$(CHECK_PARTS),\
	  $(CHECK_SPEFS),propagated)
	@$(call check_modes,scripts/flat_timing.tcl,$(GRADE_MODES),$(CHECK_WORK)/arrivals/flat_timing,\
	  $(CHECK_NETLISTS),edinal_srs,constraints/edinal_srs.%.sdc,$(CHECK_PARTS),\
	  $(CHECK_SPEFS),propagated)

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
check-slvt: $(CHECK_NETLISTS)
	python3 scripts/slvt_share.py --top edinal_srs --limit $(CHECK_SLVT_LIMIT) $(CHECK_NETLISTS)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit models its RVT cells only. The LVT and SLVT names are given to
# run-time copies outside the repository.
CHECK_MODELS    ?= /tmp/edinal_srs_checks/models
CHECK_KIT_MODELS := $(wildcard $(CHECK_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

$(CHECK_MODELS)/models.f: $(CHECK_KIT_MODELS)
	@mkdir -p $(@D)
	@for model in $^; do \
	  name=$$(basename $$model); \
	  cp $$model $(@D)/$$name; \
	  for vt in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(echo $$name | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	@ls $(@D)/asap7sc7p5t_*.v > $@

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The RTL with the memory models, and the synthesized netlists of all levels.
# The RTL places the kit's clock gate, which has no model in the simulator,
# so the RTL run takes the own one and the netlist run the kit's.
CHECK_RTL_FILES  := $(filter-out tb/%,$(shell cat tb/files.f)) sim/icg_cell.sv
CHECK_SYNTH      := build/srs_slice/synth/srs_slice.v build/srs_tracker/synth/srs_tracker.v \
                    build/edinal_srs/synth/edinal_srs.v
RESET_BENCH      := tests/checks/reset_x_tb.sv

.PHONY: reset-x-rtl reset-x-netlist
check-reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(CHECK_WORK)/reset
	@$(CHECK_SIMULATOR) $(CHECK_RTL_FILES) $(RESET_BENCH) --top tb --seed $(CHECK_SEED) \
	  > $(CHECK_WORK)/reset/rtl.log 2>&1; status=$$?; \
	  grep -h '^FAULT\|^reset_x\|ERROR' $(CHECK_WORK)/reset/rtl.log | head -8; test $$status -eq 0

reset-x-netlist: $(CHECK_MODELS)/models.f
	@mkdir -p $(CHECK_WORK)/reset
	@for netlist in $(CHECK_SYNTH); do \
	  test -f $$netlist || { echo "$$netlist is missing"; exit 1; }; done
	@$(CHECK_SIMULATOR) -f $(CHECK_MODELS)/models.f sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
	  $(CHECK_SYNTH) $(RESET_BENCH) --top tb --seed $(CHECK_SEED) $(CHECK_GATE_SIM) \
	  > $(CHECK_WORK)/reset/netlist.log 2>&1; status=$$?; \
	  grep -h '^FAULT\|^reset_x\|ERROR' $(CHECK_WORK)/reset/netlist.log | head -8; test $$status -eq 0

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Each level's chains are traced in its netlist (the top's through the
# partitions'), held against the flow's chain file and shifted in the
# simulator with the kit's models.
scan_netlists_edinal_srs = $(CHECK_NETLISTS)
scan_netlists_srs_slice   = $(call check_netlist,srs_slice)
scan_netlists_srs_tracker = $(call check_netlist,srs_tracker)
scan_clocks_edinal_srs    = clk axil_clk
scan_clocks_srs_slice     = clk
scan_clocks_srs_tracker   = clk

# $(1) top, $(2) netlists, $(3) chain file or empty, $(4) clocks, $(5) work
scan_run = mkdir -p $(5); \
  python3 scripts/scan_shift.py --top $(1) $(if $(3),--chains $(3)) --clocks $(4) \
    --bench $(5)/$(1)_scan_tb.sv $(2) > $(5)/$(1).trace.log 2>&1; status=$$?; \
  cat $(5)/$(1).trace.log; test $$status -eq 0 || exit $$status; \
  $(CHECK_SIMULATOR) -f $(CHECK_MODELS)/models.f $(CHECK_MEMORY_MODELS) $(2) $(5)/$(1)_scan_tb.sv \
    --top tb --seed $(CHECK_SEED) $(CHECK_GATE_SIM) > $(5)/$(1).shift.log 2>&1; status=$$?; \
  grep -h '^FAULT\|^scan_shift\|ERROR' $(5)/$(1).shift.log | head -8; test $$status -eq 0

CHECK_MEMORY_MODELS := sim/fakeram_256x64.sv sim/fakeram7_64x256.sv

.PHONY: $(CHECK_LEVELS:%=scan-%)
check-scan: $(CHECK_LEVELS:%=scan-%)

$(CHECK_LEVELS:%=scan-%): scan-%: $(CHECK_MODELS)/models.f
	@$(MAKE) --no-print-directory $(scan_netlists_$*)
	@test -f $(CHECK_LAYOUTS)/$*/layout/scan_chains.txt || { echo "$(CHECK_LAYOUTS)/$*/layout/scan_chains.txt is missing"; exit 2; }
	@$(call scan_run,$*,$(scan_netlists_$*),$(CHECK_LAYOUTS)/$*/layout/scan_chains.txt,$(scan_clocks_$*),$(CHECK_WORK)/scan)

# ----------------------------------------------------------------------------
# Bad cases
# ----------------------------------------------------------------------------
# Each must fail with its own fault; a run that cannot be made does not
# count. The small flat design misses its period and clocks one partition
# late, and is mostly SLVT. Its parasitics are whole, and damaged they
# lack a net or a clock load. The scan case passes whole and fails broken.
SELF_WORK  := $(CHECK_WORK)/selftest
SELF_FLAT  := tests/checks/flat_small
SELF_FLAT_CASES := self-flat-timing self-clock-tree self-flat-parasitics self-clock-parasitics \
                   self-flat-modes self-flat-arrivals self-clock-arrivals self-clock-gate
SELF_CASES := $(SELF_FLAT_CASES) self-slvt self-reset-x self-scan-whole self-scan-broken \
              self-scan-shift self-scan-gate self-scan-gate-shift

.PHONY: $(SELF_CASES)
selftest-checks: $(SELF_CASES)

# $(1) case, $(2) command, $(3) fault the log must show
self_expect_fail = mkdir -p $(SELF_WORK); \
  $(2) > $(SELF_WORK)/$(1).log 2>&1; status=$$?; \
  if test $$status -eq 0; then echo "$(1): passed, but it holds faults"; exit 1; fi; \
  if test $$status -ne 1; then echo "$(1): could not run (status $$status)"; tail -5 $(SELF_WORK)/$(1).log; exit 1; fi; \
  grep -m 1 -e '$(strip $(3))' $(SELF_WORK)/$(1).log || { echo "$(1): failed without '$(strip $(3))'"; exit 1; }; \
  echo "$(1): failed, as it should"

comma         := ,
SELF_NETLISTS := $(SELF_FLAT)/flat_part.v $(SELF_FLAT)/flat_small.v
SELF_SPEFS    := top=$(SELF_FLAT)/flat_small.spef u_a=$(SELF_FLAT)/flat_part.spef u_b=$(SELF_FLAT)/flat_part.spef

# $(1) script, $(2) parasitics
self_flat = $(call check_flat,$(1),func,$(SELF_NETLISTS),flat_small,$(SELF_FLAT)/flat_small.sdc,\
  u_a u_b,$(2),propagated)

# $(1) damage, $(2) damaged file
self_damage = mkdir -p $(SELF_WORK); \
  sed -f tests/checks/$(1) $(SELF_FLAT)/$(notdir $(2)) > $(2); \
  ! cmp -s $(SELF_FLAT)/$(notdir $(2)) $(2) || { echo "$@: the damage did not apply"; exit 1; }

self-flat-timing:
	@$(call self_expect_fail,$@,$(call self_flat,scripts/flat_timing.tcl,$(SELF_SPEFS)),\
	  ^VIOLATION func slow setup crossing)

self-clock-tree:
	@$(call self_expect_fail,$@,$(call self_flat,scripts/clock_tree_check.tcl,$(SELF_SPEFS)),\
	  ^VIOLATION clk slow window)

# The partition's parasitics without one of its nets
self-flat-parasitics:
	@$(call self_damage,flat_net_missing.sed,$(SELF_WORK)/flat_part.spef)
	@$(call self_expect_fail,$@,$(call self_flat,scripts/flat_timing.tcl,\
	  top=$(SELF_FLAT)/flat_small.spef u_a=$(SELF_WORK)/flat_part.spef u_b=$(SELF_WORK)/flat_part.spef),\
	  ^VIOLATION func slow parasitics$(comma) net of u_a/list_q/QN has none)

# The top's clock net without the pin of its register
self-clock-parasitics:
	@$(call self_damage,flat_clock_load_missing.sed,$(SELF_WORK)/flat_small.spef)
	@$(call self_expect_fail,$@,$(call self_flat,scripts/clock_tree_check.tcl,\
	  top=$(SELF_WORK)/flat_small.spef u_a=$(SELF_FLAT)/flat_part.spef u_b=$(SELF_FLAT)/flat_part.spef),\
	  ^VIOLATION func fast parasitics$(comma) net of clk leaves out top_q/CLK)

# u_b behind a clock gate that no clock reaches, without parasitics
self-clock-gate:
	@$(call self_damage,clock_gate_unclocked.sed,$(SELF_WORK)/flat_small.v)
	@$(call self_expect_fail,$@,$(call check_flat,scripts/clock_tree_check.tcl,func,\
	  $(SELF_FLAT)/flat_part.v $(SELF_WORK)/flat_small.v,flat_small,$(SELF_FLAT)/flat_small.sdc,\
	  u_a u_b,none,propagated),^VIOLATION u_b/[a-z_]*/CLK behind clock gate clock_b is no clock sink)

# Both modes fail, the second after the first
self-flat-modes:
	@$(call self_expect_fail,$@,$(call check_modes,scripts/flat_timing.tcl,func shift,$(SELF_WORK)/modes,\
	  $(SELF_NETLISTS),flat_small,$(SELF_FLAT)/flat_small.sdc,u_a u_b,$(SELF_SPEFS),propagated),\
	  ^flat_timing: shift$(comma) [1-9][0-9]* violations)
	@grep -q '^flat_timing: func, [1-9][0-9]* violations' $(SELF_WORK)/$@.log || \
	  { echo "$@: the first mode did not fail"; exit 1; }
	@grep -q '^SLACK shift fast hold ' $(SELF_WORK)/$@.log || \
	  { echo "$@: the second mode did not reach the fast corner"; exit 1; }

# A sign-off log whose arrival at the top's register is 40 ps late
self-flat-arrivals self-clock-arrivals: FLAT_REFERENCE = \
  slow=$(SELF_FLAT)/flat_small_sinks.tsv fast=$(SELF_FLAT)/flat_small_sinks.tsv
self-flat-arrivals self-clock-arrivals: FLAT_REFERENCE_ONLY := 1

self-flat-arrivals:
	@$(call self_expect_fail,$@,$(call self_flat,scripts/flat_timing.tcl,$(SELF_SPEFS)),\
	  ^VIOLATION func slow arrival clk top_q/CLK)

self-clock-arrivals:
	@$(call self_expect_fail,$@,$(call self_flat,scripts/clock_tree_check.tcl,$(SELF_SPEFS)),\
	  ^VIOLATION func fast arrival clk top_q/CLK)

# The small design's constraints keep their own 60 ps in every mode.
$(SELF_FLAT_CASES): FLAT_LIST_FROM := u_b/list_*
$(SELF_FLAT_CASES): FLAT_LIST_TO := u_b/list_*
$(SELF_FLAT_CASES): FLAT_PERIOD := 60
$(SELF_FLAT_CASES): CLOCK_SKIP := clk

self-slvt:
	@$(call self_expect_fail,$@,python3 scripts/slvt_share.py --top flat_small \
	  --limit $(CHECK_SLVT_LIMIT) $(SELF_FLAT)/flat_part.v $(SELF_FLAT)/flat_small.v,^VIOLATION block)

# The RTL with one register that reset leaves alone behind m_chn_tvalid
self-reset-x:
	@rm -rf $(SELF_WORK)/reset_rtl; mkdir -p $(SELF_WORK)/reset_rtl
	@cp $(filter rtl/%,$(CHECK_RTL_FILES)) $(SELF_WORK)/reset_rtl/
	@sed -f tests/checks/reset_x_bad.sed rtl/srs_out_buffer.sv > $(SELF_WORK)/reset_rtl/srs_out_buffer.sv
	@! cmp -s rtl/srs_out_buffer.sv $(SELF_WORK)/reset_rtl/srs_out_buffer.sv || \
	  { echo "$@: the damage did not apply"; exit 1; }
	@$(call self_expect_fail,$@,$(CHECK_SIMULATOR) \
	  $(patsubst rtl/%,$(SELF_WORK)/reset_rtl/%,$(CHECK_RTL_FILES)) $(RESET_BENCH) \
	  --top tb --seed $(CHECK_SEED),tvalid x)

# The hand-stitched level passes whole; broken, both the trace and the
# shift of the whole level's bench fail.
self-scan-whole: $(CHECK_MODELS)/models.f
	@$(call scan_run,scan_small,tests/checks/scan_small.v,tests/checks/scan_small_chains.txt,clk,$(SELF_WORK)/scan)

self-scan-broken:
	@mkdir -p $(SELF_WORK)/scan
	@sed -f tests/checks/scan_broken.sed tests/checks/scan_small.v > $(SELF_WORK)/scan/scan_broken.v
	@! cmp -s tests/checks/scan_small.v $(SELF_WORK)/scan/scan_broken.v || \
	  { echo "$@: the damage did not apply"; exit 1; }
	@$(call self_expect_fail,$@,python3 scripts/scan_shift.py --top scan_small \
	  $(SELF_WORK)/scan/scan_broken.v,^VIOLATION scan_small chain 1)

self-scan-shift: self-scan-whole self-scan-broken
	@$(call self_expect_fail,$@,$(CHECK_SIMULATOR) -f $(CHECK_MODELS)/models.f \
	  $(SELF_WORK)/scan/scan_broken.v $(SELF_WORK)/scan/scan_small_scan_tb.sv \
	  --top tb --seed $(CHECK_SEED) $(CHECK_GATE_SIM),^FAULT chain 1)

# The clock gate of chain 1 with its SE tied low: the trace names the gate,
# and the whole level's bench, which holds the gate's enable input low,
# finds chain 1 frozen.
self-scan-gate:
	@mkdir -p $(SELF_WORK)/scan
	@sed -f tests/checks/scan_gate_closed.sed tests/checks/scan_small.v > $(SELF_WORK)/scan/scan_gate_closed.v
	@! cmp -s tests/checks/scan_small.v $(SELF_WORK)/scan/scan_gate_closed.v || \
	  { echo "$@: the damage did not apply"; exit 1; }
	@$(call self_expect_fail,$@,python3 scripts/scan_shift.py --top scan_small \
	  $(SELF_WORK)/scan/scan_gate_closed.v,^VIOLATION scan_small clock gate g0 takes SE from 1.b0)

self-scan-gate-shift: self-scan-whole self-scan-gate
	@$(call self_expect_fail,$@,$(CHECK_SIMULATOR) -f $(CHECK_MODELS)/models.f \
	  $(SELF_WORK)/scan/scan_gate_closed.v $(SELF_WORK)/scan/scan_small_scan_tb.sv \
	  --top tb --seed $(CHECK_SEED) $(CHECK_GATE_SIM),^FAULT chain 1)

# ----------------------------------------------------------------------------
# Bad cases in both grades
# ----------------------------------------------------------------------------
# The small design with constraints that take the grade's period, on the
# libraries of its own cells only. Its loop, bounded at 100 ps, must fail
# in both functional modes at one length, and its clock window in both.
# Its own 60 ps constraints must be refused in func_1100.
SELF_GRADE_SDC   := tests/checks/list_small.sdc
SELF_GRADE_CASES := self-list-bound self-clock-grades self-flat-period
self_grade_libs   = $(filter %_SEQ_SLVT_$(1)_nldm_220123.lib %_SIMPLE_SLVT_$(1)_nldm_211120.lib.gz \
                      %_INVBUF_RVT_$(1)_nldm_220122.lib.gz %_INVBUF_SLVT_$(1)_nldm_220122.lib.gz,\
                      $(call CHECK_CELL_LIBS,$(1)))

.PHONY: $(SELF_GRADE_CASES)
selftest-grades: $(SELF_GRADE_CASES)

$(SELF_GRADE_CASES): FLAT_LIST_FROM := u_b/list_*
$(SELF_GRADE_CASES): FLAT_LIST_TO := u_b/list_*
$(SELF_GRADE_CASES): CLOCK_SKIP := clk
$(SELF_GRADE_CASES): CHECK_LIST_BOUND := 100
$(SELF_GRADE_CASES): CHECK_SLOW_LIBS = $(call self_grade_libs,SS)
$(SELF_GRADE_CASES): CHECK_FAST_LIBS = $(call self_grade_libs,FF)

self-list-bound:
	@$(call self_expect_fail,$@,$(call check_modes,scripts/flat_timing.tcl,$(GRADE_MODES),$(SELF_WORK)/list_bound,\
	  $(SELF_NETLISTS),flat_small,$(SELF_GRADE_SDC),u_a u_b,$(SELF_SPEFS),propagated),\
	  ^VIOLATION func_1100 list update)
	@grep -q '^VIOLATION func list update' $(SELF_WORK)/$@.log || \
	  { echo "$@: func did not fail"; exit 1; }
	@grep -q '^LIST func_1100 .* to the period of $(GRADE_PERIOD_func_1100) ps ' $(SELF_WORK)/$@.log || \
	  { echo "$@: func_1100 was not timed at $(GRADE_PERIOD_func_1100) ps"; exit 1; }
	@test $$(grep '^LIST ' $(SELF_WORK)/$@.log | awk '{ print $$5 }' | sort -u | wc -l) -eq 1 || \
	  { echo "$@: the loop's length differs between the modes"; exit 1; }

self-clock-grades:
	@$(call self_expect_fail,$@,$(call check_modes,scripts/clock_tree_check.tcl,$(GRADE_MODES),$(SELF_WORK)/clock_grades,\
	  $(SELF_NETLISTS),flat_small,$(SELF_GRADE_SDC),u_a u_b,$(SELF_SPEFS),propagated),\
	  ^clock_tree_check: func_1100$(comma) [1-9][0-9]* violations)
	@grep -q '^clock_tree_check: func$(comma) [1-9][0-9]* violations' $(SELF_WORK)/$@.log || \
	  { echo "$@: func did not fail"; exit 1; }
	@grep -q '^clock_tree_check: mode func_1100$(comma) clk $(GRADE_PERIOD_func_1100) ps' $(SELF_WORK)/$@.log || \
	  { echo "$@: func_1100 was not read at $(GRADE_PERIOD_func_1100) ps"; exit 1; }

self-flat-period:
	@mkdir -p $(SELF_WORK)
	@$(call check_flat,scripts/flat_timing.tcl,func_1100,$(SELF_NETLISTS),flat_small,\
	  $(SELF_FLAT)/flat_small.sdc,u_a u_b,$(SELF_SPEFS),propagated) > $(SELF_WORK)/$@.log 2>&1; \
	  status=$$?; \
	  test $$status -eq 2 || { echo "$@: status $$status$(comma) not 2"; tail -5 $(SELF_WORK)/$@.log; exit 1; }; \
	  grep -m 1 "^flat_timing: clk has a period of 60.0 ps in .*$(comma) the mode's is $(GRADE_PERIOD_func_1100) ps" \
	    $(SELF_WORK)/$@.log || { echo "$@: refused without naming the period"; exit 1; }; \
	  echo "$@: refused$(comma) as it should"

# ----------------------------------------------------------------------------
# Bad cases on the routed layouts
# ----------------------------------------------------------------------------
# The loops of the routed base tracker and of revision B against a bound of
# 300 ps, far below either, in func_1100 alone. Each reads the layouts in
# build, rebuilds none of them, and fails only with its closing line and
# the mode's list violation: make itself gives a failed run status 2.
# $(1) case, $(2) command, $(3) start of the script's closing line
self_expect_violation = mkdir -p $(SELF_WORK); \
  $(2) > $(SELF_WORK)/$(1).log 2>&1; status=$$?; \
  if test $$status -eq 0; then echo "$(1): passed, but it holds faults"; exit 1; fi; \
  grep -q '^$(3), [1-9][0-9]* violations' $(SELF_WORK)/$(1).log || \
    { echo "$(1): could not run (status $$status)"; tail -5 $(SELF_WORK)/$(1).log; exit 1; }; \
  grep -m 1 '^VIOLATION func_1100 list update' $(SELF_WORK)/$(1).log || \
    { echo "$(1): failed without a list violation in func_1100"; exit 1; }; \
  echo "$(1): failed, as it should"

selftest-list-slack:
	@$(call self_expect_violation,$@,$(MAKE) --no-print-directory list-slack LIST_MODES=func_1100 \
	  LIST_BOUND_PS=300 LIST_WORK=$(SELF_WORK)/list_slack,list_slack: func_1100)

selftest-eco-timing:
	@$(call self_expect_violation,$@,$(MAKE) --no-print-directory -o $(ECO_LAYOUT)/final.def \
	  eco-timing-srs_tracker ECO_TIMING_MODES=func_1100 ECO_LIST_BOUND_PS=300 \
	  ECO_TIMING_WORK=$(SELF_WORK)/eco_timing,eco_timing: func_1100)
