top-early-01: early sign-off of the top's constraints
=====================================================

``make early-top`` runs the early sign-off on the top's synthesized netlist
(placeholder stop views). With ``signoff/snoop_ring.toml`` as it stands, the
sdc check fails::

    FAIL  sdc  17 of 21 items passed
      fail input_delay/func: scan_in[0], ... : no [[timing.port]] gives input_ns
      fail output_delay/func: pwr_ring_req ... ; scan_out[0], ... : no [[timing.port]] gives output_ns
      fail input_delay/shift: agt0_cresp_credit[0], ... apb_paddr[0], ... scan_in[0], ...
      fail output_delay/shift: agt0_cresp_data[0], ... apb_irq, ... scan_out[0], ...

The constraints give every port a delay, but the locked limits give budgets
only to the agent and APB ports in func. The top's configuration needs rows
for the rest, as the stop's has:

============ ====== ============ ============
Ports        Modes  input_ns     output_ns
============ ====== ============ ============
agt*         shift  0.0, 4.5     0.0, 4.5
apb_*        shift  0.0, 4.0     0.0, 4.0
scan_in*     both   0.0, 0.2
scan_out*    both                0.0, 0.2
pwr_ring_req both                0.0, 0.45
============ ====== ============ ============

A configuration that includes ``signoff/snoop_ring.toml`` and adds these rows
passes lock, exceptions, constrained and sdc, on the netlist and on the placed
DEF (taps too), in about a minute each. The stop's Liberty did not exist, so
paths into and out of the stops were not judged.

============================== ========= ==========
Input                          Before    With rows
============================== ========= ==========
synthesized netlist            FAIL sdc  PARTIAL
placed DEF                               PARTIAL
============================== ========= ==========
