# ============================================================================
# tools.mk    synthesis and equivalence targets
# ============================================================================

SYNTH_THREADS  ?= 4
SYNTH_CORES    ?= 0-3
SYNTH_EFFORT   ?= medium
EQCHECK_WALL_S ?= 3600

# The grade that synthesis maps for; a run from another folder (revision
# B's) links flow/ there.
ifndef GRADE_MODES
include flow/grades.mk
endif

RTL_FILES      := $(wildcard rtl/*.sv)
PARTITIONS     := srs_slice srs_tracker

.PHONY: synth $(LEVELS:%=synth-%) $(PARTITIONS:%=equiv-%)

help::
	@echo "synth, synth-LEVEL        synthesized netlist in build/LEVEL/synth"
	@echo "equiv-PARTITION           synthesized netlist against the RTL"

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(LEVELS:%=synth-%)

define synth_level
synth-$(1): build/$(1)/synth/$(1).v

build/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).func.sdc flow/grades.mk $$(RTL_FILES)
	@mkdir -p $$(@D)
	env $$(call grade_vars,$$(FLOW_GRADE)) taskset -c $$(SYNTH_CORES) gatesyn tools/synth.tcl $(1) $$(SYNTH_THREADS) $$(SYNTH_EFFORT) > $$(@D)/synth.log 2>&1 || { tail -20 $$(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $$(@D)/synth.log >> $$(@D)/cells.txt
	cat $$(@D)/cells.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_level,$(level))))

# A functional patch's logic onto the spare kinds; {in} and {out} are the
# patch module and the mapped netlist.
SPARE_PATCH_SCRIPT := tools/synth_patch.tcl
SPARE_PATCH_SYNTH   = gatesyn $(SPARE_PATCH_SCRIPT) {in} {out}

# The top times the partitions by their slow views, so they come first.
build/edinal_srs/synth/edinal_srs.v: $(foreach part,$(PARTITIONS),build/$(part)/views/$(part)_slow.lib)

# ----------------------------------------------------------------------------
# Equivalence of a partition's synthesized netlist with its RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs copied one folder below.
define eqcheck_level
equiv-$(1): build/$(1)/synth/$(1).v
	rm -rf build/$(1)/eqcheck
	mkdir -p build/$(1)/eqcheck/inputs
	cp build/$(1)/synth/$(1).v build/$(1)/eqcheck/inputs/netlist.v
	cp build/$(1)/synth/reference.v build/$(1)/synth/reference.v.boxes build/$(1)/eqcheck/inputs/
	cp -r build/$(1)/synth/hints build/$(1)/eqcheck/inputs/hints
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$$$$(sed "s/.*/'&'/" build/$(1)/synth/liberty.txt | paste -sd, -)]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: ['inputs/hints']"; \
	  echo "threads: $$(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $$(EQCHECK_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > build/$(1)/eqcheck/job.yaml
	cd -P build/$(1)/eqcheck && taskset -c $$(SYNTH_CORES) eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$$$?; tail -5 run.log; exit $$$$status
endef

$(foreach level,$(PARTITIONS),$(eval $(call eqcheck_level,$(level))))
