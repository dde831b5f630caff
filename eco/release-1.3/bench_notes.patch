--- a/tb/README.rst
+++ b/tb/README.rst
@@ -306,9 +306,12 @@
                     queue full behind them, then released
 ``outcome_queue``   stop 7, saturation while the last snooper of this stop's requests sends
                     nothing, so its launches starve and the responses return in bursts while
-                    the side bands are busy. The outcome queue fills, and snoops claimed
-                    against a granted request whose outcome is held back are judged win (the
-                    second run of the granted-claim case in the models note)
+                    the side bands are busy, and snoops claimed against a granted request
+                    whose outcome is held back are judged win (the second run of the
+                    granted-claim case in the models note). After 2,000 cycles stops 1 to 6
+                    hold their outcomes back for 100 cycles and release them together, four
+                    times, so that full side bands pass the stop for about 80 cycles and all
+                    eight places of its outcome queue fill
 ``late_answer``     stop 2, snoops from the next stop in quick succession, half of them answered
                     one cycle after the window
 ``table_max``       stop 0, bursts at full rate with answers in the last window cycle, own
@@ -338,16 +341,19 @@
   ``sts_mce`` for an outcome whose side-band parity was wrong but still showed
   it on ``ocm_valid``, which the specification (Resolution and outcomes) rules
   out. The RTL was corrected (be141e5), and the run is in the sign-off list.
-- No run holds more than 9 of the 12 own-request records of a rail, or more than
-  22 snoop entries (25 with own requests) of the 48 in the table. Once it has a
+- No run holds more than 10 of the 12 own-request records of a rail, or more
+  than 25 snoop entries (27 with own requests) of the 48 in the table. Once it has a
   request outstanding a stop inserts about once a lap, and at most one request
   reaches a stop per cycle, which bounds both. Records 10 and 11 and the search
   past entry 42 when the next-fit pointer wraps are never reached, so faults
   confined to them are not seen.
-- The launch and outcome queues fill (six places each) only in ``presp_reserve``
-  and ``outcome_queue``, where one stop sends nothing of its own under
-  saturation and the model stops insert more eagerly than a stop may (next
-  item).
+- The launch queue fills (six places) only in ``presp_reserve`` and
+  ``outcome_queue``, where one stop sends nothing of its own under saturation
+  and the model stops insert more eagerly than a stop may (next item). The
+  outcome queue fills (eight places) only in ``outcome_queue``, whose model
+  stops also hold their outcomes back, which the specification (Resolution
+  and outcomes) does not let a stop do, and count their unsent outcomes apart
+  as the stop does.
 - In ``reserve_release``, ``presp_reserve``, ``outcome_queue``, ``late_answer``
   and ``table_max`` the model stops count the wait of a queued request from its
   arrival in the queue instead of from the cycle in which it reaches the head,
@@ -392,13 +398,35 @@
 - Nothing states the value of a data output while its valid or credit bit is
   low, or what a stop forwards for an outcome with a parity error, so neither is
   checked.
-- The interface note does not say whether the cycle that ends a claim interval
-  (the combined response at the output, or the cycle before ``ocm_back``) is
-  inside it. A snoop that arrives in exactly that cycle is left unjudged, and
-  one cycle either side is judged.
+- The interface note puts the cycle that ends a claim interval (the combined
+  response at the output, or the cycle before ``ocm_back``) inside it, but the
+  bench leaves a snoop that arrives in exactly that cycle unjudged, and judges
+  one cycle either side.
 - A request counts as outstanding with one cycle of slack at each end, because
   the rule names events rather than cycles.
 
+Ring of tiles
+~~~~~~~~~~~~~
+
+``stop_ring_tb`` (``tb/stop_ring_tb.sv``, ``make -f tb/stop_ring.mk
+stop-ring``) joins eight ``ring_stop`` tiles as the top joins them, at
+``IFT_DEPTH`` 40, which the specification (Sizes and margins) says reaches
+full rate. Every agent sends on both rails whenever it holds a request
+credit, to lines of its own, answers null within the window and returns
+snoop credits at once. The agents start one at a time, in a fixed order for
+seed 1 and a random one for other seeds, and inputs reach a stop one cycle
+after the agent decides, as through the top's agent-port registers.
+``start_order`` returns combined-response credits in the same cycle and
+``late_credit`` 0 to 2 cycles late. Each run measures four windows of 1,600
+cycles after 1,500 and fails when a rail carries fewer than 1,000 requests or
+combined responses per 1,000 cycles in any of them. It also checks that every
+request is snooped once at each other stop, gets one granted combined
+response and one outcome at each other stop, that every claim reads none and
+that no stop times out or raises a machine check. The runs are
+``start_order`` with seeds 1, 6 and 8 and ``late_credit`` with seeds 1 and 8.
+The bench overrides the tile's parameter, so the sign-off's mutant check
+cannot build it, and it runs from make and CI only.
+
 Survivors of the earlier draws
 ~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
