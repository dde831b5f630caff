top-place-06: test_mode held, repeaters left in place
=====================================================

With ``test_mode`` free in the flow's own mode, setup repair spent itself on
paths from the ``test_mode`` pin on the west edge through the clamp enables to
the agent outputs in the east, 226 ps short, and gave up the rest as out of
reach. ``test_mode`` stays put through a whole test, so the flow now holds it
at its functional value, and only ``scan_en`` stays free for hold repair in
shift. That left the clamp enable and the port-occupancy path to the
sequencer (top-place-05)::

    u_power_seq/ports_empty_seen$_SDFF_PP0_/D   960.8  1045.9  -85.1 (VIOLATED)
    scan_out[16] (output)                       770.0   820.8  -50.8 (VIOLATED)

Both were long wires whose repeaters had joined the fence of their loads and
been legalized into it, far from the wire. A buffer now joins only the fence
that it stands in, and one outside all fences stays free. Setup then met in
func at SS.

========================= ============ ============ ============
Figure                    top-place-05 top-place-06 top-place-07
========================= ============ ============ ============
WNS (ps)                  -85.1        62.6         66.6
TNS (ps)                  -287.6       0.0          0.0
hold (ps)                 -52.8        -48.6        -66.6
agent outputs (ps)        26.5         81.6         89.4
========================= ============ ============ ============

top-place-07 is the reference placement on the planning outline. It splits the
spine's middle box into the APB box, the clock root and the status box, with
the sequencer and the eight stop clock gates at the centre of the stops, and
it gives the scan ports a tenth of the period instead of a fifth. Its worst
paths run into the status counters (66.6 ps). The clamp enable reaches the
agent outputs with 89.4 ps to spare, and the stops' own outputs through a
clamp and a port buffer with 189.7 ps. Hold is negative only where ideal
clocks meet the placeholder's hold arcs at the stop inputs, which the tree
will settle. The stop views are placeholders, so the hop figures (529.6 ps on
a U-turn) say nothing about the ring.
