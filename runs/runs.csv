run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
itp_table-place-1,itp_table,place,34.4,0.0,-6.9,,,3419,first RTL; placement density 0.62
itp_table-place-1,itp_table,global_route,-103.5,-10515.2,-6.8,6647,,3419,trial global route; 17.4% of the die over 100%
itp_table-place-2,itp_table,place,45.9,0.0,-10.2,,,3429,placement density 0.57
itp_table-place-2,itp_table,global_route,-32.8,-231.5,-10.0,6064,,3429,trial global route; 15.6% of the die over 100%
nikau_itp-place-1,nikau_itp,place,-540.6,-69274.2,-6.0,,,54617,first L floorplan; hub density 0.6
nikau_itp-place-1,nikau_itp,global_route,-764.2,-182082.9,-6.0,71448,,54617,trial global route; 16.9% of the die over 100%
itp_table-place-3,itp_table,place,77.1,0.0,-10.0,,,3873,RTL with 18-bit PC terms and 24-entry queue; core 189 x 35.64 um; macro pairs at quarter points; port registers at their pins
itp_table-place-3,itp_table,global_route,-409.1,-114169.6,-9.9,48557,,3873,trial global route; 57.3% of the die over 100%; tightest 320%
itp_table-place-4,itp_table,place,47.6,0.0,-10.3,,,3873,macro pairs flush with the west and east core edges
itp_table-place-4,itp_table,global_route,-426.6,-158473.0,-10.2,33478,,3873,trial global route; 65.7% of the die over 100%; tightest 163%
nikau_itp-place-2,nikau_itp,place,-37.7,-37.7,-7.0,,,60562,partition 189 x 35.64 um; port registers at their pins; 10.8 um strip; south pins 0.192 um apart
nikau_itp-place-2,nikau_itp,global_route,-234.0,-795.3,-7.1,20590,,60562,trial global route; 7.2% of the die over 100%
nikau_itp-place-3,nikau_itp,place,-23.8,-34.7,-7.2,,,61030,21.6 um strip with every south pin inside it
nikau_itp-place-3,nikau_itp,global_route,-517.0,-18839.0,-7.1,46304,,61030,trial global route; 7.5% of the die over 100%
nikau_itp-place-4,nikau_itp,place,-57.9,-108.8,-7.0,,,,10.8 um strip with south pins 0.096 um apart
nikau_itp-place-4,nikau_itp,global_route,-140.3,-1119.3,-7.0,45423,,,trial global route; 10.2% of the die over 100%
itp_table-place-5,itp_table,place,38.9,0.0,-10.3,,,3881,RTL 66c2d04; repair barred from the kit's xp and x1p cells as synthesis is
itp_table-place-5,itp_table,global_route,-10.4,-10.4,-10.2,541,,3881,trial global route; 1.4% of the die over 100%; tightest 112%
nikau_itp-place-6,nikau_itp,place,-139.5,-817.3,-7.0,,,61369,partition of itp_table-place-5; repair barred from xp and x1p cells; 10.8 um strip
nikau_itp-place-6,nikau_itp,global_route,-363.4,-11493.7,-7.1,65709,,61369,trial global route; 10.2% of the die over 100%
nikau_itp-place-7,nikau_itp,place,39.9,0.0,-7.0,,,61034,21.6 um strip holding every south pin; 58680 instances of which 33499 repair buffers
nikau_itp-place-7,nikau_itp,global_route,-104.5,-1038.5,-7.0,13928,,61034,trial global route; 3.5% of the die over 100%; tightest 139%
nikau_itp-place-8,nikau_itp,place,5.8,0.0,-7.0,,,61141,repair_design -max_wire_length 250; 54034 instances of which 28839 repair buffers
nikau_itp-place-8,nikau_itp,global_route,-26.9,-65.6,-7.0,9721,,61141,trial global route; 3.8% of the die over 100%; tightest 139%
nikau_itp-place-9,nikau_itp,place,26.3,0.0,-7.0,,,61060,repair_design -max_wire_length 500; 53778 instances of which 28551 repair buffers
nikau_itp-place-9,nikau_itp,global_route,-25.2,-37.4,-7.1,7476,,61060,trial global route; 3.8% of the die over 100%; tightest 133%
itp_table-equivalence-1,itp_table,equivalence,,,,,,,24-entry queue; inconclusive until the reference x was treated as don't care; then equivalent in 5 s on the synthesis netlist
itp_table-route-1,itp_table,place,38.9,0.0,-10.3,,,3881,port registers seated in the pin rows before placement; density 0.62
itp_table-route-1,itp_table,global_route,3.3,0.0,-10.2,683,,3881,trial global route; 1.7% of the die over 100%
itp_table-route-1,itp_table,cts,1.4,0.0,6.0,,,4064,input clock gates copied down the tree; 1315 hold cells
itp_table-route-1,itp_table,global_route,-9.2,-196.1,4.1,886,,4090,global route after repair; all edges keep free tracks
itp_table-route-1,itp_table,route,22.0,0.0,-7.3,,0,4090,filled and extracted by the flow
itp_table-signoff-1,itp_table,signoff,3.9,0.0,5.4,,0,4090,whole sign-off; setup at SS and hold at FF; 15918 placed cells
itp_table-place-6,itp_table,global_route,3.3,0.0,-10.2,683,,3881,the itp_table-place-5 placement routed again by a later make of the shared flow; 1.7% of the die over 100%
nikau_itp-route-1,nikau_itp,global_route,-129.5,-683.9,-7.1,8905,,60926,trial global route with the rebuilt partition views before the broadcast plan; 28162 repair buffers
nikau_itp-route-1,nikau_itp,global_route,-19.1,-33.3,-6.5,172,,59317,trial global route with planned broadcast repeaters and port registers held at their pins; 12177 repair buffers
nikau_itp-route-1,nikau_itp,place,105.6,0.0,-6.9,,,59365,floorplan with the east column on the 0.432 um grid and pins off the straps; scan_en and test_mode out of setup
nikau_itp-route-1,nikau_itp,cts,67.4,0.0,4.4,,,59710,partitions 11 to 20 ps after the hub at SS with their view insertion delay
nikau_itp-route-1,nikau_itp,global_route,36.8,0.0,10.6,,,60207,global route after repair
nikau_itp-route-1,nikau_itp,route,8.9,0.0,12.8,,0,60440,filled and extracted by the flow; 50 pins over the slew limit
nikau_itp-signoff-1,nikau_itp,signoff,32.7,0.0,12.3,,0,60440,whole sign-off; setup at SS and hold at FF; 44782 placed cells; electrical open
itp_table-signoff-2,itp_table,signoff,-0.9,-1.4,5.8,,0,2643,whole sign-off after the RTL fixes; 25 checks pass; slack and one port buffer fail
itp_table-signoff-3,itp_table,signoff,2.0,0.0,3.4,,0,2665,whole sign-off PASS on the ECO database; 19.6 mW; drop 0.43%
nikau_itp-signoff-2,nikau_itp,signoff,47.8,0.0,7.5,,0,6307,whole sign-off FAIL on port skew alone (80.7 ps against 62.5); drop 1.96% with the partitions counted
nikau_itp-signoff-3,nikau_itp,signoff,66.6,0.0,2.5,,0,6289,whole sign-off PASS; 179.9 mW; drop 1.96%; 42310 placed cells
handoff-1,itp_table,views,,,,,,,first make handoff; mean clock arrival at SS 116.6 ps on estimated wires and 166.5 ps with the ECO SPEF
handoff-1,nikau_itp,views,,,,,,,first make handoff; mean core_clk arrival at SS 217.4 ps on estimated wires and 429.3 ps with the ECO SPEF; check-views passed
nikau_itp-holdcells-1,nikau_itp,eco,-21.9,-21.9,-21.3,,0,6239,old scripts from the placed database on the rebuilt partition's views; 6701 hold cells
nikau_itp-holdcells-1,nikau_itp,eco,21.4,0.0,9.7,,0,6071,chains ordered by clock leaf with lockup latches; 3281 hold cells; 38854 placed cells
itp_table-signoff-4,itp_table,signoff,6.3,0.0,4.5,,0,2786,whole sign-off PASS with three set registers a bank; 19.6 mW; drop 0.43%; mutants 30 of 30
nikau_itp-signoff-4,nikau_itp,signoff,53.9,0.0,7.4,,0,6056,whole sign-off PASS on the three-register partitions; 180.7 mW; drop 1.97%; 5565 hold cells; 16 lockup latches
nikau_itp-signoff-5,nikau_itp,signoff,140.2,0.0,12.5,,0,5939,whole sign-off with the core two rows in from the south and north edges; only record failed (slack and wire length moved); 179.9 mW; drop 1.98%; port skew 13.5 ps
make-signoff-1,itp_table,signoff,,,,,,,make signoff in a clean clone at 98ce6d2; SIGNOFF PASS with 28 checks; DEF equal to itp_table-signoff-4
make-signoff-1,nikau_itp,signoff,,,,,,,make signoff in a clean clone at 98ce6d2; SIGNOFF PASS with 30 checks; DEF equal to nikau_itp-signoff-4; check-floorplan-nikau_itp failed at the lockup latches
release-1,itp_table,signoff,6.3,0.0,4.5,,0,2786,release run in a clean clone at 26c93b2 (make signoff SIGNOFF_FLAGS=--release); SIGNOFF PASS with 28 checks; 19.6 mW; drop 0.43%
release-1,nikau_itp,signoff,140.2,0.0,12.5,,0,5939,release run in the same clone; SIGNOFF PASS with 30 checks; 179.9 mW; drop 1.98%; every own check passed (2 items open)
ci-1,both,ci,,,,,,,.ci/run from a clean clone: 704 s in series at c6d2bd0, 406 s in two lanes at c6ea211, 450 s at 7180677 beside make handoff (11 steps), 456 s at 362a195 with the victim proofs (13 steps) and 634 s at b2be49e on three threads a lane beside the release runs (14 steps); every step passed each time
rebuild-1,itp_table,signoff,6.3,0.0,4.5,,0,2786,rebuild on a new machine with the sign-off command 1.6d: working checkout at 7180677 and clean clone at 1f0e825; SIGNOFF PASS (29 and 28 checks); figures equal release-1's
rebuild-1,nikau_itp,signoff,140.2,0.0,12.5,,0,5939,same runs; SIGNOFF PASS (31 and 30 checks); every own check passed (2 items open); hand-off sums equal release-1's but the top GDS's time stamps; make signoff again at 862060e passed both levels and all 13 own checks
victim-proof-1,itp_table,proof,,,,,,,property proof that the refill victim needs no check of an empty register 2 (top control mutant 103) at 097ae0e: bank and table jobs PASS in 10 s; both failure cases fail as they should
itp_table-margins-1,itp_table,signoff,9.3,0.0,5.5,,0,2900,port-margin attempts on the 37.26 um outline judged by sign-off's slack check; p7 kept (commit 9f8bfe6); splitting the input gates' copies and a 40 ps tree slew aim were dropped
itp_table-signoff-5,itp_table,signoff,9.3,0.0,5.5,,0,2900,whole run with --record at b5acebd; SIGNOFF PASS with 28 checks; 51.85% starting utilization; 19.81 mW; drop 0.44%; 18938 placed cells
nikau_itp-signoff-6,nikau_itp,signoff,67.8,0.0,15.2,,0,5967,whole run with --record at bcbaf22; SIGNOFF PASS with 30 checks; 181.6 mW; drop 1.39% VDD and 1.64% VSS after M7 straps over T0 and T2 (the first run at b5acebd failed VSS at 2.07%)
release-2,itp_table,signoff,9.3,0.0,5.5,,0,2900,release run in a clean clone at 209360b (make signoff SIGNOFF_FLAGS=--release); SIGNOFF PASS with 28 checks; 19.81 mW; drop 0.44%; 51.85% starting utilization; a first clone at b2be49e passed both levels but failed the scan check's clock trace
release-2,nikau_itp,signoff,67.8,0.0,15.2,,0,5967,release run in the same clone; SIGNOFF PASS with 30 checks; 181.6 mW; drop 1.39% VDD and 1.64% VSS; every own check passed (none open)
itp_table-signoff-6,itp_table,signoff,14.8,0.0,11.0,,0,2755,whole run with --record at c18d22d (views 904f7eb); SIGNOFF PASS with 28 checks; minimum input delays by group (0 to 75 ps); 19.49 mW; drop 0.44%; 17022 placed cells; 880 delay cells on port paths (2326 before)
nikau_itp-signoff-7,nikau_itp,signoff,91.9,0.0,12.2,,0,6037,whole run with --record at c18d22d (views 904f7eb); SIGNOFF PASS with 30 checks; 178.8 mW; drop 1.43% VDD and 1.61% VSS with the M7 straps over T0 and T2 in the grid stage (2.04% VSS without them); 39164 placed cells; 5914 hold cells (2 into partition inputs)
release-3,itp_table,signoff,14.8,0.0,11.0,,0,2755,release run in a clean clone at 3bbf589 (make signoff SIGNOFF_FLAGS=--release); SIGNOFF PASS with 29 checks; 19.49 mW; drop 0.44%; 17022 placed cells; minimum input delays by group
release-3,nikau_itp,signoff,91.9,0.0,12.2,,0,6037,release run in the same clone; SIGNOFF PASS with 31 checks; 178.8 mW; drop 1.43% VDD and 1.61% VSS; flat hold through a partition pin +43.8 ps; every own check passed (none open)
nikau_itp-holdcause-1,nikau_itp,global_route,,,-31.6,,,,release 1.2's tree on global routes before repair (analysis session); 1905 ends under the 10 ps hold margin at FF; retire queue and dispatch clocks +80 and +86 ps over the placement estimate
nikau_itp-holdcause-1,nikau_itp,global_route,,,-21.6,,,,trial B (3d0663a) rebuilt in an empty folder; 230 ends under the margin; hand-off passed check-views
itp_table-signoff-7,itp_table,signoff,14.8,0.0,11.0,,0,2755,whole run with --record at 246b958; SIGNOFF PASS with 28 checks; scan_en 3.8 ns in the sign-off modes; layout equal to release 1.2's; 17022 placed cells
nikau_itp-signoff-8,nikau_itp,signoff,130.0,0.0,8.9,,0,5765,whole run with --record at ccb18a4; SIGNOFF PASS with 30 checks; tree buffered every 100 um and evened out on global routes; hold repair on missed ends only; 1817 hold cells (5914 before); 35207 placed cells; 178.3 mW; drop 1.40% VDD and 1.61% VSS; port skew 25.0 ps
release-4,itp_table,signoff,14.8,0.0,11.0,,0,2755,release run in a clean clone at 20a3f2d (make signoff SIGNOFF_FLAGS=--release); SIGNOFF PASS with 29 checks; 19.49 mW; drop 0.44%; 17022 placed cells; scan_en 3.8 ns in the sign-off modes; a first release run at c437542 passed too
release-4,nikau_itp,signoff,130.0,0.0,8.9,,0,5765,release run in the same clone; SIGNOFF PASS with 31 checks; 178.3 mW; drop 1.40% VDD and 1.61% VSS; 35213 placed cells and 1823 hold cells; flat hold through a partition pin +56.5 ps; least margin over a partition input budget 9.1 ps; scan_en at the partitions 3333 to 3482 ps; every own check passed (none open)
nikau_itp-signoff-9,nikau_itp,signoff,130.0,0.0,8.9,,0,5765,whole run with --record at 2e32949; SIGNOFF PASS with 30 checks; the ECO holds every partition input to its minimum input delay on extracted wires (6 delay cells on T5); least margin over a budget 9.1 ps (-0.5 ps at run 8); 35213 placed cells; 1823 hold cells
nikau_itp-eco1-signoff-1,nikau_itp_eco1,signoff,66.2,0.0,8.8,,0,5778,ECO 1 whole run in the patched copy of the working checkout before dccf3e7; SIGNOFF FAIL: electrical (two new inputs at 343 and 325 ps slew); levels (partition run on release 1.3's files); goals nets_rerouted 1727 against 663
nikau_itp-eco1-signoff-2,nikau_itp_eco1,signoff,54.2,0.0,8.6,,0,5776,ECO 1 whole run with --record in the working checkout whose files are commit dccf3e7; 29 checks pass; goals nets_rerouted 1231 against 663 (open); cells added 237 moved 0; port skew 19.7 ps
release-5,itp_table,signoff,14.8,0.0,11.0,,0,2755,release run in a clean clone at 51acfeb; SIGNOFF PASS with 29 checks; again in the patched copy with 28; hand-off equal to release-4's
release-5,nikau_itp,signoff,130.0,0.0,8.9,,0,5765,release 1.3's top rebuilt in the same clone; SIGNOFF PASS with 31 checks; hand-off equal to release-4's; every own check passed
release-5,nikau_itp_eco1,signoff,57.2,0.0,8.6,,0,5776,ECO 1 release run in the same clone at 51acfeb: FAIL rebuilt (views committed from a build that read stale lists) and goals; again at e923751 with 30 checks passed and goals failed on the open row alone; nets_rerouted 1216 against 663 (open); cells added 237 moved 0; port skew 19.3 ps; 35228 placed cells
itp_table-signoff-8,itp_table,signoff,24.9,0.0,10.0,,0,2798,release 1.5 partition with 11 spare groups; spare flops on their nearest leaves; early input clock gates buffered; SIGNOFF PASS with 28 checks; 17621 placed cells
nikau_itp-signoff-10,nikau_itp,signoff,145.0,0.0,6.2,,0,6005,release 1.5 top with ECO 1 in the RTL and 38 spare groups; hold padded on extracted wires; SIGNOFF PASS with 30 checks; 38156 placed cells; every own check passed
spares-1,both,spares,,,,,,,spare record: 154 spares and 418 ties a partition, 551 spares and 1987 ties at the top (3.06%); reference change fits within 50 um
release-6,both,release,,,,,,,release run in a clean clone at c73f3b6: make handoff 346 s and make signoff --release 2553 s; SIGNOFF PASS itp_table (29) and nikau_itp (31); every own check passed; hand-off equal to the working build
