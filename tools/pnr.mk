# ============================================================================
# pnr.mk    place-and-route executable for the layout flow
# ============================================================================

export OPENROAD_EXE ?= /usr/local/bin/laypnr

# Tree builder options by level
# -max_skew bounds the skew that the tree builder may spend on timing. At
# the top, left to weigh the data paths, it clocked the ingest registers
# 75 ps ahead of the others, so it builds the leaf trees without timing.
CTS_ARGS_srs_slice   := -max_skew 25
CTS_ARGS_srs_tracker := -max_skew 25
CTS_ARGS_edinal_srs  := -max_skew 25 -no_timing
