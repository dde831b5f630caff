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
include flow/ring_stop/config.mk
STOP_DIR := build/flow_stop
STOP_FLOW := flow/ring_stop
STOP_SDC := constraints/ring_stop.sdc
ifndef STOP_RTL
STOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ring_stop.json"))["files"]))')
endif

vt_tag = $(patsubst %VT,%,$(1))
STOP_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT), \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
STOP_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,$(ASAP7_USE_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

STOP_ENV = THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) DESIGN_NAME=$(DESIGN_NAME) \
    LIB_FILES="$(STOP_LIB_FILES)" LEF_FILES="$(STOP_LEF_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
    SDC_FILE=$(STOP_SDC) REPORT_DIR=$(STOP_DIR)/reports \
    CORE_UTILIZATION=$(CORE_UTILIZATION) DIE_ASPECT_RATIO=$(DIE_ASPECT_RATIO) CORE_MARGIN=$(CORE_MARGIN) \
    IO_PLACER_H=$(IO_PLACER_H) IO_PLACER_V=$(IO_PLACER_V) \
    TAP_CELL_NAME=$(TAP_CELL_NAME) TAP_DISTANCE=$(TAP_DISTANCE) PDN_TOP_LAYER=$(PDN_TOP_LAYER) \
    SCAN_CHAINS=$(SCAN_CHAINS) PLACE_DENSITY=$(PLACE_DENSITY) \
    MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER)

STOP_NETLIST := $(STOP_DIR)/synth/$(DESIGN_NAME).v
STOP_FLOORPLAN := $(STOP_DIR)/2_floorplan.odb
STOP_PDN := $(STOP_DIR)/3_pdn.odb
STOP_SCAN := $(STOP_DIR)/4_scan.odb
STOP_PLACED := $(STOP_DIR)/5_place.odb
STOP_PLACED_DEF := $(STOP_DIR)/5_place.def
STOP_PLACED_NETLIST := $(STOP_DIR)/5_place.v

# RING STOP FLOW
.PHONY: synth-stop floorplan-stop pdn-stop scan-stop place-stop
synth-stop: $(STOP_NETLIST)
floorplan-stop: $(STOP_FLOORPLAN)
pdn-stop: $(STOP_PDN)
scan-stop: $(STOP_SCAN)
place-stop: $(STOP_PLACED)

$(STOP_DIR)/synth.stamp: $(STOP_RTL) $(STOP_SDC) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_RUN) $(DESIGN_NAME) $(STOP_LIB_FILES) $(DONT_USE_CELLS))

$(STOP_NETLIST): $(STOP_DIR)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call logged,1_synth,env $(STOP_ENV) OUT_DIR=$(@D) RTL_FILES="$(STOP_RTL)" $(SYNTH_RUN))
	@cat $(@D)/vt.rpt

$(STOP_DIR)/floorplan.stamp: $(STOP_NETLIST) $(STOP_SDC) $(STOP_FLOW)/open.tcl $(STOP_FLOW)/floorplan.tcl FORCE
	$(call stamp,$(PNR_RUN) $(STOP_LEF_FILES) $(CORE_UTILIZATION) $(DIE_ASPECT_RATIO) $(CORE_MARGIN) $(IO_PLACER_H) $(IO_PLACER_V))

$(STOP_FLOORPLAN): $(STOP_DIR)/floorplan.stamp
	$(call logged,2_floorplan,env $(STOP_ENV) NETLIST=$(STOP_NETLIST) OUTPUT_DB=$@ $(PNR_RUN) $(STOP_FLOW)/floorplan.tcl)
	@cat $(STOP_DIR)/reports/floorplan.rpt

$(STOP_DIR)/pdn.stamp: $(STOP_FLOORPLAN) $(STOP_FLOW)/pdn.tcl FORCE
	$(call stamp,$(TAP_CELL_NAME) $(TAP_DISTANCE) $(PDN_TOP_LAYER))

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

# CONTINUOUS INTEGRATION
.PHONY: ci ci-signoff
ci-signoff:
	signoff run signoff/snoop_ring.toml -j $(THREADS) --only lock,design,bench --out build/signoff_ci

ci: ci-signoff ci-flow $(EQUIV_STOP_TARGET) $(CI_TARGETS)
