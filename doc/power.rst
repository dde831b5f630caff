Tile power
==========

The eight tiles draw 97.6 of the top's 105.2 mW at the sign-off workload
(eco-signoff-04), so the tile's own power sets the block's. Each tile is
measured by sign-off's power check at TT, 0.7 V, in ``func`` mode on the top
bench's workload run. ``flow/power_breakdown.py`` splits that check's
per-instance table by cause, using the final, synthesized and placed netlists
and the flow logs. ``make power-breakdown`` prints the tables below for
releases 1.0 and 1.2.

Release 1.0 by cause
--------------------

Release 1.0's tile draws 12.15 mW (stop-signoff-08, whose layout is release
1.0's).

================================= ====== ====== ======== ========= =======
Cause                             Cells  mW     Internal Switching Leakage
================================= ====== ====== ======== ========= =======
flops behind a clock gate         2,208  0.186  0.161    0.024     0.001
flops clocked free                3,025  4.484  4.171    0.298     0.016
clock gates                       96     0.173  0.130    0.036     0.006
clock tree                        165    2.256  0.787    1.469     0.000
logic, RVT                        13,132 0.810  0.456    0.353     0.001
logic, LVT                        5,009  0.635  0.214    0.417     0.004
logic, SLVT                       3,013  0.760  0.280    0.449     0.031
logic rebuilt by setup repair     559    0.171  0.078    0.088     0.004
input port buffers                598    0.336  0.089    0.243     0.004
output port buffers               647    1.140  0.262    0.869     0.009
timing-driven placement buffers   1,503  0.794  0.133    0.652     0.009
setup repair at placement         152    0.080  0.014    0.066     0.001
setup repair after the tree       259    0.116  0.023    0.090     0.002
design-rule repair                3      0.000  0.000    0.000     0.000
hold cells on shift paths         1,325  0.130  0.101    0.029     0.000
hold cells on functional paths    881    0.080  0.059    0.021     0.000
**placed cells**                  32,575 12.151 6.959    5.104     0.088
================================= ====== ====== ======== ========= =======

Over all placed cells, RVT holds 65.1% of the cells and 54.4% of the power,
LVT 18.9% and 11.9%, and SLVT 16.0% and 33.7%, with 0.079 of the 0.088 mW of
leakage. Leakage is under 1% of the tile at TT, so the threshold mix matters
through the internal power of fast cells on busy paths rather than through
leakage.

Causes and their settings
-------------------------

- **Flops clocked free.** Synthesis inferred no clock gates in release 1.0,
  so only the 96 table-entry gates of the RTL existed. 2,322 of the 3,025
  free flops hold their value through an enable multiplexer (``u_insert``'s
  queue 808, ``u_records`` 624, ``u_snoop`` 220, ``u_resolve``'s queue 192,
  ``u_launch`` 166). A free flop whose data never moves still draws 1.181 uW,
  a gated one 0.058 uW. The estimate for gating every enabled word that
  changes in under a quarter of the cycles was 2.5 to 2.8 mW, an upper
  figure, at the cost of enables that arrive up to 78 ps earlier at the gate.
- **Clock tree.** ``CTS_BUFFERS`` offered ``BUFx12f``, which the tree builder
  took for 141 of its 165 buffers. ``BUFx8`` at the leaves was estimated at
  0.35 mW less (internal energy 1.80 against 2.79 fJ at 23 fF, and 1.5 fF
  less input load a leaf), at the cost of a higher leaf slew or more leaves.
- **Setup repair margins.** ``CTS_SETUP_MARGIN`` (25 ps) and
  ``GRT_SETUP_MARGIN`` (20 ps) lie on top of the constraints' 30 ps setup
  uncertainty, the top of sign-off's range. The repairs after the tree
  started within 5 ps of their margins, so their 259 buffers and 5,678 Vt
  swaps bought margin only, and the tile ended 20.7 ps above sign-off's bar.
  Their buffers alone were estimated at 0.03 mW. The power of the swaps
  cannot be separated, and cutting the margins costs the same slack.
- **Buffers of timing-driven placement.** 1,503 of the 1,914 ``rebuffer``
  cells come from global placement, not from setup repair (0.79 mW, of which
  0.14 mW internal and leakage would go with them).
- **Port buffers.** ``buffer_ports`` puts ``BUFx3_ASAP7_75t_SL`` on every
  port, and repair upsized the outputs. 0.816 mW of the output buffers'
  switching charges the port loads of the port budgets (25 fF on the ring
  outputs) and stays with any cell. ``BUFx2`` in RVT on the inputs was
  estimated at 0.04 mW.
- **Hold cells.** ``scan.tcl`` stitches neighbours by location without regard
  to their clock leaf, so 1,325 hold cells sit on scan inputs, and they
  toggle in ``func`` mode too because each scan input follows the previous
  flop (0.13 mW). Global route added 534 cells, 247 of them as padding with no
  endpoint failing (0.015 mW).

Release 1.2
-----------

Release 1.2 lays out the same RTL again with every fix above whose saving
was worth its cost. Each was tried on the whole tile, since the tile's flow
takes six minutes to the routed database, and judged with sign-off's power
check alone (ten minutes) before the whole sign-off (power-trial-01 to
power-trial-03).

============================== ======================= ======= ============
Fix                            Setting                 Saving  Setup at SS
============================== ======================= ======= ============
clock gates on 8 flops or more ``CLOCK_GATE_CELL``,    1.48 mW +11 ps
                               ``CLOCK_GATE_MIN_BITS``
no ``BUFx12f`` below the root  ``CTS_BUFFERS``         0.40 mW -12 ps, both
setup margins of 12 and 10 ps  ``CTS_SETUP_MARGIN``,   0.21 mW together
                               ``GRT_SETUP_MARGIN``
============================== ======================= ======= ============

The first fix was measured alone (power-trial-01), and the other two
together (power-trial-02), whose saving is split by cause: the tree's own
power, and the rest. The gates gain setup because the enable multiplexers
leave the data paths.

The gates saved less than the upper estimate, because the queues and
records load on many cycles of the workload, which runs the ring at its
ceiling. Gating down to four flops saved 0.06 mW more for 7 ps of setup and
3 ps of hold, and was not taken (power-trial-03). Scan order by clock leaf,
smaller input buffers and less hold padding were left out: together they were
estimated at under 0.2 mW, and each moves the hold of the scan paths, which is
the tile's closest margin.

================================= ========= ====== ========= ======
Cause                             1.0 cells 1.0 mW 1.2 cells 1.2 mW
================================= ========= ====== ========= ======
flops behind a clock gate         2,208     0.186  4,024     0.930
flops clocked free                3,025     4.484  1,239     2.148
clock gates                       96        0.173  340       0.554
clock tree                        165       2.256  158       1.676
logic                             21,154    2.205  20,211    2.086
logic rebuilt by setup repair     559       0.171  1,145     0.262
port buffers, input               598       0.336  620       0.509
port buffers, output              647       1.140  647       1.047
setup and design-rule repair      1,917     0.990  1,556     0.765
hold cells, shift paths           1,325     0.130  1,538     0.117
hold cells, functional paths      881       0.080  629       0.060
spare cells and their ties        0         --     270       0.000
**placed cells**                  32,575    12.151 32,377    10.153
================================= ========= ====== ========= ======

Release 1.2's tile draws 10.15 mW, 16.4% less than release 1.0's
(power-signoff-02). The 30 spare flops are counted with the free flops,
since they are clocked and sit on the scan chains, and the spare row holds
the 270 others. Putting the spare flops on the chains cost 0.12 mW against
power-signoff-01, whose spare flops had their scan inputs tied low.
