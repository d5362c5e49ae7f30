Top global routing, the stage of run engine-grt-3 run to its end
==================================================================

The global-route stage of commit 069de20 (``flow/engine/grt.tcl``) was run once more, to its end, on the database of run engine-cts-2 and the views of run shard-2c, with 8 threads. It was started by hand with the environment that make gives the stage, so that make would not rebuild the shard. It crashed after hold repair and wrote no database.

Steps and figures
-----------------

All slacks are on global-route parasitics unless said otherwise. The router's first pass and its extra iterations were as in run engine-grt-3 (no overflow)::

    grt: before repair, setup WNS -114.1 ps, TNS -44131.0 ps; hold WNS -29.1 ps, TNS -2343.5 ps

1. ``repair_design``: 20 slew violations, 34 buffers.
2. First setup repair, 1,656 violating endpoints, about 50 minutes::

          0* |  0 |    0 |  0 | 0 |  0 | +0.0% | -114.095 | -127728.2 | -37917.4 | 1656 | u_host.u_tracker.g_entry\[1\].hash\[1\]$_DFF_P_/D
       1500* |  4 |  485 | 66 | 8 | 86 | +0.0% |  -49.112 | -126340.6 |  -1873.5 | 1656 | u_request2.req_index\[19\]$_DFF_P_/D
       final |  4 | 1083 | 66 | 8 | 87 | +0.0% |  -33.587 | -125716.4 |   -208.4 |   28 | u_request2.req_index\[11\]$_DFF_P_/D

3. Clock balance on routed wires: one BUFx6f after the top's root::

       grt: shard flops at 488.9 ps on average, top flops at 462.3 ps on average
       grt: shard flops at 498.4 ps on average, top flops at 493.8 ps on average

4. Second setup repair, 29 endpoints, about 19 minutes::

          0* | 0 |   0 |  0 | 0 |  0 | +0.0% | -74.711 | -127618.2 | -622.3 | 29 | u_arbiter.history\[28\]$_SDFF_PN0_/D
       final | 3 | 380 | 53 | 0 | 50 | +0.0% | -25.132 | -125950.1 |  -36.6 |  6 | u_host.u_tracker.stale\[13\]$_SDFF_PN0_/D

5. Hold repair on placement parasitics with a 25 ps margin, about 50 minutes: 7,931 endpoints, the worst at -84.8 ps with the margin (``u_host.u_in_fifo.read_data[14]``, scan input); 3,638 hold buffers, 1.3% of area, all endpoints at +25.0 ps on placement parasitics.
6. ``detailed_placement`` inside ``global_route -start_incremental`` then crashed::

       Signal 11 received
        2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
        3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
        4# odb::dbInst::setOrient(odb::dbOrientType)
        5# dpl::Opendp::updateDbInstLocations()

Cause of the crash: the hold buffers and their nets were made before the router entered its incremental mode, so the router's callbacks met nets it had never seen when the legalizer moved those buffers. In the balance step, where the buffer is made after ``-start_incremental``, the same legalization ran clean.

Diagnosis of the setup misses
-----------------------------

A separate session on the clock-stage database (placement parasitics, with the kit's clock wire estimate, which is higher than the clock stage's M5 figure, 2 threads) gives the worst request-register path as -14.4 ps there. It starts at ``u_host.u_tracker.prom_select[6]`` and runs through 16 cells into ``u_request2.req_index[19]``, but the launching flop sees the clock at 573.5 ps and the capturing flop at 447.4 ps: 126 ps of skew against the path. The launching leaf buffer ``clkbuf_leaf_25_clk_regs`` is fed from ``wire9128``, a buffer that the tree builder's clock-net repair put on a final-level net of the register tree, with 97.2 ps of wire and 294.7 ps of slew at the leaf's input.

The same session, with the kit's clock wire estimate in place of the clock stage's M5 figure and so pessimistic, lists 31 clock nets of the top with more than 60 ps of slew or loads spread over more than 150 um, the worst at 373.7 ps (``clknet_2_2__leaf_clk_regs``). The final level of the tree builder's register tree drives 3 to 17 leaf buffers over up to 128 um, and some leaf nets behind trim buffers span up to 198 um. So the top's clock tree, not only its trunk estimate, sets much of the skew that both setup and hold repair work against. Run engine-grt-5 measures the trees with the clock stage's own wire estimate.

The stage was changed (next run): the router goes into its incremental mode before hold repair, hold is repaired before setup, and a checkpoint database is written after the hold reroute.
