top-cts-01: a tree inside closed strips
=======================================

The first tree was built on the placed top with its fences in place and no
other setting than a skew bound of 30 ps. The builder balanced the stops'
insertion delay from their timing model, but the top's registers spread far
beyond the bound at SS::

    360.91         network latency u_stop3/clk
           737.15 network latency u_agent_port2/req_data[120]$_SDFF_PP0_/CLK

Clock buffers join no fence, and the strips are fenced over their whole
length, so every leaf buffer of a strip's registers was legalized into the
spine or a channel, up to 60 um from its loads. pclk, whose registers all sit
in the APB box, spread over 155 ps for the same reason.

The clock tree stage now lifts the fences before the tree, since placement
has done with them, and puts one root buffer at the centre of the spine,
beside the stop clock gates, which the builder keeps. The second tree met its
bound and drove the stop clock pins about 185 ps ahead of the registers, the
stops' insertion delay at SS.

================================== ============= =============
Figure at SS, mid arrival (ps)     fences kept   fences lifted
================================== ============= =============
agent-port registers               538 to 686    532 to 543
stop clock pins                    389 to 450    348 to 359
mean register arrival              590           536
================================== ============= =============

These were trial runs on one placement, without repair, so they have no slack
figures.
