power-trial-03: clock gates down to four flops (not taken)
==========================================================

power-trial-02 with ``CLOCK_GATE_MIN_BITS`` = 4. Synthesis then gave 428
gates for 2,170 flops and left 262 flops with an enable ungated.

============================== ============== ==============
Figure                         power-trial-02 power-trial-03
============================== ============== ==============
power at TT, workload          10.059 mW      9.995 mW
setup at SS (flow)             +19.9 ps       +12.6 ps
hold at FF (flow)              +10.9 ps       +8.1 ps
============================== ============== ==============

The extra 184 gates saved 0.06 mW, but their enables cost 7 ps of setup and
the wider tree 3 ps of hold at FF, which the top's flat timing reads 4 to 6
ps worse again. The trial was not taken, and the gates stay at eight flops
or more.
