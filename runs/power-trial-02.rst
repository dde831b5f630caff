power-trial-02: smaller tree buffers and repair margins near the goal
=====================================================================

power-trial-01 with two more settings: the tree builder chose from
``BUFx4`` and ``BUFx8`` below its ``BUFx12f`` root, and setup was repaired to
12 ps after the tree and 10 ps at global route instead of 25 and 20 ps. These
are the settings of ``flow/ring_stop/release-1.2.mk`` at commit 6addcf2. The
spare groups' tie cells were still not held.

============================== ============== ==============
Figure                         power-trial-01 power-trial-02
============================== ============== ==============
power at TT, workload          10.669 mW      10.059 mW
clock tree power               2.050 mW       1.653 mW
SLVT logic power               0.774 mW       0.616 mW
setup repair cells             1,677          1,598
hold cells                     1,884          2,160
setup at SS (flow)             +30.2 ps       +19.9 ps
hold at FF (flow)              +10.7 ps       +10.9 ps
router violations              0              0
============================== ============== ==============

The tree took 0.40 mW less with the same 148 to 150 buffers, and the lower
margins left 530 fewer SLVT cells. The smaller leaf buffers raised the skew
between neighbouring chain flops, so hold repair added 276 cells on shift
paths (0.003 mW). At 10.06 mW the trial meets the goal of 10.9 mW and the
aim of 10.3 mW, and it became release 1.2's settings.
