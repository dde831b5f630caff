# MUTANT SURVIVOR 109
# The launch queue's error flag resets to 1 in the mutant. The launch queue
# and the response merge are compared as one pair, with every other input of
# the rail free, since the queue alone shows the flag on its payload while it
# is empty. The mutant is synthesized, and its netlist is proved equal from
# reset both to the mutant and to the released RTL.
# The checker refuses paths through the build link, so it runs in the real
# folder with its inputs one level below.
SURVIVOR_DIR = $(realpath build)/survivor
SURVIVOR_RTL = rtl/secded_enc.v rtl/secded_dec.v rtl/stop_merge.v checks/launch_pair.v
SURVIVOR_LIBS = $(foreach library,$(STOP_LIB_FILES),--lib $(abspath $(library)))
SURVIVOR_109_EDIT = s/item_error\[k\] <= 1'b0;/item_error[k] <= 1'b1;/
SURVIVOR_109_BAD_EDIT = s/item_error\[k\] <= push_error;/item_error[k] <= 1'b0;/

# $(call survivor_prepare,FOLDER,EDIT) writes the mutant, both references,
# the mutant's netlist and the two jobs.
define survivor_prepare
	@rm -rf $(1) && mkdir -p $(1)/in
	@sed "$(2)" rtl/stop_launch.v > $(1)/in/stop_launch.v
	@diff rtl/stop_launch.v $(1)/in/stop_launch.v | tee $(1)/mutation.diff | grep '^[<>]' || true
	@test "$$(grep -c '^>' $(1)/mutation.diff)" = 1 || { echo "the edit does not change exactly one line"; exit 1; }
	@$(SYNTH_TOOL) ref --top launch_pair -o $(1)/in/golden.v $(SURVIVOR_RTL) rtl/stop_launch.v > $(1)/ref.log 2>&1
	@$(SYNTH_TOOL) ref --top launch_pair -o $(1)/in/mutant_ref.v $(SURVIVOR_RTL) $(1)/in/stop_launch.v >> $(1)/ref.log 2>&1
	@$(SYNTH_TOOL) --top launch_pair $(SURVIVOR_LIBS) --threads 2 --registers keep --same-polarity \
	    --stages $(1)/in/stages -o $(1)/in/mutant.v $(SURVIVOR_RTL) $(1)/in/stop_launch.v > $(1)/synth.log 2>&1
	@libraries=$$(printf "'%s', " $(abspath $(STOP_LIB_FILES))) && for golden in golden mutant_ref; do \
	    sed "s|@LIBERTY@|$${libraries%, }|; s|@GOLDEN@|$$golden|g" tools/survivor.yaml > $(1)/$$golden.yaml; done
endef

# $(call survivor_check,FOLDER,GOLDEN) runs one job and leaves its exit code
# in FOLDER/GOLDEN.status.
define survivor_check
	@cd $(1) && { /usr/bin/time -f "%e s" -o $(2).time $(EQUIV_TOOL) --config $(2).yaml > $(2).log 2>&1; \
	    echo $$? > $(2).status; }
endef

.PHONY: survivor-109 survivor-109-refused
survivor-109:
	$(call survivor_prepare,$(SURVIVOR_DIR)/109,$(SURVIVOR_109_EDIT))
	$(call survivor_check,$(SURVIVOR_DIR)/109,mutant_ref)
	@test "$$(cat $(SURVIVOR_DIR)/109/mutant_ref.status)" = 0 || \
	    { tail -n 8 $(SURVIVOR_DIR)/109/mutant_ref.log; echo "the mutant's netlist is not proved equal to the mutant"; exit 1; }
	$(call survivor_check,$(SURVIVOR_DIR)/109,golden)
	@echo "mutant against its netlist: exit 0 in $$(tail -n 1 $(SURVIVOR_DIR)/109/mutant_ref.time)"
	@echo "released RTL against the mutant's netlist: exit $$(cat $(SURVIVOR_DIR)/109/golden.status) in $$(tail -n 1 $(SURVIVOR_DIR)/109/golden.time)"
	@tail -n 1 $(SURVIVOR_DIR)/109/golden.log
	@test "$$(cat $(SURVIVOR_DIR)/109/golden.status)" = 0

# The flag loses the error of a captured snoop, which the merge sends on. The
# same check must find the difference (exit 1), not pass and not end undecided.
survivor-109-refused:
	$(call survivor_prepare,$(SURVIVOR_DIR)/109_refused,$(SURVIVOR_109_BAD_EDIT))
	$(call survivor_check,$(SURVIVOR_DIR)/109_refused,mutant_ref)
	@test "$$(cat $(SURVIVOR_DIR)/109_refused/mutant_ref.status)" = 0 || \
	    { tail -n 8 $(SURVIVOR_DIR)/109_refused/mutant_ref.log; echo "the bad mutant's netlist is not proved equal to it"; exit 1; }
	$(call survivor_check,$(SURVIVOR_DIR)/109_refused,golden)
	@echo "released RTL against the bad mutant's netlist: exit $$(cat $(SURVIVOR_DIR)/109_refused/golden.status) in $$(tail -n 1 $(SURVIVOR_DIR)/109_refused/golden.time)"
	@grep -m 1 'Found difference for PO' $(SURVIVOR_DIR)/109_refused/golden.log || true
	@tail -n 1 $(SURVIVOR_DIR)/109_refused/golden.log
	@test "$$(cat $(SURVIVOR_DIR)/109_refused/golden.status)" = 1
CI_TARGETS += survivor-109 survivor-109-refused
