Top clock trees below eight hand-placed taps
=============================================

The clock stage (``flow/engine/cts.tcl``) now builds a second hand-placed H for the top's own registers: from the top's root to a centre buffer on the spine, then in three levels of equal wires to eight taps along the spine, one in each eighth of the die's width. Each top register and clock gate hangs on its nearest tap, and the tree builder gets the list of nets to build (``-clk_nets``): the eight taps, every clock gate's output and the host clock. The shard trunk, the gate cloning, the trim of early leaves and the balance against the shards are as before. The stage ran on the placed database of run engine-place-2 and the views of run shard-2c, with 8 threads, started by hand with make's environment for the stage. The earlier tree of run engine-cts-2 was kept aside for comparison.

Figures are on placement parasitics, with clock wires estimated on M5, and are estimates.

.. image:: pictures/engine-cts-3.png
   :alt: The top after its clock stage, cells in the spine between the two shard rows

The top's cells gather in the middle of the spine and at its west end, and the east end holds little but the result logic and the shard trunk's leaves.

==============================================  ===================  ===================
Figure                                          engine-cts-2         engine-cts-3
==============================================  ===================  ===================
Clock nets over 60 ps of slew at SS, after      22, worst 170.6 ps   3, none at a clock
the tree and balance                                                 pin (85, 86, 103 ps)
Trim buffers after early leaves                 447                  150
Estimated core insertion, pin to latest flop    498.3 ps             449.1 ps
Estimated core skew, top and shards             78.0 ps              76.9 ps
Setup before repair                             -64.6 ps             -69.1 ps
Hold before repair                              -77.6 ps             -36.4 ps
Hold buffers (12 ps margin)                     2,063                4,889
Setup after the stage's repairs                 +4.0 ps              -6.2 ps, TNS -54.4 ps
Hold after the stage's repairs                  +3.9 ps              +5.7 ps
==============================================  ===================  ===================

The shards' flops see the clock at 425.1 ps on average (the latest shard pin at 233.4 ps plus the shard's mean insertion delay of 191.7 ps), and the top's flops at 416.1 ps on average, so no balancing buffer went in. The spread of the top's flops, 372.2 to 449.1 ps, is still set by the gated branches, which the tree builder does not balance against the free ones, and 24 leaves stay more than 60 ps ahead after three rounds of trim. The hold repair found 4,286 endpoints, most of them scan inputs, and spent 4,889 buffers (0.5% of area) on them, against 2,063 for 4,790 endpoints in run engine-cts-2.

The three slow nets are the long first levels of the two hand-placed H-trees and the ``host_clk`` port net. Each drives buffers only, so sign-off's limit of 60 ps at clock pins (typical corner) is not at stake there, but a repeater half way along each would keep their edges sharper.

On the clock-stage netlist, SLVT is 9.6% of 110,711 cells (eight shard copies counted, ``scripts/slvt_share.py``), and all 37 scan chains shift with the routed shard (``scripts/scan_shift.py``, 4 threads, 142 s).

Global routing on the new trees
-------------------------------

Run engine-grt-6 started the global-route stage of commit 7f9c15e (setup repair ahead of hold repair, balance to within half a buffer step) on this database, with 8 threads. Its first routing needed 14 extra iterations, against 11 on the earlier trees, and ended without overflow in 9 minutes 25 seconds, and the balance on routed wires needed no buffer::

    grt: before repair, setup WNS -129.4 ps, TNS -20211.5 ps; hold WNS -55.6 ps, TNS -1298.5 ps
    grt: shard flops at 461.2 ps on average, top flops at 447.2 ps on average
    grt: 0 buffers after the top's clock root

Setup misses fell from 1,656 to 678 endpoints and TNS to less than half, but the worst endpoint is again a request register of shard column 2 (``u_request2.req_index[11]``), whose path from the tracker's promotion select runs through 16 cells. The run was stopped 30 minutes into that setup repair, before its first progress row, so that the session could end between runs. Nothing after the repair ran, and no database was written.
