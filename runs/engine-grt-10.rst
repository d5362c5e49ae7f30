Top trials at global routing: layer adjustments, a retimed promotion path, a taller spine and nearer request registers
======================================================================================================================

Runs engine-grt-10a, engine-grt-10b, engine-grt-11 and engine-grt-12 are four trials on the clock stage, each judged at the first global routing, before any repair. They ran by hand, each with 4 threads in a build folder of its own, after run engine-drt-2 was stopped. None is adopted, and the stage scripts on main are unchanged. Figures are on global-route parasitics, with the shards as their timing views, and are estimates. The reference is run engine-grt-8, the first routing of the same clock-stage database (run engine-cts-3) with the stock adjustment of 0.25 on every layer.

Less capacity on the lowest layers
----------------------------------

Run engine-drt-2 put 78% of its wire on M2 to M4 and met nearly all its violations there. Run engine-grt-10a gave the global router less of those layers, so that it would lift wires onto M5 to M7: adjustments of 0.4 on M2, 0.35 on M3, 0.3 on M4, 0.15 on M5 and 0.1 on M6 and M7. The routing ended without overflow after 21 extra iterations (15 with the stock setting), and demand moved up as intended:

=====  ==============  ==============
Layer  engine-grt-8    trial
=====  ==============  ==============
M2     254,207         210,717
M3     231,823         209,061
M4     227,640         226,320
M5     71,768          92,565
M6     106,386         150,085
M7     12,241          24,453
=====  ==============  ==============

The wire grew from 604,504 to 611,280 um, but timing before repair fell from -66.2 to -129.1 ps (TNS from -4,149 to -23,915 ps), and hold from -4.4 to -15.1 ps::

    grt: before repair, setup WNS -129.1 ps, TNS -23915.3 ps; hold WNS -15.1 ps, TNS -102.8 ps
    u_request2.req_index[24]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1251.69 1380.80 -129.11 (VIOLATED)

M4 gave up almost nothing, because the middle of the spine has no other horizontal layer to take its load, and the nets that left M2 and M3 went round the crowd. A stronger setting (0.5, 0.45 and 0.4 on M2 to M4) was still removing overflow after 19 extra iterations and was stopped.

Promotion valid from a register
-------------------------------

The worst path of runs engine-grt-8 and engine-grt-9 starts at the tracker's ``stale`` and ``prom_select`` registers, whose 16-entry reduction ``prom_valid`` feeds the arbiter. Run engine-grt-10b took an RTL change on a branch: ``prom_valid`` became a register, loaded from the next state of the entry that ``prom_select`` will show, and the promotion moved to the head of the request registers' data mux, where its late select drives only the last stage. A sequential equivalence proof in Yosys (``sat -tempinduct`` on a miter of the old and new modules from reset, with every input free) held for the tracker and for the arbiter with its eight request registers, and failed, as it must, on two wrong versions. The top's design, bench and coverage checks passed with the same latency (9 cycles) and throughput (1,876 lookups a kilocycle).

The retimed netlist was synthesized (32,998 cells against 31,603), placed, given its clock trees and routed globally with the stage settings of main:

=====================================  ===================  ===================
Figure                                 main (engine-cts-3,  retimed
                                       engine-grt-8)
=====================================  ===================  ===================
Clock stage, setup before its repair   -69.1 ps, 1,241      -66.3 ps, 186
                                       endpoints            endpoints
Clock stage, at its end                -6.2 ps, hold +5.7   +1.1 ps, hold +6.9
First routing, wire                    604,504 um           643,946 um
First routing, setup                   -66.2 ps, TNS        -87.2 ps, TNS
                                       -4,149 ps            -7,411 ps
First routing, hold                    -4.4 ps              -2.0 ps
=====================================  ===================  ===================

The tracker's reduction is gone from the worst paths, but the placement of the new netlist came out with 6.5% more wire, and the worst endpoints moved to the request registers of shard column 7 (``u_request7.req_op[2]``, -87.2 ps), fed from the ingress heads and the arbiter's schedule across the spine, and to the new ``prom_valid`` register itself (-81.6 ps). The change does not pay for an RTL change after the freeze, so it stays off main.

Both trials point at the same cause. The top's timing and its detailed routing are both held by the horizontal capacity of the 51.7 um spine, which every request, result and promotion bus crosses, and not by one path's logic depth.

A taller spine
--------------

Run engine-grt-11 tested the cause that both trials point at. The west and east margins grew from 5.18 to 19.44 um on a branch (``flow/engine/floorplan.tcl`` and ``shards.tcl``), which makes the 2:1 die 474.61 x 237.06 um and the spine 65.77 um tall, 27% more horizontal tracks for 13% more die. The north and south margins, the channels (11.83 um) and the shards stayed as they were. The netlist of main was floorplanned, placed, given its clock trees and routed globally with the stage settings of main, with 6 and 8 threads:

=====================================  ===================  ===================
Figure                                 main (engine-cts-3,  taller spine
                                       engine-grt-8)
=====================================  ===================  ===================
Clock stage, setup before its repair   -69.1 ps, 1,241      -80.8 ps, 1,393
                                       endpoints            endpoints
Clock stage, at its end                -6.2 ps, hold +5.7   +2.5 ps, hold +4.8
Clock stage, core insertion and skew   449.1 ps, 76.9 ps    454.6 ps, 83.8 ps
First routing, extra iterations        15                   9
First routing, M2 / M3 / M4 usage      27.0 / 20.4 / 25.3%  22.6 / 15.6 / 17.4%
First routing, M6 usage                15.7%                10.1%
First routing, wire                    604,504 um           612,597 um
First routing, setup                   -66.2 ps, TNS        -106.8 ps, TNS
                                       -4,149 ps            -23,920 ps
First routing, hold                    -4.4 ps              -3.6 ps
=====================================  ===================  ===================

The crowding went as the capacity came, and M4, the layer that the other trial could not relieve, fell by a third. Timing got worse, though, and the worst endpoints moved to the two east columns (``u_request3`` and ``u_request7``, down to -99.7 ps) and to the sweep's ``age_index`` (-106.8 ps). The arbiter's 39 registers spread over 86 um of the spine (23 um before) and sit near its north edge, so the farthest request registers lie further from them: from the mean place of the arbiter's registers to that of ``u_request3``'s is 264 um, against 238 um in run engine-grt-9. The arbiter's grant reaches those registers within the same cycle.

The trials thus separate two limits. Detailed routing is held by the spine's horizontal capacity, and a taller spine relieves it. Setup is held by the length of the one-cycle path from the west-end arbiter to the request registers of the farthest columns, which a wider and taller spine lengthens. Neither margin is adopted, since the taller spine alone trades the router's limit for a worse setup miss.

Request registers nearer the middle
-----------------------------------

Run engine-grt-12 tried the placement side of that limit on a branch. Each request register was anchored halfway between its shard pin and the middle of the die, in place of beside the pin (``flow/engine/place.tcl``), on the floorplan of main. The clock stage began its repair at -75.7 ps on 1,162 endpoints, at ``u_host.u_queue.staged_hash[8]``, and ended at -9.2 ps, with hold at +7.9 ps and core insertion of 443.9 ps with 78.3 ps of skew. Its first global routing was still removing overflow after 22 extra iterations, against 15 on main, and was stopped so that the session could end between runs. The request registers crowd the middle of the spine more, so this placement too makes the router's limit worse.
