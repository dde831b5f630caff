top-route-06: the top over stop-route-10
========================================

The first build of the top over the new tile ended at -223.9 ps of setup at
SS on the agent outputs, against +36.0 ps in top-route-05::

    agt7_cresp_data[27] (output)         1067.07 1290.93 -223.85 (VIOLATED)
    agt5_cresp_data[13] (output)         1067.07 1284.87 -217.80 (VIOLATED)

The path ran from the isolation register of stop 7 through its clamp to the
port, with five hold cells (356 ps) behind the clamp. They came from the
shift-mode hold pass after global routing, which sees 10 ns of setup and
pads ends that meet hold only narrowly: it placed 1,593 cells here against
651 in top-route-05. Nothing repaired func setup after it.

The global-route stage now repairs func setup and then func hold again behind
the shift pass (676315b). That pass removed 2,016 buffers and added 849 hold
cells.

============================== ============== ============== ==============
Figure                         top-route-05   top-route-06   top-route-06
                                              (first)        (repaired)
============================== ============== ============== ==============
final setup WNS, SS, func      +36.0 ps       -223.9 ps      +34.4 ps
final hold WNS, FF             +9.2 ps        +11.3 ps       +11.3 ps
final setup WNS, SS, shift     --             --             +602.4 ps
top cells after routing        27,695         --             28,131
hold cells in the top          7,027          --             7,654
die                            496.530 x      496.098 x      496.098 x
                               141.750 um     141.750 um     141.750 um
router violations              0              --             0
============================== ============== ============== ==============

The die follows the narrower tile and stays inside the goal of 70,400 um2
(70,322 um2).
