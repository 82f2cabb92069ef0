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
  function-rev_b gate-pairs-rev_b selftest-gate-pairs

help::
	@echo "rtl-rev_b, tb-rev_b       RTL and bench of revision B in $(REV_B_WORK)"
	@echo "revision-bench            every bench run of REVISION (A or B)"
	@echo "revision-synth            tracker netlist of REVISION"
	@echo "gate-pairs-rev_b          clock gates of revision B against the base's"
	@echo "selftest-gate-pairs       the gate pairing fails on an extra gate"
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

# The RTL places the kit's clock gate by name, and the simulator has no model
# of it.
REVISION_CELLS := sim/icg_cell.sv

revision-bench: $(REVISION_DEPS)
	@rm -rf $(REVISION_WORK) && mkdir -p $(REVISION_WORK)
	@status=0; \
	for run in $(REVISION_RUNS); do \
	  log=$(REVISION_WORK)/$$run.log; \
	  $(CHECK_SIMULATOR) -f $(REVISION_FILES) $(REVISION_CELLS) --top edinal_srs_tb \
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
#
# The ECO can add no clock gate to the frozen tree, so revision B takes no
# gate beyond the base's. The margin flops are excepted from gate inference
# and keep their load enable in the data path.
REV_B_GATE_EXCEPTIONS ?= u_regs.margin*

revision-synth: $(REVISION_DEPS)
ifeq ($(REVISION),B)
	@ln -sfn $(CURDIR)/tools $(REV_B_WORK)/tools
	@ln -sfn $(CURDIR)/constraints $(REV_B_WORK)/constraints
	@ln -sfn $(CURDIR)/flow $(REV_B_WORK)/flow
	@ln -sfn . $(REV_B_WORK)/build
	SYNTH_GATE_EXCEPTIONS='$(REV_B_GATE_EXCEPTIONS)' \
	  $(MAKE) --no-print-directory -C $(REV_B_WORK) -f $(CURDIR)/tools/tools.mk \
	  LEVELS=srs_tracker synth-srs_tracker
else
	$(MAKE) --no-print-directory synth-srs_tracker
endif

# Clock gates of revision B and the base pair one to one by the flops behind
# them, with equal enables, and the excepted flops are on no gate.
GATE_PAIRS_BASE     ?= build/srs_tracker/synth/srs_tracker.v
GATE_PAIRS_REVISION := $(REV_B_WORK)/srs_tracker/synth/srs_tracker.v
GATE_PAIRS_CASE     := tests/cases/gate_pairs_bad_extra
GATE_PAIRS_LIBS      = $(foreach group,SEQ_RVT_SS_nldm_220123.lib INVBUF_RVT_SS_nldm_220122.lib.gz \
                         SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz,\
                         $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group))

gate-pairs-rev_b: $(GATE_PAIRS_REVISION)
	python3 eco/gate_pairs.py --base $(GATE_PAIRS_BASE) --revision $(GATE_PAIRS_REVISION) \
	  --liberty $$(cat $(dir $(GATE_PAIRS_REVISION))liberty.txt) --ungated '$(REV_B_GATE_EXCEPTIONS)' \
	  --report $(REV_B_WORK)/gate_pairs.txt

# The bad case puts the margin flops behind a gate of their own.
selftest-gate-pairs:
	@mkdir -p $(REV_B_WORK)/selftest
	@python3 eco/gate_pairs.py --base $(GATE_PAIRS_CASE)/base.v --revision $(GATE_PAIRS_CASE)/base.v \
	  --liberty $(GATE_PAIRS_LIBS) --ungated 'u_regs.margin*' --report $(REV_B_WORK)/selftest/good.txt \
	  > /dev/null || { echo "selftest-gate-pairs: the base against itself failed"; exit 1; }
	@status=0; python3 eco/gate_pairs.py --base $(GATE_PAIRS_CASE)/base.v --revision $(GATE_PAIRS_CASE)/revision.v \
	  --liberty $(GATE_PAIRS_LIBS) --ungated 'u_regs.margin*' --report $(REV_B_WORK)/selftest/bad.txt \
	  > /dev/null || status=$$?; \
	  test $$status -eq 1 || { echo "selftest-gate-pairs: status $$status, not 1"; exit 1; }; \
	  grep -q '^FAULT 0 gates of the base and 1 of the revision unpaired' $(REV_B_WORK)/selftest/bad.txt && \
	  grep -q '^FAULT u_regs.margin\[0\] is behind clockgate\$$_2' $(REV_B_WORK)/selftest/bad.txt || \
	  { echo "selftest-gate-pairs: failed without the extra-gate faults"; exit 1; }; \
	  echo "selftest-gate-pairs: the extra gate fails, as it should"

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
	    $(CHECK_SIMULATOR) -f $$files $(REVISION_CELLS) tests/checks/trace_top.sv --top trace_top \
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

# ----------------------------------------------------------------------------
# Revision B of the tracker as an ECO on the routed base
# ----------------------------------------------------------------------------
# The stage starts from the base's final database and never changes it.
# ECO_BASE may name a copy of the base layout folder, so that a rebuild of
# the base under way does not pull the database from under the stage.
ECO_BASE      ?= build/srs_tracker/layout
ECO_LAYOUT    := build/srs_tracker_rev_b/layout
ECO_VIEWS     := build/srs_tracker_rev_b/views
ECO_NETLIST   := build/rev_b/srs_tracker/synth/srs_tracker.v
ECO_CORES     ?= 8-11

# Setup repair after routing swaps thresholds, and the list update's cells
# then take stronger drives where their rows have room. Aimed at 200 ps the
# swaps find no way and take all back; 40 ps leaves room for sign-off's own
# extraction.
ECO_SETUP_MARGIN ?= 40
ECO_SCRIPTS   := eco/eco_tracker.tcl eco/scan_join.tcl flow/scripts/scan_twin.tcl

eco_orfs = taskset -c $(ECO_CORES) $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/srs_tracker/config.mk \
  WORK_HOME=$(CURDIR)/$(ECO_LAYOUT) \
  RESULTS_DIR=$(CURDIR)/$(ECO_LAYOUT) \
  LOG_DIR=$(CURDIR)/$(ECO_LAYOUT)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_LAYOUT)/reports \
  OBJECTS_DIR=$(CURDIR)/$(ECO_LAYOUT)/objects \
  SDC_FILE=$(CURDIR)/constraints/srs_tracker.func.sdc \
  $(call grade_vars,$(FLOW_GRADE)) \
  NUM_CORES=4 \
  OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: eco-srs_tracker eco-patch-srs_tracker eco-views-srs_tracker

help::
	@echo "eco-srs_tracker           revision B layout and views of the tracker by ECO"
	@echo "eco-timing-srs_tracker    slack of revision B by mode and corner, list update"
	@echo "signoff-srs_tracker_rev_b whole sign-off run of revision B"
	@echo "signoff-edinal_srs_rev_b  top with the revision B tracker"

$(ECO_NETLIST):
	$(MAKE) --no-print-directory revision-synth REVISION=B SYNTH_CORES=$(ECO_CORES)

$(ECO_LAYOUT)/6_0_base.odb: $(ECO_BASE)/final.def
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_LAYOUT)
	cp $(ECO_BASE)/6_final.odb $(ECO_LAYOUT)/6_0_base.odb
	cp $(ECO_BASE)/6_final.sdc $(ECO_LAYOUT)/6_0_base.sdc
	printf '%s\n' '# Revision B holds its list update to the sign-off bound, not the base layout'"'"'s.' \
	  'set_max_delay 800 -from [get_cells {u_list.list_* u_list.bin_power*}] -to [get_cells {u_list.list_* u_list.dec_*}]' \
	  'set_max_delay 800 -from [get_cells {u_list.bin_qualifies*}] -to [get_cells {u_list.list_* u_list.dec_*}]' \
	  >> $(ECO_LAYOUT)/6_0_base.sdc
	cp $(ECO_BASE)/6_final.def $(ECO_LAYOUT)/6_0_base.def
	md5sum $(ECO_BASE)/6_final.odb > $(ECO_LAYOUT)/base.md5

$(ECO_LAYOUT)/6_0_base.v: $(ECO_LAYOUT)/6_0_base.odb eco/base_netlist.tcl
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/base_netlist.tcl RUN_LOG_NAME_STEM=eco_base_netlist

# Register cones of the revised netlist, as edits of the base database
$(ECO_LAYOUT)/eco_patch.txt: $(ECO_LAYOUT)/6_0_base.v $(ECO_NETLIST) eco/cone_patch.py
	taskset -c $(ECO_CORES) python3 eco/cone_patch.py --old $(ECO_LAYOUT)/6_0_base.v --new $(ECO_NETLIST) \
	  --liberty $$(cat $(dir $(ECO_NETLIST))liberty.txt) \
	  --patch $@ --report $(ECO_LAYOUT)/eco_patch_report.txt

eco-patch-srs_tracker: $(ECO_LAYOUT)/eco_patch.txt

# The patch's logic onto the kinds that the spares hold, timed by the base's
# arrival and required times at its ports. Cells of the list update are
# marked, so that they take the list field's spares.
ECO_SPARE_KINDS := $(foreach kind,INVx1 INVx2 INVx3 BUFx2 BUFx4 NAND2x1 NAND2x2 NOR2x1 NOR2x2 \
                     AOI22x1 OAI22x1 AO22x1 AO22x2 XOR2x1 XNOR2x1 FAx1 MAJx2,$(kind)_ASAP7_75t_*)
ECO_SPARE_ARGS   = --patch $(ECO_LAYOUT)/eco_patch.txt --base $(ECO_LAYOUT)/6_0_base.v \
  --liberty $$(cat $(dir $(ECO_NETLIST))liberty.txt) --work $(ECO_LAYOUT)/spare_patch \
  --ports $(ECO_LAYOUT)/spare_patch/ports.txt --out $(ECO_LAYOUT)/spare_patch.txt \
  --synth '$(SPARE_PATCH_SYNTH) > $(CURDIR)/$(ECO_LAYOUT)/spare_patch_synth.log 2>&1'

$(ECO_LAYOUT)/spare_patch.txt: $(ECO_LAYOUT)/eco_patch.txt eco/spare_patch.py eco/patch_timing.tcl \
    $(SPARE_PATCH_SCRIPT)
	taskset -c $(ECO_CORES) python3 eco/spare_patch.py $(ECO_SPARE_ARGS)
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/patch_timing.tcl RUN_LOG_NAME_STEM=patch_timing \
	  PATCH_PORTS=$(CURDIR)/$(ECO_LAYOUT)/spare_patch/ports.txt \
	  PATCH_TIMES=$(CURDIR)/$(ECO_LAYOUT)/spare_patch/times.txt
	SYNTH_ONLY_CELLS='$(ECO_SPARE_KINDS)' taskset -c $(ECO_CORES) python3 eco/spare_patch.py \
	  $(ECO_SPARE_ARGS) --times $(ECO_LAYOUT)/spare_patch/times.txt

# ECO_KIND metal gives each patch cell to a spare and changes only wires;
# place adds new cells as release 1.1 did.
ECO_KIND ?= metal

# The changed nets are routed with every other wire held (ECO_ROUTE held),
# on M2 to ECO_HELD_TOP, so that the change reaches the fewest masks; with
# ECO_ROUTE own the router works on the whole database.
ECO_ROUTE    ?= held
ECO_HELD_TOP ?= M4
# Keeping the base wiring of every changed net shut three spare pins off
# from the router on the 1.3 base (DRT-0073), so only the nets with wiring
# above ECO_HELD_TOP keep theirs, and the masks above it stay the base's.
ECO_HELD_KEEP ?= above

ifeq ($(ECO_KIND),metal)
$(ECO_LAYOUT)/6_1_fill.odb: $(ECO_LAYOUT)/spare_patch.txt eco/eco_spares.tcl eco/held_db.tcl \
    eco/held_route.py eco/held_route.tcl
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/eco_spares.tcl RUN_LOG_NAME_STEM=eco_spares \
	  ECO_PATCH=$(CURDIR)/$(ECO_LAYOUT)/spare_patch.txt ECO_ROUTE=$(ECO_ROUTE)
ifeq ($(ECO_ROUTE),held)
	$(MAKE) --no-print-directory -f eco/held.mk held-route HELD_CORES=$(ECO_CORES) \
	  HELD_DEF=$(ECO_LAYOUT)/6_0_patched.def HELD_NETS=$(ECO_LAYOUT)/eco_nets.txt \
	  HELD_OUT=$(ECO_LAYOUT)/6_1_held.def HELD_TOP=$(ECO_HELD_TOP) HELD_KEEP=$(ECO_HELD_KEEP) \
	  HELD_BASE=$(ECO_LAYOUT)/6_0_base.def
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/held_db.tcl RUN_LOG_NAME_STEM=held_db \
	  HELD_RESULT=$(CURDIR)/$(ECO_LAYOUT)/6_1_held.def
endif
	test -f $@
	cp $(ECO_LAYOUT)/6_0_base.sdc $(ECO_LAYOUT)/6_1_fill.sdc
else
$(ECO_LAYOUT)/6_1_fill.odb: $(ECO_LAYOUT)/eco_patch.txt $(ECO_SCRIPTS)
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/eco_tracker.tcl RUN_LOG_NAME_STEM=eco_tracker \
	  ECO_PATCH=$(CURDIR)/$(ECO_LAYOUT)/eco_patch.txt ECO_SCRIPTS=$(CURDIR)/eco \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
	test -f $@
	cp $(ECO_LAYOUT)/6_0_base.sdc $(ECO_LAYOUT)/6_1_fill.sdc
endif

$(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds &: $(ECO_LAYOUT)/6_1_fill.odb
	cp $(ECO_LAYOUT)/6_1_fill.sdc $(ECO_LAYOUT)/6_final.sdc
	$(call eco_orfs) do-6_report do-gds
	cp $(ECO_LAYOUT)/6_final.def $(ECO_LAYOUT)/final.def
	cp $(ECO_LAYOUT)/6_final.gds $(ECO_LAYOUT)/final.gds

# Views, one corner a session, as the base's
ECO_VIEW_FILES = $(ECO_VIEWS)/srs_tracker.lef \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(ECO_VIEWS)/srs_tracker_$(firstword $(subst :, ,$(corner))).lib)

define eco_views_rule
$(ECO_VIEW_FILES) &: $(ECO_LAYOUT)/final.def flow/scripts/write_views.tcl
	mkdir -p $(ECO_VIEWS)
	$(foreach corner,$(FLOW_VIEW_CORNERS),
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(firstword $(subst :, ,$(corner))) \
	  CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) \
	  VIEW_DIR=$(CURDIR)/$(ECO_VIEWS))
endef

$(eval $(eco_views_rule))

eco-views-srs_tracker: $(ECO_VIEW_FILES)

eco-srs_tracker: $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.gds $(ECO_VIEW_FILES)

# Slack of every mode at both corners, and the list update's loop in the
# functional modes against revision B's bound, 800 ps. Each mode reads its
# constraint file, with the list bounds of the base's layout settings set
# back to sign-off's 800 ps, and runs whatever the one before found.
.PHONY: eco-timing-srs_tracker
eco-timing-srs_tracker: ECO_TIMING_WORK ?= $(ECO_LAYOUT)/timing
eco-timing-srs_tracker: ECO_TIMING_MODES ?= $(GRADE_MODES) shift
eco-timing-srs_tracker: ECO_LIST_BOUND_PS ?= 800
eco-timing-srs_tracker: $(ECO_LAYOUT)/final.def
	@mkdir -p $(ECO_TIMING_WORK)
	@worst=0; \
	$(foreach mode,$(ECO_TIMING_MODES),\
	rm -f $(ECO_TIMING_WORK)/eco_timing_$(mode).txt; \
	$(call eco_orfs) run RUN_SCRIPT=$(CURDIR)/eco/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$(mode) \
	  REPORTS_DIR=$(CURDIR)/$(ECO_TIMING_WORK) LOG_DIR=$(CURDIR)/$(ECO_TIMING_WORK)/logs \
	  ECO_MODE=$(mode) ECO_SDC=$(CURDIR)/constraints/srs_tracker.$(call grade_sdc,$(mode)).sdc \
	  ECO_PERIOD_PS=$(GRADE_PERIOD_$(mode)) LIST_BOUND_PS=$(if $(filter $(mode),$(GRADE_MODES)),$(ECO_LIST_BOUND_PS)) \
	  LIST_FROM='$(LIST_STARTS)' LIST_TO='$(LIST_ENDS)' LIST_LAYOUT_BOUND=800 LIST_TAIL_BOUND=800 \
	  $(call grade_vars,$(mode)) > $(ECO_TIMING_WORK)/eco_timing_$(mode).log 2>&1; \
	status=$$?; \
	cat $(ECO_TIMING_WORK)/eco_timing_$(mode).txt 2>/dev/null; \
	grep -q '^eco_timing: $(mode), ' $(ECO_TIMING_WORK)/eco_timing_$(mode).txt 2>/dev/null || \
	  { echo "eco_timing $(mode): ended without its closing line, status $$status"; \
	    tail -3 $(ECO_TIMING_WORK)/eco_timing_$(mode).log; status=2; }; \
	test $$status -le $$worst || worst=$$status;) \
	exit $$worst

# ----------------------------------------------------------------------------
# Sign-off of revision B
# ----------------------------------------------------------------------------
# The tracker's run is whole. The top keeps its own layout and takes the
# tracker's revision B views, and its design file the patched RTL.
REV_B_TOP_DESIGN := $(REV_B_WORK)/edinal_srs.json
ECO_SIGNOFF_CORES ?= 4

$(REV_B_TOP_DESIGN): designs/edinal_srs.json
	@mkdir -p $(@D)
	sed 's#"rtl/#"$(REV_B_WORK)/rtl/#; s#"tb/#"$(REV_B_WORK)/tb/#' $< > $@

# ----------------------------------------------------------------------------
# Top with the revision B tracker
# ----------------------------------------------------------------------------
# The top's own layout is the base's. Its GDS merges the revision B tracker,
# and its views time the tracker by revision B's views of each corner. The
# abstracts stay the base's, since the ECO moves no pin and no outline, and
# the platform adds its other cell libraries to ADDITIONAL_LEFS.
REV_B_TOP       := build/edinal_srs_rev_b/layout
REV_B_TOP_VIEWS := build/edinal_srs_rev_b/views
REV_B_TOP_LIBS   = $(CURDIR)/build/srs_slice/views/srs_slice_$(1).lib \
                   $(CURDIR)/$(ECO_VIEWS)/srs_tracker_$(1).lib

rev_b_top_orfs = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/edinal_srs/config.mk \
  WORK_HOME=$(CURDIR)/$(REV_B_TOP) \
  RESULTS_DIR=$(CURDIR)/$(REV_B_TOP) \
  LOG_DIR=$(CURDIR)/$(REV_B_TOP)/logs \
  REPORTS_DIR=$(CURDIR)/$(REV_B_TOP)/reports \
  OBJECTS_DIR=$(CURDIR)/$(REV_B_TOP)/objects \
  SDC_FILE=$(CURDIR)/constraints/edinal_srs.func.sdc \
  $(call grade_vars,$(FLOW_GRADE)) \
  ADDITIONAL_GDS="$(CURDIR)/build/srs_slice/layout/final.gds $(CURDIR)/$(ECO_LAYOUT)/final.gds" \
  NUM_CORES=4 \
  OPENROAD_EXE=$(OPENROAD_EXE)

$(REV_B_TOP)/final.gds: build/edinal_srs/layout/final.def $(ECO_LAYOUT)/final.gds $(ECO_VIEW_FILES)
	rm -rf $(REV_B_TOP) && mkdir -p $(REV_B_TOP)/logs
	cp build/edinal_srs/layout/6_final.odb build/edinal_srs/layout/6_final.def \
	  build/edinal_srs/layout/6_final.sdc $(REV_B_TOP)/
	$(call rev_b_top_orfs) do-gds
	cp $(REV_B_TOP)/6_final.gds $@

REV_B_TOP_VIEW_FILES = $(REV_B_TOP_VIEWS)/edinal_srs.lef \
  $(foreach corner,$(FLOW_VIEW_CORNERS),$(REV_B_TOP_VIEWS)/edinal_srs_$(firstword $(subst :, ,$(corner))).lib \
    $(REV_B_TOP_VIEWS)/edinal_srs_1000_$(firstword $(subst :, ,$(corner))).lib)

define rev_b_top_views_rule
$(REV_B_TOP_VIEW_FILES) &: $(REV_B_TOP)/final.gds flow/scripts/write_views.tcl
	mkdir -p $(REV_B_TOP_VIEWS)
	$(foreach corner,$(FLOW_VIEW_CORNERS),
	$(call rev_b_top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_$(firstword $(subst :, ,$(corner))) \
	  CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) \
	  ADDITIONAL_LIBS="$(call REV_B_TOP_LIBS,$(firstword $(subst :, ,$(corner))))" \
	  VIEW_DIR=$(CURDIR)/$(REV_B_TOP_VIEWS))
	$(foreach corner,$(FLOW_VIEW_CORNERS),
	$(call rev_b_top_orfs) run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl \
	  RUN_LOG_NAME_STEM=views_1000_$(firstword $(subst :, ,$(corner))) \
	  CORNERS= CORNER=$(lastword $(subst :, ,$(corner))) \
	  VIEW_CORNER=$(firstword $(subst :, ,$(corner))) VIEW_GRADE=1000 \
	  ADDITIONAL_LIBS="$(call REV_B_TOP_LIBS,$(firstword $(subst :, ,$(corner))))" \
	  VIEW_DIR=$(CURDIR)/$(REV_B_TOP_VIEWS) $(call grade_vars,func))
endef

$(eval $(rev_b_top_views_rule))

.PHONY: eco-edinal_srs
help::
	@echo "eco-edinal_srs            top GDS and views with the revision B tracker"

eco-edinal_srs: $(REV_B_TOP)/final.gds $(REV_B_TOP_VIEW_FILES)

# Hand-off views of revision B, beside the base's
$(eval $(call flow_handoff_rule,srs_tracker_rev_b,srs_tracker,$(ECO_LAYOUT)/final.gds,\
  $(ECO_VIEWS),$(ECO_LAYOUT)/final.gds $(ECO_VIEW_FILES)))
$(eval $(call flow_handoff_rule,edinal_srs_rev_b,edinal_srs,$(REV_B_TOP)/final.gds,\
  $(REV_B_TOP_VIEWS),$(REV_B_TOP)/final.gds $(REV_B_TOP_VIEW_FILES)))

handoff: handoff-srs_tracker_rev_b handoff-edinal_srs_rev_b

.PHONY: signoff-srs_tracker_rev_b signoff-edinal_srs_rev_b

signoff-srs_tracker_rev_b: rtl-rev_b tb-rev_b $(REV_B_DESIGN) eco-srs_tracker
	taskset -c $(ECO_CORES) signoff run signoff/srs_tracker_rev_b.toml -j $(ECO_SIGNOFF_CORES) \
	  --out build/eco_so/tracker_rev_b $(SIGNOFF_FLAGS)

signoff-edinal_srs_rev_b: rtl-rev_b tb-rev_b $(REV_B_TOP_DESIGN) eco-edinal_srs
	signoff run signoff/edinal_srs_rev_b.toml --out build/eco_so/edinal_srs_rev_b $(SIGNOFF_FLAGS)

# ----------------------------------------------------------------------------
# Picture of the revision B tracker
# ----------------------------------------------------------------------------
.PHONY: picture-srs_tracker_rev_b
picture-srs_tracker_rev_b:
	mkdir -p runs/images
	$(call flow_orfs,srs_tracker) run RUN_SCRIPT=$(CURDIR)/scripts/layout_picture.tcl \
	  RUN_LOG_NAME_STEM=picture_rev_b OPENROAD_EXE=$(FLOW_VIEWER) QT_QPA_PLATFORM=offscreen \
	  PICTURE_DEF=$(CURDIR)/$(ECO_LAYOUT)/final.def PICTURE_LAYERS="" \
	  PICTURE_PNG=$(CURDIR)/runs/images/srs_tracker_rev_b_final.png \
	  PICTURE_SIZE=$(FLOW_PICTURE_PX) PICTURE_BYTES=$(FLOW_PICTURE_BYTES)

# Spares of revision B's tracker, used in red and free in blue
SPARE_PICTURE_LEFS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                     $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

.PHONY: picture-spares-srs_tracker_rev_b
picture-spares-srs_tracker_rev_b:
	mkdir -p runs/images
	$(or $(PYTHON_EXE),python3) scripts/spare_picture.py --def $(ECO_LAYOUT)/final.def \
	  --lef $(SPARE_PICTURE_LEFS) --used $(ECO_LAYOUT)/spare_map.txt \
	  --png runs/images/srs_tracker_rev_b_spares.png --size $(FLOW_PICTURE_PX)
