stop-place-01: tile placement without setup repair
==================================================

The first placement of the tile at ``IFT_DEPTH`` = 48 ran timing-driven global
placement, port buffers, design-rule repair and legalization, and no setup
repair. It missed by 17.6 ps at SS with 5% OCV and 30 ps of uncertainty, on
the ring outputs and on the queue flow-through::

    req_out_valid[1] (output)                                    150.00  167.58  -17.58 (VIOLATED)
    req_out_data[102] (output)                                   150.00  163.99  -13.99 (VIOLATED)
    g_rail[1].u_rail.u_insert.req_out_data[111]$_SDFF_PP0_/D     950.27  964.16  -13.89 (VIOLATED)

A ring output runs from the slot register's QN through the inverter that a
QN-only flop needs and a port buffer into the 25 fF of the channel. Without
sizing, the flop drove its internal loads and the inverter together (a 142 ps
edge at QN), and the port buffer was the smallest one. The flow now runs
setup repair after design-rule repair and before legalization. It sized the
output path and left the logic as synthesized, apart from 66 pin swaps.

========================== ============= =============
Figure                     stop-place-01 stop-place-02
========================== ============= =============
WNS (ps)                   -17.6         28.9
TNS (ps)                   -524.6        0.0
hold, ideal clocks (ps)    5.7           18.0
request hop out (ps)       -17.6         28.9
queue flow-through (ps)    5.0           70.0
launch from the port (ps)  1.5           46.9
design area (um2)          4,230         4,230
SLVT share                 16.3%         14.5%
========================== ============= =============

Routing and the clock tree were not run, so no overflow or DRC figure exists.
