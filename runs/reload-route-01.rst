reload-route-01 to reload-route-03: release 1.4's top
=====================================================

Both runs lay the top out from ``build/release-1.4/src`` over release 1.3's
tile (``make gds-top-1.4``, ``build/flow_top_1.4``), with the top's settings
of release 1.3 and 6 threads. The tile's abstract is release 1.0's byte for
byte, which the target checks first, and the tile itself is not laid out
again: its final DEF stays c0751e1f....

reload-route-01 (commit 0a7576e)
--------------------------------

The whole flow from synthesis took about four minutes. Synthesis gave 12,772
cells of the top's own (12,879 in release 1.3), global routing had no
overflow and detailed routing no violation.

=============================== ==================== ====================
Flow figure                     at global route      final
=============================== ==================== ====================
setup at SS, ``func``           +31.8 ps             +55.0 ps
hold at FF, ``func``            +12.6 ps             +12.5 ps
setup at SS, ``shift``          --                   +675.5 ps
top cells / cell area           --                   27,566 / 3,089.2 um2
=============================== ==================== ====================

Its sign-off (reload-signoff-02, ``make signoff-top-1.4
SIGNOFF_FLAGS=--record``) failed two checks, one item each, and passed the
other 29:

- electrical, ``port_buffers``: ``agt1_req_data[145]`` met an AND2 of
  ``u_agent_port1`` with no buffer between. The port's buffer ``input337``
  was in the placed and the clock-tree databases and gone after global
  routing: setup repair there had taken it out, as the repair may remove a
  buffer on a path that it speeds up. In release 1.3's layout the same
  buffer had survived as an HB2xp67.
- crossings, ``unlisted/func``: ``u_apb_regs.launch_load`` now reaches
  ``u_cfg_shadow.need_load``, which the repair made depend on the mask at a
  capture, and the configuration did not list that end.

Fixes, both in commit 438158a:

- Setup repair from the tree on takes ``TOP_SETUP_REPAIR_FLAGS``, which
  release 1.4 sets to ``-skip_buffer_removal``. Earlier releases give none;
  release 1.3's top, laid out again with the edited scripts, came out as the
  same global-route database and the same final DEF (abbb5fb3...).
- ``u_cfg_shadow.need_load`` joins the ``to`` list of the launch registers'
  qualified crossing in ``signoff/snoop_ring_1.4.toml``. The request falls
  only at a capture, on the synchronized ``cfg_req`` and before ``cfg_ack``
  returns, while the launch registers hold still.

reload-route-02 (commit 438158a)
--------------------------------

The flow restarted at the clock tree, since placement was unchanged; it took
about three minutes. Global routing had no overflow and detailed routing no
violation, and every port met its own buffer.

=============================== ==================== ====================
Flow figure                     at global route      final
=============================== ==================== ====================
setup at SS, ``func``           +43.9 ps             +57.1 ps
hold at FF, ``func``            +11.6 ps             +12.3 ps
setup at SS, ``shift``          --                   +595.3 ps
top cells / cell area           --                   28,555 / 3,187.1 um2
LVT share of the top's cells    --                   13.7%
=============================== ==================== ====================

The top has 9,135 hold cells against release 1.3's 7,336 and 598 fewer
buffers, the routed ECO gave 1,239 hold cells their LVT twin (771 in
reload-route-01), and the cell area is 3% over release 1.3's 3,129.2 um2.
Why hold repair added more cells was not traced.

Its sign-off (reload-signoff-03) failed only electrical: ``load_slew24848``,
a BUFx2, drove 39 scan-enable pins of ``u_agent_port6`` and a buffer at
321.4 ps at SS, over Liberty's 320 ps, in ``func`` and in ``shift``. The
flow had not seen it: from the tree on its repairs run in ``func``, where
``scan_en`` is held at 0, so that the scan-enable nets get no slew repair
after placement, and the flow's own slew report skips them in that mode.
Timed with the test controls free on the final SPEF, four BUFx2 drove pins
slower than 300 ps, the worst at 321.2 ps.

reload-route-03 (commit 65b4b89)
--------------------------------

The ECO on the routed top now extracts the routed wires, times them with
``scan_en`` and ``test_mode`` free, and gives each RVT driver of a pin slower
than ``TOP_SLEW_TWIN_PS`` (300 ps for release 1.4) its LVT twin, which has the
same outline and pins, so that no wire moves. The four BUFx2 took their twin,
no pin stayed over 300 ps, and the flow's slacks did not move (+57.1 ps setup
at SS, +12.3 ps hold at FF). Only the ECO stage and those after it ran.
Sign-off's electrical check alone (``--only electrical,parasitics``) then
passed. The final DEF is d56bb4f7....

``make views-1.4`` next laid the top out again from the clock tree, because
the hand-off called the top's flow without release 1.4's settings, and so
brought back reload-route-01's layout, whose views were still the committed
ones; nothing of it was signed off. Both
now pass ``TOP_1.4_SETTINGS`` (commit 2dbbf4b), and ``make gds-top-1.4`` from
the clock tree gave d56bb4f7... again. The layout picture is
``runs/snoop_ring_1.4.png``.
