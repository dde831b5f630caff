top-route-01: the top routed and streamed
=========================================

The whole top flow runs from synthesis to GDS and picture on the routed
tile's views in about 90 s (``logs/resources.txt``), with no overflow in
global routing and no violation left by the router. The final stage extracts
the routed wires and times both modes at SS and FF.

======================== ========== ========== ========== ==========
Final stage (ps)         func SS    func FF    shift SS   shift FF
======================== ========== ========== ========== ==========
setup WNS                45.3       268.1      581.9      1290.5
setup TNS                0.0        0.0        0.0        0.0
hold WNS                 42.4       11.8       41.2       8.3
agent outputs            66.7       268.1
agent outputs from stops 206.4      357.4
U-turn hops              137.6      486.8
hops in a row            176.6      527.2
======================== ========== ========== ========== ==========

The worst agent outputs start at the clamp enable registers in the strips.
The stop registers sit 4.5 to 10.9 ps after the mean of the agent-port
registers at SS, and 4.2 to 7.2 ps at FF (``final_skew.rpt``)::

    corner stop     clock_pin insertion registers      skew
    slow   ports            -         -     463.7 -9.8..10.6
    slow   u_stop2      282.7     185.5     468.2       4.5
    slow   u_stop6      289.0     185.6     474.6      10.9

All 2,752 ring nets are plain wires (``final_ring_nets.rpt``). Global routing
left 1,047 gcell edges over the capacity that the 25% layer adjustment
reserves, all with free tracks, mostly around the clock root and the APB box.

========================== ========== ===========
Figure                     value      unit
========================== ========== ===========
top cells                  26,503
top cell area              3,023.0    um2
LVT share                  9.4        %
SLVT share                 0.0        %
pclk delay buffers         8
========================== ========== ===========

These figures are those of the last build, with the grid of top-signoff-02
and the pclk lead of top-cts-03.

The GDS merge and the picture were checked by eye only. DRC, LVS and the IR
drop are left to sign-off (top-signoff-01 and top-signoff-02).
