# RELEASE 1.4: THE RELOAD AFTER RST_N
# Release 1.3's patches and then those of eco/release-1.4 go on a copy of rtl/
# and tb/. The change is in the top's RTL only, so release 1.3's tile stands
# as built, and the top is laid out again from the patched RTL with that
# tile's views. Setup repair from the tree on takes out no buffer, since a
# first layout lost the buffer of one agent input that way, and the ECO on
# the routed top gives each driver of a pin slower than 300 ps at SS its LVT
# twin, since a second layout left a scan-enable net 1.4 ps over the limit
# of 320 ps in sign-off.
R14_DIR = build/release-1.4
R14_SRC = $(R14_DIR)/src
R14_PATCHES = $(R13_PATCHES) $(sort $(wildcard eco/release-1.4/*.patch))
R14_TOP_RTL = $(patsubst rtl/%,$(R14_SRC)/rtl/%,$(TOP_RTL))
TOP_1.4_DIR = build/flow_top_1.4
TOP_1.4_SETTINGS = TOP_SETUP_REPAIR_FLAGS=-skip_buffer_removal TOP_SLEW_TWIN_PS=300
TOP_1.4 = $(MAKE) --no-print-directory TOP_BUILD=$(TOP_1.4_DIR) TOP_RTL="$(R14_TOP_RTL)" \
    STOP_VIEWS=$(STOP_1.3_VIEWS) STOP_GDS=$(STOP_1.3_DIR)/final.gds TOP_SIGNOFF=signoff/snoop_ring_1.4.toml \
    $(TOP_1.4_SETTINGS)

ifndef ECO_HANDOFF_INSIDE

# PATCHED COPY
# The tile's RTL in the copy must equal release 1.3's, since its layout is
# not redone.
.PHONY: src-1.4
src-1.4: $(R14_SRC)/patched

$(R14_DIR)/src.stamp: $(wildcard rtl/*.v) $(wildcard tb/*.sv tb/*.svh tb/*.mk tb/cells/*.v) $(R14_PATCHES) FORCE
	$(call stamp,$(R14_PATCHES))

$(R14_SRC)/patched: $(R14_DIR)/src.stamp $(R13_SRC)/patched
	rm -rf $(R14_SRC) && mkdir -p $(R14_SRC)
	cp -r rtl tb $(R14_SRC)/
	for patch in $(R14_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(R14_SRC) < $$patch || exit 1; done
	for file in $(STOP_RTL); do cmp $(R13_SRC)/$$file $(R14_SRC)/$$file || exit 1; done
	@touch $@

# TOP
# The tile's abstract must still come out as release 1.0's, since the top
# keeps its floorplan and pins.
.PHONY: synth-top-1.4 place-top-1.4 cts-top-1.4 grt-top-1.4 route-top-1.4 gds-top-1.4 early-top-1.4
synth-top-1.4 place-top-1.4 cts-top-1.4 grt-top-1.4 route-top-1.4 gds-top-1.4 early-top-1.4: \
    $(R14_SRC)/patched $(R13_SRC)/patched $(STOP_VIEW_LEF)
	$(STOP_1.3) gds-stop views-stop
	cmp $(STOP_1.3_VIEWS)/ring_stop.lef $(STOP_VIEW_LEF)
	$(TOP_1.4) $(@:-1.4=)

CI_TARGETS += early-top-1.4

# BENCHES ON THE PATCHED COPY
R14_BENCH = $(MAKE) --no-print-directory -C $(R14_SRC) -f tb/bench.mk SIM_MK=$(abspath $(SIM_MK))
R14_NEW_RUNS = reset_race
R14_RELEASED_TOP_RTL = $(abspath $(wildcard tb/cells/*.v) $(sort $(wildcard $(R13_SRC)/rtl/*.v)))

.PHONY: bench-1.4 bench-1.4-refused
bench-1.4: $(R14_SRC)/patched
	$(R14_BENCH) bench BENCH_RUNS="$(BENCH_RUNS) $(R13_NEW_RUNS) $(R14_NEW_RUNS)" TB_BUILD=$(abspath $(R14_DIR))/bench

# THE NEW RUN ON RELEASE 1.3'S RTL
# It must fail there with the message that tests/cases/release_1.3_runs
# names, in a bench built in a folder of its own.
bench-1.4-refused: $(R14_SRC)/patched $(R13_SRC)/patched
	@mkdir -p $(R14_DIR)/refused
	-$(R14_BENCH) bench BENCH_RUNS="$(R14_NEW_RUNS)" BENCH_RTL="$(R14_RELEASED_TOP_RTL)" \
	    TB_BUILD=$(abspath $(R14_DIR))/bench_released_rtl > $(R14_DIR)/refused/bench.txt 2>&1
	$(call refused_runs,$(R14_DIR)/bench_released_rtl,$(R14_NEW_RUNS),tests/cases/release_1.3_runs/expect.txt)

CI_TARGETS += bench-1.4 bench-1.4-refused

# PICTURE
.PHONY: picture-top-1.4
picture-top-1.4: gds-top-1.4
	$(TOP_1.4) picture-top
	convert $(TOP_1.4_DIR)/snoop_ring.png -colors 64 PNG8:runs/snoop_ring_1.4.png
	@ls -l runs/snoop_ring_1.4.png

# SIGN-OFF
# The tile's run is release 1.3's configuration on the unchanged tile.
.PHONY: signoff-top-1.4
signoff-top-1.4: gds-top-1.4
	signoff run signoff/snoop_ring_1.4.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_top_1.4

# OWN CHECKS
# Clamps, the supply cycle with its watch of the always-on flops, reset runs,
# scan shift and flat timing on release 1.4's top over release 1.3's tile.
.PHONY: checks-1.4
checks-1.4: gds-top-1.4
	$(TOP_1.4) route-top
	$(call checks_on_1.3_tile,build/checks_1.4,$(R14_SRC)/tb,$(TOP_1.4_DIR))

# FLOW AGAINST SIGN-OFF
.PHONY: correlate-1.4
correlate-1.4:
	@mkdir -p build/correlation
	python3 flow/correlate.py --report $(TOP_1.4_DIR)/reports/final_timing.rpt --netlist $(TOP_1.4_DIR)/final.v \
	    --design snoop_ring --sdc $(TOP_SDC) --parasitics build/signoff_top_1.4/parasitics \
	    --slow-libs $(call kit_libs,SS) $(STOP_1.3_VIEWS)/ring_stop_SS.lib \
	    --fast-libs $(call kit_libs,FF) $(STOP_1.3_VIEWS)/ring_stop_FF.lib | tee build/correlation/snoop_ring_1.4.txt

# HAND-OFF
HANDOFF_1.4_DIR = build/handoff_1.4
VIEWS_1.4 = $(addprefix views/release-1.4/,$(HANDOFF_STOP_LIBS) $(HANDOFF_STOP_SDCS) $(HANDOFF_TOP_SDCS) \
    $(TOP_DESIGN).upf MANIFEST.txt)
.PHONY: handoff-1.4 views-1.4
handoff-1.4: gds-top-1.4
	$(STOP_1.3) --no-print-directory handoff ECO_HANDOFF_INSIDE=1 TOP_BUILD=$(TOP_1.4_DIR) \
	    TOP_RTL="$(R14_TOP_RTL)" STOP_VIEWS=$(STOP_1.3_VIEWS) STOP_GDS=$(STOP_1.3_DIR)/final.gds $(TOP_1.4_SETTINGS) \
	    HANDOFF_DIR=$(HANDOFF_1.4_DIR) HANDOFF_WORK=build/handoff_1.4_work \
	    HANDOFF_RUN=$(subst handoff-,handoff-1.4-,$(HANDOFF_RUN))

handoff: handoff-1.4
views: views-1.4
views-1.4: handoff-1.4
	@mkdir -p views/release-1.4
	cp $(addprefix $(HANDOFF_1.4_DIR)/,$(notdir $(VIEWS_1.4))) views/release-1.4/

endif
