top-signoff-01: partial sign-off and a DRC pass
================================================

Between layouts the timing and layout checks ran, then crossings and the
constraint checks, and then DRC alone, each with its own ``--out`` (the
database before the change below)::

    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  crossings    7 of 7 items passed
    FAIL  drc          3 of 4 items passed, 2929 s
          fail rule/V6.S.1-2-3: 21352 of 'Min. spacing between V6 : 45nm' at (243.11, 73.17) ...

The first crossings run had listed a pclk register driving ``scan_out[33]``
against clk. Chain 33 holds the pclk flops, so both of its scan ports are now
timed against pclk, and the crossings entries name the two handshakes, their
qualified buses, the regulator's answer and the resets.

The V6 markers lie in the spine and the strips, in the via stacks from the
M2 rails to the M7 straps, whose V6 arrays the grid generator builds at
34 nm. The stop pins were already joined with a 0.078 um cut pitch, and the
stacks now get the same one. All other markers were in rules that stock
blocks break too.

========================== ============ =================
Figure                     partial run  whole run (02)
========================== ============ =================
setup at SS, func (ps)     52.6         60.0
hold at FF (ps)            11.3         10.4
clock skew (ps)            30.2         36.5
port skew (ps)             15.2         21.2
V6.S markers (140 windows) 21,352       0
========================== ============ =================

The DRC pass took 49 minutes for 140 of the die's 700 windows, with two jobs
beside the tile's own sign-off.
