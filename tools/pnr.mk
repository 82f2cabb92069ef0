# ============================================================================
# pnr.mk    place-and-route executable for the layout flow
# ============================================================================

export OPENROAD_EXE ?= /usr/local/bin/laypnr
