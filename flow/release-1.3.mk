# RELEASE 1.3: CONFIGURATION TRANSFERS AND THE OUTSTANDING COUNT
# Release 1.1's patches and then those of eco/release-1.3 go on a copy of
# rtl/ and tb/. The tile is laid out again from the patched RTL with release
# 1.2's settings, as a drop-in with release 1.0's abstract, and the top is
# laid out again from the patched RTL with the new tile's views.
R13_DIR = build/release-1.3
R13_SRC = $(R13_DIR)/src
R13_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/release-1.3/*.patch))
R13_STOP_RTL = $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(STOP_RTL))
R13_TOP_RTL = $(patsubst rtl/%,$(R13_SRC)/rtl/%,$(TOP_RTL))
STOP_1.3_DIR = build/flow_stop_1.3
STOP_1.3_VIEWS = $(STOP_1.3_DIR)/views
TOP_1.3_DIR = build/flow_top_1.3
STOP_1.3 = $(MAKE) --no-print-directory STOP_CONFIG=flow/ring_stop/release-1.2.mk STOP_DIR=$(STOP_1.3_DIR) \
    STOP_RTL="$(R13_STOP_RTL)"
TOP_1.3 = $(MAKE) --no-print-directory TOP_BUILD=$(TOP_1.3_DIR) TOP_RTL="$(R13_TOP_RTL)" \
    STOP_VIEWS=$(STOP_1.3_VIEWS) STOP_GDS=$(STOP_1.3_DIR)/final.gds TOP_SIGNOFF=signoff/snoop_ring_1.3.toml

ifndef ECO_HANDOFF_INSIDE

# PATCHED COPY
.PHONY: src-1.3
src-1.3: $(R13_SRC)/patched

$(R13_DIR)/src.stamp: $(wildcard rtl/*.v) $(wildcard tb/*.sv tb/*.svh tb/*.mk tb/cells/*.v) $(R13_PATCHES) FORCE
	$(call stamp,$(R13_PATCHES))

$(R13_SRC)/patched: $(R13_DIR)/src.stamp
	rm -rf $(R13_SRC) && mkdir -p $(R13_SRC)
	cp -r rtl tb $(R13_SRC)/
	for patch in $(R13_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(R13_SRC) < $$patch || exit 1; done
	@touch $@

# TILE
.PHONY: synth-stop-1.3 place-stop-1.3 cts-stop-1.3 grt-stop-1.3 route-stop-1.3 gds-stop-1.3 views-stop-1.3
synth-stop-1.3 place-stop-1.3 cts-stop-1.3 grt-stop-1.3 route-stop-1.3 gds-stop-1.3 views-stop-1.3: $(R13_SRC)/patched
	$(STOP_1.3) $(@:-1.3=)

# TOP
# The tile's abstract must come out as release 1.0's, since the top keeps its
# floorplan and pins.
.PHONY: synth-top-1.3 place-top-1.3 cts-top-1.3 grt-top-1.3 route-top-1.3 gds-top-1.3 early-top-1.3
synth-top-1.3 place-top-1.3 cts-top-1.3 grt-top-1.3 route-top-1.3 gds-top-1.3 early-top-1.3: $(R13_SRC)/patched $(STOP_VIEW_LEF)
	$(STOP_1.3) gds-stop views-stop
	cmp $(STOP_1.3_VIEWS)/ring_stop.lef $(STOP_VIEW_LEF)
	$(TOP_1.3) $(@:-1.3=)

# BENCHES ON THE PATCHED COPY
# Each bench's own fragment runs inside the copy, so that its relative paths
# reach the patched rtl/ and tb/.
R13_BENCH = $(MAKE) --no-print-directory -C $(R13_SRC) -f tb/bench.mk SIM_MK=$(abspath $(SIM_MK))
R13_RING = $(MAKE) --no-print-directory -C $(R13_SRC) -f tb/stop_ring.mk
R13_NEW_RUNS = presetn_keep sustained_late sustained_late-seed13 sustained_late-seed35
R13_RING_RUNS = start_order start_order-seed6 start_order-seed8 late_credit late_credit-seed8
R13_RELEASED_TOP_RTL = $(abspath $(wildcard tb/cells/*.v) $(sort $(wildcard $(ECO_SRC)/rtl/*.v)))
R13_RELEASED_STOP_RTL = $(abspath $(wildcard tb/cells/*.v) $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(STOP_RTL)))

.PHONY: bench-1.3 bench-stop-1.3 stop-ring-1.3 bench-1.3-refused stop-ring-1.3-refused
bench-1.3: $(R13_SRC)/patched
	$(R13_BENCH) bench BENCH_RUNS="$(BENCH_RUNS) $(R13_NEW_RUNS)" TB_BUILD=$(abspath $(R13_DIR))/bench

bench-stop-1.3: $(R13_SRC)/patched
	$(R13_BENCH) bench-stop STOP_BENCH_BUILD=$(abspath $(R13_DIR))/bench_stop

stop-ring-1.3: $(R13_SRC)/patched
	$(R13_RING) stop-ring STOP_RING_RUNS="$(R13_RING_RUNS)" STOP_RING_BUILD=$(abspath $(R13_DIR))/stop_ring

# THE NEW RUNS ON RELEASE 1.2'S RTL
# Release 1.2's RTL is release 1.1's patched copy. Every new run must fail on
# it, each with the message that its case names, and each bench is built in a
# folder of its own, since its make rule would not see the change of RTL.
# $(call refused_runs,FOLDER,RUNS,EXPECTED) judges the logs in FOLDER against
# the message that the file EXPECTED gives each run.
define refused_runs
	@failed=0; for run in $(2); do \
	    log=$(abspath $(1))/$$run.log; \
	    expected="$$(awk -v run=$$run '$$1 == run { $$1 = ""; print substr($$0, 2); exit }' $(3))"; \
	    if [ -z "$$expected" ]; then echo "$$run: no expected message"; failed=1; \
	    elif ! grep -q "^BENCH FAIL" $$log || ! grep -q -F -- "$$expected" $$log; then \
	        echo "$$run: not refused as expected"; tail -n 3 $$log; failed=1; \
	    else echo "$$run refused: $$(grep -m1 -F -- "$$expected" $$log)"; fi; done; \
	exit $$failed
endef

bench-1.3-refused: $(R13_SRC)/patched $(ECO_SRC)/patched
	@mkdir -p $(R13_DIR)/refused
	-$(R13_BENCH) bench BENCH_RUNS="$(R13_NEW_RUNS)" BENCH_RTL="$(R13_RELEASED_TOP_RTL)" \
	    TB_BUILD=$(abspath $(R13_DIR))/bench_released_rtl > $(R13_DIR)/refused/bench.txt 2>&1
	$(call refused_runs,$(R13_DIR)/bench_released_rtl,$(R13_NEW_RUNS),tests/cases/release_1.2_runs/expect.txt)

stop-ring-1.3-refused: $(R13_SRC)/patched $(ECO_SRC)/patched
	@mkdir -p $(R13_DIR)/refused
	-$(R13_RING) stop-ring STOP_RING_RUNS="$(R13_RING_RUNS)" STOP_RING_RTL="$(R13_RELEASED_STOP_RTL)" \
	    STOP_RING_BUILD=$(abspath $(R13_DIR))/stop_ring_released_rtl > $(R13_DIR)/refused/stop_ring.txt 2>&1
	$(call refused_runs,$(R13_DIR)/stop_ring_released_rtl,$(R13_RING_RUNS),tests/cases/release_1.2_runs/expect.txt)

# Release 1.4 keeps the tile, so its ring runs and both refusals stay in CI.
# The top's bench runs there on release 1.4's copy (bench-1.4).
CI_TARGETS += stop-ring-1.3 bench-1.3-refused stop-ring-1.3-refused

# EARLY SIGN-OFF
# Constraints and taps of the placed tile, and the top's synthesized netlist,
# against release 1.3's configurations.
.PHONY: early-stop-1.3
CI_TARGETS += early-stop-1.3
early-stop-1.3: $(R13_SRC)/patched
	$(STOP_1.3) place-stop
	signoff run signoff/ring_stop_1.3.toml -j $(THREADS) --early $(STOP_1.3_DIR)/5_place.def --out $(STOP_1.3_DIR)/early

# EQUIVALENCE OF THE PLACED TILE
.PHONY: eqcheck-stop-1.3
CI_TARGETS += eqcheck-stop-1.3
eqcheck-stop-1.3: $(R13_SRC)/patched
	$(STOP_1.3) eqcheck-stop EQUIV_STOP_DIR=$(realpath build)/flow_stop_1.3/eqcheck

# PICTURES
.PHONY: picture-stop-1.3 picture-top-1.3
picture-stop-1.3: runs/ring_stop_1.3.png

runs/ring_stop_1.3.png: $(STOP_1.3_DIR)/final.def flow/picture.tcl
	env LEF_FILES="$(STOP_LEF_FILES)" DEF_FILE=$(STOP_1.3_DIR)/final.def IMAGE_WIDTH=800 \
	    OUTPUT_IMAGE=$(STOP_1.3_DIR)/ring_stop.png QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl \
	    > $(STOP_1.3_DIR)/logs/12_picture.log 2>&1 || { tail -n 20 $(STOP_1.3_DIR)/logs/12_picture.log; exit 1; }
	convert $(STOP_1.3_DIR)/ring_stop.png -colors 64 PNG8:$@
	@ls -l $@

picture-top-1.3: gds-top-1.3
	$(TOP_1.3) picture-top
	convert $(TOP_1.3_DIR)/snoop_ring.png -colors 64 PNG8:runs/snoop_ring_1.3.png
	@ls -l runs/snoop_ring_1.3.png

# SIGN-OFF
# The tile's run comes first, since the top's power and levels checks read it.
.PHONY: signoff-stop-1.3 signoff-top-1.3
signoff-stop-1.3: $(R13_SRC)/patched
	$(STOP_1.3) gds-stop views-stop
	signoff run signoff/ring_stop_1.3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_stop_1.3

signoff-top-1.3: gds-top-1.3
	signoff run signoff/snoop_ring_1.3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff_top_1.3

# OWN CHECKS
# Clamps, the supply cycle with its watch of the always-on flops, reset runs,
# scan shift and flat timing on release 1.3's tile under a top.
# $(call checks_on_1.3_tile,FOLDER,BENCH,TOP) runs them with the bench of
# BENCH and the top laid out in TOP.
define checks_on_1.3_tile
	$(MAKE) --no-print-directory checks CHECKS_DIR=$(1) CHECK_BENCH_DIR=$(2) \
	    CHECK_TOP_NETLIST=$(3)/final.v CHECK_TOP_DEF=$(3)/final.def \
	    CHECK_TOP_PLACED_DEF=$(3)/5_place.def CHECK_TOP_SPEF=$(3)/final.spef \
	    CHECK_TOP_CHAINS=$(3)/reports/scan_chains.txt \
	    CHECK_STOP_NETLIST=$(STOP_1.3_DIR)/final.v CHECK_STOP_DEF=$(STOP_1.3_DIR)/final.def \
	    CHECK_STOP_PLACED_DEF=$(STOP_1.3_DIR)/5_place.def CHECK_STOP_SPEF=$(STOP_1.3_DIR)/final.spef \
	    CHECK_STOP_CHAINS=$(STOP_1.3_DIR)/reports/scan_chains.txt \
	    CHECK_STOP_FLOORPLAN=$(STOP_1.3_DIR)/reports/floorplan.rpt \
	    CHECK_STOP_LEF=$(STOP_1.3_VIEWS)/ring_stop.lef CHECK_STOP_SETTINGS=flow/ring_stop/release-1.2.mk \
	    CHECK_STOP_RTL="$(R13_STOP_RTL)"
endef

.PHONY: checks-1.3
checks-1.3: gds-top-1.3
	$(TOP_1.3) route-top
	$(call checks_on_1.3_tile,build/checks_1.3,$(R13_SRC)/tb,$(TOP_1.3_DIR))

# FLOW AGAINST SIGN-OFF
.PHONY: correlate-1.3
correlate-1.3:
	@mkdir -p build/correlation
	python3 flow/correlate.py --report $(STOP_1.3_DIR)/reports/final_timing.rpt --netlist $(STOP_1.3_DIR)/final.v \
	    --design $(DESIGN_NAME) --sdc $(STOP_SDC) --parasitics build/signoff_stop_1.3/parasitics \
	    --slow-libs $(STOP_LIB_FILES) --fast-libs $(STOP_FAST_LIB_FILES) | tee build/correlation/ring_stop_1.3.txt
	python3 flow/correlate.py --report $(TOP_1.3_DIR)/reports/final_timing.rpt --netlist $(TOP_1.3_DIR)/final.v \
	    --design snoop_ring --sdc $(TOP_SDC) --parasitics build/signoff_top_1.3/parasitics \
	    --slow-libs $(call kit_libs,SS) $(STOP_1.3_VIEWS)/ring_stop_SS.lib \
	    --fast-libs $(call kit_libs,FF) $(STOP_1.3_VIEWS)/ring_stop_FF.lib | tee build/correlation/snoop_ring_1.3.txt

# HAND-OFF
# The release's hand-off rules on the new tile's and the new top's build
# folders.
HANDOFF_1.3_DIR = build/handoff_1.3
VIEWS_1.3 = $(addprefix views/release-1.3/,$(HANDOFF_STOP_LIBS) $(HANDOFF_STOP_SDCS) $(HANDOFF_TOP_SDCS) \
    $(TOP_DESIGN).upf MANIFEST.txt)
.PHONY: handoff-1.3 views-1.3
handoff-1.3: gds-top-1.3
	$(STOP_1.3) --no-print-directory handoff ECO_HANDOFF_INSIDE=1 TOP_BUILD=$(TOP_1.3_DIR) \
	    TOP_RTL="$(R13_TOP_RTL)" STOP_VIEWS=$(STOP_1.3_VIEWS) STOP_GDS=$(STOP_1.3_DIR)/final.gds \
	    HANDOFF_DIR=$(HANDOFF_1.3_DIR) HANDOFF_WORK=build/handoff_1.3_work \
	    HANDOFF_RUN=$(subst handoff-,handoff-1.3-,$(HANDOFF_RUN))

handoff: handoff-1.3
views: views-1.3
views-1.3: handoff-1.3
	@mkdir -p views/release-1.3
	cp $(addprefix $(HANDOFF_1.3_DIR)/,$(notdir $(VIEWS_1.3))) views/release-1.3/

endif
