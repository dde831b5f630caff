include flow/ring_stop/config.mk

# SYNTHESIS
# Register enables become clock gates, which stop the clock pins of idle
# queues, records and counters. A gate drives at least eight flops, since a
# gate costs about the clock power of one free flop.
CLOCK_GATE_CELL = ICGx1_ASAP7_75t_R
CLOCK_GATE_MIN_BITS = 8

# FLOORPLAN
# Die, pins and pin order come from release 1.0's abstract.
PIN_ABSTRACT = views/ring_stop.lef

# SPARE CELLS
# Fifteen groups of 19 cells and a tie cell, about 1% of the tile's cells.
SPARE_GROUPS = 5 3
SPARE_CELLS = 4 INVx2_ASAP7_75t_R 2 BUFx2_ASAP7_75t_R 3 NAND2x1_ASAP7_75t_R 3 NOR2x1_ASAP7_75t_R \
    2 AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 1 AO22x1_ASAP7_75t_R 2 SDFHx1_ASAP7_75t_R

# CLOCK TREE
# No BUFx12f below the root. Release 1.0's tree took it for 141 of its 165
# buffers, whose input load and internal power the leaves do not need.
CTS_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R

# REPAIR MARGINS
# On top of the constraints' 30 ps setup uncertainty. Release 1.0 repaired to
# 25 and 20 ps and ended 20.7 ps above sign-off's bar; the goal is 10 ps.
CTS_SETUP_MARGIN = 12
GRT_SETUP_MARGIN = 10
