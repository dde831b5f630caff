# RELEASE 1.1: FUNCTIONAL ECO ON THE ROUTED TOP
# The released RTL, bench, flow and constraints stay as they are, so that the
# rules above still rebuild release 1.0. The change lives in eco/ as patches,
# which are applied to a copy of rtl/ and tb/ under build/.
ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_TOP_BUILD = $(ECO_DIR)/top
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_NETLIST = $(ECO_TOP_BUILD)/synth/$(TOP_DESIGN).v
ECO_BUILD ?= build/flow_eco
ECO_DB = $(ECO_BUILD)/8_eco.odb
ECO_FINAL = $(ECO_BUILD)/final.odb
ECO_FINAL_DEF = $(ECO_BUILD)/final.def
ECO_FINAL_NETLIST = $(ECO_BUILD)/final.v
ECO_FINAL_SPEF = $(ECO_BUILD)/final.spef
ECO_GDS = $(ECO_BUILD)/final.gds

# The hand-off of release 1.1 runs the release's rules again with the ECO's
# build folder as the top's, and needs none of the rules below.
ifndef ECO_HANDOFF_INSIDE
include tools/eco.mk
include eco/bench.mk


define eco_logged
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@echo "$(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -a -o $(ECO_BUILD)/logs/resources.txt \
	    $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: eco-src eco-synth eco-top route-eco gds-eco signoff-eco

# PATCHED COPY
eco-src: $(ECO_SRC)/patched

$(ECO_DIR)/src.stamp: $(wildcard rtl/*.v) $(wildcard tb/*.sv tb/*.svh tb/cells/*.v) $(ECO_PATCHES) FORCE
	$(call stamp,patched copy)

$(ECO_SRC)/patched: $(ECO_DIR)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	@touch $@

$(ECO_TOP_RTL): $(ECO_SRC)/patched ;

# SYNTHESIS OF THE PATCHED TOP
# The top's synthesis command, with the released settings, runs on the
# patched copy in a build folder of its own.
eco-synth: $(ECO_NETLIST)

$(ECO_TOP_BUILD)/synth.stamp: $(ECO_TOP_RTL) $(TOP_SDC) $(STOP_LIB_SLOW) tools/top.mk FORCE
	$(call stamp,$(TOP_LIB_FILES) $(TOP_DONT_USE) $(TOP_THREADS))

$(ECO_NETLIST): TOP_BUILD = $(ECO_TOP_BUILD)
$(ECO_NETLIST): TOP_RTL = $(ECO_TOP_RTL)
$(ECO_NETLIST): $(ECO_TOP_BUILD)/synth.stamp
	rm -rf $(@D) && mkdir -p $(@D)
	$(call eco_logged,1_synth,$(SYNTH_TOP_RUN))
	@tail -n 4 $(ECO_BUILD)/logs/1_synth.log

# ECO ON THE RELEASED ROUTED TOP
# The released top's database takes the cones of the changed registers, and
# the new gates are placed and routed with every released cell locked.
eco-top: $(ECO_DB)

$(ECO_BUILD)/eco.stamp: $(TOP_FINAL) $(ECO_NETLIST) $(ECO_DIR)/changed_registers.txt \
    $(addprefix $(TOP_FLOW)/,open.tcl eco_netlist.tcl) FORCE
	$(call stamp,$(TOP_PLACE_SETTINGS) $(TOP_GRT_SETTINGS) $(TOP_ROUTE_SETTINGS))

$(ECO_DB): $(ECO_BUILD)/eco.stamp
	$(call eco_logged,8_eco_netlist,env $(TOP_ENV) $(TOP_TREE_ENV) $(TOP_PLACE_SETTINGS) $(TOP_GRT_SETTINGS) \
	    $(TOP_ROUTE_SETTINGS) REPORT_DIR=$(ECO_BUILD)/reports NETLIST=$(ECO_NETLIST) ROUTED_DB=$(TOP_FINAL) \
	    CHANGED_REGISTERS=$(ECO_DIR)/changed_registers.txt OUTPUT_DB=$@ $(PNR_RUN) $(TOP_FLOW)/eco_netlist.tcl)
	@head -n 10 $(ECO_BUILD)/reports/eco.rpt

# FINAL VIEWS, REPORTS AND GDS
# The released top's final stage and stream-out, on the ECO's database.
route-eco: $(ECO_FINAL)

$(ECO_BUILD)/final.stamp: $(ECO_DB) $(TOP_SDC) $(STOP_LIB_SLOW) $(STOP_LIB_FAST) $(addprefix $(TOP_FLOW)/,open.tcl final.tcl) \
    flow/extract.tcl FORCE
	$(call stamp,final)

$(ECO_FINAL): $(ECO_BUILD)/final.stamp
	$(call eco_logged,9_final,env $(TOP_ENV) $(TOP_TREE_ENV) REPORT_DIR=$(ECO_BUILD)/reports INPUT_DB=$(ECO_DB) \
	    OUTPUT_DB=$@ OUTPUT_DEF=$(ECO_FINAL_DEF) OUTPUT_NETLIST=$(ECO_FINAL_NETLIST) OUTPUT_SPEF=$(ECO_FINAL_SPEF) \
	    $(PNR_RUN) $(TOP_FLOW)/final.tcl)
	@cat $(ECO_BUILD)/reports/final_corners_*.rpt

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF): $(ECO_FINAL) ;

gds-eco: $(ECO_GDS)

$(ECO_GDS): $(ECO_FINAL) $(ECO_FINAL_DEF) $(STOP_GDS) $(STOP_LEF) $(TOP_FLOW)/gds.py
	$(call eco_logged,10_gds,env TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    LEF_FILES="$(TOP_LEF_FILES)" GDS_FILES="$(TOP_KIT_GDS_FILES) $(STOP_GDS)" \
	    INPUT_DEF=$(ECO_FINAL_DEF) OUTPUT_GDS=$@ $(PYTHON_EXE) $(TOP_FLOW)/gds.py)
	@tail -n 3 $(ECO_BUILD)/logs/10_gds.log

# SIGN-OFF OF THE ECO
signoff-eco: $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_NETLIST)
	signoff run signoff/snoop_ring_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_eco

# OWN CHECKS ON THE ECO'D TOP
# Clamps, the four-state supply cycle and reset runs of the patched bench,
# scan shift and flat timing, on the ECO'd netlist and its parasitics. The
# tile and the placed top are release 1.0's. The ECO's own checks come first:
# the comparison refuses two equal netlists, and the patched bench refuses
# the released RTL.
.PHONY: checks-eco
checks-eco: $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF) $(ECO_SRC)/patched eco-registers-refused eco-bench-refused
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks_eco CHECK_BENCH_DIR=$(ECO_SRC)/tb \
	    CHECK_TOP_NETLIST=$(ECO_FINAL_NETLIST) CHECK_TOP_DEF=$(ECO_FINAL_DEF) CHECK_TOP_SPEF=$(ECO_FINAL_SPEF)

# HAND-OFF OF RELEASE 1.1
# The release's hand-off rules run on the ECO's build folder, and make is
# told that the ECO's final files are current, so that none of the top's
# stages runs there. The tile's views are release 1.0's.
ECO_HANDOFF_DIR = build/handoff_1.1
ECO_VIEWS = $(addprefix views/release-1.1/,$(HANDOFF_TOP_SDCS) $(TOP_DESIGN).upf MANIFEST.txt)

.PHONY: handoff-eco views-eco
handoff-eco: $(ECO_FINAL) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_GDS)
	$(MAKE) --no-print-directory handoff ECO_HANDOFF_INSIDE=1 HANDOFF_START_DEF=$(TOP_FINAL_DEF) \
	    TOP_BUILD=$(ECO_BUILD) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	    HANDOFF_WORK=build/handoff_1.1_work HANDOFF_RUN=$(subst handoff-,handoff-1.1-,$(HANDOFF_RUN)) \
	    $(foreach file,$^,-o $(file))

# make handoff and make views cover both releases.
handoff: handoff-eco
views: views-eco

views-eco: handoff-eco
	@mkdir -p views/release-1.1
	cp $(addprefix $(ECO_HANDOFF_DIR)/,$(notdir $(ECO_VIEWS))) views/release-1.1/

# PATHS OF THE CHANGED REGISTERS
# Setup at SS and hold at FF in both modes, on the final netlist and
# parasitics of release 1.0 and of the ECO, one corner and mode a session.
ECO_PATHS_DIR = $(ECO_BUILD)/paths

.PHONY: eco-paths
eco-paths: $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(ECO_DIR)/changed_registers.txt
	@mkdir -p $(ECO_PATHS_DIR)
	@for release in 1.0 1.1; do for mode in func shift; do for side in max min; do \
	    netlist=$$([ $$release = 1.0 ] && echo $(TOP_FINAL_NETLIST) || echo $(ECO_FINAL_NETLIST)); \
	    spef=$$([ $$release = 1.0 ] && echo $(TOP_FINAL_SPEF) || echo $(ECO_FINAL_SPEF)); \
	    libraries="$$([ $$side = max ] && echo $(TOP_LIB_FILES) || echo $(TOP_FAST_LIB_FILES))"; \
	    corner=$$([ $$side = max ] && echo SS || echo FF); \
	    result=$(ECO_PATHS_DIR)/$$release-$$mode-$$corner.txt; \
	    env LIB_FILES="$$libraries" NETLIST=$$netlist SPEF=$$spef DESIGN=$(TOP_DESIGN) MODE=$$mode SIDE=$$side \
	        SDC_FILE=$(TOP_SDC) CHANGED_REGISTERS=$(ECO_DIR)/changed_registers.txt RESULT=$$result \
	        sta -no_splash -exit flow/eco_paths.tcl > $$result.log 2>&1 || { tail -n 5 $$result.log; exit 1; }; \
	    echo "== release $$release, $$mode, $$([ $$side = max ] && echo setup || echo hold) at $$corner"; cat $$result; \
	done; done; done

# FLOW AGAINST SIGN-OFF
# The ten worst endpoints of the ECO's final report beside the slack that the
# last sign-off run of the ECO'd top gives them. Like correlate, it reads the
# files as they are and rebuilds nothing.
.PHONY: correlate-eco
correlate-eco:
	@mkdir -p build/correlation
	python3 flow/correlate.py --report $(ECO_BUILD)/reports/final_timing.rpt --netlist $(ECO_FINAL_NETLIST) \
	    --design $(TOP_DESIGN) --sdc $(TOP_SDC) --parasitics build/signoff_eco/parasitics \
	    --slow-libs $(TOP_LIB_FILES) --fast-libs $(TOP_FAST_LIB_FILES) | tee build/correlation/snoop_ring_eco.txt
endif
