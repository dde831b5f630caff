top-route-04: the top on the final tile
=======================================

The top was built again from synthesis on the views of stop-route-07 (commit
f18600a). It routed with no overflow and no router violation, in 3 minutes.

======================== ========== ========== ========== ==========
Final stage (ps)         func SS    func FF    shift SS   shift FF
======================== ========== ========== ========== ==========
setup WNS                40.8       279.4      466.5      1237.6
setup TNS                0.0        0.0        0.0        0.0
hold WNS                 42.0       12.3       42.0       12.3
agent outputs            58.3       281.7
agent outputs from stops 198.1      356.3
U-turn hops              166.8      497.5
hops in a row            187.7      522.3
======================== ========== ========== ========== ==========

Sign-off's timing alone read +41.1 ps of setup at SS and +11.8 ps of hold at
FF. The stop registers sit 3.2 to 9.2 ps after the mean of the agent-port
registers at SS (``final_skew.rpt``), and all 2,752 ring nets are plain wires.

========================== ========== ===========
Figure                     value      unit
========================== ========== ===========
top cells                  26,802
top cell area              3,010.9    um2
LVT share                  12.4       %
SLVT share                 0.0        %
die                        496.530 x 141.750 um
========================== ========== ===========
