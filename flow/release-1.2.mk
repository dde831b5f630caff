# RELEASE 1.2: THE TILE LAID OUT AGAIN FOR POWER
# The tile's stages run with release 1.2's settings in a build folder of
# their own. The top is release 1.1's routed top, unchanged, with the new
# tile's views and GDS in place of release 1.0's.
STOP_1.2_DIR = build/flow_stop_1.2
STOP_1.2_VIEWS = $(STOP_1.2_DIR)/views
STOP_1.2 = $(MAKE) --no-print-directory STOP_CONFIG=flow/ring_stop/release-1.2.mk STOP_DIR=$(STOP_1.2_DIR)
TOP_1.2_DIR = build/flow_top_1.2
TOP_1.2_GDS = $(TOP_1.2_DIR)/final.gds

# The hand-off of an earlier release runs these rules' make again, and needs
# none of them.
ifndef ECO_HANDOFF_INSIDE

# TILE
.PHONY: synth-stop-1.2 place-stop-1.2 cts-stop-1.2 grt-stop-1.2 route-stop-1.2 gds-stop-1.2 views-stop-1.2
synth-stop-1.2 place-stop-1.2 cts-stop-1.2 grt-stop-1.2 route-stop-1.2 gds-stop-1.2 views-stop-1.2:
	$(STOP_1.2) $(@:-1.2=)

# POWER BY CAUSE
# Releases 1.0 and 1.2 side by side, from each tile's sign-off power table,
# netlists and flow logs.
power_layout = --layout $(1) --power build/$(2)/power/instances.tsv --netlist build/$(3)/final.v \
    --synth build/$(3)/synth/ring_stop.v --placed build/$(3)/5_place.v \
    --activity build/$(2)/activity/activity.tcl --logs build/$(3)/logs
.PHONY: power-breakdown
power-breakdown:
	python3 flow/power_breakdown.py --signoff signoff/ring_stop.toml --report build/signoff_stop/report.json \
	    $(call power_layout,1.0,signoff_stop,flow_stop) $(call power_layout,1.2,signoff_stop_1.2,flow_stop_1.2)

# FLOW AGAINST SIGN-OFF
# The new tile's ten worst endpoints in the flow's last report beside the
# slack that its last sign-off run's parasitics give them.
.PHONY: correlate-1.2
correlate-1.2:
	@mkdir -p build/correlation
	python3 flow/correlate.py --report $(STOP_1.2_DIR)/reports/final_timing.rpt --netlist $(STOP_1.2_DIR)/final.v \
	    --design $(DESIGN_NAME) --sdc $(STOP_SDC) --parasitics build/signoff_stop_1.2/parasitics \
	    --slow-libs $(STOP_LIB_FILES) --fast-libs $(STOP_FAST_LIB_FILES) | tee build/correlation/ring_stop_1.2.txt

# EQUIVALENCE OF THE PLACED TILE
# As for release 1.0's tile, with the clock gates that synthesis inferred.
.PHONY: eqcheck-stop-1.2
CI_TARGETS += eqcheck-stop-1.2
eqcheck-stop-1.2:
	$(STOP_1.2) eqcheck-stop EQUIV_STOP_DIR=$(realpath build)/flow_stop_1.2/eqcheck

# TOP
# Release 1.1's final DEF, copied, and streamed again with the new tile's
# GDS. The tile's abstract must equal release 1.0's, since the top is routed
# to it.
.PHONY: gds-top-1.2
gds-top-1.2: $(ECO_FINAL_DEF)
	$(STOP_1.2) gds-stop views-stop
	cmp $(STOP_1.2_VIEWS)/ring_stop.lef $(STOP_VIEWS)/ring_stop.lef
	$(MAKE) --no-print-directory $(TOP_1.2_GDS)

$(TOP_1.2_GDS): $(ECO_FINAL_DEF) $(STOP_1.2_DIR)/final.gds $(STOP_1.2_VIEWS)/ring_stop.lef $(TOP_FLOW)/gds.py
	@mkdir -p $(@D)/logs
	cp $(ECO_FINAL_DEF) $(TOP_1.2_DIR)/final.def
	env TECH_FILE=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	    LEF_FILES="$(TOP_KIT_LEF_FILES) $(STOP_1.2_VIEWS)/ring_stop.lef" \
	    GDS_FILES="$(TOP_KIT_GDS_FILES) $(STOP_1.2_DIR)/final.gds" \
	    INPUT_DEF=$(ECO_FINAL_DEF) OUTPUT_GDS=$@ $(PYTHON_EXE) $(TOP_FLOW)/gds.py > $(@D)/logs/gds.log 2>&1 \
	    || { tail -n 20 $(@D)/logs/gds.log; exit 1; }
	@tail -n 3 $(@D)/logs/gds.log

# RELEASED LAYOUTS
# The final DEFs of releases 1.0 to 1.4 must come out as released, and
# release 1.2's top must be release 1.1's. A list with one wrong checksum must
# be refused.
.PHONY: release-checksums
release-checksums: $(STOP_FINAL_DEF) $(TOP_FINAL_DEF) $(ECO_FINAL_DEF) gds-top-1.2 gds-top-1.3 gds-top-1.4
	$(STOP_1.2) route-stop
	sha256sum --check flow/release-checksums.txt
	$(call refused,release_checksum_wrong,sha256sum --check tests/cases/release_checksum_wrong/checksums.txt)

# PICTURE
.PHONY: picture-stop-1.2
picture-stop-1.2: runs/ring_stop_1.2.png

runs/ring_stop_1.2.png: $(STOP_1.2_DIR)/final.def flow/picture.tcl
	env LEF_FILES="$(STOP_LEF_FILES)" DEF_FILE=$(STOP_1.2_DIR)/final.def IMAGE_WIDTH=800 \
	    OUTPUT_IMAGE=$(STOP_1.2_DIR)/ring_stop.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(STOP_1.2_DIR)/logs/12_picture.log 2>&1 || { tail -n 20 $(STOP_1.2_DIR)/logs/12_picture.log; exit 1; }
	convert $(STOP_1.2_DIR)/ring_stop.png -colors 64 PNG8:$@
	@ls -l $@

# SIGN-OFF
# The tile's run comes first, since the top's power and levels checks read it.
.PHONY: signoff-stop-1.2 signoff-top-1.2
signoff-stop-1.2:
	$(STOP_1.2) gds-stop views-stop
	signoff run signoff/ring_stop_1.2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_stop_1.2

signoff-top-1.2: gds-top-1.2 $(ECO_NETLIST)
	signoff run signoff/snoop_ring_1.2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_top_1.2

# OWN CHECKS
# Clamps, the four-state supply cycle, reset runs, scan shift and flat timing
# on release 1.1's top with the new tile's netlist and parasitics.
.PHONY: checks-1.2
checks-1.2: $(ECO_FINAL_NETLIST) $(ECO_FINAL_DEF) $(ECO_FINAL_SPEF) $(ECO_SRC)/patched
	$(STOP_1.2) route-stop views-stop
	$(MAKE) --no-print-directory checks CHECKS_DIR=build/checks_1.2 CHECK_BENCH_DIR=$(ECO_SRC)/tb \
	    CHECK_TOP_NETLIST=$(ECO_FINAL_NETLIST) CHECK_TOP_DEF=$(ECO_FINAL_DEF) CHECK_TOP_SPEF=$(ECO_FINAL_SPEF) \
	    CHECK_STOP_NETLIST=$(STOP_1.2_DIR)/final.v CHECK_STOP_DEF=$(STOP_1.2_DIR)/final.def \
	    CHECK_STOP_PLACED_DEF=$(STOP_1.2_DIR)/5_place.def CHECK_STOP_SPEF=$(STOP_1.2_DIR)/final.spef \
	    CHECK_STOP_CHAINS=$(STOP_1.2_DIR)/reports/scan_chains.txt \
	    CHECK_STOP_FLOORPLAN=$(STOP_1.2_DIR)/reports/floorplan.rpt \
	    CHECK_STOP_LEF=$(STOP_1.2_VIEWS)/ring_stop.lef CHECK_STOP_SETTINGS=flow/ring_stop/release-1.2.mk

# HAND-OFF
# The release's hand-off rules on the new tile's build folder and release
# 1.1's top, with the top's GDS streamed with the new tile.
HANDOFF_1.2_DIR = build/handoff_1.2
VIEWS_1.2 = $(addprefix views/release-1.2/,$(HANDOFF_STOP_LIBS) $(HANDOFF_STOP_SDCS) $(HANDOFF_TOP_SDCS) \
    $(TOP_DESIGN).upf MANIFEST.txt)
.PHONY: handoff-1.2 views-1.2
handoff-1.2: gds-top-1.2 $(ECO_FINAL) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF)
	$(STOP_1.2) gds-stop views-stop route-stop
	$(STOP_1.2) --no-print-directory handoff ECO_HANDOFF_INSIDE=1 HANDOFF_START_DEF=$(TOP_FINAL_DEF) \
	    STOP_VIEWS=$(STOP_1.2_VIEWS) STOP_GDS=$(STOP_1.2_DIR)/final.gds \
	    TOP_BUILD=$(ECO_BUILD) TOP_GDS=$(TOP_1.2_GDS) HANDOFF_DIR=$(HANDOFF_1.2_DIR) \
	    HANDOFF_WORK=build/handoff_1.2_work HANDOFF_RUN=$(subst handoff-,handoff-1.2-,$(HANDOFF_RUN)) \
	    $(foreach file,$(ECO_FINAL) $(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST) $(ECO_FINAL_SPEF) $(TOP_1.2_GDS),-o $(file))

handoff: handoff-1.2
views: views-1.2
views-1.2: handoff-1.2
	@mkdir -p views/release-1.2
	cp $(addprefix $(HANDOFF_1.2_DIR)/,$(notdir $(VIEWS_1.2))) views/release-1.2/

endif
