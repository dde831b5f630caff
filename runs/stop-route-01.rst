stop-route-01: the first routed tile
====================================

The tile went from the tree through global routing, repair on the global
routes, fill and detailed routing to the final database (``make
route-stop``). Global routing on M2 to M6, with M1 left to the cells' pins,
finished with no overflow, and detailed routing with no violation. The final
report, with extracted parasitics and both corners loaded, met setup at SS by
11.9 ps and hold at FF by 5.0 ps.

The sign-off run between layouts (slack, electrical, clocks, placement,
routing) failed on one port::

    PASS  placement    4 of 4 items passed, 9 s
    PASS  routing      6 of 6 items passed, 130 s
    FAIL  electrical   12 of 13 items passed, 150 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: req_in_data[213]
    PASS  slack        30 of 30 items passed, 150 s
    PASS  clocks       10 of 10 items passed, 1006 s

After placement ``req_in_data[213]`` drove only its port buffer
(``rebuffer1292``). One of the setup repairs after the tree rebuffered the
port's loads and hung two gates straight on the port net, next to that
buffer. Sign-off
wants a buffer between every switching port and the logic, so the flow now
holds every port net but the clock's from the tree on (``PORT NETS`` in
``flow/ring_stop/cts.tcl``). Repair can still size the port buffers, and did
(88 BUFx12f at the ports against 27 after placement), but it can no longer
move loads onto a port or take its buffer out.

================================ ============= =============
Figure                           stop-route-01 stop-route-03
================================ ============= =============
ports without a buffer           1             0
setup at SS, sign-off (ps)       26.0          29.0
hold at FF, sign-off (ps)        4.9           5.0
hold at SS, sign-off (ps)        19.8          19.4
router violations                0             0
utilization                      70.0%         69.9%
================================ ============= =============

Not run here: the function, logic, power, IR and deck checks, which the whole
run takes (stop-signoff-01).
