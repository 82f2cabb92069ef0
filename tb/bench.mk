# ============================================================================
# bench.mk    bench runs in the simulator and the assertion self-test
# ============================================================================

-include tools/bench.mk

TB_WORK    := build/verif/bench
TB_FILES   := $(shell cat tb/files.f)
TB_RTL     := $(filter rtl/%,$(TB_FILES))

# The simulator has no model of the kit's clock gate, which the RTL places by
# name. Netlist runs take the kit's models instead.
TB_CELLS   := sim/icg_cell.sv

TB_RUNS    := test=workload test=errors test=errors,seed=2 test=reset test=same_user \
              test=back_to_back test=back_to_back,seed=2 test=smooth test=stall test=regs \
              test=model test=empty_user test=merge_period test=realign test=bubble
TB_SEEDS   := 1 2 3

# A partition's netlist stands in for its RTL, which is left out by module.
TB_NETLIST_srs_tracker := build/srs_tracker/synth/srs_tracker.v
TB_NETLIST_srs_slice   := build/srs_slice/synth/srs_slice.v
TB_NETLIST_edinal_srs  := build/edinal_srs/synth/edinal_srs.v
TB_LEVELS  := srs_tracker srs_slice edinal_srs

.PHONY: bench bench-netlist $(TB_LEVELS:%=bench-netlist-%) selftest-assertions bench-simulator \
  bench-tracker tracker-shell check-tracker-shell selftest-tracker-shell

help::
	@echo "bench                     every bench run in the simulator, with the port assertions"
	@echo "bench-netlist             the bench on each level's netlist from random starts"
	@echo "selftest-assertions       each port assertion fires on its broken RTL"
	@echo "bench-tracker             every bench run with the tracker as the design under test"
	@echo "tracker-shell             write the tracker bench's shell from the top's RTL"
	@echo "check-tracker-shell       the committed shell is as generated; selftest-tracker-shell"

bench-simulator:
	@test -n "$(BENCH_SIMULATOR)" -a -n "$(BENCH_ERRORS)" || { echo "no simulator: tools/bench.mk is missing"; exit 1; }

# $(1) run name, $(2) log
# A run passes with BENCH PASS on its last line and no failure or error.
tb_judge = last=$$(tail -n 1 $(2)); \
  if test $$status -ne 0 || test "$$last" != "BENCH PASS" || grep -q 'BENCH FAIL\|$(BENCH_ERRORS)' $(2); then \
    echo "$(1): FAIL (status $$status)"; grep -m 5 'BENCH FAIL\|$(BENCH_ERRORS)' $(2); fails=$$((fails + 1)); \
  else echo "$(1): pass"; fi

# A run named test=errors,seed=2 takes +test=errors +seed=2.
tb_args = $$(echo $(1) | sed 's/^/+/; s/,/ +/g') +period_ns=1

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------
bench: bench-simulator
	@rm -rf $(TB_WORK)/rtl; mkdir -p $(TB_WORK)/rtl
	@fails=0; for run in $(TB_RUNS); do \
	  log=$(TB_WORK)/rtl/$$run.log; \
	  $(BENCH_SIMULATOR) $(TB_FILES) $(TB_CELLS) --top edinal_srs_tb $(call tb_args,$$run) > $$log 2>&1; status=$$?; \
	  $(call tb_judge,$$run,$$log); \
	done; test $$fails -eq 0

# ----------------------------------------------------------------------------
# Ingest sweep
# ----------------------------------------------------------------------------
# The ingest alone against random faults, source pauses and clk resets, in
# four lanes of cases. No window may be taken with beats of different source
# windows, and every window after the last fault or reset must be taken once
# the first one is.
SWEEP_WORK   := $(TB_WORK)/sweep
SWEEP_FILES  := rtl/srs_pkg.sv rtl/srs_ingest.sv tb/srs_ingest_sweep_tb.sv
SWEEP_LANES  := 1 5001 10001 15001
SWEEP_CASES  := 5000

# $(1) folder, $(2) ingest RTL
sweep_lanes = for first in $(SWEEP_LANES); do \
    $(BENCH_SIMULATOR) rtl/srs_pkg.sv $(2) tb/srs_ingest_sweep_tb.sv --top srs_ingest_sweep_tb \
      +first=$$first +count=$(SWEEP_CASES) > $(1)/lane_$$first.log 2>&1 & \
  done; wait

.PHONY: ingest-sweep selftest-ingest-sweep
help::
	@echo "ingest-sweep              the ingest against random faults, pauses and resets"
	@echo "selftest-ingest-sweep     the sweep fails on an ingest that confirms with two beats"

ingest-sweep: bench-simulator
	@rm -rf $(SWEEP_WORK); mkdir -p $(SWEEP_WORK)
	@$(call sweep_lanes,$(SWEEP_WORK),rtl/srs_ingest.sv)
	@grep -h '^SWEEP' $(SWEEP_WORK)/lane_*.log
	@test $$(grep -l '^SWEEP PASS' $(SWEEP_WORK)/lane_*.log | wc -l) -eq $(words $(SWEEP_LANES))

selftest-ingest-sweep: bench-simulator
	@work=$(SWEEP_WORK)_selftest; rm -rf $$work; mkdir -p $$work; \
	  sed -f tests/checks/sweep_two_beats.sed rtl/srs_ingest.sv > $$work/srs_ingest.sv; \
	  if cmp -s rtl/srs_ingest.sv $$work/srs_ingest.sv; then echo "selftest-ingest-sweep: the damage did not apply"; exit 1; fi; \
	  $(call sweep_lanes,$$work,$$work/srs_ingest.sv); \
	  grep -h '^SWEEP cases' $$work/lane_*.log; \
	  if test $$(grep -l '^SWEEP PASS' $$work/lane_*.log | wc -l) -eq $(words $(SWEEP_LANES)); then \
	    echo "selftest-ingest-sweep: the sweep passed an ingest that confirms with two beats"; exit 1; fi; \
	  echo "selftest-ingest-sweep: failed, as it should"

# ----------------------------------------------------------------------------
# The tracker's own bench
# ----------------------------------------------------------------------------
# The same bench with SRS_TRACKER_BENCH: the tracker is the design under
# test, the rest of the top the generated shell around it, and the port
# assertions stand on the tracker's pins. Sign-off runs the tracker so.
TB_TRACKER_FILES := $(shell cat tb/tracker_files.f)
TB_SHELL_FILES   := tb/srs_tracker_pins.sv tb/edinal_srs_shell.sv tb/srs_tracker_dut.svh
TB_SHELL_GEN     := python3 scripts/tracker_shell.py

bench-tracker: bench-simulator
	@rm -rf $(TB_WORK)/tracker; mkdir -p $(TB_WORK)/tracker
	@fails=0; for run in $(TB_RUNS); do \
	  log=$(TB_WORK)/tracker/$$run.log; \
	  $(BENCH_SIMULATOR) $(TB_TRACKER_FILES) $(TB_CELLS) -D SRS_TRACKER_BENCH -I . --top edinal_srs_tb \
	    $(call tb_args,$$run) > $$log 2>&1; status=$$?; \
	  $(call tb_judge,$$run,$$log); \
	done; test $$fails -eq 0

tracker-shell:
	$(TB_SHELL_GEN) rtl/edinal_srs.sv rtl/srs_tracker.sv tb

check-tracker-shell:
	$(TB_SHELL_GEN) --check rtl/edinal_srs.sv rtl/srs_tracker.sv tb

# The check must fail on a shell that has lost one assignment.
selftest-tracker-shell:
	@work=$(TB_WORK)/shell_selftest; rm -rf $$work; mkdir -p $$work; \
	  cp $(TB_SHELL_FILES) $$work/; \
	  sed -i '/assign trk.tag_last = tag_last;/d' $$work/edinal_srs_shell.sv; \
	  if cmp -s tb/edinal_srs_shell.sv $$work/edinal_srs_shell.sv; then echo "selftest-tracker-shell: the damage did not apply"; exit 1; fi; \
	  if $(TB_SHELL_GEN) --check rtl/edinal_srs.sv rtl/srs_tracker.sv $$work > $$work/check.log 2>&1; then \
	    echo "selftest-tracker-shell: the check passed a damaged shell"; exit 1; fi; \
	  cat $$work/check.log; echo "selftest-tracker-shell: failed, as it should"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# Each seed starts the cells' flip-flops anew, so the assertions must wait
# for the first reset and stay silent after it.
bench-netlist: $(TB_LEVELS:%=bench-netlist-%)

# The cell models come from tools/checks.mk, which is read after this file.
$(TB_LEVELS:%=bench-netlist-%): bench-netlist-%: bench-simulator
	@test -n "$(CHECK_MODELS)" || { echo "no cell models: tools/checks.mk is missing"; exit 1; }
	@$(MAKE) --no-print-directory -s $(CHECK_MODELS)/models.f
	@test -f $(TB_NETLIST_$*) || { echo "$(TB_NETLIST_$*) is missing"; exit 1; }
	@rm -rf $(TB_WORK)/$*; mkdir -p $(TB_WORK)/$*
	@fails=0; for seed in $(TB_SEEDS); do for run in $(TB_RUNS); do \
	  log=$(TB_WORK)/$*/$$run.start=$$seed.log; \
	  $(BENCH_SIMULATOR) -f $(CHECK_MODELS)/models.f $(filter-out rtl/$*.sv,$(TB_FILES)) $(TB_NETLIST_$*) \
	    --top edinal_srs_tb $(BENCH_GATE_SIM) $(call BENCH_START,$$seed) $(call tb_args,$$run) > $$log 2>&1; status=$$?; \
	  $(call tb_judge,$$run start $$seed,$$log); \
	done; done; test $$fails -eq 0

# ----------------------------------------------------------------------------
# Assertion self-test
# ----------------------------------------------------------------------------
# Each case damages one RTL file with tests/checks/assert_NAME.sed and runs
# one bench test, which must fail on the assertion NAME.
TB_ASSERT_WORK  := $(TB_WORK)/selftest
TB_ASSERT_CASES := top_core_gated:srs_ingest:reset \
                   top_axil_gated:srs_axil_slave:reset \
                   top_buffer_bound:srs_out_buffer:stall \
                   tracker_decision_of_bin:srs_list_update:empty_user \
                   tracker_list_packed:srs_list_update:empty_user \
                   tracker_list_sorted:srs_list_update:empty_user \
                   tracker_merge_period:srs_merge_engine:merge_period \
                   tracker_merge_overlap:srs_ingest:empty_user \
                   tracker_answer_timing:srs_tracker_regs:regs \
                   tracker_decisions_equal:srs_tracker:empty_user \
                   tracker_cand_unused:srs_merge_engine:workload \
                   tracker_merge_held:srs_merge_engine:workload \
                   tracker_twiddles_held:srs_twiddle_gen:workload \
                   tracker_twiddle_zero:srs_twiddle_gen:workload \
                   list_ram_phase:srs_merge_engine:same_user \
                   slice_read_lock:srs_merge_engine:back_to_back \
                   slice_merge_phase:srs_merge_engine:same_user \
                   slice_merge_spacing:srs_merge_engine:same_user \
                   slice_command_held:srs_query:workload
TB_ASSERT_NAMES := $(foreach case,$(TB_ASSERT_CASES),$(word 1,$(subst :, ,$(case))))

.PHONY: $(TB_ASSERT_NAMES:%=assert-case-%)

selftest-assertions: $(TB_ASSERT_NAMES:%=assert-case-%)
	@for name in $(TB_ASSERT_NAMES); do \
	  test -f tests/checks/assert_$$name.sed || { echo "assert_$$name.sed is missing"; exit 1; }; \
	done
	@cases=$$(ls tests/checks/assert_*.sed | wc -l); test $$cases -eq $(words $(TB_ASSERT_NAMES)) || \
	  { echo "$$cases damage scripts for $(words $(TB_ASSERT_NAMES)) cases"; exit 1; }

$(TB_ASSERT_NAMES:%=assert-case-%): assert-case-%: bench-simulator
	@case=$(filter $*:%,$(TB_ASSERT_CASES)); file=$$(echo $$case | cut -d: -f2); test=$$(echo $$case | cut -d: -f3); \
	  work=$(TB_ASSERT_WORK)/$*; rm -rf $$work; mkdir -p $$work/rtl; \
	  cp $(TB_RTL) $$work/rtl/; \
	  sed -f tests/checks/assert_$*.sed rtl/$$file.sv > $$work/rtl/$$file.sv; \
	  if cmp -s rtl/$$file.sv $$work/rtl/$$file.sv; then echo "$*: the damage did not apply"; exit 1; fi; \
	  $(BENCH_SIMULATOR) $(patsubst rtl/%,$$work/rtl/%,$(TB_FILES)) $(TB_CELLS) --top edinal_srs_tb \
	    +test=$$test +period_ns=1 > $$work/run.log 2>&1; \
	  if ! grep -q '^note cycle 0: test' $$work/run.log; then echo "$*: the bench did not run"; tail -5 $$work/run.log; exit 1; fi; \
	  if ! grep -m 1 '$(call BENCH_FIRED,$*)' $$work/run.log; then \
	    echo "$*: no failure of the assertion on its broken RTL"; grep -m 3 '$(BENCH_ERRORS)\|BENCH' $$work/run.log; exit 1; fi; \
	  echo "$*: fired, as it should"
