Run,Commit,Stage reached,WNS (ps),TNS (ps),Hold WNS (ps),Overflow,DRC,Area,Record
trial-synthesis,6c646fa,synthesis,,,,,,"shard 6,495 cells, 3,624 um2; top 29,029 cells",trial-synthesis.rst
shard-place-1,6c646fa,detailed placement,+133.8,0,+0.8 (ideal clocks),,,"core 91.85 x 79.92 um, 53.0%",shard-place-1.rst
engine-place-1,a56e3e1,detailed placement,-28.5 (estimate),-29.0,,,,"die 416.7 x 208.2 um",engine-place-1.rst
shard-1,1b3a887,GDS and whole sign-off (OPEN: record only),+36.3 (sign-off),0,+14.0 (FF),0,0,"utilization 55.8%, 10,049 cells",shard-1.rst
shard-signoff-1,79282fd,whole sign-off (SIGNOFF PASS),+36.3 (sign-off),0,+14.0 (FF),0,0,"utilization 55.8%, 10,049 cells",shard-1.rst
engine-cts-1,12fbabf,clock tree,+1.4 (estimate),0,+2.9 (estimate),,,"522 clock-gate copies, estimated insertion 455 ps, skew 60 ps",engine-cts-1.rst
engine-grt-1,12fbabf,global routing (stopped),,,,"43,147 at the first pass",,"spine centre congested",engine-grt-1.rst
engine-grt-1b,12fbabf,detailed placement and a global routing estimate,-122.2,-1553.1,,"45,539 at the first pass (39,880 for the density-0.60 placement)",,"density 0.45, routability-driven; not kept",engine-grt-1.rst
shard-2a,e4a85d4 with signals on M1 to M5 (not kept),global routing (stopped in hold repair),+80.7 (before repair),0,-28.7 (second round),0,,"core 99.20 x 79.38 um, signals on M1 to M5",shard-2.rst
shard-2b,5a7afd8,whole sign-off (FAIL: ir),+62.4 (sign-off),0,+13.9 (FF),0,0,"utilization 52.0%, 10,081 cells; VSS drop 0.538%",shard-2.rst
shard-2c,f9a9d62,whole sign-off (SIGNOFF PASS),+65.1 (sign-off),0,+13.4 (FF),0,0,"utilization 52.0%, 10,095 cells; VSS drop 0.327%",shard-2.rst
engine-place-2,5a7afd8,detailed placement,+8.3 (ideal clocks),0,,,,"die 446.1 x 223.0 um, spine 51.7 um",engine-grt-2.rst
engine-cts-2,5a7afd8,clock tree,-38.0 (estimate on shard-2c views),,+3.9 (estimate),,,"2,063 hold buffers; estimated insertion 498.3 ps, skew 78.0 ps",engine-grt-2.rst
engine-grt-2,5a7afd8,global routing (stopped in hold repair),-45.1 after setup repair (estimate),-126133.9,-15.7 before repair,"0 (4,925 at the first pass)",,"SLVT 9.4%; 37 chains shift",engine-grt-2.rst
engine-grt-3,069de20,global routing with clock balance (stopped: EST-0104 twice; then in setup repair),-114.1 before repair (estimate),-44131.0,-29.1 before repair,0,,"one BUFx6f after the top root balanced 488.9 against 462.3 ps",engine-grt-3.rst
engine-grt-4,069de20,global routing (crashed legalizing hold buffers),-25.1 after two setup repairs (estimate),-125950.1,"+25.0 after repair (placement parasitics, 25 ps margin)",0,,"3,638 hold buffers; one BUFx6f balanced 498.4 against 493.8 ps",engine-grt-4.rst
engine-grt-5,4cd9d38,global routing (stopped after a bad incremental reroute),"-1749.5 after hold repair; -47.6 on placement parasitics",-338691.3,-20.8 after repair,0,,"921 hold buffers (RSZ-0064); legalization +7% wire length",engine-grt-5.rst
engine-cts-3,7f9c15e,clock tree (eight hand-placed taps),-6.2 (estimate),-54.4,+5.7 (estimate),,,"4,889 hold buffers; estimated insertion 449.1 ps, skew 76.9 ps; SLVT 9.6% of 110,711; 37 chains shift",engine-cts-3.rst
engine-grt-6,7f9c15e,global routing on the tapped trees (stopped in setup repair),-129.4 before repair (estimate),-20211.5,-55.6 before repair,0,,"678 setup endpoints before repair, against 1,656 on the earlier trees; balance needed no buffer",engine-cts-3.rst
engine-grt-7,cb9e557,global routing to its end on the tapped trees,-135.3 after two bounded setup repairs (estimate),-447.6,-30.4 after repair (estimate),0,,"6,571 hold buffers; 14 setup endpoints left; west half of the top H 58 ps slow on routed wires",engine-grt-7.rst
engine-drt-1,cb9e557,detailed routing of engine-grt-7 (stopped in its third pass),,,,,"31,163 after the first pass (97 min), 8,423 after the second (110 min)","10 threads, peak 23.2 GB",engine-drt-1.rst
engine-grt-8,512b2b1,global routing with the clock rule (end of run not used),-66.2 after hold repair and reroute (estimate),-3360.4,-13.6 after repair (estimate),0,,"-66.2 before repair, hold -4.4; tap spread 7.8 ps; 6,567 hold buffers",engine-grt-8.rst
engine-grt-9,928dbe8,global routing with the clock rule and a 15 ps hold margin,-102.0 after two bounded setup repairs (estimate),-2760.2,-2.2 after repair (estimate),0,,"1,238 hold buffers",engine-grt-8.rst
engine-drt-2,a5a116a,detailed routing of engine-grt-9 (stopped in its third pass),,,,,"30,787 after the first pass (58 min), 8,517 after the second (88 min), 7,263 at 60% of the third","14 threads, peak 24.3 GB; 78% of the wire on M2 to M4",engine-drt-2.rst
engine-grt-10a,a5a116a,first global routing with less of M2 to M4 (trial),-129.1 before repair (estimate),-23915.3,-15.1 before repair (estimate),0,,"demand lifted onto M5 to M7; 611,280 um",engine-grt-10.rst
engine-grt-10b,branch of a5a116a,first global routing of a retimed promotion valid (trial),-87.2 before repair (estimate),-7410.6,-2.0 before repair (estimate),0,,"32,998 synthesized cells; 643,946 um",engine-grt-10.rst
engine-grt-11,branch of a5a116a,first global routing with 19.44 um side margins and a 65.77 um spine (trial),-106.8 before repair (estimate),-23919.9,-3.6 before repair (estimate),0,,"die 474.61 x 237.06 um; M4 usage 17.4% against 25.3%; 612,597 um",engine-grt-10.rst
engine-grt-12,branch of a5a116a,request registers anchored halfway to the middle (trial; first global routing stopped),-9.2 at the end of the clock stage (estimate),-44.3,+7.9 at the end of the clock stage (estimate),,,"first routing still removing overflow after 22 extra iterations, against 15",engine-grt-10.rst
engine-grt-13a,branch of a447f6f,first global routing with placement density 0.35 (trial),-113.6 before repair (estimate),-12796.4,-7.0 before repair (estimate),0,,"707,064 um; peak guides M2 1,183, M4 730",engine-grt-13.rst
engine-grt-13b,branch of a447f6f,first global routing with routability-driven placement (trial),-83.2 before repair (estimate),-4275.6,-5.8 before repair (estimate),0,,"645,200 um; peak guides M2 1,166, M4 733",engine-grt-13.rst
engine-grt-13c,branch of a447f6f,first global routing with routability-driven placement and 19.44 um side margins (trial),-58.1 before repair (estimate),-2545.9,-0.5 before repair (estimate),0,,"die 474.61 x 237.06 um; 651,137 um; M4 usage 19.5%",engine-grt-13.rst
engine-grt-14,e71e472,global routing on the wider die,+5.1 after repair (estimate),0,-3.9 after repair (estimate),0,,"1,657 hold buffers; clock stage estimate 458.5 ps insertion, 81.6 ps skew",engine-grt-13.rst
engine-drt-3,e71e472,detailed routing of engine-grt-14 (stopped in its second pass),,,,,"22,668 after the first pass (56 min), 17,747 at 30% of the second","14 threads, peak 22.1 GB; half the violations on M2",engine-drt-3.rst
engine-grt-15,703048f,global routing with the kit's M5 strap pitch,+5.6 after repair (estimate),0,+2.1 after repair (estimate),0,,"20,754 via stacks in the spine, against 51,645; 1,603 hold buffers",engine-drt-3.rst
engine-drt-4,703048f,detailed routing of engine-grt-15 (stopped at the start of its second pass),,,,,"18,577 after the first pass (58 min), 56% of them on M2","14 threads, peak 20.9 GB",engine-drt-3.rst
engine-drt-5,f8391eb,detailed routing of engine-grt-15 (passes 0 to 6 of at most 64),,,,,"18,577 after the first pass, 3,430 after the second, 19 after the seventh","14 threads, peak 29.5 GB; 5 h 27 min to the end of the seventh pass",engine-drt-3.rst
shard-2d,b982a88,whole sign-off (SIGNOFF PASS; rebuild on a replacement machine),+65.6 (sign-off),0,+13.3 (FF),0,0,"utilization 52.0%, 10,094 cells; VSS drop 0.327%",engine-route-1.rst
engine-grt-16,b982a88,global routing (rebuild on shard-2d's views),+5.2 after repair (estimate),0,+4.6 after repair (estimate),0,,"1,622 hold buffers; clock stage estimate 458.9 ps insertion, 82.8 ps skew",engine-route-1.rst
engine-drt-6,e34b59d,detailed routing of engine-grt-16 to its end (passes 0 to 7),,,,,"18,662 after the first pass, 8 after the eighth","14 threads, 1 h 44 min, peak 23.1 GB; 579,940 um; nine overlapping cells from the last setup repair at global routing",engine-route-1.rst
engine-grt-17,0ed8256,global routing with the last repair legalized and the clock pins kept clear,+6.5 after repair (estimate),0,+5.7 after repair (estimate),0,,"1,573 hold buffers; clock stage estimate 452.8 ps insertion, 76.4 ps skew; placement check passes",engine-route-1.rst
engine-drt-7,0ed8256,detailed routing of engine-grt-17 to its end,,,,,"0 after the seventh pass (19,484 after the first); no antenna violation","14 threads, 1 h 43 min, peak 23.0 GB; 580,912 um",engine-route-1.rst
engine-route-2,f6be442,GDS and whole sign-off without drc (fails slack; ir; port skew; slew; structure),-27.9 (sign-off),-147.5,+4.5 (sign-off),,not run,"53,588 top cells, 426.5 mW; drop VDD 2.88%, VSS 2.35%",engine-route-2.rst
engine-route-3,764cb86,detailed routing and the ECO stage's repair; ir on the routed database,+4.8 at global routing (estimate); -24.5 extracted before the ECO,,-5.9 at global routing (estimate),0,"0 after the seventh pass","581,182 um; drop 1.14% VDD, 1.08% VSS (estimates)",engine-route-3.rst
engine-eco-1,88c8402,ECO by threshold swaps on engine-route-3's routed database; GDS and whole sign-off without drc (open: port skew; slew),+3.4 (sign-off),0,+2.4 (sign-off),,not run,"201 swaps, no rerouting; 426.6 mW; drop VDD 1.14%, VSS 1.08%; 65 pins over the slew limit",engine-route-4.rst
engine-route-4,31aa13c,global routing on fresh routes with port-flop buffers and hold pads; detailed routing; ECO with one pad (rerouting stopped),-10.0 at global routing (estimate); -23.7 extracted; +2.3 after the ECO's swaps,-26.8 at global routing (estimate),+5.8 at global routing (estimate); -2.8 extracted at FF,0,"0 after the eighth pass (19,127 after the first)","14 threads, 2 h 34 min, peak 26.2 GB; 580,506 um; 1 pin over the slew limit on the flow's count",engine-route-4.rst
engine-eco-2,a42af5a,ECO without pads on engine-route-4's routed database; GDS and whole sign-off without drc (errors: buffer and net named alike),+2.3 (sign-off),0,-8.5 (sign-off; nets without parasitics),,not run,"184 swaps, no rerouting; 1 pin over the slew limit; yosys refuses the netlist",engine-route-4.rst
engine-eco-3,59d7fbf,ECO without pads and with nets renamed on engine-route-4's routed database; GDS and whole sign-off without drc (open: hold -8.5; 1 slew pin),+2.3 (sign-off),0,-8.5 (sign-off),,not run,"184 swaps, 57 nets renamed; port skew passes; flat timing fails hold -27.4 and skew 100.7",engine-route-4.rst
engine-route-5,c7cd8a9,global routing with port hold pads and constraints read on routed parasitics; detailed routing; ECO by threshold swaps; GDS; whole sign-off,-11.4 at global routing (estimate); -25.4 extracted; +10.1 (sign-off),0 (sign-off),"+5.4 (sign-off, FF)",0,"sign-off drc passes; 0 after the seventh pass (18,992 after the first)","14 threads, 1 h 24 min, peak 24.6 GB; 579,696 um; 56 swaps, no rerouting; 426.5 mW; drop VDD 1.14%, VSS 1.08%; flat timing fails hold -8.5 on scan_in[1]",engine-route-5.rst
shard-3,2d8a96f with the gate-split patch,shard to GDS and whole sign-off (trial; not in the block),+118.5 (sign-off),0,+17.1 (sign-off),,0,"insertion 138.8 to 160.8 ps against 174.3 to 210.7; rebuilt and record fail as expected",shard-3.rst
engine-eco-4,0674917 with the reroute procedure,demonstration: one hold pad and one resize on the routed top,+10.2 (extracted),0,+7.0,,"0 after the second pass","4 nets rerouted in 132 s, every other net identical",engine-eco-4.rst
engine-merged-1,643ed6c,merged layout extraction and flat timing on the main build,+9.64 (flat merged),0,+5.37 (flat),,,"coupling moves flat slack by at most 1.6 ps",engine-merged-1.rst
clean-1,2d8a96f to e049659,clean checkout to GDS; both sign-off runs with --record and every project check; release runs; four DRC draws,+19.4 (sign-off); +11.66 flat,0,+5.5 (sign-off FF),0,"0; drc passes on 5 draws (471 of 1,152 windows)","build 2 h 55 min; 579,633 um; 247 ECO swaps; both levels SIGNOFF PASS",clean-1.rst
clean-2,bb104a6 to 3b5c729,clean checkout to GDS on the split shard clock gates; both sign-off runs with --record and every project check; release runs,+19.6 (sign-off); +11.14 flat; +9.65 merged,0,+3.4 (sign-off FF),0,"0; sign-off's draw passes (231 windows)","build 4 h 3 min with the top's clock stage run twice; 584,542 um; 350 ECO swaps; flat core skew 70.3 ps at SS; both levels SIGNOFF PASS",clean-2.rst
reset-1,d6d99b3 to 83564ae,"shard to GDS and sign-off (SIGNOFF PASS); top to global routing, detailed routing stopped in its third pass by the session end",-18.6 (top grt),-33.1,+10.2 (top grt),0,"1,817 after pass 2 (top, unfinished)","top 31,073 cells synthesized; shard rebuild equal to the committed views",reset-1.rst
reset-2,ec98d07 to 34f27a2,"top detailed routing to GDS and views, its sign-off with --record (FAIL: electrical, slew) and the project checks",+20.0 (ECO); +11.77 flat,0,+9.6 (ECO FF); +9.64 flat,0,"0; sign-off's draw passes (231 windows)","detailed routing 4 h 9 min; 546,284 um; 170 ECO swaps; 30 pins over the slew limit at FF; flat core skew 55.4 ps at SS",reset-2.rst
reset-3,f603ab3 to 63fa9e9,"ECO on run reset-2's routed top (7 slew buffers, 74 nets rerouted), GDS and views, its sign-off with --record (FAIL: drc, routing) and the project checks",+20.0 (ECO); +11.77 flat,0,+9.6 (ECO FF); +9.64 flat,0,"34 corner-to-corner spacing violations on M2 and M3 where the ECO rerouted (drc and routing checks)","no pin over the slew limit (electrical passes); top 43,451 cells; SLVT 9.6%",reset-3.rst
reset-4,c3d8f3f to db3298f,"ECO on run reset-2's routed top again, with held M2 and M3 wires copied as obstructions and a check of the rerouted wires with every net regular; GDS and views; its sign-off with --record (SIGNOFF PASS, 30 checks) and the project checks",+19.9 (sign-off); +11.59 flat,0,+9.6 (sign-off FF); +9.64 flat,0,"0 (routing check of the whole die; drc draw of 231 windows passes)","74 nets rerouted in 1790 s, 2 more in the second pass; top 43,451 cells; SLVT 9.6%; merged-layout timing passes",reset-4.rst
