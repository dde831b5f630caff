stop-place-02: tile placed at IFT_DEPTH 48
==========================================

The tile's flow ran from the RTL of commit dc5785d through synthesis,
floorplan, power grid, scan and placement, and met setup at SS in func with
ideal clocks, 5% OCV and 30 ps of uncertainty (``make ci-flow``).

================================ =====================================
Figure                           Value
================================ =====================================
cells, flops, clock gates        26,388, 5,063, 96 after synthesis
cell area                        3,567 um2 synthesized, 3,936 with scan
die and core                     116.32 x 57.78 um, 6,349 um2 of core
utilization                      62.0% sized, 66.6% placed
SLVT share                       9.9% synthesized, 14.5% placed
WNS, TNS (func, SS)              28.9 ps, 0 ps
hold, ideal clocks               18.0 ps
scan chains                      4, of 1,266, 1,266, 1,266 and 1,265
================================ =====================================

The stated same-cycle paths and the hops, by name::

    label                           slack cells  start -> end
    request_hop_in                  185.9    12  req_in_reserve[1] -> g_rail[1].u_rail.u_insert.req_out_data[105]
    request_hop_out                  28.9     3  g_rail[1].u_rail.u_insert.req_out_data[110] -> req_out_data[222]
    response_hop_in                  47.7    17  presp_in_data[4] -> g_rail[0].u_rail.u_merge.stage_hit[42]
    response_hop_out                 30.4     3  g_rail[0].u_rail.u_merge.presp_out_data[10] -> presp_out_data[10]
    queue_flow_through               70.0    17  agt_req_data[144] -> g_rail[1].u_rail.u_insert.req_out_data[111]
    delivery_through_corrector       88.6    15  req_in_data[51] -> g_rail[0].u_rail.u_snoop.agt_snoop_data[89]
    launch_from_port_register        46.9    21  agt_lresp_data[8] -> g_rail[0].u_rail.u_merge.presp_out_data[34]
    combined_response                84.3    18  presp_in_data[4] -> g_rail[0].u_rail.u_resolve.agt_cresp_data[8]

The deepest path between registers is the table's free-entry search, from
``g_rail[0].u_rail.u_table.g_entry[42].valid`` to
``g_rail[0].u_rail.u_table.search_above[47]``, 29 cells with 47.2 ps to
spare. It is a chain of OR gates across the 48 entries. It meets, but the tree
and routing will take part of that margin, and it is the first candidate for
a tree in the RTL if it fails after routing.

The early sign-off run on ``5_place.def`` passed lock, placement (taps),
exceptions, constrained and sdc in both modes (SIGNOFF PARTIAL, 95 s). The
floorplan check passed all 22 of its items and refused the case with signal
routing raised to M7. The equivalence check proved the placed netlist, with
scan flops, chains, port buffers and repairs, equal to the RTL in 8 s.

============ ======== ===========
Stage        Time (s) Peak memory
============ ======== ===========
synthesis    7.1      400 MB
floorplan    0.7      251 MB
power grid   0.7      258 MB
scan         1.7      271 MB
placement    10.7     656 MB
============ ======== ===========

Not run here: the clock tree, routing, the views, and every sign-off check
that needs them, among them hold with a real tree, IR drop and DRC. The
channel load of 25 fF on the ring outputs stands for the wire, which only the
top's routing will show.
