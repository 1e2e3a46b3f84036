# Tool commands of the flow, included by the Makefile

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_RUN := $(SYNTH) tools/synth.tcl
SYNTH_VERSION := $(SYNTH) --version
# Set to 1 for netlists that keep the RTL's modules, for the cell count by unit
SYNTH_KEEP_HIERARCHY ?= 0
export SYNTH_KEEP_HIERARCHY

# Place and route; the stage script follows on the command line
PNR := laypnr -exit
PNR_VERSION := laypnr -version

# Equivalence of a netlist against the RTL of its level
EQUIV := python3 tools/equiv.py
EQUIV_VERSION := eqcheck --version

# Bench in two-state simulation, built as the sign-off command builds it
SIM := verilator
SIM_BUILD = $(SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
            -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
            --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
            --timescale $(BENCH_TIMESCALE) -j $(THREADS) --top-module $(BENCH_TOP) \
            --Mdir $(1) -o bench -f $(BENCH_FILES)
SIM_VERSION := $(SIM) --version

# Bench in four-state simulation
SIM4 := poppy
SIM4_RUN = $(SIM4) sim --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) \
           --threads $(THREADS) --cache $(1) -f $(BENCH_FILES)
SIM4_VERSION := $(SIM4) --version

# Router options beyond OpenROAD's, which the layout stages source
export PNR_HOOKS := tools/pnr_hooks.tcl
