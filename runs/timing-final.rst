timing-final: setup and hold of both levels in each mode and corner
===================================================================

The whole sign-off records (stop-signoff-06, top-signoff-07) give the worst
slack of each level; this run gives it for every mode and corner. The final
layouts were rebuilt from commit f0cdb29 with an empty build folder (top
final DEF checksum e1d78d62, that of top-signoff-07 and top-release-01, so
the layouts are stop-route-11 and top-route-08), and the sign-off command's
timing check ran alone on each level (``signoff run signoff/NAME.toml --only
slack -j 2``, each into its own folder; 10 and 8 minutes). Both passed every
item (30 of 30 and 42 of 42). The top is timed over the tile's Liberty views,
and flat timing of both levels is the own check of checks-final.

Worst slack in ps (setup: register and output paths; hold: register and
output paths):

===== ====== ===================== ===================== =====================
Level Mode   Setup SS / TT / FF    Hold SS / TT / FF     Worst setup endpoint
===== ====== ===================== ===================== =====================
tile  func   +20.7 / +57.2 / +75.1 +31.0 / +20.3 / +11.4 ring outputs
                                                         (``req_out_data``)
tile  shift  +9020.7 / +9057.2 /   +31.0 / +20.3 / +11.4 ring outputs
             +9075.1
top   func   +52.8 / +215.6 /      +36.5 / +22.2 / +10.1 stop 3's request
             +292.6                                      inputs at SS, agent
                                                         outputs at TT and FF
top   shift  +523.9 / +1004.7 /    +36.5 / +22.2 / +10.1 APB read data output
             +1273.6
flat  func   +29.9 at SS           +10.1 at FF           checks-final
===== ====== ===================== ===================== =====================

The hold figures are the same in both modes: the worst hold paths are scan
shift paths (Q to the next flop's scan input), which ``func`` times too, and
the clock network is the same. The output ports' own hold slack is larger
(tile +39.1 ps, top +78.5 ps at FF). Recovery of the top's reset
synchronizer is +595.1 ps at SS in ``func``.
