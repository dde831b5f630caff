correlation-05: flow against sign-off on release 1.4's top
==========================================================

``make correlate-1.4`` reads the ten worst endpoints of the top's final
report in the flow (reload-route-03) and times them again with the
parasitics of its last sign-off run (reload-signoff-04). The tile is release
1.3's, whose figures are in correlation-04.

- Setup at SS: seven of the ten agree to 0.1 ps (``u_stop4/agt_lresp_data[8]``,
  +61.0 ps in the flow, +60.9 ps in sign-off). Four paths into
  ``u_ring_status``, from a stop's ``sts_timeout`` output into the time-out
  totals, read 5.9 to 6.6 ps more slack in sign-off than in the flow
  (``gen_stop[6].timeout_total[3]``, +57.1 ps and +63.1 ps), so that the
  flow's worst endpoint is not sign-off's (+60.9 ps on another path). In
  release 1.3's top the largest setup difference was 1.2 ps.
- Hold at FF agrees to 0.1 ps on all ten.

The flow is the pessimistic side on these paths. The second reading uses
the flow's tile views with sign-off's parasitics and the constraints as
sign-off reads them, so the difference lies in the parasitics of those nets
or in the flow's own handling of the constraints; it was not traced. It is over the 5 ps that the
flow's margins allow for, and stands under Open in the README.

Excerpt (``build/correlation/snoop_ring_1.4.txt``)::

    setup at SS: ten worst endpoints of the flow (ps)
    endpoint                                                       flow sign-off    diff
    u_ring_status/gen_stop[6].timeout_total[3]$_SDFF_PP0_/D        57.1     63.1    +6.0
    u_stop4/agt_lresp_data[8]                                      61.0     60.9    -0.1
    u_ring_status/gen_stop[1].timeout_total[8]$_SDFF_PP0_/D        64.4     71.0    +6.6
    hold at FF: ten worst endpoints of the flow (ps)
    u_ring_status/gen_stop[4].ce_total[6]$_SDFF_PP0_/SI            12.3     12.3    +0.0
    largest difference 6.6 ps
