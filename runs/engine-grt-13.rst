Top placement spread by routability, and a wider die
=====================================================

Runs engine-grt-13a to engine-grt-13c tried three placements of the top, each judged at the first global routing before any repair, and run engine-grt-14 took the third through the whole global-route stage. The third became the flow (commit e71e472). Figures rest on the shards' timing views and the router's parasitics and are estimates.

Cause
-----

The placement picture of run engine-cts-3 shows the spine logic packed at the placer's target density of 0.60 into the spine's western two thirds (x = 115 to 320 um), while the east quarter stays nearly empty. At the end of run engine-grt-9 the rows hold 6,983 um2 of cells in 31,250 um2, 22%. To see what fills the middle, the global-route guides of run engine-grt-9 on M2, M4 and M6 were counted where they cross vertical cuts every 10 um within the spine. The peak lies at x = 180 to 210 um, over the tracker and host logic, with 1,346 guides on M2, 880 on M4 and 487 on M6. At x = 200 um most of the nets that cross have a span under 100 um (574 of 835 on M2 under 30 um), so the middle is filled by the spine's own logic more than by buses that pass through it.

Trials
------

Each trial started from the scan database of main and ran placement, the clock stage and the first global routing of the stage script, with 7 threads for the first two stages and 8 for routing.

=========================  ==============  ==============  ==============  ==============
Figure                     engine-grt-8    13a: density    13b:            13c: as 13b,
                           (main)          0.35            routability,    west and east
                                                           density 0.45    margins 19.44 um
=========================  ==============  ==============  ==============  ==============
Die (um)                   446.09 x        446.09 x        446.09 x        474.61 x
                           223.02          223.02          223.02          237.06
Clock stage, at its end    -6.2 ps         -9.5 ps         +2.4 ps         +0.3 ps
Wire after first routing   604,504 um      707,064 um      645,200 um      651,137 um
Extra iterations           15              11              10              9
Usage M2 / M4 / M6         27.0 / 25.3 /   35.4 / 30.7 /   29.9 / 27.5 /   23.8 / 19.5 /
                           15.7%           18.3%           17.9%           10.9%
Peak guides M2 / M4 / M6   1,346 / 880 /   1,183 / 730 /   1,166 / 733 /   1,370 / 800 /
                           487             471             454             442
Setup before repair        -66.2 ps        -113.6 ps       -83.2 ps        -58.1 ps
Hold before repair         -4.4 ps         -7.0 ps         -5.8 ps         -0.5 ps
=========================  ==============  ==============  ==============  ==============

The uniform spread of 13a put about 30% of cells in every 25 um column but added 17% of wire and left the peak where it was. The routability mode of 13b spread the logic to about 36 to 40% over x = 100 to 350 um and cut the peak by 13% on M2 and 17% on M4, for 7% more wire, but timing before repair fell. On the wider die of 13c the peak counts stay near those of main, but they fall on 27% more tracks (M2 1,827, M4 1,370, M6 1,027 across the spine), which is 20% less peak demand for each track on M2 and 28% less on M4. It also gave the best setup and hold yet. The wider die is an architecture change, so the specification's floorplan section was rewritten and reviewed (Design review, "Review of the wider die"), with four low findings that were all fixed in the specification.

Run engine-grt-14
-----------------

The stage script ran to its end on the clock-stage database of 13c, with 8 threads, in 25 minutes. The scripts of commit e71e472 rebuild the floorplan, shard, pin, grid and scan databases byte for byte, and its placement at 8 threads matches the one at 7 threads byte for byte. The clock stage of this run ran with 7 threads and was not repeated at 8::

    grt: before repair, setup WNS -58.1 ps, TNS -2545.9 ps; hold WNS -0.5 ps, TNS -0.5 ps
    grt: shard flops at 448.0 ps on average, top flops at 442.1 ps on average
    grt: 0 buffers after the top's clock root
    [INFO RSZ-0032] Inserted 1657 hold buffers.
    grt: after hold repair, setup WNS -18.4 ps, TNS -176.2 ps; hold WNS -3.9 ps, TNS -5.3 ps
    grt: setup WNS 5.1 ps, TNS 0.0 ps (slow); hold WNS -3.9 ps, TNS -5.3 ps (both corners)

=========================  ==================  ==================
Figure                     engine-grt-9        engine-grt-14
=========================  ==================  ==================
Setup WNS at the end       -102.0 ps           +5.1 ps
Setup TNS at the end       -2,760.2 ps         0
Hold WNS at the end        -2.2 ps             -3.9 ps
Hold buffers               1,238               1,657
Clock stage insertion      449.1 ps, skew      458.5 ps, skew
(estimate)                 76.9 ps             81.6 ps
=========================  ==================  ==================

The worst setup endpoints are now the tracker's ``stale`` registers and an ingress skid register, all within 6.2 ps. The four hold misses are scan inputs of result and queue registers (worst ``u_result0.stage_hash[33]`` SI, -3.9 ps), which the flow times with the scan enable free.

.. image:: pictures/engine-place-2.png
   :width: 100%
