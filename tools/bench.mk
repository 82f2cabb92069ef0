# ============================================================================
# bench.mk    simulator of the bench runs
# ============================================================================

BENCH_THREADS   ?= 4
BENCH_CORES     ?= 8-11
BENCH_SIMULATOR ?= taskset -c $(BENCH_CORES) poppy sim --threads $(BENCH_THREADS)

# Netlists run without cell delays, every flip-flop of the cells started at
# random from the seed $(1).
BENCH_GATE_SIM  ?= -nospecify
BENCH_START     ?= -initreg random:$(1)

# Lines of a log that report an error, and the failure of one assertion $(1)
BENCH_ERRORS    := ^ERROR
BENCH_FIRED     = ^ERROR: .*: $(1): 
