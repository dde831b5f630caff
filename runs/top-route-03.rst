top-route-03: the top with a local data clear
=============================================

With the agent-port data registers cleared from a register in each port
(commit c9ed913), the top routed clean and met timing with margin. The flow
ran from synthesis to GDS in 2 minutes 47 s.

======================== ========== ========== ========== ==========
Final stage (ps)         func SS    func FF    shift SS   shift FF
======================== ========== ========== ========== ==========
setup WNS                34.8       286.4      362.5      1190.5
setup TNS                0.0        0.0        0.0        0.0
hold WNS                 42.8       10.9       42.8       10.9
agent outputs            87.1       286.4
agent outputs from stops 199.7      351.6
U-turn hops              142.1      483.3
hops in a row            174.4      515.5
======================== ========== ========== ========== ==========

Sign-off's timing alone read +48.4 ps of setup at SS and +11.1 ps of hold at
FF, against +4.5 ps and +8.7 ps on top-route-02. The worst setup paths are now
agent inputs of stop 7.

The stop registers sit 0.2 to 17.8 ps after the mean of the agent-port
registers at SS (``final_skew.rpt``), and all 2,752 ring nets are plain wires.

========================== ========== ===========
Figure                     value      unit
========================== ========== ===========
top cells                  27,192
top cell area              3,038.2    um2
LVT share                  6.0        %
SLVT share                 0.0        %
die                        496.530 x 141.750 um
========================== ========== ===========
