top-place-04: cells that the flow must not use
==============================================

The repairs in placement used cells that synthesis was told not to use. All
2,042 input port buffers were HB1xp67, and on the worst path an INVxp33
drove a long wire::

    u_idle_clamp0/rebuffer8351/Y (INVxp33_ASAP7_75t_L)   43.6 fF   644.6 ps

The layout scripts now read the same list of unused cells as synthesis
(``TOP_DONT_USE`` in ``flow/top/config.mk``). The port buffers became BUFx3,
and the worst path moved to the clamp enable, which the flow then timed
through ``test_mode`` from the west edge (top-place-05).

============ ======== ========= ========
Run          WNS (ps) TNS (ps)  Hold (ps)
============ ======== ========= ========
top-place-03 -587.8   -3503.9   -36.9
top-place-04 -181.8   -44204.3  -48.5
============ ======== ========= ========
