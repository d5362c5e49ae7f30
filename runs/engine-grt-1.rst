Top global routing, first run
=============================

The top's clock tree database of run engine-cts-1 (commit 12fbabf for the RTL, 664ea76 for the scripts) was given to ``flow/engine/grt.tcl`` with 8 threads. The router found overflow after its first pass and was still removing it in its 17th extra iteration, at about 1.5 minutes an iteration, when the run was stopped. A separate pass without pin access and without extra iterations gives the overflow that the router started from:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              724823        244279           33.70%             9 /  0 / 15501
    M3              883797        215208           24.35%             1 /  6 / 6610
    M4              700266        247877           35.40%             9 /  0 / 14805
    M5              633264         57519            9.08%             1 /  6 / 2763
    M6              438881        143203           32.63%             5 /  1 / 3466
    M7              437518          2732            0.62%             0 /  2 /  2
    Total          3818549        910818           23.85%            25 / 15 / 43147

.. image:: pictures/engine-grt-1-overflow.png
   :width: 600

The picture shows the overflow over the die in 2 um bins (``flow/scripts/congestion_picture.py``). Most of it is horizontal, and it lies in the spine between x = 140 and 210 um, where the placer packed the host subsystem (tracker, outbound queue and crossing FIFOs) at the placement density of 0.60.

.. image:: pictures/engine-cts-1.png
   :width: 600

Diagnosis
---------

The top's signal wires can run horizontally only in the spine, since the shards block M1 to M6 and M7 runs vertically. Every request bus to the eastern shards, every record bus into the host subsystem and the host subsystem's own wiring cross that part of the spine. The layers are used to a third on average, so the die has room, but the placer's density target packs the middle of the spine and leaves its east end empty.

A second placement tested that reading. It placed with a density of 0.45 and routability-driven placement (``-routability_driven``), which spread the spine's logic over its whole length. Both placed databases were then routed globally in the same way, without pin access or extra iterations:

=============================================  ============  ==========================
Figure                                         Density 0.60  Density 0.45, routability
=============================================  ============  ==========================
Overflow at the first pass, placed database    39,880        45,539
Peak overflow in a 2 um bin                    638           100
Setup WNS after placement                      -8.5 ps       -122.2 ps
=============================================  ============  ==========================

The spread placement lowered the peak but not the total, and the overflow stayed in the same part of the spine, so the packing is not the cause. The demand comes from the buses that cross the spine centre: the request buses to the eastern shards, the record buses from all shards into the host subsystem, and the host subsystem's own words. Timing also lost 114 ps, so the placement script was left at 0.60. The fix must take horizontal wires out of the spine centre. Two ways are open: let the shard leave M6 to the top (its limit is M1 to M6, so it may use fewer layers), which gives the top horizontal tracks over every shard, or make the spine taller with a new shard outline.

Not run: detailed routing, fill, the GDS and the top's sign-off run.
