top-place-08: the stop's first placed tile
==========================================

An abstract and a slow-corner timing view were written from the stop's first
placed tile (110.322 x 55.08 um, estimated wires, ideal clocks), and the
same top flow ran on them. The die grew to 465.9 x 133.9 um. Setup missed in func
at SS on 927 endpoints. Of these, 920 are agent outputs, all through the
clamp enable::

    u_power_seq/isolate$_SDFF_PP1_/QN          55.5
    ... 13 buffers and inverters ...          449.6
    u_port_clamp1/_0464_/Y (NOR2x1)           577.3
    agt1_snoop_data[39] (out)                 602.6   required 520.0   slack -82.6

The other seven are the scan ports of stop 4, 450 um from the west edge
(down to -52.9 ps), and the sequencer's idle and port-occupancy flags
(-21.1 and -8.6 ps), which gather one bit from every stop across the die in
one cycle.

The enable is one register in the sequencer that reaches 2,330 clamp gates
over 466 um, within the agent output budget of 520 ps. Repair could not buffer
it faster. A copy of the clamp enable register in each strip segment, loaded
from the sequencer a cycle ahead, would leave each copy about 300 gates within
50 um, and a register on each stop's idle and occupancy flags would shorten
the other two. These are RTL changes and are left open.

========================= ============== ==============
Figure                    Planning       First tile
========================= ============== ==============
die (um)                  404.9 x 120.2  465.9 x 133.9
WNS (ps)                  66.6           -82.6
TNS (ps)                  0.0            -43450.5
hold (ps)                 -66.6          27.2
agent outputs, enable     89.4           -82.6
agent outputs, stop data  189.7          130.6
U-turn hop (ps)           529.6          125.1
hop in a row (ps)         558.2          189.6
========================= ============== ==============

The U-turn wires load a stop output with 26 fF at most and add 48 ps, against
the 25 fF that the stop's constraints allow for a ring output. The tile's
views come from a placement without a clock tree, so these hop slacks are
only indicative.
