ECO_BENCH_BUILD = $(ECO_DIR)/bench
ECO_REFUSED_BUILD = $(ECO_DIR)/bench_released_rtl
ECO_REFUSED_CASE = tests/cases/eco_settle_short
ECO_REFUSED_RUN ?= credits
ECO_RELEASED_RTL = $(abspath $(wildcard tb/cells/*.v) $(wildcard rtl/*.v))

# The bench's own fragment runs inside the patched copy, so that its relative
# paths reach the patched rtl/ and tb/. Every other path goes in absolute.
eco_bench = $(MAKE) --no-print-directory -C $(ECO_SRC) -f tb/bench.mk SIM_MK=$(abspath $(SIM_MK))

.PHONY: eco-bench eco-regs eco-bench-refused eco-xcheck

# PATCHED BENCH ON THE PATCHED RTL
eco-bench: $(ECO_SRC)/patched
	$(eco_bench) bench TB_BUILD=$(abspath $(ECO_BENCH_BUILD))

eco-regs: $(ECO_SRC)/patched
	$(eco_bench) bench BENCH_RUNS=regs TB_BUILD=$(abspath $(ECO_BENCH_BUILD))

eco-xcheck: $(ECO_SRC)/patched
	$(eco_bench) xcheck TB_BUILD=$(abspath $(ECO_BENCH_BUILD))

# PATCHED BENCH ON THE RELEASED RTL
# The released settling count lets the stops out of reset too early, so the
# run must fail with the case's expected message. The bench is built in a
# folder of its own, since its make rule would not see the change of RTL.
eco-bench-refused: $(ECO_SRC)/patched
	@rm -f $(ECO_REFUSED_BUILD)/$(ECO_REFUSED_RUN).log
	@if $(eco_bench) bench BENCH_RUNS=$(ECO_REFUSED_RUN) BENCH_RTL="$(ECO_RELEASED_RTL)" \
	    TB_BUILD=$(abspath $(ECO_REFUSED_BUILD)); then \
	    echo "$@: the patched bench passed on the released RTL"; exit 1; fi
	@expected="$$(head -n 1 $(ECO_REFUSED_CASE)/expect.txt)"; log=$(ECO_REFUSED_BUILD)/$(ECO_REFUSED_RUN).log; \
	if [ -z "$$expected" ] || [ ! -s $$log ] || ! grep -q "^BENCH FAIL" $$log || ! grep -q -F -- "$$expected" $$log; then \
	    echo "$@: failed, but not as expected"; tail -n 5 $$log; exit 1; fi; \
	echo "released RTL refused: $$(grep -m1 -F -- "$$expected" $$log)"
