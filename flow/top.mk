# SNOOP RING TOP LEVEL
include flow/top/config.mk
include tools/top.mk

TOP_BUILD ?= build/flow_top
TOP_THREADS ?= 6
TOP_SDC = constraints/snoop_ring.sdc
TOP_SIGNOFF ?= signoff/snoop_ring.toml
TOP_FLOW = flow/top
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

TOP_RTL = $(addprefix rtl/,snoop_ring.v apb_regs.v cfg_shadow.v power_seq.v ring_status.v \
	agent_port.v reset_pipe.v clock_gate.v iso_clamp.v iso_clamp_high.v iso_control.v reset_sync.v sync_cell.v)

# STOP VIEWS
# The stop flow writes the tile's abstract, one timing view per corner and the
# routed GDS. Synthesis and placement read the slow view, and the stages from
# the clock tree on read the fast one too.
STOP_VIEWS ?= build/flow_stop/views
STOP_LEF ?= $(STOP_VIEWS)/ring_stop.lef
STOP_LIB_SLOW ?= $(STOP_VIEWS)/ring_stop_SS.lib
STOP_LIB_FAST ?= $(STOP_VIEWS)/ring_stop_FF.lib
STOP_GDS ?= build/flow_stop/final.gds

# KIT VIEWS
# The stop's view comes last, since the first library sets the units.
KIT_LIB = $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(TOP_VT),\
	$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
TOP_LIB_FILES = $(call kit_libs,SS) $(STOP_LIB_SLOW)
TOP_FAST_LIB_FILES = $(call kit_libs,FF) $(STOP_LIB_FAST)
TOP_KIT_LEF_FILES = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef)
TOP_LEF_FILES = $(TOP_KIT_LEF_FILES) $(STOP_LEF)
TOP_KIT_GDS_FILES = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

TOP_ENV = THREADS=$(TOP_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(TOP_DESIGN) \
	LEF_FILES="$(TOP_LEF_FILES)" LIB_FILES="$(TOP_LIB_FILES)" SDC_FILE=$(TOP_SDC) DONT_USE="$(TOP_DONT_USE)" \
	REPORT_DIR=$(TOP_BUILD)/reports
TOP_TREE_ENV = FAST_LIB_FILES="$(TOP_FAST_LIB_FILES)"

# Flags for setup repair from the tree on. Release 1.4 gives
# -skip_buffer_removal, which keeps every port's buffer; the earlier releases
# give none, as they were built.
TOP_SETUP_REPAIR_FLAGS ?=
TOP_SETUP_REPAIR_ENV = SETUP_REPAIR_FLAGS="$(TOP_SETUP_REPAIR_FLAGS)"

# Slew in ps above which the ECO on the routed top gives a driver its LVT
# twin. Release 1.4 sets it; the earlier releases were built without it.
TOP_SLEW_TWIN_PS ?=

TOP_NETLIST = $(TOP_BUILD)/synth/$(TOP_DESIGN).v
TOP_FLOORPLAN = $(TOP_BUILD)/2_floorplan.odb
TOP_SCAN = $(TOP_BUILD)/4_scan.odb
TOP_PLACED = $(TOP_BUILD)/5_place.odb
TOP_CTS = $(TOP_BUILD)/6_cts.odb
TOP_GRT = $(TOP_BUILD)/7_grt.odb
TOP_ROUTED = $(TOP_BUILD)/8_route.odb
TOP_ECO = $(TOP_BUILD)/8_eco.odb
TOP_FINAL = $(TOP_BUILD)/final.odb
TOP_FINAL_DEF = $(TOP_BUILD)/final.def
TOP_FINAL_NETLIST = $(TOP_BUILD)/final.v
TOP_FINAL_SPEF = $(TOP_BUILD)/final.spef
TOP_GDS = $(TOP_BUILD)/final.gds
TOP_PICTURE = $(TOP_BUILD)/snoop_ring.png

# Runs a stage's command with its log, time and peak memory.
define top_logged
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@echo "$(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(TOP_BUILD)/logs/resources.txt \
	    $(2) > $(TOP_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: synth-top floorplan-top scan-top place-top cts-top grt-top droute-top route-top gds-top picture-top early-top

# SYNTHESIS
synth-top: $(TOP_NETLIST)

$(TOP_BUILD)/synth.stamp: $(TOP_RTL) $(TOP_SDC) $(STOP_LIB_SLOW) tools/top.mk FORCE
	$(call stamp,$(TOP_LIB_FILES) $(TOP_DONT_USE) $(TOP_THREADS))

$(TOP_NETLIST): $(TOP_BUILD)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call top_logged,1_synth,$(SYNTH_TOP_RUN))
	@tail -n 4 $(TOP_BUILD)/logs/1_synth.log

# FLOORPLAN, PINS AND POWER GRID
floorplan-top: $(TOP_FLOORPLAN)

$(TOP_BUILD)/floorplan.stamp: $(TOP_NETLIST) $(STOP_LEF) $(TOP_SDC) $(addprefix $(TOP_FLOW)/,open.tcl floorplan.tcl pdn.tcl bumps.tcl) FORCE
	$(call stamp,$(TOP_LEF_FILES) $(TOP_FLOORPLAN_SETTINGS) $(TOP_GRID_SETTINGS))

$(TOP_FLOORPLAN): $(TOP_BUILD)/floorplan.stamp
	$(call top_logged,2_floorplan,env $(TOP_ENV) $(TOP_FLOORPLAN_SETTINGS) $(TOP_GRID_SETTINGS) \
	    NETLIST=$(TOP_NETLIST) OUTPUT_DB=$@ $(PNR_RUN) $(TOP_FLOW)/floorplan.tcl)
	@cat $(TOP_BUILD)/reports/floorplan.rpt

# SCAN
scan-top: $(TOP_SCAN)

$(TOP_BUILD)/scan.stamp: $(TOP_FLOORPLAN) $(TOP_SDC) $(addprefix $(TOP_FLOW)/,open.tcl regions.tcl scan.tcl) FORCE
	$(call stamp,$(TOP_PLACE_SETTINGS))

$(TOP_SCAN): $(TOP_BUILD)/scan.stamp
	$(call top_logged,4_scan,env $(TOP_ENV) $(TOP_PLACE_SETTINGS) INPUT_DB=$(TOP_FLOORPLAN) OUTPUT_DB=$@ \
	    $(PNR_RUN) $(TOP_FLOW)/scan.tcl)
	@grep '^#' $(TOP_BUILD)/reports/scan_chains.txt

# PLACEMENT
place-top: $(TOP_PLACED)

$(TOP_BUILD)/place.stamp: $(TOP_SCAN) $(TOP_SDC) $(STOP_LIB_SLOW) $(addprefix $(TOP_FLOW)/,open.tcl regions.tcl place.tcl report.tcl) FORCE
	$(call stamp,$(TOP_PLACE_SETTINGS))

$(TOP_PLACED): $(TOP_BUILD)/place.stamp
	$(call top_logged,5_place,env $(TOP_ENV) $(TOP_PLACE_SETTINGS) INPUT_DB=$(TOP_SCAN) OUTPUT_DB=$@ \
	    $(PNR_RUN) $(TOP_FLOW)/place.tcl)
	$(call top_logged,5_place_report,env $(TOP_ENV) SIGNOFF_MODE=func INPUT_DB=$@ $(PNR_RUN) $(TOP_FLOW)/report.tcl)
	@cat $(TOP_BUILD)/reports/place.rpt

# CLOCK TREE
cts-top: $(TOP_CTS)

$(TOP_BUILD)/cts.stamp: $(TOP_PLACED) $(TOP_SDC) $(STOP_LIB_SLOW) $(STOP_LIB_FAST) $(addprefix $(TOP_FLOW)/,open.tcl cts.tcl) FORCE
	$(call stamp,$(TOP_FAST_LIB_FILES) $(TOP_CTS_SETTINGS) $(TOP_REPAIR_SETTINGS) $(TOP_SETUP_REPAIR_FLAGS))

$(TOP_CTS): $(TOP_BUILD)/cts.stamp
	$(call top_logged,6_cts,env $(TOP_ENV) $(TOP_TREE_ENV) $(TOP_PLACE_SETTINGS) $(TOP_CTS_SETTINGS) $(TOP_REPAIR_SETTINGS) \
	    $(TOP_SETUP_REPAIR_ENV) \
	    INPUT_DB=$(TOP_PLACED) OUTPUT_DB=$@ $(PNR_RUN) $(TOP_FLOW)/cts.tcl)
	@cat $(TOP_BUILD)/reports/cts_skew.rpt $(TOP_BUILD)/reports/cts_corners.rpt

# GLOBAL ROUTE
grt-top: $(TOP_GRT)

$(TOP_BUILD)/grt.stamp: $(TOP_CTS) $(TOP_SDC) $(STOP_LIB_SLOW) $(STOP_LIB_FAST) $(addprefix $(TOP_FLOW)/,open.tcl grt.tcl) FORCE
	$(call stamp,$(TOP_PLACE_SETTINGS) $(TOP_GRT_SETTINGS) $(TOP_REPAIR_SETTINGS) $(TOP_SETUP_REPAIR_FLAGS))

$(TOP_GRT): $(TOP_BUILD)/grt.stamp
	$(call top_logged,7_grt,env $(TOP_ENV) $(TOP_TREE_ENV) $(TOP_PLACE_SETTINGS) $(TOP_GRT_SETTINGS) $(TOP_REPAIR_SETTINGS) \
	    $(TOP_SETUP_REPAIR_ENV) \
	    INPUT_DB=$(TOP_CTS) OUTPUT_DB=$@ $(PNR_RUN) $(TOP_FLOW)/grt.tcl)
	@cat $(TOP_BUILD)/reports/grt_corners.rpt

# DETAILED ROUTE AND FILL
droute-top: $(TOP_ROUTED)

$(TOP_BUILD)/route.stamp: $(TOP_GRT) $(TOP_SDC) $(addprefix $(TOP_FLOW)/,open.tcl route.tcl) FORCE
	$(call stamp,$(TOP_PLACE_SETTINGS) $(TOP_GRT_SETTINGS) $(TOP_ROUTE_SETTINGS))

$(TOP_ROUTED): $(TOP_BUILD)/route.stamp
	$(call top_logged,8_route,env $(TOP_ENV) $(TOP_TREE_ENV) $(TOP_PLACE_SETTINGS) $(TOP_GRT_SETTINGS) \
	    $(TOP_ROUTE_SETTINGS) INPUT_DB=$(TOP_GRT) OUTPUT_DB=$@ $(PNR_RUN) $(TOP_FLOW)/route.tcl)
	@grep -h 'violations' $(TOP_BUILD)/reports/route.rpt

# ECO ON THE ROUTED TOP
# Hold cells behind the clamps take faster twins of the same outline.
eco-top: $(TOP_ECO)

$(TOP_BUILD)/eco.stamp: $(TOP_ROUTED) $(addprefix $(TOP_FLOW)/,open.tcl eco.tcl) flow/extract.tcl FORCE
	$(call stamp,eco $(TOP_SLEW_TWIN_PS))

$(TOP_ECO): $(TOP_BUILD)/eco.stamp
	$(call top_logged,8_eco,env $(TOP_ENV) SLEW_TWIN_PS=$(TOP_SLEW_TWIN_PS) INPUT_DB=$(TOP_ROUTED) OUTPUT_DB=$@ \
	    $(PNR_RUN) $(TOP_FLOW)/eco.tcl)
	@grep -h 'LVT twin' $(TOP_BUILD)/logs/8_eco.log

# FINAL VIEWS AND REPORTS
route-top: $(TOP_FINAL)

$(TOP_BUILD)/final.stamp: $(TOP_ECO) $(TOP_SDC) $(STOP_LIB_SLOW) $(STOP_LIB_FAST) $(addprefix $(TOP_FLOW)/,open.tcl final.tcl) flow/extract.tcl FORCE
	$(call stamp,final)

$(TOP_FINAL): $(TOP_BUILD)/final.stamp
	$(call top_logged,9_final,env $(TOP_ENV) $(TOP_TREE_ENV) INPUT_DB=$(TOP_ECO) OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(TOP_FINAL_DEF) OUTPUT_NETLIST=$(TOP_FINAL_NETLIST) OUTPUT_SPEF=$(TOP_FINAL_SPEF) \
	    $(PNR_RUN) $(TOP_FLOW)/final.tcl)
	@cat $(TOP_BUILD)/reports/final_corners_*.rpt $(TOP_BUILD)/reports/final_skew.rpt

# The empty recipe has make look at these files again once the stage has run,
# so that the GDS follows a new DEF.
$(TOP_FINAL_DEF) $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF): $(TOP_FINAL) ;

# GDS
# The routed top is streamed with the kit's layer map, and the kit's cells and
# the tile's own GDS fill in the cells that the DEF only places.
gds-top: $(TOP_GDS)

$(TOP_GDS): $(TOP_FINAL) $(TOP_FINAL_DEF) $(STOP_GDS) $(STOP_LEF) $(TOP_FLOW)/gds.py
	$(call top_logged,10_gds,env TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    LEF_FILES="$(TOP_LEF_FILES)" GDS_FILES="$(TOP_KIT_GDS_FILES) $(STOP_GDS)" \
	    INPUT_DEF=$(TOP_FINAL_DEF) OUTPUT_GDS=$@ $(PYTHON_EXE) $(TOP_FLOW)/gds.py)
	@tail -n 3 $(TOP_BUILD)/logs/10_gds.log

# PICTURE
picture-top: $(TOP_PICTURE)

$(TOP_PICTURE): $(TOP_GDS) $(TOP_FLOW)/picture.py
	$(call top_logged,11_picture,env INPUT_GDS=$(TOP_GDS) \
	    OUTPUT_PNG=$@ $(PYTHON_EXE) $(TOP_FLOW)/picture.py)
	@ls -l $@

# EARLY SIGN-OFF
# Constraints and exceptions on the synthesized netlist, in every mode.
early-top: $(TOP_NETLIST)
	signoff run $(TOP_SIGNOFF) --early $(TOP_NETLIST) --out $(TOP_BUILD)/early
