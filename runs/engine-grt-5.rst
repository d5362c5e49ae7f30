Top global routing with hold repaired before setup
===================================================

After the crash of run engine-grt-4, the global-route stage (``flow/engine/grt.tcl``, commit 4cd9d38) was reordered: the router's first pass and ``repair_design``, then the clock balance on routed wires, then hold repair on placement parasitics with the router already in its incremental mode, an incremental reroute, a checkpoint database (``5_grt_hold.odb``) and a setup repair bounded to 600 iterations. It ran on the database of run engine-cts-2 and the views of run shard-2c, with 8 threads, started by hand with make's environment for the stage.

Result
------

The routing and ``repair_design`` repeated run engine-grt-4. The balance step again added one BUFx6f after the top's root, but this time the shards' flops moved earlier::

    grt: shard flops at 488.9 ps on average, top flops at 462.3 ps on average
    grt: shard flops at 476.5 ps on average, top flops at 497.5 ps on average

In run engine-grt-4, where a setup repair came before the same buffer, the shards ended at 498.4 ps. The incremental reroute after the buffer moves the trunk's arrival at the shard pins by about 12 ps either way, depending on what was routed before, so a balance to within 10 ps cannot be held on the router's wires. The top's flops now see the clock 21 ps after the shards' flops.

Hold repair then stopped early::

        0 |   0 |   0 | 0 | +0.0% | -84.813 | -27478.111 | u_host.u_in_fifo.read_data[14]$_DFF_P_/SI
    final |   0 | 921 | 0 | +1.2% | -34.923 |   -292.028 | u_host.u_queue.g_entry[21].word[26]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The repair adds no delay to a path that misses setup, and setup had not been repaired yet, so it placed 921 buffers where run engine-grt-4 placed 3,638. Legalizing them raised the wire length from 475,402 to 509,776 um (7%), against 1% for the balance buffer, so cells moved far in the crowded top rows.

After the incremental reroute, timing on global-route parasitics read::

    grt: after hold repair, setup WNS -1749.5 ps, TNS -338691.3 ps; hold WNS -20.8 ps, TNS -444.7 ps

The checkpoint, timed in a separate session on placement parasitics, gives setup -47.6 ps (input ``ing0_valid`` to ``u_ingress0.skid_q[78]``, through a fanout of 71) and hold -34.8 ps. The -1749.5 ps therefore comes from the routes that the incremental reroute left, not from the placement. The stage was stopped in its bounded setup repair, which was working on that figure.

A second session routed the checkpoint again from scratch (6 threads, 100 extra iterations allowed), to tell a fault of the incremental reroute from one of the moved cells. Its router had not removed the overflow after 24 extra iterations, where the first routing of the same design before hold repair needed 11, and the session was ended by its 40-minute time limit. So the legalization of the hold buffers left the top's rows more crowded than the router clears quickly, and the incremental reroute in the stage had left one overflowing edge (``grt_congestion.rpt``). Which net carried the -1749.5 ps is not known.

Clock tree probes
-----------------

Runs engine-grt-4 and engine-grt-5 both point at the top's clock trees. Short sessions on the placed database (clock stage up to its balance, placement parasitics with clock wires on M5, 3 threads, about 5 minutes each) measured the trees that the clock stage builds:

========================================  ==========================  ===================  ======================
Clock-stage options                       Clock nets over 60 ps (SS)  Estimated insertion  Estimated core skew
========================================  ==========================  ===================  ======================
as committed                              22, worst 170.6 ps          498.3 ps             78.0 ps
buffers every 40 um on the tree, 20 um    24                          599.4 ps             78.0 ps
at branch points
clock gates clustered 16 within 40 um     34                          537.9 ps             103.8 ps
as above, with a clock max transition     34                          537.9 ps             103.8 ps
of 60 ps in the session
as above, registers clustered 20 within   31                          537.8 ps             79.8 ps
40 um
slow nets split by location, 4 rounds     33 after the last round     705.4 ps             213.2 ps
hand-placed H to eight taps on the spine  3, none at a clock pin       449.1 ps             76.9 ps
========================================  ==========================  ===================  ======================

The slow nets are of four kinds: the final level of the tree builder's register tree (``clknet_2_*__leaf_clk_regs`` and the two buffers that its clock-net repair added, up to 17 leaf buffers over up to 128 um), the final level of its clock-gate tree (``clknet_4_*__leaf_clk``), leaf nets of 30 registers spread over more than 100 um, and the hand-placed trunk's long nets with the ``host_clk`` port net. The tree builder ignores a clock max transition given in the session. Splitting slow nets by location did not converge, and the buffers it added left the top's registers 213 ps apart. The tree builder's options did not help. The last row gives it only the trees below eight taps of a hand-placed H along the spine, and leaves it the clock gates' and the host clock's trees. Its three slow nets are the long first levels of the two hand-placed H-trees (85 and 86 ps) and the ``host_clk`` port net (103 ps), which drive buffers only, so every register clock pin stays under 60 ps at SS on this estimate. Before timing repair it gave setup -69.1 ps and hold -42.0 ps, against -64.6 ps and -77.6 ps for the committed stage, with 150 trim buffers in place of 447. The clock stage was changed to build the taps (run engine-cts-3). Sign-off limits the slew at clock pins to 60 ps at the typical corner. Three leaf nets of registers reach 103 to 165 ps at SS here, so the top's tree as built would likely fail that item, and its skew sets most of the hold buffers and the worst request-register path.
