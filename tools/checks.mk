# -----------------------------------------------------------------------------
# checks.mk : simulator and timer commands of the project's checks
# -----------------------------------------------------------------------------

CHECKS_THREADS ?= 3

# -----------------------------------------------------------------------------
# Gate-level simulation in two states
# -----------------------------------------------------------------------------
# Cell models come from the Liberty functions. The clock gate has none there,
# so its model is given with the other files.
# $(call cell_models,LIBERTY,OUTPUT)
cell_models = yosys -q -p "read_liberty -ignore_miss_func $(1); write_verilog -noattr $(2)"

# $(call gate_build,FOLDER,TOP,FILES,MORE_OPTIONS)
gate_build = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --threads 1 -j $(CHECKS_THREADS) -DFUNCTIONAL --timescale 1ns/1ps \
    --x-assign unique --x-initial unique $(4) \
    --Mdir $(1) --top-module $(2) -o $(2) $(3)

# Activity for power. Tracing stays on inside the cells too: with it off
# there, the nets that a cell output drives drop out of the dump.
GATE_ACTIVITY = --trace-saif --trace-underscore

# Start state of a run: every register and memory bit at 1, which also gives
# each reset a falling edge at time zero
GATE_ONES_START = +verilator+rand+reset+1

# -----------------------------------------------------------------------------
# Simulation in four states
# -----------------------------------------------------------------------------
# Exits 1 on $error or a failed assertion.
# $(call four_state_run,FILE_LIST,TOP,CACHE)
four_state_run = poppy sim -f $(1) --top $(2) --threads $(CHECKS_THREADS) --cache $(3) --seed 1

# Cell models of the kit run with their timing left out.
FOUR_STATE_NETLIST_OPTIONS = -nospecify

# -----------------------------------------------------------------------------
# Parasitics and power
# -----------------------------------------------------------------------------
# The router reads its own database; the timer reads the netlist and SPEF.
EXTRACT_TOOL = laypnr -exit
POWER_TOOL   = sta -no_splash -exit
