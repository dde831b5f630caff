top-route-01: the top routed and streamed
=========================================

The whole top flow runs from synthesis to GDS and picture on the routed
tile's views in about 80 s (``logs/resources.txt``), with no overflow in
global routing and no violation left by the router. The final stage extracts
the routed wires and times both modes at SS and FF.

======================== ========== ========== ========== ==========
Final stage (ps)         func SS    func FF    shift SS   shift FF
======================== ========== ========== ========== ==========
setup WNS                54.6       297.2      545.4      1273.6
setup TNS                0.0        0.0        0.0        0.0
hold WNS                 41.0       10.5       41.0       10.5
agent outputs            100.2      297.2
agent outputs from stops 206.0      357.3
U-turn hops              146.9      490.9
hops in a row            177.3      523.3
======================== ========== ========== ========== ==========

The worst agent outputs start at the clamp enable registers in the strips.
The stop registers sit 7.4 to 14.8 ps after the mean of the agent-port
registers at SS, and 0.6 to 10.1 ps at FF (``final_skew.rpt``)::

    corner stop     clock_pin insertion registers      skew
    slow   ports            -         -     456.2 -16.8..11.1
    slow   u_stop5      278.3     185.3     463.6       7.4
    slow   u_stop7      285.7     185.3     471.0      14.8

All 2,752 ring nets are plain wires (``final_ring_nets.rpt``). Global routing
left 1,084 gcell edges over the capacity that the 25% layer adjustment
reserves, all with free tracks, mostly around the clock root and the APB box.

========================== ========== ===========
Figure                     value      unit
========================== ========== ===========
top cells                  26,361
top cell area              2,974.9    um2
LVT share                  5.9        %
SLVT share                 0.0        %
pclk delay buffers         8
========================== ========== ===========

The GDS merge and the picture were checked by eye only. DRC, LVS and the IR
drop are left to sign-off (top-signoff-01 and top-signoff-02).
