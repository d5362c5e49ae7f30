Top trials at global routing: layer adjustments and a retimed promotion path
============================================================================

Runs engine-grt-10a and engine-grt-10b are two trials on the clock stage, each judged at the first global routing, before any repair. They ran by hand, each with 4 threads in a build folder of its own, after run engine-drt-2 was stopped. Neither is adopted, and the stage scripts on main are unchanged. Figures are on global-route parasitics, with the shards as their timing views, and are estimates. The reference is run engine-grt-8, the first routing of the same clock-stage database (run engine-cts-3) with the stock adjustment of 0.25 on every layer.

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
