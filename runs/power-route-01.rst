power-route-01: release 1.2's tile with power-trial-02's settings
=================================================================

The tile rebuilt from an empty build folder with the settings of
power-trial-02, now in ``flow/ring_stop/release-1.2.mk``, and with each spare
group's tie-low net held, so that repair leaves one tie cell a group (15 in
place of 495). Commit 6addcf2 and the tie change of the next commit.

============================== ============== ==============
Figure                         power-trial-02 power-route-01
============================== ============== ==============
setup at SS, ``func`` (flow)   +19.9 ps       +19.3 ps
hold at FF (flow)              +10.9 ps       +10.5 ps
placed cells                   32,839         32,431
router violations              0              0
abstract against release 1.0   --             equal, byte for byte
============================== ============== ==============

Its sign-off, power-signoff-01, passed. The own scan check then failed on
it::

    SCAN FAIL: 5263 scan flops in the netlist, 5233 on the listed chains

The 30 spare flops sat off the chains with ``SI`` and ``SE`` tied low. The
check is right to count every scan flop, so the spare flops were put on the
chains (power-route-02) rather than the check changed.
