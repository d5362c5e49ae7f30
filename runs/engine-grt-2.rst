Top on the widened floorplan, to global routing
===============================================

The top was built again by make from floorplan to global routing, from the scripts of commit 5a7afd8 on the views of run shard-2b (the abstract is the same as shard-2c's), with 8 threads. The wider shard gives a die of 446.1 x 223.0 um and a spine of 51.7 um, against 416.7 x 208.2 um and 35.9 um in run engine-grt-1::

    floorplan: shard 100.062 x 80.46 um
    floorplan: die 446.094 x 223.020 um, channel 11.826 um, spine 51.732 um

The power grid stage stopped once, as it must, because the committed feed points belonged to the old die (finding R19). They were written again by the stage and committed with the floorplan change.

.. image:: pictures/engine-cts-2.png
   :width: 600

Placement and clock trees (engine-place-2, engine-cts-2)
--------------------------------------------------------

Placement with ideal clocks met setup by +8.3 ps (``u_host.u_tracker.stale[9]``). The clock stage built the same structure as in run engine-cts-1. The trunk leaves moved with the columns, and the estimated insertion delay grew with the longer trunk::

    cts: shard trunk from the pin at x 223.06 um to leaves at x 58.19, 170.08, 281.96, 393.85 um on the spine at y 111.51 um
    cts: 447 trim and 1 balancing buffers; estimated core insertion 498.3 ps, skew 78.0 ps
    cts: setup WNS 4.0 ps, TNS 0.0 ps (slow); hold WNS 3.9 ps, TNS 0.0 ps (both corners)

Hold repair at the clock stage inserted 2,063 buffers for 4,790 endpoints, most of them scan inputs between leaves of different latency. Read again in a separate session on the shard-2c views, the same database gives -38.0 ps of setup on placement parasitics (tracker ``stale`` and ``u_request2.req_index``), so the stage's own +4.0 ps is optimistic by about 40 ps.

On the clock-stage netlist linked with the routed shard of run shard-2c, all 37 scan chains shift (``scripts/scan_shift.py``, 137 s), and SLVT cells are 9.4% of 112,974 cells (``scripts/slvt_share.py``).

Global routing (engine-grt-2)
-----------------------------

A first pass without extra iterations shows what the wider spine and the free M6 band did to the demand that overflowed in run engine-grt-1:

==========  =========================  =========================
Layer       engine-grt-1 overflow      engine-grt-2 overflow
==========  =========================  =========================
M2          15,501                     814
M3          6,610                      0
M4          14,805                     997
M5          2,763                      9
M6          3,466                      137
M7          2                          2,968
Total       43,147                     4,925
==========  =========================  =========================

The M7 overflow is an artefact of the grid. An M7 supply strap (0.544 um every 10.24 um) covers a whole 0.57 um gcell column over the shards, where M7 is the only free vertical layer, and 38 nets (scan ports on the south edge and DMA nets on the north) start their pattern route in such a column. The rest lies in the outbound queue (``u_host.u_queue``). There the flops are placed by bit, so each of the 32 entries' clock-gate copies spans the whole queue, and their clock nets carry the tree's non-default rule. Taking that rule off the gated clock nets lowered the first pass only to 4,316, so it was not kept.

The stage's own router removed all overflow in 11 extra iterations (6 minutes)::

    M2              940107        260010           27.66%             0 /  0 /  0
    ...
    Total          5503514        916494           16.65%             0 /  0 /  0

Setup on global-route parasitics was much worse than the placement estimate, and repair recovered most of it::

    grt: before repair, setup WNS -137.6 ps, TNS -48161.9 ps; hold WNS -15.7 ps, TNS -536.1 ps
        final |       7 |     671 |       73 |      6 |    93 |    +0.0% |  -45.131 |  -126133.9 |      -64.4 |      4 | u_request2.req_index\[24\]$_DFF_P_/D

The four endpoints left are request registers of the shard column at x = 282 um, whose requests come from the arbiter at the west end. Their register stage (cycle 3) to the shard pins has most of its 450 ps budget unused, so the next placement should anchor the request registers of the two eastern columns further west.

Hold repair on global-route parasitics then stalled, as it had in the shard's run shard-2a. Its first row came after 10 minutes, and a stack trace showed each hold buffer waiting for the incremental router's overflow count over the whole grid (``RepairHold::makeHoldDelay`` in ``updateParasitics`` in ``FastRouteCore::getOverflow3D``). The run was stopped without writing ``5_grt.odb``.

A separate session on the same clock-stage database (4 threads, 30 extra iterations, no repair) shows why setup fell by about 100 ps from the placement estimate. The worst path runs from a shard's victim output into the tracker's stale check, and the launching shard's clock pin is 57 ps later than the clock stage estimated (317 ps against 259 to 262 ps), while the capturing tracker flop is at 412 ps::

                          317.0  317.0   clock network delay (propagated)
     1    1.6   14.3  288.4  605.4 ^ u_shard4/vic_fp[8] (flow_shard)
    ...
                          412.2 1321.2   clock network delay (propagated)
                                -98.4   slack (VIOLATED)

The clock stage balanced the two roots on wires estimated on M5, and the routed trunk is slower than that estimate, so the shards' flops now sit about 95 ps after the top's flops that capture their results. The fix belongs in the clock stage: route the trunk on M6 and M7 with a wide rule, estimate it with those layers' resistance, and balance the roots again.
