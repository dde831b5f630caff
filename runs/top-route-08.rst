top-route-08: ECO on the routed top for flat timing
===================================================

The own checks after top-signoff-06 found stop 5's agent outputs short at SS
in flat timing, which times the stops as their netlists::

    stop outputs into the top                    -13.3     115.3  u_stop5/g_rail[1].u_rail.u_snoop.agt_snoop_data[67]$_SDFFE_PP0P_/QN -> agt5_snoop_data[171]

On the worst path three hold cells (HB3xp67, HB3xp67, HB4xp67, 268 ps at
SS) follow the clamp. The top's hold passes placed them for agent outputs
that met hold only narrowly, and the top's repairs judged setup there through
the tile's timing view, whose clock-to-output is about 54 ps shorter than the
stop's netlist with its parasitics gives (+40.6 ps at sign-off against
-13.3 ps flat).

A scripted stage on the routed database, ``make eco-top`` (flow/top/eco.tcl,
12c318b), now runs between detailed routing and the final stage. It walks
back from each agent output port through its buffers to the clamp and gives
every hold cell on the way its LVT twin, which has the same outline and pins,
so no wire moves and no cell is placed again. It swapped 1,164 cells on 921
outputs. The final stage then extracts and reports as before.

============================== ============== ==============
Figure                         top-route-07   top-route-08
============================== ============== ==============
flow, setup at SS / hold at FF +41.2 / +10.1  +52.7 / +10.1 ps
flat, stop outputs, setup SS   -13.3 ps       +58.9 ps
flat, stop outputs, hold FF    +51.1 ps       +51.1 ps
flat, whole design, setup SS   -13.3 ps       +29.9 ps
flat, whole design, hold FF    +10.1 ps       +10.1 ps
LVT cells in the top           1,787          2,951
============================== ============== ==============

The flat figures of top-route-08 come from ``make flat-timing`` on its
netlist and parasitics before the sign-off run; top-signoff-07 repeats them
in make checks.
