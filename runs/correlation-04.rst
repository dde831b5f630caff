correlation-04: flow against sign-off on release 1.3
=====================================================

``make correlate-1.3`` reads the ten worst endpoints of each level's final
report in the flow and times them again with the parasitics of the last
sign-off run (repair-signoff-03 and repair-signoff-04).

- Tile: the ten worst setup endpoints at SS are all output ports, and each
  reads 3.4 to 3.5 ps less in sign-off than in the flow (``presp_out_data[64]``
  +23.2 ps in the flow, +19.8 ps in sign-off). Release 1.2's tile read 0.6 ps
  apart at most (correlation-03). The offset is the same on every port, which
  points at the clock's arrival at the reference register rather than at a
  wire, but it was not traced further. Hold at FF agrees to 0.1 ps.
- Top: setup at SS agrees to 1.2 ps (``agt2_snoop_data[90]``, +57.4 ps in
  the flow, +58.5 ps in sign-off), and hold at FF to 1.9 ps, on stop 7's
  ``scan_in[2]``, where the top reads the tile through its timing view.

Both are within the 5 ps that the flow's margins allow for.
