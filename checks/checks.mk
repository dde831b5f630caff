include tools/checks.mk

# INPUTS
# The final files of both levels by default. Any of them can be set on the
# command line, for example the placed top while the routed one is not there.
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
export LIBERTY_CACHE = $(CHECKS_DIR)/liberty
export PYTHONDONTWRITEBYTECODE = 1
CHECK_PLATFORM ?= $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7,/opt/orfs/flow/platforms/asap7)

CHECK_TOP_NETLIST ?= build/flow_top/final.v
CHECK_TOP_DEF ?= build/flow_top/final.def
CHECK_TOP_PLACED_DEF ?= build/flow_top/5_place.def
CHECK_TOP_SPEF ?= build/flow_top/final.spef
CHECK_TOP_CHAINS ?= build/flow_top/reports/scan_chains.txt
CHECK_STOP_NETLIST ?= build/flow_stop/final.v
CHECK_STOP_DEF ?= build/flow_stop/final.def
CHECK_STOP_PLACED_DEF ?= build/flow_stop/5_place.def
CHECK_STOP_SPEF ?= build/flow_stop/final.spef
CHECK_STOP_CHAINS ?= build/flow_stop/reports/scan_chains.txt
CHECK_STOP_FLOORPLAN ?= build/flow_stop/reports/floorplan.rpt
CHECK_STOP_LEF ?= build/flow_stop/views/ring_stop.lef
CHECK_TOP_SETTINGS ?= flow/top/config.mk
CHECK_STOP_SETTINGS ?= flow/ring_stop/config.mk
CHECK_SDC ?= constraints/snoop_ring.sdc
CHECK_BENCH_DIR ?= tb

# The four-state runs take the stops as their netlist, or as RTL with
# CHECK_STOP_MODEL=rtl.
CHECK_STOP_MODEL ?= netlist
CHECK_STOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ring_stop.json"))["files"]))')

# KIT VIEWS
check_libs = $(foreach vt,RVT LVT SLVT, \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CHECK_LIBS = $(call check_libs,SS)
CHECK_LEFS = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# MACROS
# A check reads what the flows wrote and never starts them, so an input that
# is missing fails the check.
define need
	@for file in $(1); do test -s $$file || { echo "$@ FAIL: $$file is missing"; exit 1; }; done
endef

# $(call refused,CASE,COMMAND) runs a check on a bad case. It must fail, and
# its output must hold a line of the case's expect.txt.
define refused
	@mkdir -p $(CHECKS_DIR)/cases
	@if ( $(2) ) > $(CHECKS_DIR)/cases/$(1).log 2>&1; then \
	    echo "$(1): the bad case passed"; tail -n 5 $(CHECKS_DIR)/cases/$(1).log; exit 1; fi
	@grep -q -F -f tests/cases/$(1)/expect.txt $(CHECKS_DIR)/cases/$(1).log || { \
	    echo "$(1): failed, but not as expected"; tail -n 5 $(CHECKS_DIR)/cases/$(1).log; exit 1; }
	@echo "$(1) refused: $$(grep -m1 -F -f tests/cases/$(1)/expect.txt $(CHECKS_DIR)/cases/$(1).log)"
endef

# $(call edited,CASE,NETLIST,MODULE,MORE) writes the case's copy of a netlist.
define edited
	@mkdir -p $(CHECKS_DIR)/cases
	@python3 checks/edit_netlist.py --netlist $(2) --module $(3) --more $(4) --liberty $(CHECK_LIBS) \
	    --edits tests/cases/$(1)/edits.txt --out $(CHECKS_DIR)/cases/$(1).v
endef

.PHONY: FORCE checks check-clamps check-power-cycle check-reset-x check-scan check-targets flat-timing check-case-tools
checks: check-case-tools check-clamps check-power-cycle check-reset-x check-scan check-targets flat-timing

FORCE:

# CASE EDITOR, CELL MODELS AND ESTIMATE
# The editor, the model writer and the parasitic estimate must refuse what
# they cannot do.
check-case-tools:
	@mkdir -p $(CHECKS_DIR)
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_STOP_NETLIST))
	$(call refused,edit_unmatched,python3 checks/edit_netlist.py --netlist $(CHECK_TOP_NETLIST) --module snoop_ring \
	    --more $(CHECK_STOP_NETLIST) --liberty $(CHECK_LIBS) --edits tests/cases/edit_unmatched/edits.txt \
	    --out $(CHECKS_DIR)/cases/edit_unmatched.v)
	$(call refused,model_unknown_cell,python3 checks/cell_models.py --liberty $(CHECK_LIBS) \
	    --netlist tests/cases/model_unknown_cell/netlist.v --out $(CHECKS_DIR)/cases/model_unknown_cell_cells.v)
	$(call refused,estimate_bad_def,env LEF_FILES="$(CHECK_LEFS)" LIB_FILES="$(CHECK_LIBS)" PLATFORM_DIR=$(CHECK_PLATFORM) \
	    INPUT_DEF=tests/cases/estimate_bad_def/design.def OUTPUT_SPEF=$(CHECKS_DIR)/cases/estimate_bad_def.spef $(estimate_run))

# CLAMPS
check-clamps:
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_STOP_NETLIST))
	@mkdir -p $(CHECKS_DIR)/clamps
	@python3 checks/check_clamps.py --netlist $(CHECK_TOP_NETLIST) --stop-netlist $(CHECK_STOP_NETLIST) \
	    --liberty $(CHECK_LIBS) > $(CHECKS_DIR)/clamps/result.txt; status=$$?; cat $(CHECKS_DIR)/clamps/result.txt; exit $$status
	$(call edited,clamp_bypassed,$(CHECK_TOP_NETLIST),snoop_ring,$(CHECK_STOP_NETLIST))
	$(call refused,clamp_bypassed,python3 checks/check_clamps.py --netlist $(CHECKS_DIR)/cases/clamp_bypassed.v \
	    --stop-netlist $(CHECK_STOP_NETLIST) --liberty $(CHECK_LIBS))
	$(call edited,clamp_into_register,$(CHECK_TOP_NETLIST),snoop_ring,$(CHECK_STOP_NETLIST))
	$(call refused,clamp_into_register,python3 checks/check_clamps.py --netlist $(CHECKS_DIR)/cases/clamp_into_register.v \
	    --stop-netlist $(CHECK_STOP_NETLIST) --liberty $(CHECK_LIBS))
	$(call edited,clamp_enable_open,$(CHECK_TOP_NETLIST),snoop_ring,$(CHECK_STOP_NETLIST))
	$(call refused,clamp_enable_open,python3 checks/check_clamps.py --netlist $(CHECKS_DIR)/cases/clamp_enable_open.v \
	    --stop-netlist $(CHECK_STOP_NETLIST) --liberty $(CHECK_LIBS))

# FOUR-STATE RUNS ON THE NETLIST
CHECK_SIM_DIR = $(CHECKS_DIR)/four_state
CHECK_CELLS = $(CHECK_SIM_DIR)/cells.v
check_stop_design = $(if $(filter rtl,$(CHECK_STOP_MODEL)),$(CHECK_STOP_RTL),$(CHECK_STOP_NETLIST))

# $(call four_state,BENCH,TOP NETLIST,LOG) runs one bench and judges its log.
four_state = $(call netlist_sim,$(1),$(CHECK_CELLS) $(2) $(check_stop_design) $(CHECK_BENCH_DIR)/ring_model.sv $(CHECK_BENCH_DIR)/$(1).sv,$(3)) && \
    [ "$$(grep -v '^\s*$$' $(3) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(3)

$(CHECK_CELLS): FORCE
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_STOP_NETLIST))
	@mkdir -p $(@D)
	@python3 checks/cell_models.py --liberty $(CHECK_LIBS) --netlist $(CHECK_TOP_NETLIST) $(CHECK_STOP_NETLIST) \
	    --cells ICGx1_ASAP7_75t_R --out $@

check-power-cycle: $(CHECK_CELLS)
	@$(call four_state,power_x_tb,$(CHECK_TOP_NETLIST),$(CHECK_SIM_DIR)/power_x_tb.log) || \
	    { tail -n 20 $(CHECK_SIM_DIR)/power_x_tb.log; echo "POWER CYCLE FAIL"; exit 1; }
	@tail -n 2 $(CHECK_SIM_DIR)/power_x_tb.log
	@echo "POWER CYCLE PASS on $(CHECK_TOP_NETLIST) with the stops as $(CHECK_STOP_MODEL)"
	$(call edited,clamp_enable_tied,$(CHECK_TOP_NETLIST),snoop_ring,$(CHECK_STOP_NETLIST))
	$(call refused,clamp_enable_tied,$(call four_state,power_x_tb,$(CHECKS_DIR)/cases/clamp_enable_tied.v,$(CHECK_SIM_DIR)/clamp_enable_tied.log); \
	    status=$$?; cat $(CHECK_SIM_DIR)/clamp_enable_tied.log; exit $$status)

check-reset-x: $(CHECK_CELLS)
	@$(call four_state,reset_x_tb,$(CHECK_TOP_NETLIST),$(CHECK_SIM_DIR)/reset_x_tb.log) || \
	    { tail -n 20 $(CHECK_SIM_DIR)/reset_x_tb.log; echo "RESET X FAIL"; exit 1; }
	@tail -n 2 $(CHECK_SIM_DIR)/reset_x_tb.log
	@echo "RESET X PASS on $(CHECK_TOP_NETLIST) with the stops as $(CHECK_STOP_MODEL)"
	$(call edited,reset_lost,$(CHECK_TOP_NETLIST),snoop_ring,$(CHECK_STOP_NETLIST))
	$(call refused,reset_lost,$(call four_state,reset_x_tb,$(CHECKS_DIR)/cases/reset_lost.v,$(CHECK_SIM_DIR)/reset_lost.log); \
	    status=$$?; cat $(CHECK_SIM_DIR)/reset_lost.log; exit $$status)

# SCAN SHIFT
# The bench shifts through every chain, the stop's four alone and all 34
# through the top. It runs in the four-state simulator, or two-state in
# Verilator with CHECK_SCAN_SIMULATOR=verilator, which takes some minutes to
# build the top.
CHECK_SCAN_DIR = $(CHECKS_DIR)/scan
CHECK_SCAN_SIMULATOR ?= four-state

# $(call scan_sim,DIR,NETLISTS) runs the bench in DIR and judges its log.
scan_verilator = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_flush_tb -j $(CHECK_THREADS) -CFLAGS -O1 --Mdir $(1)/obj -o scan_flush \
    $(CHECK_CELLS) $(2) $(1)/scan_flush_tb.sv > $(1)/build.log 2>&1 && \
    $(1)/obj/scan_flush +verilator+rand+reset+2 > $(1)/run.log 2>&1
scan_sim = $(if $(filter verilator,$(CHECK_SCAN_SIMULATOR)),$(scan_verilator), \
    $(call netlist_sim,scan_flush_tb,$(CHECK_CELLS) $(2) $(1)/scan_flush_tb.sv,$(1)/run.log)); \
    grep '^chain\|^SCAN' $(1)/run.log; grep -q '^SCAN PASS$$' $(1)/run.log

check-scan: $(CHECK_CELLS)
	$(call need,$(CHECK_STOP_CHAINS) $(CHECK_TOP_CHAINS))
	@mkdir -p $(CHECK_SCAN_DIR)/stop $(CHECK_SCAN_DIR)/top $(CHECK_SCAN_DIR)/broken
	@python3 checks/scan_flush.py --netlist $(CHECK_STOP_NETLIST) --top ring_stop --report $(CHECK_STOP_CHAINS) \
	    --out $(CHECK_SCAN_DIR)/stop/scan_flush_tb.sv
	@$(call scan_sim,$(CHECK_SCAN_DIR)/stop,$(CHECK_STOP_NETLIST))
	@python3 checks/scan_flush.py --netlist $(CHECK_TOP_NETLIST) $(CHECK_STOP_NETLIST) --top snoop_ring \
	    --block ring_stop --blocks 8 --block-report $(CHECK_STOP_CHAINS) --report $(CHECK_TOP_CHAINS) \
	    --clocks clk pclk --high rst_n presetn --out $(CHECK_SCAN_DIR)/top/scan_flush_tb.sv
	@$(call scan_sim,$(CHECK_SCAN_DIR)/top,$(CHECK_TOP_NETLIST) $(CHECK_STOP_NETLIST))
	@echo "SCAN PASS on $(CHECK_TOP_NETLIST) and $(CHECK_STOP_NETLIST)"
	$(call edited,scan_link_broken,$(CHECK_STOP_NETLIST),ring_stop,)
	@python3 checks/scan_flush.py --netlist $(CHECKS_DIR)/cases/scan_link_broken.v --top ring_stop \
	    --report $(CHECK_STOP_CHAINS) --out $(CHECK_SCAN_DIR)/broken/scan_flush_tb.sv
	$(call refused,scan_link_broken,$(call scan_sim,$(CHECK_SCAN_DIR)/broken,$(CHECKS_DIR)/cases/scan_link_broken.v))

# TARGETS
check_targets = python3 checks/check_targets.py --lef $(CHECK_LEFS) $(CHECK_STOP_LEF) \
    --stop-settings $(CHECK_STOP_SETTINGS) --top-settings $(1) --stop-floorplan $(CHECK_STOP_FLOORPLAN) \
    --stop-def placed=$(CHECK_STOP_PLACED_DEF) routed=$(CHECK_STOP_DEF) \
    --top-def placed=$(CHECK_TOP_PLACED_DEF) routed=$(CHECK_TOP_DEF) \
    --stop-netlist $(CHECK_STOP_NETLIST) --top-netlist $(CHECK_TOP_NETLIST)

check-targets:
	$(call need,$(CHECK_STOP_LEF) $(CHECK_STOP_FLOORPLAN) $(CHECK_STOP_PLACED_DEF) $(CHECK_STOP_DEF) \
	    $(CHECK_TOP_PLACED_DEF) $(CHECK_TOP_DEF) $(CHECK_STOP_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS_DIR)/targets
	@$(call check_targets,$(CHECK_TOP_SETTINGS)) > $(CHECKS_DIR)/targets/result.txt; \
	    status=$$?; cat $(CHECKS_DIR)/targets/result.txt; exit $$status
	$(call refused,targets_top_layer,$(call check_targets,tests/cases/targets_top_layer/config.mk))

# FLAT TIMING
# Four sessions: func and shift, each at SS and at FF. A level without its
# SPEF is timed on parasitics estimated from its placed DEF, and the output
# says so. A top without SPEF has no clock tree either, so its clocks are
# then ideal.
CHECK_FLAT_DIR = $(CHECKS_DIR)/flat
CHECK_FLAT_RUNS = func_SS func_FF shift_SS shift_FF
flat_spef = $(if $(wildcard $(2)),$(2),$(CHECK_FLAT_DIR)/$(1)_estimated.spef)
flat_cut_case = tests/cases/flat_period_cut/clock.sdc

# $(call flat_session,MODE,CORNER,REPORT,EXTRA SDC,LOG) times the flat design once.
flat_session = env LIB_FILES="$(call check_libs,$(2))" TOP_DESIGN=snoop_ring SIGNOFF_MODE=$(1) \
    TOP_NETLIST=$(CHECK_TOP_NETLIST) STOP_NETLIST=$(CHECK_STOP_NETLIST) SDC_FILE=$(CHECK_SDC) \
    TOP_SPEF=$(call flat_spef,top,$(CHECK_TOP_SPEF)) STOP_SPEF=$(call flat_spef,stop,$(CHECK_STOP_SPEF)) \
    CLOCKS=$(if $(wildcard $(CHECK_TOP_SPEF)),propagated,ideal) REPORT=$(3) EXTRA_SDC=$(4) \
    $(flat_timing_run) > $(5) 2>&1; status=$$?; \
    sed -n '/^loaded nets /,/^FLAT /p' $(5); [ $$status = 0 ] || tail -n 3 $(5); exit $$status

$(CHECK_FLAT_DIR)/%_estimated.spef: FORCE
	@mkdir -p $(@D)
	$(call need,$(if $(filter top,$*),$(CHECK_TOP_PLACED_DEF),$(CHECK_STOP_PLACED_DEF)))
	@env LEF_FILES="$(CHECK_LEFS) $(if $(filter top,$*),$(CHECK_STOP_LEF))" LIB_FILES="$(CHECK_LIBS)" \
	    PLATFORM_DIR=$(CHECK_PLATFORM) OUTPUT_SPEF=$@ \
	    INPUT_DEF=$(if $(filter top,$*),$(CHECK_TOP_PLACED_DEF),$(CHECK_STOP_PLACED_DEF)) \
	    $(estimate_run) > $(@D)/$*_estimate.log 2>&1 || { tail -n 20 $(@D)/$*_estimate.log; exit 1; }

flat-timing: $(if $(wildcard $(CHECK_TOP_SPEF)),,$(CHECK_FLAT_DIR)/top_estimated.spef) \
             $(if $(wildcard $(CHECK_STOP_SPEF)),,$(CHECK_FLAT_DIR)/stop_estimated.spef)
	$(call need,$(CHECK_TOP_NETLIST) $(CHECK_STOP_NETLIST))
	@mkdir -p $(CHECK_FLAT_DIR)
	@echo "parasitics: top $(call flat_spef,top,$(CHECK_TOP_SPEF)), stop $(call flat_spef,stop,$(CHECK_STOP_SPEF))"
	@$(if $(wildcard $(CHECK_TOP_SPEF)),,echo "note: the top is timed on parasitics estimated from placement, not extracted, with ideal clocks")
	@$(if $(wildcard $(CHECK_STOP_SPEF)),,echo "note: the stops are timed on parasitics estimated from placement, not extracted")
	@failed=0; for run in $(CHECK_FLAT_RUNS); do \
	    mode=$${run%_*}; corner=$${run#*_}; echo "== $$mode at $$corner"; \
	    ( $(call flat_session,$$mode,$${corner},$(CHECK_FLAT_DIR)/$$run.rpt,,$(CHECK_FLAT_DIR)/$$run.log) ) || failed=1; \
	done; test $$failed = 0
	$(call refused,flat_period_cut,$(call flat_session,func,SS,$(CHECK_FLAT_DIR)/period_cut.rpt,$(flat_cut_case),$(CHECK_FLAT_DIR)/period_cut.log))
include checks/power_flops.mk
