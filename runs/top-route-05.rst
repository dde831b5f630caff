top-route-05: the top over stop-route-09
========================================

The top was built again over the tile of stop-route-09, with outputs timed as
sign-off does. Its first final report read +25.0 ps of setup at SS on the
agent inputs of port 4 (``u_agent_port4/req_data[4]``, a clear from the
port's own register through 14 buffers and four hold buffers), against
+36.0 ps at sign-off on the same path. The cause was the extractor
(correlation-01). With OpenROAD's extraction in the final stage the flow reads
+36.0 ps, as sign-off does.

============================== ============== ==============
Figure                         top-route-04   top-route-05
============================== ============== ==============
final setup WNS, SS (flow)     +40.8 ps       +36.0 ps
final hold WNS, FF (flow)      +12.3 ps       +9.2 ps
setup / hold at sign-off       +41.1 / +11.8  +35.9 / +9.2
top cells after routing        26,802         27,695
top cell area                  3,010.9 um2    3,070.7 um2
router violations              0              0
============================== ============== ==============

The sign-off column is top-slack-04, the slack check alone. The worst hold
end is a scan input of the status block at +9.2 ps.
