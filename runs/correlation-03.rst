correlation-03: the flow's last report against sign-off on release 1.2's tile
=============================================================================

``make correlate-1.2`` reads the ten worst setup and hold endpoints of the
final stage's report of release 1.2's tile (power-route-02) and times them
again on its final netlist with the parasitics of power-signoff-02. It writes
``build/correlation/ring_stop_1.2.txt``.

====================== ====== ======== ======
Setup at SS (ps)         Flow Sign-off   Diff
====================== ====== ======== ======
``req_out_data[153]``    22.5     22.0   -0.6
``presp_out_data[72]``   22.9     22.3   -0.5
``presp_out_data[65]``   23.3     22.8   -0.5
``req_out_data[147]``    23.4     22.8   -0.6
``req_out_outcome[23]``  23.6     23.0   -0.6
====================== ====== ======== ======

The ten worst hold endpoints at FF, all scan inputs of queue and table
flops, read the same to 0.05 ps (10.6 to 11.5 ps). Every worst setup endpoint
is a ring output, and the flow reads them about 0.6 ps better than sign-off,
against 0.1 ps on release 1.0's tile (correlation-01). The difference is
within the setup goal's margin and was not pursued.
