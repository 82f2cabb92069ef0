# ============================================================================
# held.mk    ECO routes with other wires held, and layer diffs
# ============================================================================

ifndef OPENROAD_EXE
-include tools/pnr.mk
endif

HELD_DEF     ?=
HELD_NETS    ?=
HELD_OUT     ?=
HELD_WORK    ?= $(dir $(HELD_OUT))held_work
HELD_ROUTER  ?= $(OPENROAD_EXE)
HELD_THREADS ?= 4
HELD_CORES   ?= 11-14
HELD_RUN      = taskset -c $(HELD_CORES)
HELD_PYTHON  ?= $(or $(PYTHON_EXE),python3)
HELD_MACROS  ?= fakeram7_64x256
HELD_BOTTOM  ?= M2
HELD_TOP     ?= M6
HELD_KIT     := $(FLOW_HOME)/platforms/asap7/lef
HELD_LEFS    := $(HELD_KIT)/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(HELD_KIT)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(HELD_MACROS:%=$(HELD_KIT)/%.lef)
HELD_CASE    := tests/cases/held_small

LAYER_A      ?=
LAYER_B      ?=
LAYER_LEFS   ?= $(HELD_LEFS)
LAYER_WORK   ?= build/layer_diff

.PHONY: held-route layer-diff layer-diff-tops layer-diff-trackers selftest-held-route selftest-layer-diff

help::
	@echo "held-route                route HELD_NETS of HELD_DEF, other wires held, to HELD_OUT"
	@echo "layer-diff                layers whose shapes differ between LAYER_A and LAYER_B"
	@echo "layer-diff-tops           the same for the base and revision B tops' GDS"
	@echo "layer-diff-trackers       the same for the base and revision B trackers' GDS"
	@echo "selftest-held-route       the held route's refusals, trim, rings, kept wire and wiring check"
	@echo "selftest-layer-diff       the layer diff names an altered layer, fails on bad input"

# $(1) step name, written with its wall time to the work folder's times.txt
held_time = /usr/bin/time -q -a -o $(abspath $(HELD_WORK))/times.txt -f "$(1) %e s"

# ----------------------------------------------------------------------------
# Held route
# ----------------------------------------------------------------------------
# The changed nets keep the base wiring that still joins their pins, so the
# ECO reads the base DEF too. It lies beside the patched one in the ECO's
# layout folder.
HELD_BASE ?= $(dir $(HELD_DEF))6_0_base.def
# all: every changed net keeps its base wiring that still joins its pins;
# above: only the nets with base wiring above HELD_TOP, the rest routed whole
HELD_KEEP ?= all
HELD_LEF_ARGS = --tech-lef $(firstword $(HELD_LEFS)) --cell-lef $(wordlist 2,99,$(HELD_LEFS))

# The scratch DEF must hold exactly the shapes of the patched one with the
# kept base wiring before the router sees it, and the router's DEF, its
# rings opened, exactly those of the result. The result itself is checked
# for opens, dead ends and rings, and against the rules.
held-route:
	@test -n "$(HELD_DEF)" -a -n "$(HELD_NETS)" -a -n "$(HELD_OUT)" || \
	  { echo "held-route: set HELD_DEF, HELD_NETS and HELD_OUT"; exit 2; }
	@test -f "$(HELD_BASE)" || { echo "held-route: no base DEF $(HELD_BASE), set HELD_BASE"; exit 2; }
	@test -n "$(HELD_ROUTER)" || { echo "held-route: no router, set HELD_ROUTER"; exit 2; }
	@rm -rf $(HELD_WORK) && mkdir -p $(HELD_WORK)
	$(call held_time,scratch) $(HELD_RUN) python3 eco/held_route.py scratch --patched $(HELD_DEF) --base $(HELD_BASE) \
	  --nets $(HELD_NETS) $(HELD_LEF_ARGS) --top $(HELD_TOP) \
	  --out $(HELD_WORK)/scratch.def --kept $(HELD_WORK)/kept.txt --kept-def $(HELD_WORK)/kept.def \
	  --keep $(HELD_KEEP)
	@$(call held_time,scratch-shapes) $(HELD_RUN) $(HELD_PYTHON) eco/layer_diff.py --threads $(HELD_THREADS) $(HELD_WORK)/kept.def $(HELD_WORK)/scratch.def \
	  --lef $(HELD_LEFS) > $(HELD_WORK)/scratch_layers.txt 2> $(HELD_WORK)/scratch_layers.log || \
	  { tail -3 $(HELD_WORK)/scratch_layers.txt $(HELD_WORK)/scratch_layers.log; \
	    echo "held-route: the scratch DEF's shapes are not those of $(HELD_DEF) with the kept wiring"; exit 1; }
	@echo "held-route: scratch DEF's shapes equal the patched DEF's with the kept wiring"
	@cd $(HELD_WORK) && shut=""; for attempt in 1 2 3 4; do \
	  HELD_SCRATCH=scratch.def HELD_ROUTED=routed.def HELD_DRC=drc.rpt HELD_RELEASED=released.txt \
	  HELD_MACROS="$(HELD_MACROS)" HELD_BOTTOM=$(HELD_BOTTOM) HELD_TOP=$(HELD_TOP) HELD_SHUT_PINS="$$shut" \
	  $(call held_time,route) $(HELD_RUN) $(HELD_ROUTER) -exit -no_init -threads $(HELD_THREADS) \
	  $(CURDIR)/eco/held_route.tcl > route.log 2>&1; status=$$?; \
	  pins=$$(sed -n 's/.*ERROR DRT-0073\] No access point for \([^ ]*\) .*/\1/p' route.log); \
	  test $$status -ne 0 -a -n "$$pins" || break; \
	  echo "held-route: try $$attempt left $$pins shut in by kept wiring"; shut="$$shut $$pins"; \
	done; \
	grep '^held_route:' route.log; test $$status -eq 0 || { tail -5 route.log; exit 1; }
	$(call held_time,rings) $(HELD_RUN) python3 eco/held_route.py rings --routed $(HELD_WORK)/routed.def --nets $(HELD_NETS) \
	  $(HELD_LEF_ARGS) --out $(HELD_WORK)/opened.def
	$(call held_time,splice) $(HELD_RUN) python3 eco/held_route.py splice --patched $(HELD_DEF) --nets $(HELD_NETS) \
	  --kept $(HELD_WORK)/kept.txt --released $(HELD_WORK)/released.txt --routed $(HELD_WORK)/opened.def \
	  --tech-lef $(firstword $(HELD_LEFS)) --top $(HELD_TOP) --out $(HELD_OUT)
	$(call held_time,check) $(HELD_RUN) python3 eco/held_route.py check --patched $(HELD_DEF) --base $(HELD_BASE) \
	  --nets $(HELD_NETS) --kept $(HELD_WORK)/kept.txt --released $(HELD_WORK)/released.txt --result $(HELD_OUT)
	$(call held_time,wiring) $(HELD_RUN) python3 eco/held_route.py wiring --design $(HELD_OUT) --nets $(HELD_NETS) \
	  $(HELD_LEF_ARGS)
	@cd $(HELD_WORK) && HELD_VERIFY=$(abspath $(HELD_OUT)) HELD_DRC=result_drc.rpt HELD_MACROS="$(HELD_MACROS)" \
	  $(call held_time,rule-check) $(HELD_RUN) $(HELD_ROUTER) -exit -no_init -threads $(HELD_THREADS) \
	  $(CURDIR)/eco/held_route.tcl > result_check.log 2>&1; status=$$?; \
	  grep '^held_route:' result_check.log; test $$status -eq 0 || { tail -3 result_check.log; exit 1; }
	@$(call held_time,routed-shapes) $(HELD_RUN) $(HELD_PYTHON) eco/layer_diff.py --threads $(HELD_THREADS) $(HELD_WORK)/opened.def $(HELD_OUT) \
	  --lef $(HELD_LEFS) > $(HELD_WORK)/routed_layers.txt 2> $(HELD_WORK)/routed_layers.log || \
	  { tail -3 $(HELD_WORK)/routed_layers.txt $(HELD_WORK)/routed_layers.log; \
	    echo "held-route: $(HELD_OUT) does not hold the shapes of the router's DEF with its rings opened"; exit 1; }
	@echo "held-route: $(HELD_OUT) holds exactly the shapes of the router's DEF with its rings opened"
	@status=0; $(call held_time,changed-layers) $(HELD_RUN) $(HELD_PYTHON) eco/layer_diff.py --threads $(HELD_THREADS) $(HELD_BASE) $(HELD_OUT) \
	  --lef $(HELD_LEFS) > $(HELD_WORK)/changed_layers.txt 2> $(HELD_WORK)/changed_layers.log || status=$$?; \
	  test $$status -le 1 || { tail -3 $(HELD_WORK)/changed_layers.log; exit 1; }; \
	  echo "held-route: against the base, $$(tail -1 $(HELD_WORK)/changed_layers.txt)"
	@cat $(HELD_WORK)/times.txt

# ----------------------------------------------------------------------------
# Layer diff
# ----------------------------------------------------------------------------
# Status 1 only says that layers differ; 2 is a failure to read.
layer-diff:
	@test -n "$(LAYER_A)" -a -n "$(LAYER_B)" || { echo "layer-diff: set LAYER_A and LAYER_B"; exit 2; }
	@status=0; $(HELD_RUN) $(HELD_PYTHON) eco/layer_diff.py --threads $(HELD_THREADS) $(LAYER_A) $(LAYER_B) \
	  --lef $(LAYER_LEFS) || status=$$?; test $$status -le 1

# Revision B against the base. The GDS files are read where they are and
# never made from here, so that a missing one fails instead of starting a
# layout run.
LAYER_PAIR_tops     := build/edinal_srs/layout/final.gds build/edinal_srs_rev_b/layout/final.gds
LAYER_PAIR_trackers := build/srs_tracker/layout/final.gds build/srs_tracker_rev_b/layout/final.gds

layer-diff-tops layer-diff-trackers: layer-diff-%:
	@mkdir -p $(LAYER_WORK)
	@status=0; /usr/bin/time -q -o $(LAYER_WORK)/$*.time -f "layer-diff-$*: %e s wall, %U s user, peak %M kB" \
	  $(HELD_RUN) $(HELD_PYTHON) eco/layer_diff.py --threads $(HELD_THREADS) $(LAYER_PAIR_$*) \
	  > $(LAYER_WORK)/$*.txt 2> $(LAYER_WORK)/$*.log || status=$$?; \
	  cat $(LAYER_WORK)/$*.txt $(LAYER_WORK)/$*.log $(LAYER_WORK)/$*.time; \
	  test $$status -le 1 || exit 2

# ----------------------------------------------------------------------------
# Self-tests
# ----------------------------------------------------------------------------
HELD_TEST ?= build/held_selftest

selftest-held-route: HELD_ROUTE_TEST = $(HELD_TEST)/route
selftest-held-route:
	@rm -rf $(HELD_ROUTE_TEST) && mkdir -p $(HELD_ROUTE_TEST) && : > $(HELD_ROUTE_TEST)/none.txt
	@python3 eco/held_route.py scratch --patched $(HELD_CASE)/patched.def --base $(HELD_CASE)/patched.def \
	  --nets $(HELD_CASE)/nets_open.txt $(HELD_LEF_ARGS) --top M4 --out $(HELD_ROUTE_TEST)/good.def \
	  --kept $(HELD_ROUTE_TEST)/good_kept.txt --kept-def $(HELD_ROUTE_TEST)/good_kept.def > /dev/null || \
	  { echo "selftest-held-route: the good case failed"; exit 1; }
	@status=0; python3 eco/held_route.py scratch --patched $(HELD_CASE)/patched.def --base $(HELD_CASE)/patched.def \
	  --nets $(HELD_CASE)/nets_short.txt $(HELD_LEF_ARGS) --top M4 --out $(HELD_ROUTE_TEST)/bad.def \
	  --kept $(HELD_ROUTE_TEST)/bad_kept.txt --kept-def $(HELD_ROUTE_TEST)/bad_kept.def \
	  2> $(HELD_ROUTE_TEST)/bad.log || status=$$?; \
	  test $$status -eq 2 && grep -q 'net n3 has 2 pins and no routing' $(HELD_ROUTE_TEST)/bad.log || \
	  { echo "selftest-held-route: an open net left off the list passed (status $$status)"; exit 1; }
	@status=0; cd $(HELD_ROUTE_TEST) && HELD_SCRATCH=$(CURDIR)/$(HELD_CASE)/patched.def HELD_ROUTED=routed.def \
	  HELD_DRC=drc.rpt $(HELD_RUN) $(HELD_ROUTER) -exit -no_init -threads 1 \
	  $(CURDIR)/eco/held_route.tcl > route.log 2>&1 || status=$$?; \
	  test $$status -eq 2 && grep -q 'regular nets carry wiring' route.log || \
	  { echo "selftest-held-route: the router took wired regular nets (status $$status)"; exit 1; }
	@sed 's/( 2187 \* )/( 2223 * )/' $(HELD_CASE)/patched.def > $(HELD_ROUTE_TEST)/moved.def
	@status=0; python3 eco/held_route.py check --patched $(HELD_CASE)/patched.def --base $(HELD_CASE)/patched.def \
	  --nets $(HELD_CASE)/nets_open.txt --kept $(HELD_ROUTE_TEST)/good_kept.txt --released $(HELD_ROUTE_TEST)/none.txt \
	  --result $(HELD_ROUTE_TEST)/moved.def > $(HELD_ROUTE_TEST)/moved.log || status=$$?; \
	  test $$status -eq 1 && grep -q 'FAULT lines outside the routed nets differ' $(HELD_ROUTE_TEST)/moved.log || \
	  { echo "selftest-held-route: a moved held wire passed the check (status $$status)"; exit 1; }
	@python3 eco/held_route.py scratch --patched $(HELD_CASE)/trim_patched.def --base $(HELD_CASE)/trim_base.def \
	  --nets $(HELD_CASE)/trim_nets.txt $(HELD_LEF_ARGS) --top M4 --out $(HELD_ROUTE_TEST)/trim.def \
	  --kept $(HELD_ROUTE_TEST)/trim_kept.txt --kept-def $(HELD_ROUTE_TEST)/trim_kept.def > $(HELD_ROUTE_TEST)/trim.log && \
	  grep -q 'net n1 keeps 3 of 10 paths, 1 on a moved pin, 6 dangling' $(HELD_ROUTE_TEST)/trim.log && \
	  ! grep -q '( 1863 1269 ) ( 2187 \* )' $(HELD_ROUTE_TEST)/trim.def || \
	  { echo "selftest-held-route: a segment left dangling by a moved pin was kept"; exit 1; }
	@python3 eco/held_route.py rings --routed $(HELD_CASE)/trim_routed.def --nets $(HELD_CASE)/trim_nets.txt \
	  $(HELD_LEF_ARGS) --out $(HELD_ROUTE_TEST)/opened.def > $(HELD_ROUTE_TEST)/rings.log && \
	  grep -q 'net n2: 7 new paths dropped' $(HELD_ROUTE_TEST)/rings.log && \
	  ! grep -q '( 1755 1053 ) ( 2727 \* )' $(HELD_ROUTE_TEST)/opened.def || \
	  { echo "selftest-held-route: a ring through kept wiring was left closed"; exit 1; }
	@python3 eco/held_route.py splice --patched $(HELD_CASE)/trim_patched.def --nets $(HELD_CASE)/trim_nets.txt \
	  --kept $(HELD_ROUTE_TEST)/trim_kept.txt --released $(HELD_ROUTE_TEST)/none.txt --routed $(HELD_ROUTE_TEST)/opened.def \
	  --tech-lef $(firstword $(HELD_LEFS)) --top M4 --out $(HELD_ROUTE_TEST)/result.def > /dev/null && \
	  python3 eco/held_route.py check --patched $(HELD_CASE)/trim_patched.def --base $(HELD_CASE)/trim_base.def \
	  --nets $(HELD_CASE)/trim_nets.txt --kept $(HELD_ROUTE_TEST)/trim_kept.txt --released $(HELD_ROUTE_TEST)/none.txt \
	  --result $(HELD_ROUTE_TEST)/result.def > $(HELD_ROUTE_TEST)/result.log || \
	  { echo "selftest-held-route: the trim case's splice failed the check"; exit 1; }
	@sed 's/( 1215 1215 ) ( 1647 \* )/( 1215 1215 ) ( 1629 * )/' $(HELD_ROUTE_TEST)/result.def > $(HELD_ROUTE_TEST)/altered.def
	@status=0; python3 eco/held_route.py check --patched $(HELD_CASE)/trim_patched.def --base $(HELD_CASE)/trim_base.def \
	  --nets $(HELD_CASE)/trim_nets.txt --kept $(HELD_ROUTE_TEST)/trim_kept.txt --released $(HELD_ROUTE_TEST)/none.txt \
	  --result $(HELD_ROUTE_TEST)/altered.def > $(HELD_ROUTE_TEST)/altered.log || status=$$?; \
	  test $$status -eq 1 && grep -q 'FAULT net n1: 1 kept segments changed or missing' $(HELD_ROUTE_TEST)/altered.log || \
	  { echo "selftest-held-route: an altered kept segment passed the check (status $$status)"; exit 1; }
	@python3 eco/held_route.py wiring --design $(HELD_ROUTE_TEST)/result.def --nets $(HELD_CASE)/trim_nets.txt \
	  $(HELD_LEF_ARGS) > $(HELD_ROUTE_TEST)/wiring_good.log || \
	  { echo "selftest-held-route: the trim case's result failed the wiring check"; exit 1; }
	@for case in "ring trim_routed.def $(HELD_CASE)/trim_routed.def" "open trim_kept.def $(HELD_ROUTE_TEST)/trim_kept.def" \
	             "dead-end altered.def $(HELD_ROUTE_TEST)/altered.def"; do \
	  set -- $$case; status=0; \
	  python3 eco/held_route.py wiring --design $$3 --nets $(HELD_CASE)/trim_nets.txt $(HELD_LEF_ARGS) \
	    > $(HELD_ROUTE_TEST)/wiring_$$1.log || status=$$?; \
	  test $$status -eq 1 && grep -q "FAULT net n[0-9]: $$(echo $$1 | tr - ' ')" $(HELD_ROUTE_TEST)/wiring_$$1.log || \
	    { echo "selftest-held-route: the wiring check passed $$2 (status $$status)"; exit 1; }; \
	done
	@echo "selftest-held-route: 10 passed, 0 failed"

selftest-layer-diff:
	@rm -rf $(HELD_TEST)/layers && mkdir -p $(HELD_TEST)/layers
	@sed 's/( 2187 \* )/( 2223 * )/' $(HELD_CASE)/patched.def > $(HELD_TEST)/layers/moved.def
	@sed 's/ VIA12$$/ VIA99/' $(HELD_CASE)/patched.def > $(HELD_TEST)/layers/undefined.def
	@$(HELD_PYTHON) $(HELD_CASE)/make_gds.py $(HELD_TEST)/layers
	@head -c 300 $(HELD_TEST)/layers/base.gds > $(HELD_TEST)/layers/truncated.gds
	@passed=0; failed=0; \
	for case in "0 none patched.def $(HELD_CASE)/patched.def" \
	            "1 M2 patched.def $(HELD_TEST)/layers/moved.def" \
	            "2 - patched.def $(HELD_TEST)/layers/undefined.def" \
	            "1 M4 base.gds $(HELD_TEST)/layers/altered.gds" \
	            "1 250/7 base.gds $(HELD_TEST)/layers/stray.gds" \
	            "0 none macro.gds $(HELD_TEST)/layers/macro_split.gds 31/0" \
	            "1 31/0 macro.gds $(HELD_TEST)/layers/macro_moved.gds" \
	            "2 - base.gds $(HELD_TEST)/layers/truncated.gds"; do \
	  set -- $$case; first=$(HELD_CASE)/$$3; same=$$5; \
	  case $$3 in *.gds) first=$(HELD_TEST)/layers/$$3;; esac; \
	  status=0; $(HELD_RUN) $(HELD_PYTHON) eco/layer_diff.py --threads $(HELD_THREADS) $$first $$4 --lef $(HELD_LEFS) \
	    > $(HELD_TEST)/layers/out.txt 2>&1 || status=$$?; \
	  if [ $$status -eq $$1 ] && { [ $$2 = - ] || grep -q "^differing layers: $$2$$" $(HELD_TEST)/layers/out.txt; } && \
	     { [ -z "$$same" ] || grep -Eq "^$$same +0\.000000 +0 +same$$" $(HELD_TEST)/layers/out.txt; }; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	    echo "selftest-layer-diff: $$4 wants status $$1, differing layers $$2$${same:+, $$same same}; got status $$status"; \
	    tail -2 $(HELD_TEST)/layers/out.txt; \
	  fi; \
	done; \
	echo "selftest-layer-diff: $$passed passed, $$failed failed"; test $$failed -eq 0
