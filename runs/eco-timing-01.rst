eco-timing-01: setup and hold of release 1.1 beside release 1.0
===============================================================

``make eco-paths`` (commit d13c4c5) timed the final netlist and parasitics of
release 1.0 (top-route-08) and of the ECO (eco-route-03), one corner and one
mode a session, with sign-off's 5% derate. Its worst path of the design
equals sign-off's at SS (+52.8 ps in ``func``), and sign-off's own slack
figures of the ECO'd top (eco-signoff-04) are the first two rows.

Worst slack of the design, ps:

=================== =============== ===============
Mode, check, corner release 1.0     release 1.1
=================== =============== ===============
``func`` setup, SS  +52.8           +52.8
``func`` hold, FF   +10.1           +10.1
``shift`` setup, SS +523.9          +524.1
``shift`` hold, FF  +10.1           +10.1
=================== =============== ===============

The worst paths are the same in both releases (``u_agent_port3/req_data[177]``
into stop 3 for ``func`` setup, ``u_agent_port7/req_data[133]`` for hold,
``apb_paddr[4]`` for ``shift`` setup), and the design's worst figures move
by 0.2 ps at most.

Worst slack into each changed register, ps. The registers keep release 1.0's
names, whose suffix gave the old reset value:

===================================== =========== ============ =========== ===========
Data pin of                           func setup  func hold    shift setup shift hold
                                      SS, 1.0/1.1 FF, 1.0/1.1  SS, 1.0/1.1 FF, 1.0/1.1
===================================== =========== ============ =========== ===========
``u_apb_regs/settle_count[6]``        4778 / 4798 53.7 / 61.1  4778 / 4798 53.7 / 61.1
``u_apb_regs/settle_count[7]``        4804 / 4773 57.1 / 60.5  4804 / 4773 57.1 / 60.5
``u_apb_regs/launch_settle_count[6]`` 9495 / 9450 51.4 / 69.1  9495 / 9450 51.4 / 69.1
``u_apb_regs/launch_settle_count[7]`` 9465 / 9456 52.4 / 50.7  9465 / 9456 52.4 / 50.7
``u_cfg_shadow/settle_count[6]``      473 / 452   83.5 / 51.7  9473 / 9452 67.9 / 51.7
``u_cfg_shadow/settle_count[7]``      328 / 528   109.8 / 65.1 9328 / 9528 76.4 / 23.0
===================================== =========== ============ =========== ===========

The paths that moved most are those into the ``clk``-side shadows. The setup
path of ``u_cfg_shadow/settle_count[7]`` from the reset synchronizer gained
200 ps. Its hold path from the launch register, which the ``shift`` mode
times on the shared 100 MHz clocks, lost 53 ps, to +23.0 ps. The ECO swept
the four hold cells of the old cones and added none, and +23.0 ps leaves
12.9 ps over the design's worst hold.
