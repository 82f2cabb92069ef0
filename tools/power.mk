# ============================================================================
# power.mk    simulator and timers of the own power run
# ============================================================================

POWER_THREADS ?= 4
POWER_CORES   ?= 8-11

# The netlists run without cell delays, every flip-flop of the cells started
# from seed 1, and the simulator writes SAIF of one scope over the whole run.
POWER_SIMULATOR ?= taskset -c $(POWER_CORES) poppy sim --threads $(POWER_THREADS)
POWER_SIM_GATES ?= -nospecify -initreg random:1
power_sim_activity = --activity $(1) --activity-scope $(2)

POWER_STA      ?= taskset -c $(POWER_CORES) sta -no_init -no_splash -threads $(POWER_THREADS) -exit
POWER_OPENROAD ?= taskset -c $(POWER_CORES) openroad -no_init -threads 1 -exit
