SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci
.PHONY: FORCE
FORCE:

# TOOLS AND FRAGMENTS
# A fragment may add its own checks to CI_TARGETS.
CI_TARGETS :=
include tools/tools.mk
-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk

# KIT
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS := 8

# STAMPS
# A stage depends on a stamp that holds the checksum of its input files and
# settings. The stamp is rewritten only when that changes, so a stage is redone
# for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(sort $(filter-out FORCE,$^)); echo '$(strip $(1))'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs a stage's command with its log, time and peak memory.
define logged
	@mkdir -p $(STOP_DIR)/logs $(STOP_DIR)/reports
	@echo "$(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(STOP_DIR)/logs/resources.txt \
	    $(2) > $(STOP_DIR)/logs/$(1).log 2>&1 || { tail -n 30 $(STOP_DIR)/logs/$(1).log; exit 1; }
endef

# RING STOP SETTINGS
# A release's settings and build folder may be given on make's command line;
# release 1.0's are the default.
STOP_CONFIG ?= flow/ring_stop/config.mk
include $(STOP_CONFIG)
STOP_DIR ?= build/flow_stop
STOP_FLOW := flow/ring_stop
STOP_SDC := constraints/ring_stop.sdc
ifndef STOP_RTL
STOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ring_stop.json"))["files"]))')
endif

vt_tag = $(patsubst %VT,%,$(1))
stop_libs = $(foreach vt,$(ASAP7_USE_VT), \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
STOP_LIB_FILES := $(call stop_libs,SS)
STOP_FAST_LIB_FILES := $(call stop_libs,FF)
STOP_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
STOP_GDS_FILES := $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
PYTHON_EXE ?= python3

STOP_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
    LIB_FILES="$(STOP_LIB_FILES)" LEF_FILES="$(STOP_LEF_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    SDC_FILE=$(STOP_SDC) REPORT_DIR=$(STOP_DIR)/reports \
    CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT_RATIO=$(DIE_ASPECT_RATIO) CORE_MARGIN=$(CORE_MARGIN) \
    IO_PLACER_H=$(IO_PLACER_H) IO_PLACER_V=$(IO_PLACER_V) \
    TAP_CELL_NAME=$(TAP_CELL_NAME) TAP_DISTANCE=$(TAP_DISTANCE) PDN_TOP_LAYER=$(PDN_TOP_LAYER) \
    SCAN_CHAINS=$(SCAN_CHAINS) PLACE_DENSITY=$(PLACE_DENSITY) \
    MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) \
    CLOCK_GATE_CELL="$(CLOCK_GATE_CELL)" CLOCK_GATE_MIN_BITS="$(CLOCK_GATE_MIN_BITS)" \
    PIN_ABSTRACT="$(PIN_ABSTRACT)" SPARE_CELLS="$(SPARE_CELLS)" SPARE_GROUPS="$(SPARE_GROUPS)"

STOP_NETLIST := $(STOP_DIR)/synth/$(DESIGN_NAME).v
STOP_FLOORPLAN := $(STOP_DIR)/2_floorplan.odb
STOP_PDN := $(STOP_DIR)/3_pdn.odb
STOP_SCAN := $(STOP_DIR)/4_scan.odb
STOP_PLACED := $(STOP_DIR)/5_place.odb
STOP_PLACED_DEF := $(STOP_DIR)/5_place.def
STOP_PLACED_NETLIST := $(STOP_DIR)/5_place.v
STOP_CTS := $(STOP_DIR)/6_cts.odb
STOP_GRT := $(STOP_DIR)/7_grt.odb
STOP_ROUTED := $(STOP_DIR)/8_route.odb
STOP_FINAL := $(STOP_DIR)/final.odb
STOP_FINAL_DEF := $(STOP_DIR)/final.def
STOP_FINAL_NETLIST := $(STOP_DIR)/final.v
STOP_FINAL_SPEF := $(STOP_DIR)/final.spef
STOP_GDS := $(STOP_DIR)/final.gds
STOP_VIEW_DIR := $(STOP_DIR)/views
STOP_VIEW_LEF := $(STOP_VIEW_DIR)/$(DESIGN_NAME).lef
STOP_VIEW_LIBS := $(foreach corner,SS TT FF,$(STOP_VIEW_DIR)/$(DESIGN_NAME)_$(corner).lib)

# Stages from the tree on time the slow and the fast corner in one session.
STOP_TREE_ENV = FAST_LIB_FILES="$(STOP_FAST_LIB_FILES)"

# RING STOP FLOW
.PHONY: synth-stop floorplan-stop pdn-stop scan-stop place-stop cts-stop grt-stop droute-stop route-stop gds-stop views-stop picture-stop signoff-stop
synth-stop: $(STOP_NETLIST)
floorplan-stop: $(STOP_FLOORPLAN)
pdn-stop: $(STOP_PDN)
scan-stop: $(STOP_SCAN)
place-stop: $(STOP_PLACED)

$(STOP_DIR)/synth.stamp: $(STOP_RTL) $(STOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_RUN) $(DESIGN_NAME) $(STOP_LIB_FILES) $(DONT_USE_CELLS) $(CLOCK_GATE_CELL) $(CLOCK_GATE_MIN_BITS))

$(STOP_NETLIST): $(STOP_DIR)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,1_synth,env $(STOP_ENV) OUT_DIR=$(@D) RTL_FILES="$(STOP_RTL)" $(SYNTH_RUN))
	@cat $(@D)/vt.rpt

# The abstract is hashed into the stamp rather than named as an input, since
# the hand-off has a rule that rewrites the committed views.
$(STOP_DIR)/floorplan.stamp: $(STOP_NETLIST) $(STOP_SDC) $(STOP_FLOW)/open.tcl $(STOP_FLOW)/floorplan.tcl FORCE
	$(call stamp,$(PNR_RUN) $(STOP_LEF_FILES) $(CORE_UTILIZATION) $(DIE_ASPECT_RATIO) $(CORE_MARGIN) $(IO_PLACER_H) $(IO_PLACER_V) \
	    $(SPARE_CELLS) $(SPARE_GROUPS) $(if $(PIN_ABSTRACT),$(PIN_ABSTRACT) $(shell md5sum < $(PIN_ABSTRACT))))

$(STOP_FLOORPLAN): $(STOP_DIR)/floorplan.stamp
	$(call logged,2_floorplan,env $(STOP_ENV) NETLIST=$(STOP_NETLIST) OUTPUT_DB=$@ $(PNR_RUN) $(STOP_FLOW)/floorplan.tcl)
	@cat $(STOP_DIR)/reports/floorplan.rpt

$(STOP_DIR)/pdn.stamp: $(STOP_FLOORPLAN) $(STOP_FLOW)/pdn.tcl $(if $(SPARE_GROUPS),$(STOP_FLOW)/spares.tcl) FORCE
	$(call stamp,$(TAP_CELL_NAME) $(TAP_DISTANCE) $(PDN_TOP_LAYER) $(SPARE_CELLS) $(SPARE_GROUPS))

$(STOP_PDN): $(STOP_DIR)/pdn.stamp
	$(call logged,3_pdn,env $(STOP_ENV) INPUT_DB=$(STOP_FLOORPLAN) OUTPUT_DB=$@ $(PNR_RUN) $(STOP_FLOW)/pdn.tcl)

$(STOP_DIR)/scan.stamp: $(STOP_PDN) $(STOP_FLOW)/scan.tcl FORCE
	$(call stamp,$(SCAN_CHAINS) $(PLACE_DENSITY))

$(STOP_SCAN): $(STOP_DIR)/scan.stamp
	$(call logged,4_scan,env $(STOP_ENV) INPUT_DB=$(STOP_PDN) OUTPUT_DB=$@ $(PNR_RUN) $(STOP_FLOW)/scan.tcl)
	@grep '^#' $(STOP_DIR)/reports/scan_chains.txt

$(STOP_DIR)/place.stamp: $(STOP_SCAN) $(STOP_FLOW)/place.tcl $(STOP_FLOW)/paths.txt FORCE
	$(call stamp,$(PLACE_DENSITY) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(STOP_PLACED): $(STOP_DIR)/place.stamp
	$(call logged,5_place,env $(STOP_ENV) INPUT_DB=$(STOP_SCAN) OUTPUT_DB=$@ OUTPUT_DEF=$(STOP_PLACED_DEF) \
	    OUTPUT_NETLIST=$(STOP_PLACED_NETLIST) PATHS_FILE=$(STOP_FLOW)/paths.txt $(PNR_RUN) $(STOP_FLOW)/place.tcl)
	@head -n 3 $(STOP_DIR)/reports/place_timing.rpt

$(STOP_PLACED_DEF) $(STOP_PLACED_NETLIST): $(STOP_PLACED)

cts-stop: $(STOP_CTS)

$(STOP_DIR)/cts.stamp: $(STOP_PLACED) $(STOP_SDC) $(STOP_FLOW)/open.tcl $(STOP_FLOW)/cts.tcl FORCE
	$(call stamp,$(STOP_FAST_LIB_FILES) $(CTS_WIRE_LAYER) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) \
	    $(CTS_TOOL_OPTIONS) $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN))

$(STOP_CTS): $(STOP_DIR)/cts.stamp
	$(call logged,6_cts,env $(STOP_ENV) $(STOP_TREE_ENV) INPUT_DB=$(STOP_PLACED) OUTPUT_DB=$@ \
	    CTS_WIRE_LAYER=$(CTS_WIRE_LAYER) CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_BUFFERS="$(CTS_BUFFERS)" \
	    CTS_TOOL_OPTIONS="$(CTS_TOOL_OPTIONS)" CTS_SETUP_MARGIN=$(CTS_SETUP_MARGIN) CTS_HOLD_MARGIN=$(CTS_HOLD_MARGIN) \
	    $(PNR_RUN) $(STOP_FLOW)/cts.tcl)
	@cat $(STOP_DIR)/reports/cts_latency.rpt $(STOP_DIR)/reports/cts_corners.rpt

grt-stop: $(STOP_GRT)

$(STOP_DIR)/grt.stamp: $(STOP_CTS) $(STOP_FLOW)/grt.tcl FORCE
	$(call stamp,$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLOCK_ROUTING_LAYER) $(ROUTING_LAYER_ADJUSTMENT) \
	    $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN) $(PORT_BUFFER))

$(STOP_GRT): $(STOP_DIR)/grt.stamp
	$(call logged,7_grt,env $(STOP_ENV) $(STOP_TREE_ENV) INPUT_DB=$(STOP_CTS) OUTPUT_DB=$@ \
	    MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER) ROUTING_LAYER_ADJUSTMENT=$(ROUTING_LAYER_ADJUSTMENT) \
	    GRT_SETUP_MARGIN=$(GRT_SETUP_MARGIN) GRT_HOLD_MARGIN=$(GRT_HOLD_MARGIN) PORT_BUFFER=$(PORT_BUFFER) $(PNR_RUN) $(STOP_FLOW)/grt.tcl)
	@cat $(STOP_DIR)/reports/grt_before_repair.rpt $(STOP_DIR)/reports/grt_corners.rpt

droute-stop: $(STOP_ROUTED)

$(STOP_DIR)/route.stamp: $(STOP_GRT) $(STOP_FLOW)/route.tcl FORCE
	$(call stamp,$(FILL_CELLS))

$(STOP_ROUTED): $(STOP_DIR)/route.stamp
	$(call logged,8_route,env $(STOP_ENV) $(STOP_TREE_ENV) INPUT_DB=$(STOP_GRT) OUTPUT_DB=$@ \
	    MIN_CLOCK_ROUTING_LAYER=$(MIN_CLOCK_ROUTING_LAYER) FILL_CELLS="$(FILL_CELLS)" $(PNR_RUN) $(STOP_FLOW)/route.tcl)
	@echo "router violations: $$(grep -c '^violation type' $(STOP_DIR)/reports/route_drc.rpt)"

route-stop: $(STOP_FINAL)

$(STOP_DIR)/final.stamp: $(STOP_ROUTED) $(STOP_FLOW)/open.tcl $(STOP_FLOW)/final.tcl $(STOP_FLOW)/paths.txt flow/extract.tcl FORCE
	$(call stamp,final)

$(STOP_FINAL): $(STOP_DIR)/final.stamp
	$(call logged,9_final,env $(STOP_ENV) $(STOP_TREE_ENV) INPUT_DB=$(STOP_ROUTED) OUTPUT_DB=$@ \
	    OUTPUT_DEF=$(STOP_FINAL_DEF) OUTPUT_NETLIST=$(STOP_FINAL_NETLIST) OUTPUT_SPEF=$(STOP_FINAL_SPEF) \
	    PATHS_FILE=$(STOP_FLOW)/paths.txt $(PNR_RUN) $(STOP_FLOW)/final.tcl)
	@cat $(STOP_DIR)/reports/final_latency.rpt $(STOP_DIR)/reports/final_corners_*.rpt

$(STOP_FINAL_DEF) $(STOP_FINAL_NETLIST) $(STOP_FINAL_SPEF): $(STOP_FINAL)

gds-stop: $(STOP_GDS)

$(STOP_DIR)/gds.stamp: $(STOP_FINAL_DEF) $(STOP_FLOW)/stream.py FORCE
	$(call stamp,$(STOP_GDS_FILES))

$(STOP_GDS): $(STOP_DIR)/gds.stamp
	$(call logged,11_gds,$(PYTHON_EXE) $(STOP_FLOW)/stream.py --def $(STOP_FINAL_DEF) --top $(DESIGN_NAME) \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STOP_LEF_FILES) --gds $(STOP_GDS_FILES) --output $@)
	@tail -n 1 $(STOP_DIR)/logs/11_gds.log

# Each timing view is written in a session with its corner alone, since with
# several corners loaded every view gets the slow clock-to-output.
views-stop: $(STOP_VIEW_LEF) $(STOP_VIEW_LIBS)

$(STOP_DIR)/views.stamp: $(STOP_FINAL) $(STOP_SDC) $(STOP_FLOW)/views.tcl FORCE
	$(call stamp,$(call stop_libs,TT) $(STOP_FAST_LIB_FILES))

define stop_view
	$(call logged,10_view_$(1),env $(STOP_ENV) LIB_FILES="$(call stop_libs,$(1))" TIMING_VIEW=1 \
	    INPUT_DB=$(STOP_FINAL) INPUT_SPEF=$(STOP_FINAL_SPEF) VIEW_NAME=$(DESIGN_NAME)_$(1) \
	    OUTPUT_LIB=$(STOP_VIEW_DIR)/$(DESIGN_NAME)_$(1).lib $(2) $(PNR_RUN) $(STOP_FLOW)/views.tcl)
endef

$(STOP_VIEW_LEF) $(STOP_VIEW_LIBS) &: $(STOP_DIR)/views.stamp
	@mkdir -p $(STOP_VIEW_DIR)
	$(call stop_view,SS,OUTPUT_LEF=$(STOP_VIEW_LEF))
	$(call stop_view,TT)
	$(call stop_view,FF)
	@grep -c 'PIN ' $(STOP_VIEW_LEF) | sed 's/^/pins in the abstract: /'

# The picture is drawn at 800 pixels and cut to 64 colors, which keeps it
# near 100 kB.
picture-stop: runs/$(DESIGN_NAME).png

runs/$(DESIGN_NAME).png: $(STOP_FINAL_DEF) flow/picture.tcl
	$(call logged,12_picture,env LEF_FILES="$(STOP_LEF_FILES)" DEF_FILE=$(STOP_FINAL_DEF) IMAGE_WIDTH=800 \
	    OUTPUT_IMAGE=$(STOP_DIR)/$(DESIGN_NAME).png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl)
	convert $(STOP_DIR)/$(DESIGN_NAME).png -colors 64 PNG8:$@
	@ls -l $@

# Whole sign-off of the routed tile. It runs alone. SIGNOFF_FLAGS may add
# --record or --release.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff-stop: $(STOP_FINAL_DEF) $(STOP_GDS)
	signoff run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_stop

# RING STOP CHECKS
# The floorplan check must pass on the placed tile and fail on the case with
# a wrong setting, which shows that it reads the settings.
.PHONY: check-floorplan early-stop ci-flow
FLOORPLAN_CHECK = python3 flow/check_floorplan.py --def $(STOP_PLACED_DEF) --lef $(STOP_LEF_FILES) \
    --netlist $(STOP_NETLIST) --floorplan $(STOP_DIR)/reports/floorplan.rpt

check-floorplan: $(STOP_PLACED_DEF)
	$(FLOORPLAN_CHECK) --config $(STOP_FLOW)/config.mk | tee $(STOP_DIR)/reports/check_floorplan.txt
	! $(FLOORPLAN_CHECK) --config tests/cases/floorplan_wrong/config.mk > $(STOP_DIR)/reports/check_floorplan_wrong.txt
	@echo "the wrong case is refused:"; grep FAIL $(STOP_DIR)/reports/check_floorplan_wrong.txt

early-stop: $(STOP_PLACED_DEF)
	signoff run signoff/ring_stop.toml -j $(THREADS) --early $(STOP_PLACED_DEF) --out $(STOP_DIR)/early

ci-flow: place-stop check-floorplan early-stop

# TOP LEVEL
# The top's fragment brings its own synth-top, floorplan-top and place-top,
# and adds its checks to CI_TARGETS. Until it exists these targets stand for
# them and fail.
ifneq ($(wildcard flow/top.mk),)
include flow/top.mk
else
.PHONY: synth-top floorplan-top place-top
synth-top floorplan-top place-top:
	@echo "$@: the snoop_ring flow is not written yet"; exit 1
endif

signoff-top: $(TOP_FINAL_DEF) $(TOP_GDS)
	signoff run signoff/snoop_ring.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_top

# FLOW AGAINST SIGN-OFF
# The ten worst endpoints of each level's final report beside the slack that
# the last sign-off run's parasitics give them.
.PHONY: correlate
correlate:
	@mkdir -p build/correlation
	python3 flow/correlate.py --report $(STOP_DIR)/reports/final_timing.rpt --netlist $(STOP_FINAL_NETLIST) \
	    --design $(DESIGN_NAME) --sdc $(STOP_SDC) --parasitics build/signoff_stop/parasitics \
	    --slow-libs $(STOP_LIB_FILES) --fast-libs $(STOP_FAST_LIB_FILES) | tee build/correlation/$(DESIGN_NAME).txt
	python3 flow/correlate.py --report $(TOP_BUILD)/reports/final_timing.rpt --netlist $(TOP_FINAL_NETLIST) \
	    --design snoop_ring --sdc $(TOP_SDC) --parasitics build/signoff_top/parasitics \
	    --slow-libs $(TOP_LIB_FILES) --fast-libs $(TOP_FAST_LIB_FILES) | tee build/correlation/snoop_ring.txt

include flow/handoff.mk
include flow/eco.mk
include flow/release-1.2.mk
include flow/release-1.3.mk
include flow/release-1.4.mk
include tools/survivor.mk

# WHOLE SIGN-OFF
# make signoff signs off release 1.4: release 1.3's tile, which it keeps, and
# the new top. Release 1.0's tile and top are built on the way, since 1.3's
# tile keeps 1.0's abstract and both levels are held to 1.0's ports, pins and
# outlines. The hand-off views come next, since sign-off compares the
# committed views with rebuilt ones: release 1.4's for the top, and release
# 1.3's for the tile, whose configuration release 1.4 keeps, so that release
# 1.3's top is laid out on the way too. Then the tile, whose run the top's
# levels and power checks read, the own checks, and the top. Each
# configuration runs alone. Release 1.1's ECO on the routed top is not part
# of it.
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-top
signoff:
	$(MAKE) gds-stop views-stop gds-top
	$(MAKE) handoff-1.3 handoff-1.4
	$(MAKE) signoff-stop-1.3
	$(MAKE) checks-1.4
	$(MAKE) signoff-top-1.4

# The sign-offs of the earlier releases, as they were released.
signoff-1.0:
	$(MAKE) gds-stop views-stop gds-top
	$(MAKE) handoff
	$(MAKE) signoff-stop
	$(MAKE) signoff-top
	$(MAKE) checks

signoff-1.1: signoff-1.0
	$(MAKE) signoff-eco
	$(MAKE) checks-eco

signoff-1.2:
	$(MAKE) gds-stop views-stop gds-top gds-eco
	$(MAKE) release-checksums
	$(MAKE) handoff
	$(MAKE) signoff-stop-1.2
	$(MAKE) checks-1.2
	$(MAKE) signoff-top-1.2

signoff-1.3:
	$(MAKE) gds-stop views-stop gds-top
	$(MAKE) handoff-1.3
	$(MAKE) signoff-stop-1.3
	$(MAKE) checks-1.3
	$(MAKE) signoff-top-1.3

# CONTINUOUS INTEGRATION
.PHONY: ci ci-signoff
ci-signoff:
	signoff run signoff/snoop_ring.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff_ci

CI_TARGETS += early-top
CI_STEPS = ci-signoff ci-flow $(EQUIV_STOP_TARGET) $(CI_TARGETS)
.PHONY: ci-steps
ci: $(CI_STEPS)
ci-steps:
	@echo $(CI_STEPS)

