repair-route-01 and repair-route-02: release 1.3's tile and top
================================================================

The tile (repair-route-01) was laid out from the patched copy of release
1.3 (``make route-stop-1.3``) with release 1.2's settings, so that it keeps
release 1.0's die, pins and abstract, its clock gates and its 300 spare
cells. The top (repair-route-02) was laid out again from the patched RTL
with release 1.0's top settings and the new tile's views (``make
gds-top-1.3``), rather than patched on release 1.2's routed top: the
repair of the configuration transfer adds ten registers and changes the
enable of every shadow register, and a new layout also balances the top's
tree to the tile's new clock arrival. The abstract of the tile came out byte
for byte release 1.0's, which ``make gds-top-1.3`` checks. Each whole flow
took about two minutes, with eight threads for the tile and six for the top.

A first layout of the tile, from an uncommitted trial of the repair with
the outcome queue at 2 x ``N_OUT`` places, had 5,343 flops, which filled
62.87% of the frozen core at sizing. That trial was not kept
(repair-bench-01).

Tile::

    sizing_utilization_pct 62.28
    flops 5279
    6_cts   slow 232.0 ps  fast 122.7 ps
    9_final slow setup 23.2 ps, fast hold 10.7 ps, router violations 0

Top::

    6_cts   stop registers against the mean of 1,976 agent-port registers: -6.6 to +6.1 ps at SS
    8_eco   hold cells given their LVT twin: 1796, on 1227 agent outputs
    9_final slow setup 57.4 ps, fast hold 11.1 ps

========================= ================ ================
Figure                    release 1.2      release 1.3
========================= ================ ================
tile cells after          26,737           26,932
synthesis
tile registers            5,233            5,279
tile utilization at       61.86%           62.28%
sizing
tile clock arrival SS/FF  199.6 / 106.0 ps 224.9 / 118.4 ps
tile setup SS / hold FF   +22.5 / +10.6 ps +23.2 / +10.7 ps
(flow)
top cells routed          27,211           27,435
top setup SS / hold FF    +52.7 / +10.1 ps +57.4 / +11.1 ps
(flow)
========================= ================ ================

Release 1.2's top figures are those of release 1.1's routed top, which was
balanced to release 1.0's tile. Nothing failed in either flow.
