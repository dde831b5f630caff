# SNOOP RING TOP LEVEL
include flow/top/config.mk
include tools/top.mk

TOP_BUILD ?= build/flow_top
TOP_THREADS ?= 8
TOP_SDC = constraints/snoop_ring.sdc
TOP_SIGNOFF ?= signoff/snoop_ring.toml
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_RTL = $(addprefix rtl/,snoop_ring.v apb_regs.v cfg_shadow.v power_seq.v ring_status.v \
	agent_port.v reset_pipe.v clock_gate.v iso_clamp.v iso_clamp_high.v iso_control.v reset_sync.v sync_cell.v)

# STOP VIEWS
# The stop flow writes the tile's abstract and one timing view per corner. The
# top reads the abstract and the slow view.
STOP_VIEWS ?= build/flow_stop/views
STOP_LEF ?= $(STOP_VIEWS)/ring_stop.lef
STOP_LIB_SLOW ?= $(STOP_VIEWS)/ring_stop_SS.lib

# KIT VIEWS
# The stop's view comes last, since the first library sets the units.
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
TOP_LIB_FILES = $(foreach vt,$(TOP_VT),\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
	$(STOP_LIB_SLOW)
TOP_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
	$(STOP_LEF)

TOP_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(TOP_DESIGN) \
	LEF_FILES="$(TOP_LEF_FILES)" LIB_FILES="$(TOP_LIB_FILES)" SDC_FILE=$(TOP_SDC) DONT_USE="$(TOP_DONT_USE)"

TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP_DESIGN).v
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan/floorplan.odb
TOP_PLACED = $(TOP_BUILD)/place/place.odb

# SYNTHESIS
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(STOP_LIB_SLOW) flow/top/config.mk
	mkdir -p $(@D)
	$(SYNTH_TOP_RUN) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	tail -8 $(@D)/synth.log

# FLOORPLAN, PINS AND POWER GRID
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_FLOORPLAN): $(TOP_NETLIST) $(STOP_LEF) flow/top/open.tcl flow/top/floorplan.tcl flow/top/pdn.tcl flow/top/bumps.tcl flow/top/config.mk
	mkdir -p $(@D)
	env $(TOP_ENV) $(TOP_FLOORPLAN_SETTINGS) $(TOP_GRID_SETTINGS) NETLIST=$< REPORT_DIR=$(@D) OUTPUT_DB=$@ \
		$(PNR_RUN) flow/top/floorplan.tcl > $(@D)/floorplan.log 2>&1 || (tail -20 $(@D)/floorplan.log; exit 1)
	cat $(@D)/floorplan.rpt

# PLACEMENT
place-top: $(TOP_PLACED)

$(TOP_PLACED): $(TOP_FLOORPLAN) flow/top/open.tcl flow/top/place.tcl flow/top/report.tcl flow/top/config.mk
	mkdir -p $(@D)
	env $(TOP_ENV) $(TOP_PLACE_SETTINGS) INPUT_DB=$< REPORT_DIR=$(@D) OUTPUT_DB=$@ \
		$(PNR_RUN) flow/top/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	env $(TOP_ENV) SIGNOFF_MODE=func INPUT_DB=$@ REPORT_DIR=$(@D) \
		$(PNR_RUN) flow/top/report.tcl > $(@D)/report.log 2>&1 || (tail -20 $(@D)/report.log; exit 1)
	cat $(@D)/place.rpt

# EARLY SIGN-OFF
# Constraints and exceptions on the synthesized netlist, in every mode.
early-top: $(TOP_NETLIST)
	signoff run $(TOP_SIGNOFF) --early $(TOP_NETLIST) --out $(TOP_BUILD)/early

.PHONY: synth-top floorplan-top place-top early-top
