ifndef SIM_MK_INCLUDED
SIM_MK_INCLUDED := 1

# FOUR-STATE SIMULATOR
SIM_TOOL ?= poppy
SIM_THREADS ?= 2
SIM_FLAGS ?=

# $(call four_state_sim,TOP,FILES,PLUSARGS,LOG) runs one testbench and fails on $error.
four_state_sim = $(SIM_TOOL) sim --top $(1) --timescale 1ns/1ps --threads $(SIM_THREADS) -Itb $(SIM_FLAGS) $(2) $(3) > $(4) 2>&1

endif
