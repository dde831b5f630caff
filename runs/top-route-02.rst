top-route-02: a reset path to the agent ports
=============================================

The first top on the new tile (RTL of commit dccae4f, die 496.5 x 141.8 um
for the larger tile) routed clean, but its final stage missed setup at SS by
7.9 ps, and sign-off's timing alone (``--only slack``) passed with only
4.5 ps. All the worst paths run from the reset synchronizer in the spine to
the data registers of the agent ports of stop 1::

    560.0  clock network delay (propagated)
    625.7 ^ u_clk_reset_sync/second_stage$_DFF_PN0_/QN
    ...   twelve BUFx6f in a chain along the north strip
    1224.8 v u_agent_port1/_0781_/Y (AND2x2_ASAP7_75t_R)
    1450.5 v hold37296/Y (HB1xp67_ASAP7_75t_R)
    1442.7   data required time         -7.9 slack (VIOLATED)

The reset and the sequencer's hold clear all 1,976 agent-port registers, and
repair built the net as a chain. The synchronous clear of a data register
sits ahead of the hold delay that the agent input needs at FF, so the reset
path pays that delay too (about 225 ps here), and the synchronizer is clocked
90 ps after the port registers.

The data registers need no clear in the cycle of the reset, since every
valid is low then. They now clear a cycle later from a register in each
port (commit c9ed913), and the reset and hold nets from the spine reach only
the ten valid and credit registers of each port (top-route-03).
