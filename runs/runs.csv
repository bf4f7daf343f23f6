run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
twe_tile-place-1,twe_tile,placed,120.8,0.0,27.0,0.099,not routed,3733.8,ideal clocks; overflow of global placement; standard cell area
twe_cluster-place-4,twe_cluster,placed,166.0,0.0,29.6,0.0997,not routed,4275.6,ideal clocks; routed tile views; overflow of global placement; standard cell area
twe_tile-route-1,twe_tile,placed,121.3,0.0,20.3,0.0997,not routed,3736.6,ideal clocks; chains stitched after global placement; standard cell area
twe_tile-route-1,twe_tile,cts,59.2,0.0,8.9,,not routed,3919.2,placement estimates; worst of SS and FF
twe_tile-route-1,twe_tile,groute,33.9,0.0,10.3,0,not routed,3950.3,global route estimates; worst of SS and FF
twe_tile-route-1,twe_tile,final,35.4,0.0,7.8,0,0,3950.3,extracted; filled; worst of SS and FF
twe_tile-signoff-1,twe_tile,signoff,41.5,0.0,7.5,0,0,3950.3,sign-off FAIL on gatesim (host link assertion in the cluster RTL) and record
twe_tile-signoff-2,twe_tile,signoff,41.5,0.0,7.5,0,0,3950.3,sign-off with --record; layout unchanged; FAIL on bench (test=resets) with coverage and mutants; gatesim pending
twe_cluster-route-2,twe_cluster,final,127.7,0.0,6.3,0,0,5164.3,extracted; SS setup and FF hold; first clean route
twe_cluster-route-3,twe_cluster,final,127.2,0.0,6.3,0,0,5164.3,extracted; fill in SRAM strips and six bump straps a line; sign-off setup +138.6 SS and hold +6.5 FF
twe_tile-signoff-3,twe_tile,signoff,41.5,0.0,7.5,0,0,3950.3,SIGNOFF PASS on the layout of twe_tile-route-1 with the testbench fixes
twe_cluster-signoff-4,twe_cluster,signoff,138.6,0.0,6.5,0,0,5180.4,SIGNOFF PASS on the layout of twe_cluster-route-3 with twe_tile-signoff-3
signoff-full-1,twe_tile,signoff,41.5,0.0,7.5,0,0,3950.3,make signoff from a clean clone at 1345cbd; SIGNOFF PASS; layout byte for byte that of twe_tile-route-1
signoff-full-1,twe_cluster,signoff,138.6,0.0,6.5,0,0,5180.4,make signoff from a clean clone at 1345cbd; SIGNOFF PASS; own checks ran for the cluster alone
signoff-full-2,twe_tile,signoff,41.5,0.0,7.5,0,0,3950.3,make signoff from a clean clone at 08cb2b2; SIGNOFF PASS
signoff-full-2,twe_cluster,signoff,138.6,0.0,6.5,0,0,5180.4,make signoff from a clean clone at 08cb2b2; SIGNOFF PASS; every own check passes but the top's instance count
twe_cluster-place-5,twe_cluster,final,139.9,0.0,9.0,0,0,4176.4,extracted; SS setup and FF hold; placement keeps no buffers; signal wires estimated on M4 and M5; noise cures off; 2238 repair buffers against 14984
twe_cluster-place-5,twe_cluster,signoff,141.7,0.0,8.5,0,0,4176.4,sign-off slack and electrical groups only; both PASS; other groups not run on this layout
twe_tile-signoff-4,twe_tile,signoff,41.5,0.0,7.5,0,0,3950.3,whole run at 1f45853 with the full-load power window; SIGNOFF PASS; power 3.864 mW; drop 0.123% VDD and 0.194% VSS
twe_cluster-ir-2,twe_cluster,signoff,,,,,,,power and ir only at 4c9f584 on the layout of signoff-full-2 with twe_tile-signoff-4; power 125.6 mW; drop 0.961% VDD and 0.859% VSS
twe_cluster-signoff-5,twe_cluster,signoff,141.7,0.0,8.5,0,0,4192.5,whole run at 37de813 on the layout of twe_cluster-place-5; SIGNOFF PASS; drop 0.904% VDD and 0.859% VSS
twe_cluster-signoff-6,twe_cluster,signoff,177.9,0.0,7.8,0,0,4282.0,whole run at f0adc6c; core one row inside the north and south edges; long nets cut at 250 um; SIGNOFF PASS; drop 0.927% VDD and 0.867% VSS
release-1.0,twe_tile,signoff,41.5,0.0,7.5,0,0,3950.3,make signoff RELEASE=1 from a clean clone at 4333645; SIGNOFF PASS under the release bars
release-1.0,twe_cluster,signoff,177.9,0.0,7.8,0,0,4282.0,make signoff RELEASE=1 from a clean clone at 4333645; SIGNOFF PASS under the release bars; every own check passes; exit 0
floorplan-check-1,twe_cluster,final,,,,,,,floorplan check at aec5cd5 on the layouts of release-1.0; every rule passes at both levels on placed and final; chains traced through the tiles; planted faults rejected
crosstalk-1,twe_tile,crosstalk bound,-80.4,,-15.5,,,,coupling x2 late and x0 early on the release-1.0 layout and sign-off SPEF; reference at x1 equals sign-off; FAIL
crosstalk-1,twe_cluster,crosstalk bound,-49.5,,-84.3,,,,coupling x2 late and x0 early on the release-1.0 layout and sign-off SPEF; reference at x1 equals sign-off; FAIL
shift-stock-1,twe_tile,signoff,41.5,0.0,7.5,,,3950.3,slack only at b569ff6 on the layout of release-1.0; shift SDC holds only the scan flops' SE; shift setup SS 4075.9 ps (was 4649.2); read back with the platform's libraries equal
shift-stock-1,twe_cluster,signoff,177.9,0.0,7.8,,,4282.0,slack only at b569ff6 on the layout of release-1.0; shift SDC holds only the scan flops' SE; shift figures unchanged; read back with the platform's libraries equal
crosstalk-2,twe_tile,crosstalk bound,-29.7,,-17.6,,,4016.2,clock nets at twice the spacing; hold margin 15 ps; threshold voltage ECO of 958 cells; bound on the sign-off SPEF of record-1.1; FAIL
crosstalk-2,twe_cluster,crosstalk bound,-22.3,,-64.8,,,5163.4,clock nets at twice the spacing; hold margin 40 ps; threshold voltage ECO of 128 cells; bound on the sign-off SPEF of record-1.1; FAIL
record-1.1,twe_tile,signoff,56.6,0.0,3.8,0,0,4016.2,whole run with --record on the layouts of crosstalk-2; SIGNOFF PASS
record-1.1,twe_cluster,signoff,122.7,0.0,10.7,0,0,5163.4,whole run with --record on the layouts of crosstalk-2; SIGNOFF PASS
release-1.1,twe_tile,signoff,56.6,0.0,3.8,0,0,4016.2,make signoff RELEASE=1 from a clean clone at a51f7a3; SIGNOFF PASS under the release bars
release-1.1,twe_cluster,signoff,122.7,0.0,10.7,0,0,5163.4,make signoff RELEASE=1 from a clean clone at a51f7a3; SIGNOFF PASS under the release bars; crosstalk bound misses at both levels
flat-skew-1,twe_tile,final,55.5,0.0,7.6,,0,3982.9,release-1.1 rebuild from the tree stage without the clock spacing rule; router's own timing; tile clock spread 22.5 ps at SS
flat-skew-1,twe_tile,final,57.8,0.0,4.0,,0,3977.0,release-1.1 rebuild from the tree stage with the clock spacing rule off the entry gate outputs; router's own timing; tile clock spread 22.5 ps at SS
record-1.2,twe_tile,signoff,53.5,0.0,10.2,0,0,3991.9,whole run with --record on the layouts of crosstalk-3 (commit a55eda6); SIGNOFF PASS
record-1.2,twe_cluster,signoff,135.6,0.0,7.0,0,0,4285.4,whole run with --record on the layouts of crosstalk-3 (commit a55eda6); SIGNOFF PASS
crosstalk-3,twe_tile,crosstalk bound,7.6,,2.0,,,3991.9,extraction as sign-off's; hold margin 5 ps; upper clock nets at four times the spacing; threshold voltage ECO of 806 cells and hold repair under the bound of 313 cells; bound on the sign-off SPEF of record-1.2; PASS
crosstalk-3,twe_cluster,crosstalk bound,8.1,,2.0,,,4285.4,extraction as sign-off's; hold margin 5 ps; upper clock nets at four times the spacing; threshold voltage ECO of 34 cells and hold repair under the bound of 253 cells; bound on the sign-off SPEF of record-1.2; PASS
release-1.2,twe_tile,signoff,53.5,0.0,10.2,0,0,3991.9,make signoff RELEASE=1 from a clean clone at bb21745; SIGNOFF PASS under the release bars
release-1.2,twe_cluster,signoff,135.6,0.0,7.0,0,0,4285.4,"make signoff RELEASE=1 from a clean clone at bb21745; SIGNOFF PASS under the release bars; every own check passes, the crosstalk bound among them"
eco-1,twe_cluster_eco1,signoff,135.8,0.0,7.0,0,0,4296.7,functional ECO 1 on the release 1.2 cluster at 5ebd502; 248 cells added; 900 nets rerouted; no start cell moved; SIGNOFF PASS with --record; bound setup 8.1 and hold 2.0
release-1.3,twe_tile,signoff,53.5,0.0,10.2,0,0,3991.9,make signoff RELEASE=1 from a clean clone at 9a1b7a6; SIGNOFF PASS under the release bars; layout of release-1.2
release-1.3,twe_cluster_eco1,signoff,135.8,0.0,7.0,0,0,4296.7,make signoff RELEASE=1 from a clean clone at 9a1b7a6; ECO 1 SIGNOFF PASS under the release bars with its frozen check and targets met; every own check passes; release 1.2 cluster also SIGNOFF PASS
grade-900-tile-placed,twe_tile_900,placed,111.9,0.0,21.4,0.0995,not routed,3713.8,900 MHz grade at 1.111 ns; release 1.3 settings; ideal clocks; overflow of global placement; standard cell area
grade-900-tile-placed,twe_tile_900,groute,5.4,0.0,6.6,5 edges,not routed,4012.0,900 MHz grade; global router gave up the clock spacing rule on 598 of 897 clock nets
grade-900-tile-placed,twe_tile_900,droute,,,,,103578,4012.0,900 MHz grade; detailed routing stopped after its first pass
grade-900-tile-placed,twe_tile_900,droute,,,,,16672,,900 MHz grade; trial with the clock spacing rule on M4 to M6 only; stopped after six rounds; global-route setup +17.7 ps
grade-900-tile-routed,twe_tile_900,groute,32.2,0.0,8.4,31 edges,not routed,3965.1,900 MHz grade at 5237f40; release 1.3 core; leaf clusters of 32; clock rule on M4 to M6; density 0.62 with routability-driven placement; standard cell area
grade-900-tile-routed,twe_tile_900,droute,45.2,0.0,4.9,0,0,3965.1,900 MHz grade at 5237f40; standard cell area
grade-900-tile-routed,twe_tile_900,signoff,45.3,0.0,5.0,0,0,3993.7,900 MHz grade at 5237f40; SIGNOFF PASS; crosstalk bound hold -0.1 ps (own check fails); sign-off cell area
grade-900-cluster-routed,twe_cluster_900,signoff,78.2,0.0,8.1,0,0,,900 MHz grade at 5237f40 on the tile of grade-900-tile-routed; levels check failed on the tile report's location (mended in e5e0e5d); every own check passes; flat setup +79.0 ps hold +5.0 ps
release-1.4-rc2,twe_tile_900,signoff,45.5,0.0,8.2,0,0,4009.6,make signoff RELEASE=1 from a clean clone at ef975fd; SIGNOFF PASS under the release bars; every own check passes
release-1.4-rc2,twe_cluster_900,signoff,81.1,0.0,5.8,0,0,4185.4,make signoff RELEASE=1 from a clean clone at ef975fd; SIGNOFF PASS under the release bars; every own check passes; flat setup +81.5 ps hold +5.8 ps
release-1.4-rc2,twe_cluster_eco1,signoff,135.8,0.0,7.0,0,0,4296.7,make signoff RELEASE=1 at ef975fd; SIGNOFF PASS under the release bars; final.def as release-1.3; own power check failed as not measured (missing prerequisite; mended in 9e13a3a); release 1.4 not made
release-1.4,twe_tile,signoff,53.5,0.0,10.2,0,0,3991.9,make signoff RELEASE=1 from a clean clone at 7f7cfc7 on a quiet machine; SIGNOFF PASS under the release bars; final.def as release-1.3; every own check passes
release-1.4,twe_cluster_eco1,signoff,135.8,0.0,7.0,0,0,4296.7,make signoff RELEASE=1 at 7f7cfc7; SIGNOFF PASS under the release bars; final.def as release-1.3; every own check passes; release 1.2 cluster also SIGNOFF PASS
release-1.4,twe_tile_900,signoff,45.5,0.0,8.2,0,0,4009.6,make signoff RELEASE=1 at 7f7cfc7; SIGNOFF PASS under the release bars; every own check passes; final.def as release-1.4-rc2
release-1.4,twe_cluster_900,signoff,81.1,0.0,5.8,0,0,4185.4,make signoff RELEASE=1 at 7f7cfc7; SIGNOFF PASS under the release bars; every own check passes; flat setup +81.5 ps hold +5.8 ps; final.def as release-1.4-rc2
check-names-1,twe_tile,own checks,,,,,,,own checks at 101427e on the build of release-1.4; 23 result lines as release-1.4's; each names twe_tile
check-names-1,twe_tile_900,own checks,,,,,,,own checks at 101427e on the build of release-1.4; 24 result lines as release-1.4's; each names twe_tile_900; bad inputs rejected (hand-off generator mended in 238dd23)
check-names-1,twe_cluster_eco1,own checks,,,,,,,own checks at 101427e on the build of release-1.4; 33 result lines as release-1.4's; each names twe_cluster_eco1
check-names-1,twe_cluster_900,own checks,,,,,,,own checks at 101427e on the build of release-1.4; 34 result lines as release-1.4's; each names twe_cluster_900; bad inputs rejected (latency input mended in 78acd33)
