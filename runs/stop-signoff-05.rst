stop-signoff-05: stopped on a tile input without a buffer
=========================================================

The whole sign-off of stop-route-10 (``signoff run signoff/ring_stop.toml
-j 8 --record``) was stopped after 20 minutes, once its electrical check had
failed::

    FAIL  electrical   12 of 13 items passed, 179 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: agt_lresp_handle[4]

Every other check that had finished by then passed, among them slack (30 of
30), rebuilt (9 of 9), bench, coverage and rtl.

The placement stage's port buffering had left 24 inputs without a buffer
(``agt_lresp_handle[4]`` and 23 bits of ``req_in_outcome``), and its setup
repair had put an inverter or buffer behind 23 of them but four logic gates
straight on ``agt_lresp_handle[4]``. The tree stage then held every port net,
so no later step mended it. An attempt to hold the input buffers from the
placement stage on did not keep the repair off them and cost the ring
outputs 25 ps, and was dropped.

The global-route stage now gives a buffer to any input whose net reaches
anything but a buffer or inverter, after its repairs (b7e2be1). In
stop-route-11 that was one input, and no input of the final netlist meets
logic.
