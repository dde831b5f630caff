top-signoff-02: the first whole sign-off of the top
====================================================

The first whole run (``-j 4``, 53 minutes, beside one other engineer's runs)
passed 26 checks, DRC, LVS, timing, clocks, crossings, equivalence, gate
simulation, coverage and mutants among them, and failed four::

    FAIL  structure    4 of 6 items passed
          fail constant_output: 6 constant outputs not listed ...: apb_prdata[23], ...
          fail unread_input: 10 unread inputs not listed ...: apb_pwdata[22], ...
    FAIL  ir           1 of 3 items passed
          fail drop/VDD_RING: 3.1149 % (at most 2), 21.8 mV at u_stop4 (423.738, 34.29)
          fail drop/VSS: 2.233 % (at most 2), 15.6 mV at u_stop6 (186.138, 34.29)
    FAIL  levels       0 of 1 items passed
          fail ring_stop: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for snoop_ring

An attempt before it was stopped after 13 minutes, because the stops drew no
current in the drop analysis: their timing views carry no power, and VDD_RING
read no drop at all. The configuration now gives each stop the 11.9 mW that
the tile's own sign-off measured in the same workload.

Structure. The register map has no register bit at 22 or above, so six bits
of ``apb_prdata`` are always 0 (RING_ID has 0 there too) and ten bits of
``apb_pwdata`` are never read. Both lists are now allowed, with that reason.

IR drop. Each stop's current enters the top's grid at its M6 pins, and the
nearest VDD_RING bump is 35 to 50 um away, through M9 and M8 straps at
0.4 ohm a square. M9 is now 2.3 um wide (1.6 before) and M8 over the stops
2.0 um at a 6 um pitch (1.6 at 8), and each strap under a pad is fed at five
points along the pad rather than one. The same analysis in OpenROAD gave
3.11% for the old grid, as sign-off did, and 1.46% for the new one.

Levels. The tile was routed again after its own whole sign-off, so the
tile's GDS that the top merges is not the one that its run judged. This
waits for the tile's next whole run.

Record. The run wrote no figures; the next whole run records them.

======================= ============== ==============
Figure                  whole run 02   limit
======================= ============== ==============
setup, func SS (ps)     60.0           0
hold, func FF (ps)      10.4           0
setup, shift SS (ps)    652.6          0
clock skew (ps)         36.5
port skew (ps)          21.2
IR drop VDD_RING (%)    3.11           2.0
IR drop VSS (%)         2.23           2.0
power (mW)              102.5
DRC markers             0              stock only
router violations       0              0
mutants caught (%)      86.7, 85.0     85, 70
======================= ============== ==============
