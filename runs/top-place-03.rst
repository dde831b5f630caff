top-place-03: cells kept out of fences
======================================

With every fence drawn, the worst func path at SS ran from the configuration
shadows to the sequencer through one inverter that synthesis had left at the
top level. That inverter stood 100 um east of the spine's middle box::

    u_cfg_shadow/need_load$_SDFF_PP1_ 171180 58050
    _07660_ 273402 58050
    u_power_seq/_252_ 166752 58050

A fence keeps every non-member out, so the placer pushed such cells, and the
buffers that repairs add, outside all fences. Adding the top-level cells to
the region of most of their neighbours before placement, and each new buffer
after each repair, brought the inverter back but left the run at -588 ps
(top-place-03): a repair buffer on the stop-idle path was pulled into the
fence of its load and legalized 200 um away, and weak cells had been used,
since the flow set no cells aside (top-place-04).

Later runs keep the rule for the top-level cells and let a repair buffer join
only the fence that it already stands in (top-place-06).

============ ======== ========= ========
Run          WNS (ps) TNS (ps)  Hold (ps)
============ ======== ========= ========
top-place-02 -66.1    -791.5    -48.1
top-place-03 -587.8   -3503.9   -36.9
============ ======== ========= ========
