# ALWAYS-ON FLOPS THROUGH THE SUPPLY CYCLE
# The supply cycle of power_x_tb again, with every flop, latch and clock gate
# of the top outside the stops watched for unknowns from the fall of
# pwr_ring_req to the end of the run. The list is read from the netlist under
# test at every run.
#
# The check wants the stops as netlist. With the stops as RTL, sts_idle is a
# reg, which keeps the bench's forced unknown for a cycle after its release
# at the end of the stops' reset. The isolation is open by then, so the
# unknown reaches every stop_idle_seen flop, which a stop netlist never shows.
CHECK_FLOPS_DIR = $(CHECKS_DIR)/power_flops

# The case's register sits in apb_regs in a hierarchical netlist, such as
# synthesis writes, and in snoop_ring once the top is flat.
CHECK_FLOPS_CASE_MODULE ?= snoop_ring

# $(call power_flops,NETLIST,NAME) lists the flops of NETLIST, runs the bench
# on it and judges the log.
power_flops = python3 checks/power_flops.py --netlist $(1) --liberty $(CHECK_LIBS) --top snoop_ring \
        --block ring_stop --blocks 8 --scope power_flops_tb.bench.dut --module always_on_flops \
        --out $(CHECK_FLOPS_DIR)/$(2)_flops.sv --list $(CHECK_FLOPS_DIR)/$(2)_flops.txt && \
    $(call netlist_sim,power_flops_tb,$(CHECK_CELLS) $(1) $(check_stop_design) $(CHECK_BENCH_DIR)/ring_model.sv \
        $(CHECK_BENCH_DIR)/power_x_tb.sv checks/power_flops_tb.sv $(CHECK_FLOPS_DIR)/$(2)_flops.sv,$(CHECK_FLOPS_DIR)/$(2).log) && \
    grep -q '^always-on flops checked: [1-9]' $(CHECK_FLOPS_DIR)/$(2).log && \
    grep -q '^BENCH PASS$$' $(CHECK_FLOPS_DIR)/$(2).log && ! grep -q "BENCH FAIL" $(CHECK_FLOPS_DIR)/$(2).log && \
    grep -v '^\s*$$' $(CHECK_FLOPS_DIR)/$(2).log | tail -n 1 | \
        grep -q '^always-on flops: [1-9][0-9]* cycles watched to the end of the run, 0 unknown$$'

.PHONY: check-power-flops
checks: check-power-flops

check-power-flops: $(CHECK_CELLS)
	$(call need,$(CHECK_BENCH_DIR)/power_x_tb.sv $(CHECK_BENCH_DIR)/ring_model.sv)
	@mkdir -p $(CHECK_FLOPS_DIR)
	@start=$$(date +%s); \
	$(call power_flops,$(CHECK_TOP_NETLIST),netlist) || \
	    { tail -n 20 $(CHECK_FLOPS_DIR)/netlist.log; echo "POWER FLOPS FAIL"; exit 1; }; \
	grep '^always-on flops' $(CHECK_FLOPS_DIR)/netlist.log; \
	echo "POWER FLOPS PASS on $(CHECK_TOP_NETLIST) with the stops as $(CHECK_STOP_MODEL) in $$(( $$(date +%s) - start )) s"
	$(call refused,flops_none,$(call power_flops,tests/cases/flops_none/netlist.v,flops_none))
	$(call edited,snapshot_flop_unknown,$(CHECK_TOP_NETLIST),$(CHECK_FLOPS_CASE_MODULE),$(CHECK_STOP_NETLIST))
	$(call refused,snapshot_flop_unknown,$(call power_flops,$(CHECKS_DIR)/cases/snapshot_flop_unknown.v,snapshot_flop_unknown); \
	    status=$$?; cat $(CHECK_FLOPS_DIR)/snapshot_flop_unknown.log; exit $$status)

# The case's unknown must stay away from every output, or it would not show
# what the watch adds to power_x_tb.
	@$(call four_state,power_x_tb,$(CHECKS_DIR)/cases/snapshot_flop_unknown.v,$(CHECK_FLOPS_DIR)/snapshot_flop_unknown_outputs.log) || \
	    { tail -n 20 $(CHECK_FLOPS_DIR)/snapshot_flop_unknown_outputs.log; \
	      echo "snapshot_flop_unknown: power_x_tb fails on it too, so the case shows nothing new"; exit 1; }
	@echo "snapshot_flop_unknown: power_x_tb alone passes, as no output shows the unknown"
