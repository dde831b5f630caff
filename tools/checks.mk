ifndef CHECKS_TOOLS_INCLUDED
CHECKS_TOOLS_INCLUDED := 1
include tools/sim.mk
PNR_TOOL ?= laypnr

# FOUR-STATE SIMULATION OF NETLISTS
# $(call netlist_sim,TOP,FILES,LOG) runs a testbench on gate netlists from
# unknown registers, without the cells' timing.
netlist_sim = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps --threads $(CHECK_THREADS) -I$(CHECK_BENCH_DIR) -nospecify $(2) > $(3) 2>&1

# PARASITIC ESTIMATE OF A PLACED LEVEL
estimate_run = $(PNR_TOOL) -threads $(CHECK_THREADS) -exit checks/estimate_spef.tcl

# FLAT TIMING
# The router's timer takes a session of both levels in some 15 seconds and
# keeps the stops' pins for the path groups (link_design -hier). The open
# timer was still working after ten minutes.
flat_timing_run = $(PNR_TOOL) -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl

endif
