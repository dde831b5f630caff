SIM_MK ?= tools/sim.mk
include $(SIM_MK)

TB_BUILD ?= build/tb
BENCH_RTL ?= $(wildcard tb/cells/*.v) $(wildcard rtl/*.v)
BENCH_FILES := tb/ring_model.sv tb/snoop_ring_tb.sv
BENCH_INCLUDES := tb/snoop_ring_hookup.svh
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 1

# A run named NAME-seedN passes +test=NAME +seed=N.
BENCH_RUNS ?= workload latency conflict credits errors reset_core reset_apb power regs \
              workload-seed2 mixed-seed3

# Four-state benches, on RTL or, with XCHECK_DESIGN set, on a netlist and its cell models.
XCHECK_DESIGN ?= $(BENCH_RTL)
XCHECK_BENCHES ?= power_x_tb reset_x_tb

.PHONY: bench bench-four-state xcheck

# VERILATOR
$(TB_BUILD)/verilator/snoop_ring_tb: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itb --top-module snoop_ring_tb \
	  -j $(BENCH_THREADS) --Mdir $(TB_BUILD)/verilator -o snoop_ring_tb \
	  $(BENCH_RTL) $(BENCH_FILES) > $(TB_BUILD)/verilator_build.log 2>&1

# Verilator's own report after $finish is cut before the last line is read.
bench: $(TB_BUILD)/verilator/snoop_ring_tb
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/-seed/ +seed=/') +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $< $$args > $(TB_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $(TB_BUILD)/$$run.log | tail -n 1); \
	  if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(TB_BUILD)/$$run.log; then \
	    result=FAIL; failed=1; else result=PASS; fi; \
	  printf "%-16s %s %6.2f s  %s\n" $$run $$result $$(echo "$$end - $$start" | bc) \
	    "$$(grep '^FIGURE' $(TB_BUILD)/$$run.log | tr '\n' ' ')"; \
	done; \
	exit $$failed

# FOUR-STATE SIMULATOR
bench-four-state:
	@mkdir -p $(TB_BUILD)/four_state
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/-seed/ +seed=/') +period_ns=$(BENCH_PERIOD_NS)"; \
	  if $(call four_state_sim,snoop_ring_tb,$(BENCH_RTL) $(BENCH_FILES),$$args,$(TB_BUILD)/four_state/$$run.log) && \
	     grep -q "^BENCH PASS$$" $(TB_BUILD)/four_state/$$run.log && \
	     ! grep -q "BENCH FAIL" $(TB_BUILD)/four_state/$$run.log; then \
	    echo "$$run PASS"; else echo "$$run FAIL"; failed=1; fi; \
	done; \
	exit $$failed

xcheck:
	@mkdir -p $(TB_BUILD)/xcheck
	@failed=0; \
	for top in $(XCHECK_BENCHES); do \
	  if $(call four_state_sim,$$top,$(XCHECK_DESIGN) tb/ring_model.sv tb/$$top.sv,,$(TB_BUILD)/xcheck/$$top.log) && \
	     grep -q "^BENCH PASS$$" $(TB_BUILD)/xcheck/$$top.log && \
	     ! grep -q "BENCH FAIL" $(TB_BUILD)/xcheck/$$top.log; then \
	    echo "$$top PASS"; else echo "$$top FAIL"; failed=1; fi; \
	done; \
	exit $$failed

# TILE BENCH
# ring_stop_tb on one ring_stop; the sign-off list of the tile runs.
STOP_BENCH_BUILD ?= build/bench_stop
STOP_BENCH_RTL := $(wildcard tb/cells/*.v) rtl/clock_gate.v rtl/secded_enc.v rtl/secded_dec.v rtl/stop_queue.v \
            rtl/stop_insert.v rtl/stop_snoop.v rtl/stop_table.v rtl/stop_records.v rtl/stop_launch.v \
            rtl/stop_merge.v rtl/stop_resolve.v rtl/stop_rail.v rtl/ring_stop.v
STOP_BENCH_FILES := tb/ring_model.sv tb/stop_neighbours.sv tb/ring_stop_tb.sv
STOP_BENCH_RUNS ?= latency random random-seed2 outcome_parity saturate disabled reserve_release presp_reserve records \
             outcome_queue late_answer table_max errors reserve_legal

.PHONY: bench-stop

$(STOP_BENCH_BUILD)/verilator/ring_stop_tb: $(STOP_BENCH_RTL) $(STOP_BENCH_FILES)
	mkdir -p $(STOP_BENCH_BUILD)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -Itb --top-module ring_stop_tb \
	  -j $(BENCH_THREADS) --Mdir $(STOP_BENCH_BUILD)/verilator -o ring_stop_tb \
	  $(STOP_BENCH_RTL) $(STOP_BENCH_FILES) > $(STOP_BENCH_BUILD)/verilator_build.log 2>&1

bench-stop: $(STOP_BENCH_BUILD)/verilator/ring_stop_tb
	@failed=0; \
	for run in $(STOP_BENCH_RUNS); do \
	  args="+test=$$(echo $$run | sed 's/-seed/ +seed=/') +period_ns=$(BENCH_PERIOD_NS)"; \
	  start=$$(date +%s.%N); \
	  $< $$args > $(STOP_BENCH_BUILD)/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  result=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' $(STOP_BENCH_BUILD)/$$run.log | tail -n 1); \
	  if [ "$$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(STOP_BENCH_BUILD)/$$run.log; then \
	    result=FAIL; failed=1; else result=PASS; fi; \
	  printf "%-16s %s %6.2f s\n" $$run $$result $$(echo "$$end - $$start" | bc); \
	done; \
	exit $$failed
