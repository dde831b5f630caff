# TOOLS
SYNTH_TOOL   = gatesyn
PNR_TOOL     = laypnr
SIM_TOOL     = poppy
EQUIV_TOOL   = eqcheck

# COMMAND LINES
SYNTH_RUN    = $(SYNTH_TOOL) tools/synth.tcl
PNR_RUN      = $(PNR_TOOL) -exit

# OPTIONS OF THE LAYOUT TOOL'S OWN
# The tree builder takes a bound on skew, without which it spends skew on
# data paths.
CTS_TOOL_OPTIONS = -max_skew $(CTS_MAX_SKEW)

# EQUIVALENCE OF THE PLACED TILE
# The checker refuses paths through the build link and inputs in its working
# folder, so it runs in the real folder with its inputs one level below. The
# scan outputs come off both sides, and scan_en is held at 0.
EQUIV_STOP_DIR = $(realpath build)/flow_stop/eqcheck
EQUIV_STOP_TARGET = eqcheck-stop

.PHONY: eqcheck-stop
eqcheck-stop: place-stop
	@rm -rf $(EQUIV_STOP_DIR) && mkdir -p $(EQUIV_STOP_DIR)/in
	@echo "reference, placed netlist and job in $(EQUIV_STOP_DIR)"
	@$(SYNTH_TOOL) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(STOP_LIB_FILES)) --remove-port scan_out \
	    --findings $(EQUIV_STOP_DIR)/in/ref.findings -o $(EQUIV_STOP_DIR)/in/ref.v $(STOP_RTL) \
	    > $(EQUIV_STOP_DIR)/ref.log 2>&1
	@cp -r $(STOP_DIR)/synth/stages $(EQUIV_STOP_DIR)/in/stages
	@env $(STOP_ENV) INPUT_DB=$(STOP_PLACED) OUTPUT_NETLIST=$(EQUIV_STOP_DIR)/in/net.v $(PNR_RUN) tools/equiv_netlist.tcl \
	    > $(EQUIV_STOP_DIR)/netlist.log 2>&1
	@libraries=$$(printf "'%s', " $(STOP_LIB_FILES)) && sed "s|@LIBERTY@|$${libraries%, }|" tools/eqcheck_stop.yaml \
	    > $(EQUIV_STOP_DIR)/job.yaml
	cd $(EQUIV_STOP_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -n 12 run.log; exit 1; }
	@tail -n 1 $(EQUIV_STOP_DIR)/run.log
