# -----------------------------------------------------------------------------
# sim.mk : simulator command line for the testbench
# -----------------------------------------------------------------------------

SIM_TOOL    := poppy
SIM_THREADS ?= 3
SIM_CACHE   ?= build/tb/sim_cache

# Compiles (reusing its cache) and runs at once, in four states; exits 1 on
# $error or a failed assertion.
# $(call sim_run,FILE_LIST,TOP,PLUSARGS)
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --threads $(SIM_THREADS) --cache $(SIM_CACHE) $(3)

SIM_VERSION = $(shell $(SIM_TOOL) --version 2>&1 | head -1)
