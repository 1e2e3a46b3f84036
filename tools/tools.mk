# Tool commands of the flow, included by the Makefile

THREADS ?= 8

# Synthesis
SYNTH := gatesyn
SYNTH_RUN := $(SYNTH) tools/synth.tcl
SYNTH_VERSION := $(SYNTH) --version
# The bank is mapped at high effort: 67 um2 less placed cell area at the same
# setup slack, which its utilization target needs.
SYNTH_EFFORT.bank := high
# Set to 1 for netlists that keep the RTL's modules, for the cell count by unit
SYNTH_KEEP_HIERARCHY ?= 0
export SYNTH_KEEP_HIERARCHY

# Place and route; the stage script follows on the command line
PNR := laypnr -exit
PNR_VERSION := laypnr -version

# Equivalence of a netlist against the RTL of its level
EQUIV := python3 tools/equiv.py
EQUIV_VERSION := eqcheck --version

# Bench in two-state simulation, built as the sign-off command builds it.
# SIM_BUILD_AS builds any top so: $(call SIM_BUILD_AS,TOP,TIMESCALE,OBJ_DIR,FILE_LIST)
# gives OBJ_DIR/bench; SIM_BUILD is the engine bench's build into OBJ_DIR.
SIM := verilator
SIM_BUILD_AS = $(SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
               -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique \
               --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS 'OPT_FAST=-O1 OPT_GLOBAL=-O1' \
               --timescale $(2) -j $(THREADS) --top-module $(1) \
               --Mdir $(3) -o bench -f $(4)
SIM_BUILD = $(call SIM_BUILD_AS,$(BENCH_TOP),$(BENCH_TIMESCALE),$(1),$(BENCH_FILES))
SIM_VERSION := $(SIM) --version

# Bench in four-state simulation
SIM4 := poppy
SIM4_RUN = $(SIM4) sim --timescale $(BENCH_TIMESCALE) --top $(BENCH_TOP) \
           --threads $(THREADS) --cache $(1) -f $(BENCH_FILES)
SIM4_VERSION := $(SIM4) --version

# Router options beyond OpenROAD's, which the layout stages source
export PNR_HOOKS := tools/pnr_hooks.tcl
