# TOP LEVEL SYNTHESIS
# The top keeps its modules, so that the floorplan finds strip and spine logic
# by instance. Unlike the tile it needs the asynchronous-clear flop for its
# two reset synchronizers, so it runs from flags rather than tools/synth.tcl.
SYNTH_TOP_RUN = $(SYNTH_TOOL) --top $(TOP_DESIGN) --threads $(TOP_THREADS) \
	$(addprefix --lib ,$(TOP_LIB_FILES)) \
	$(foreach cell,$(TOP_DONT_USE),--dont-use '$(cell)') \
	--registers keep --same-polarity --hierarchical \
	--sdc $(TOP_SDC) --sdc-dir /opt/signoff \
	--stages $(TOP_BUILD)/synth/stages --removed $(TOP_BUILD)/synth/removed.txt \
	--stat $(TOP_BUILD)/synth/cells.rpt \
	-o $(TOP_BUILD)/synth/$(TOP_DESIGN).v $(TOP_RTL)
