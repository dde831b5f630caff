# CHANGED REGISTERS OF THE ECO
# The equivalence checker compares the released and the patched synthesis
# register by register, and its report names the registers whose next state
# differs. It must find the two different (exit 1) with nothing undecided.
# The checker refuses paths through the build link, so it runs in the real
# folder with its inputs one level below.
ECO_DIFF_DIR = $(realpath build)/eco/diff
ECO_DIFF_LIBS = $(foreach library,$(TOP_LIB_FILES),--lib $(abspath $(library)))

# $(call changed_registers,RELEASED,PATCHED,FOLDER,LIST) writes the list.
changed_registers = rm -rf $(3) && mkdir -p $(3)/in && cp $(1) $(3)/in/released.v && cp $(2) $(3)/in/patched.v && \
    ( cd $(3) && $(EQUIV_TOOL) in/released.v in/patched.v --top $(TOP_DESIGN) $(ECO_DIFF_LIBS) --paired \
    --clock clk --clock pclk --report report.json --log compare.log --threads $(TOP_THREADS) --wall 900 \
    > run.log 2>&1 ); status=$$?; \
    if [ $$status -ne 1 ]; then tail -n 12 $(3)/run.log; echo "the comparison ended with $$status, not 1"; exit 1; fi; \
    python3 tools/changed_registers.py $(3)/report.json > $(4)

$(ECO_DIR)/changed_registers.txt: $(TOP_NETLIST) $(ECO_NETLIST) tools/changed_registers.py
	@$(call changed_registers,$(TOP_NETLIST),$(ECO_NETLIST),$(ECO_DIFF_DIR),$@)
	@echo "registers whose next state changed: $$(wc -l < $@)"

# The released netlist against itself must be refused, since no register
# changes.
.PHONY: eco-registers-refused
eco-registers-refused: $(TOP_NETLIST)
	@mkdir -p $(ECO_DIR)/cases
	@if ( $(call changed_registers,$(TOP_NETLIST),$(TOP_NETLIST),$(ECO_DIFF_DIR)_same,$(ECO_DIR)/cases/same.txt) ) \
	    > $(ECO_DIR)/cases/same.log 2>&1; then echo "the same netlist gave changed registers"; exit 1; fi
	@grep -F -f tests/cases/eco_same_netlist/expect.txt $(ECO_DIR)/cases/same.log
