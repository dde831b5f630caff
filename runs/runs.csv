run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit
top-place-01,place,,,,,,,8b56607
top-place-02,place,-66.1,-791.5,-48.1,,,1988.7,8b56607
top-place-03,place,-587.8,-3503.9,-36.9,,,2037.5,8b56607
top-place-04,place,-181.8,-44204.3,-48.5,,,2077.4,8b56607
top-place-05,place,-85.1,-287.6,-52.8,,,2073.1,8b56607
top-place-06,place,62.6,0.0,-48.6,,,2056.6,8b56607
top-place-07,place,66.6,0.0,-66.6,,,2034.9,8b56607
top-place-08,place,-82.6,-43450.5,27.2,,,2297.8,8b56607
top-early-01,early,,,,,,,8b56607
stop-place-01,place,-17.6,-524.6,5.7,,,4230.0,dc5785d
stop-place-02,place,28.9,0.0,18.0,,,4230.0,dc5785d
stop-early-01,early,,,,,,,dc5785d
stop-cts-01,cts,-9.3,-107.9,5.1,,,,19b3323
stop-route-01,route,11.9,0.0,5.0,0,0,4442.0,19b3323
stop-route-02,route,-14.2,-103.9,4.3,0,0,,19b3323
stop-route-03,route,2.1,0.0,5.1,0,0,4439.0,19b3323
stop-signoff-01,signoff,29.0,0.0,5.0,0,0,4439.0,19b3323
stop-route-04,route,-12.2,-114.6,4.8,0,0,,19b3323
stop-route-05,route,0.2,0.0,4.8,0,0,4463.0,33bcfb8
stop-signoff-02,signoff,29.9,0.0,4.8,0,0,4463.0,33bcfb8
top-place-09,place,-93.2,-93.2,42.1,,,2436.4,33bcfb8
top-cts-02,cts,5.2,0.0,5.7,,,,33bcfb8
top-route-01,route,45.3,0.0,8.3,0,0,3023.0,33bcfb8
top-signoff-02,signoff,60.0,0.0,10.4,0,0,,33bcfb8
top-signoff-03,signoff,54.9,0.0,11.6,0,0,,c3ede2c
top-cts-01,cts,,,,,,,33bcfb8
top-cts-03,cts,4.8,0.0,9.3,,,,33bcfb8
top-signoff-01,signoff,52.6,0.0,11.3,0,0,3002.9,33bcfb8
stop-route-06,route,0.4,0.0,4.7,0,0,,dccae4f
stop-signoff-03,signoff,28.8,0.0,4.4,0,0,4556.6,dccae4f
top-route-02,route,-7.9,-15.1,8.0,0,0,,dccae4f
top-slack-01,signoff slack,4.5,0.0,8.7,,,,dccae4f
top-route-03,route,34.8,0.0,10.9,0,0,3038.2,c9ed913
top-slack-02,signoff slack,48.4,0.0,11.1,,,,c9ed913
stop-route-07,route,5.0,0.0,4.8,0,0,,f18600a
top-route-04,route,40.8,0.0,12.3,0,0,3010.9,f18600a
top-slack-03,signoff slack,41.1,0.0,11.8,,,,f18600a
stop-signoff-04,signoff,31.8,0.0,4.5,0,0,4563.8,f18600a
top-signoff-04,signoff (stopped),,,,,,,1809c1e
top-signoff-05,signoff,41.1,0.0,11.8,0,0,3010.9,56a73ac
stop-route-08,route,28.3,0.0,5.2,0,0,4598.0,11f37e7
stop-route-09,route,30.1,0.0,9.3,0,0,4616.0,23e6f89
top-route-05,route,36.0,0.0,9.2,0,0,3070.7,23e6f89
stop-slack-01,signoff slack,30.2,0.0,9.4,,,,23e6f89
top-slack-04,signoff slack,35.9,0.0,9.2,,,,23e6f89
stop-route-10,route,21.0,0.0,11.4,0,0,4665.0,be141e5
top-route-06,route,34.4,0.0,11.3,0,0,3134.5,676315b
stop-signoff-05,signoff (stopped),,,,,,,be141e5
stop-route-11,route,20.7,0.0,11.4,0,0,,b7e2be1
top-route-07,route,41.2,0.0,10.1,0,0,3081.5,b7e2be1
stop-signoff-06,signoff,20.7,0.0,11.4,0,0,4640.8,0bd7a93
top-signoff-06,signoff,40.6,0.0,10.1,0,0,3081.5,0bd7a93
checks-top-route-07,own checks (flat timing failed),-13.3,-98.5,31.0,,,,0bd7a93
top-route-08,route (eco),52.7,0.0,10.1,0,0,3081.5,12c318b
top-signoff-07,signoff,52.8,0.0,10.1,0,0,3081.5,12c318b
checks-final,own checks,29.9,0.0,10.1,,,,12c318b
stop-release-01,signoff --release,20.7,0.0,11.4,0,0,4640.8,1cf7d9a
top-release-01,signoff --release,52.8,0.0,10.1,0,0,3081.5,1cf7d9a
stop-signoff-07,signoff,20.7,0.0,11.4,0,0,4640.8,aa4df97
drc-windows-02,drc (top draws),,,,,0,,b67cb6d
timing-final,signoff --only slack,20.7,,10.1,,,,f0cdb29
drc-windows-03,drc (top draws),,,,,0,,5b61f91
eco-route-01,eco (netlist update),,,,,,,e075b46
eco-route-02,eco (whole cones),,,,,,,e075b46
eco-route-03,eco,52.7,0.0,10.1,0,0,3081.3,5b4797a
eco-signoff-01,signoff --only frozen (fail),,,,,,,566b5d3
eco-signoff-02,signoff (layout and timing),52.8,0.0,10.1,0,,3081.3,566b5d3
eco-signoff-03,signoff (fail),52.8,0.0,10.1,0,0,3081.3,5b4797a
stop-signoff-08,signoff,20.7,0.0,11.4,0,0,4640.8,5b4797a
eco-signoff-04,signoff --record,52.8,0.0,10.1,0,0,3081.3,5b4797a
eco-timing-01,eco-paths,52.8,,10.1,,,,d13c4c5
eco-release-01,make signoff --release,52.8,0.0,10.1,0,0,3081.3,2464007
drc-windows-04,drc (eco draws),,,,,0,,34e7994
correlation-02,correlation (eco),52.8,,10.1,,,,34e7994
power-trial-01,route (clock gates),32.0,0.0,10.7,0,0,,6addcf2
power-trial-02,route (tree and margins),19.9,0.0,10.9,0,0,,6addcf2
power-trial-03,route (gates of 4 flops),12.6,0.0,8.1,0,0,,6addcf2
power-route-01,route,19.3,0.0,10.5,0,0,,6addcf2
power-signoff-01,signoff --record,19.3,0.0,10.5,0,0,,6addcf2
power-route-02,route (spare flops on chains),22.5,0.0,10.6,0,0,4587.1,c716837
power-signoff-02,signoff --record,22.0,0.0,10.6,0,0,4587.1,c716837
correlation-03,correlation (1.2 tile),22.0,,10.6,,,,d973a67
top12-signoff-01,signoff --record (fail),33.8,0.0,1.4,0,0,3081.3,806a12b
drc-windows-05,drc (tile draws),,,,,0,,d973a67
release-1.2-01,make signoff --release (top fails on frozen),22.0,0.0,10.6,0,0,4587.1,f32e277
repair-route-01,route (tile of release 1.3),23.2,0.0,10.7,0,0,4599.6,b14010e
repair-route-02,route (top of release 1.3),57.4,0.0,11.1,0,0,3129.2,b14010e
repair-bench-01,bench (refused on release 1.2 and start-order sweeps),,,,,,,eb0a48b
repair-signoff-01,signoff --record (fail: eight-tile bench in the mutant check),19.8,0.0,10.7,0,0,4599.6,ee320c8
repair-signoff-02,signoff --record (survivor in the outcome queue),19.8,0.0,10.7,0,0,4599.6,ee320c8
repair-signoff-03,signoff --record,19.8,0.0,10.7,0,0,4599.6,eb0a48b
repair-signoff-04,signoff --record,59.4,0.0,10.9,0,0,3129.2,62c1cd3
checks-1.3,own checks,34.3,0.0,10.7,,,,ee320c8
correlation-04,correlation (1.3),19.8,,10.7,,,,eb0a48b
drc-windows-06,drc (tile draws),,,,,0,,584a07f
release-1.3-01,make signoff --release,19.8,0.0,10.7,0,0,4599.6,6faa441
reload-bench-01,bench (1.4),,,,,,,0a7576e
reload-signoff-01,signoff (tile 1.3),19.8,0.0,10.7,0,0,4599.6,968a111
reload-route-01,route,55.0,0.0,12.5,0,0,3089.2,0a7576e
reload-signoff-02,signoff --record (fail),55.7,0.0,12.1,0,0,3089.2,430c862
reload-route-02,route,57.1,0.0,12.3,0,0,3187.1,438158a
reload-signoff-03,signoff --record (fail),60.9,0.0,12.3,0,0,3187.1,438158a
reload-route-03,route (eco),57.1,0.0,12.3,0,0,3187.1,65b4b89
reload-signoff-04,signoff --record,60.9,0.0,12.3,0,0,3187.1,d155f4a
checks-1.4,own checks,38.9,0.0,10.7,,,,d155f4a
correlation-05,correlation (1.4),57.1,,12.3,,,,d155f4a
release-1.4-01,make signoff --release (stopped at the tile),,,,,,,58a3a00
release-1.4-02,make signoff --release,60.9,0.0,12.3,0,0,3187.1,87617cb
