top-cts-03: pclk against clk in shift
=====================================

Timing the routed top in shift, with the func mode's exceptions cleared first,
showed hold misses on every pclk to clk path of the configuration handshake::

    u_cfg_shadow/settle_count[7]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  530.97  306.91 -224.05 (VIOLATED)
    u_cfg_shadow/drain_limit[12]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  530.33  311.47 -218.85 (VIOLATED)

In shift both clocks run at 100 MHz in phase and are timed together. The clk
tree carries the stops' insertion delay and reaches the top's registers about
530 ps after its port at SS, while the pclk tree reached its registers after
220 ps. The stage reports had not shown it, because the constraints were read
again for each mode and read_sdc only adds: the false hold paths between the
clocks of the func mode were still in place.

Two changes followed. Reading the constraints for a mode now clears the
exceptions and case analysis of the mode before. The clock tree stage puts
buffers ahead of the pclk tree until its registers reach the mean clk arrival
at SS (nine BUFx4 at the west end of the spine, 534 against 527 ps).

========================== ================ ================
Shift hold (ps)            before           after
========================== ================ ================
SS                         -224.1           41.4
FF                         -129.0           11.3
TNS at SS                  -16153.6         0.0
========================== ================ ================

A later build (after the grid change of top-signoff-02) ended with only
2.7 ps of shift hold at FF, on the clk to pclk paths of the status snapshot,
while the pclk to clk paths kept 100 ps. The pclk registers now aim 30 ps
before the mean clk arrival (``PCLK_LEAD``), which gave 8.3 ps and 100.2 ps.
