stop-signoff-03: the drop at the east edge
==========================================

The whole sign-off of stop-route-06, the tile on the RTL of commit dccae4f,
failed on the static drop alone (``signoff run signoff/ring_stop.toml -j 4
--record``, 61 minutes)::

    FAIL  ir           1 of 2 items passed, 2567 s
          fail drop/VDD_RING: 0.53414 % (at most 0.4), 3.74 mV at output3695 (116.424, 12.15)
    PASS  slack        30 of 30 items passed, 904 s
    PASS  drc          3 of 3 items passed, 3129 s
    PASS  mutants      2 of 2 items passed, 3639 s
    SIGNOFF FAIL ring_stop (not signed off): 25 passed; failed: ir

The cell ``output3695`` is a ring output buffer 0.4 um inside the east edge.
The RTL change made the core 115.7 um wide instead of 114.2 um, and the
regular M5 pattern (VSS at 1.35 um, VDD_RING half a pitch later, both at a
5.4 um pitch) then ended with VSS 1.0 um and VDD_RING 3.7 um from the east
edge. The grid's edge strap was written for the old width and added VSS
there, which no longer needed it. The grid now adds an edge strap for
whichever net's nearest regular strap lies more than half a pitch from an
edge (commit f18600a), which is VDD_RING in the west and in the east at this
width.

================================ =====================================
Figure                           Value
================================ =====================================
setup, func, SS                  +28.8 ps
hold, FF                         +4.4 ps
cells after synthesis            27,225
cell area                        4,556.6 um2
wire                             221,540 um
power at the workload            12.2 mW
coverage and bench               pass, 2,000 and 2,000 per 1,000 cycles,
                                 28 cycles uncontended
mutants                          27 of 30 and 15 of 20 caught
DRC                              0 judged, 20,400 markers in 10 rules
                                 that stock blocks break too
================================ =====================================

The mutants' survivors include two in the own-request records (the close
condition and the close age). The bench holds at most 9 of a rail's 12
records at once (a count taken from the RTL in the workload, mixed, credits,
conflict, errors and power runs), so records 9 to 11 are never used; whether
these two mutants touch only those records was not established.

The run wrote its figures to ``runs/signoff.csv``. Since it failed, that
change was not kept.
