Top global routing with the clock balance and hold repair moved
================================================================

Run engine-grt-2 left two faults in the global-route stage. The clock stage had balanced the top's tree against the shards on an M5 wire estimate, so on routed wires the shards' flops saw the clock later than the top's, and hold repair on global-route parasitics stalled in the incremental router. The stage (``flow/engine/grt.tcl``) was changed twice, and each version was run by make on the database of run engine-cts-2 and the views of run shard-2c, with 8 threads.

Clock balance on routed wires
-----------------------------

After the first routing, the stage now compares the shards' mean flop arrival (the latest shard clock pin plus the shard's mean insertion delay from its final report) with the mean arrival at the top's core flops. It puts a BUFx6f after the top's clock root until the two are within 10 ps. On this database one buffer closed the gap::

    grt: before repair, setup WNS -114.1 ps, TNS -44131.0 ps; hold WNS -29.1 ps, TNS -2343.5 ps
    grt: shard flops at 488.9 ps on average, top flops at 462.3 ps on average
    grt: shard flops at 494.4 ps on average, top flops at 493.7 ps on average

These are measured on the router's wires, so they are the figures that the clock stage should have balanced to. The clock stage's own estimate put the top's flops 4.5 ps after the shards'.

Two faults of the tool met on the way:

- After any incremental route or legalization in the session, ``repair_design`` stops with ``[ERROR EST-0104] inconsistent parasitics state``. ``repair_timing`` does not. ``repair_design`` now runs once, right after the first routing, as it did in run engine-grt-2.
- Routing the whole die again after each buffer, in place of an incremental route, moved the trunk's arrival by up to 27 ps from one routing to the next (shard flops at 516.4 ps, then at 490.0 ps after a second buffer). That attempt balanced noise and was dropped. The incremental route keeps the trunk's wires.

Hold repair
-----------

Hold is now repaired on placement parasitics, with a margin of 25 ps in place of 15 ps, since the first routing read hold about 20 ps worse than placement. The moved cells are then routed incrementally once, and the stage ends with timing on global-route parasitics.

Result
------

The third version of the stage (commit 069de20) routed as before and was stopped in its first setup repair, 20 minutes in, with no row after the first, so that the session could end between runs. The same repair took 17 minutes in run engine-grt-2. Its starting point on the shard-2c views::

    grt: before repair, setup WNS -114.1 ps, TNS -44131.0 ps; hold WNS -29.1 ps, TNS -2343.5 ps
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -114.095 |  -127728.2 |   -37917.4 |   1656 | u_host.u_tracker.g_entry\[1\].has

Not run: the clock balance, hold repair and final timing of this version, detailed routing and everything after it. The clock balance and the EST-0104 stop were seen in the two earlier versions of this run.
