# ============================================================================
# Makefile    build and check targets of Edinal-SRS
# ============================================================================

LEVELS := edinal_srs srs_slice srs_tracker

.PHONY: help
help::
	@echo "levels: $(LEVELS)"
	@echo "check-LEVEL               sign-off lock, design and bench checks"
	@echo "early-LEVEL               sign-off constraint checks before routing"

include tools/tools.mk
-include flow/flow.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
.PHONY: $(LEVELS:%=check-%) $(LEVELS:%=early-%)

$(LEVELS:%=check-%): check-%:
	signoff run signoff/$*.toml --only lock,design,bench

# The placed database is judged once it exists, the netlist before that.
$(LEVELS:%=early-%): early-%: synth-%
	signoff run signoff/$*.toml --early $(firstword $(wildcard build/$*/layout/3_place.def) build/$*/synth/$*.v)
