Rebuild on a replacement machine, and the top's detailed routing with a repair stage
=====================================================================================

The machine that held the build folder was replaced, and no database survived. Both levels were rebuilt by ``make`` from the committed scripts of commit b982a88, on a machine of the same kind that runs the flow about two and a half times as fast: the shard's detailed routing took 9 minutes with 8 threads, against 23 minutes in run shard-2c.

Run shard-2d
------------

``make shard`` rebuilt the shard with 8 threads in 32 minutes, from synthesis to GDS, routed picture and the three timing views. The whole sign-off run (``signoff run signoff/flow_shard.toml -j 4``) gives::

    SIGNOFF PASS flow_shard: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    PASS  ir           2 of 2 items passed
    drop/VSS: 0.327 % (at most 0.5), 2.29 mV at clkbuf_sram_3 (78.624, 22.14)
    drop/VDD: 0.28657 % (at most 0.5), 2.01 mV at g_subtable[3].u_subtable.u_upper.u_macro (91.27, 33.048)

The result is close to run shard-2c but not the same: the same scripts at the same thread count give slightly different slack and wire on this machine. The cause was not looked for.

===============================  ===================  ===================
Figure                           shard-2c             shard-2d
===============================  ===================  ===================
Setup slack at SS, sign-off      +65.1 ps             +65.6 ps
Hold slack at FF, sign-off       +13.4 ps             +13.3 ps
Setup WNS, flow's final report   +55.2 ps             +56.0 ps
Static drop, VSS / VDD           0.327 / 0.287%       0.327 / 0.287%
Cells after routing              10,095               10,094
Wire                             66,596 um            66,610 um
Insertion delay, clk loads       174.8 to 210.5 ps    174.3 to 210.7 ps
SLVT share                       8.4%                 8.4%
===============================  ===================  ===================

The shard's own checks ran on this database: ``make scan-shift-shard`` (SCAN SHIFT PASS), ``make four-state`` (FOUR-STATE PASS, 400 cycles, no unknown control output) and ``make flat-timing-shard`` (func at SS: setup +65.8 ps, hold +35.6 ps; 1,419 clock pins from 189.2 to 225.5 ps with the clock port's driving cell counted, skew 36.3 ps).

.. image:: pictures/shard-2d-routed.png
   :width: 60%

Run engine-grt-16
-----------------

``make`` rebuilt the top from synthesis to global routing on shard-2d's views with 8 threads in 35 minutes. The clock stage and global routing land close to run engine-grt-15, on the same scripts::

    cts: 144 trim and 0 balancing buffers; estimated core insertion 458.9 ps, skew 82.8 ps
    cts: setup WNS -0.8 ps, TNS -1.1 ps (slow); hold WNS 6.9 ps, TNS 0.0 ps (both corners)
    grt: before repair, setup WNS -54.6 ps, TNS -6006.5 ps; hold WNS -3.3 ps, TNS -3.3 ps
    [INFO RSZ-0032] Inserted 1622 hold buffers.
    grt: setup WNS 5.2 ps, TNS 0.0 ps (slow); hold WNS 4.6 ps, TNS 0.0 ps (both corners)

=========================  ==================  ==================
Figure (estimates)         engine-grt-15       engine-grt-16
=========================  ==================  ==================
Clock stage insertion      464.6 ps            458.9 ps
Clock stage skew           88.5 ps             82.8 ps
Setup before repair        -39.1 ps            -54.6 ps
Hold buffers at grt        1,603               1,622
Setup at the end           +5.6 ps             +5.2 ps
Hold at the end            +2.1 ps             +4.6 ps
=========================  ==================  ==================

.. image:: pictures/engine-grt-16.png
   :width: 100%

Run engine-drt-6
----------------

Detailed routing of engine-grt-16's database (commit e34b59d), with 14 threads and nothing else of size on the machine. The routing stage now stops after pass 7 and always writes its database, so that a repair stage can take up what is left. It ran to its end in 1 h 44 min, with a peak of 23.1 GB. The passes, from the router's log (elapsed minutes a pass)::

    pass   0        1       2       3      4      5      6      7
    kind   optimization ...............    guides tiles .......   stubborn tiles
    left   18,662   3,394   2,545   97     17     12     12     8
    time   17:51    28:12   20:57   12:29  11:18  5:33   2:04   5:48

The wire comes to 579,940 um: 162,146 on M2, 167,996 on M3, 155,864 on M4, 37,488 on M5, 55,684 on M6 and 760 on M7. The 8 markers left stand in three places::

    Short                      M1   net9566, net17560          (188.640, 140.085)
    Metal Spacing, EOL,
      eolKeepOut (5 markers)   M2   _06865_, net7035           (205.466, 88.668)
    Metal Spacing (2)          M7   host_clk, dma_in_data[6]    (235.232, 236.725) to the north edge
                                    host_clk, dma_out_data[15]

Causes
------

Two causes were found, neither of them in the router.

- Overlapping cells. A trial of the filler stage on this database (outside the main build, 2 threads) placed 1,273,817 fillers and then failed its placement check on nine overlaps, all of them cells that the last setup repair of the global-route stage added or resized: for example ``rebuffer17567`` (BUFx6f) over ``place6555``, ``u_host.u_tracker.g_entry[9].hash[15]`` over ``rebuffer17556``, and ``_30370_`` (AND4x2) over a tap cell. That repair ran after the stage's last legalization. The repair stage found ``rebuffer17567``, ``rebuffer17556`` and that flop at the M1 and M2 markers. The global-route stage now legalizes after that repair, reroutes what moved and checks the placement (commit 0ed8256).
- Pins beside a clock pin. ``place_pins`` put a DMA data pin on the M7 track either side of ``host_clk``, 0.032 um away. The clock pin is 0.512 um long and its net carries the tree's non-default rule, so the parallel run breaks the M7 spacing. The tracks within 1 um of both clock pins are now excluded from ``place_pins`` (commit 0ed8256).

Repair stage, first run
-----------------------

The repair stage (``flow/engine/drt_fix.tcl``, commit 0a9be33) read the 8 markers, moved the 4 cells at them by one site with every other cell locked, moved the ``host_clk`` pin from x = 235.264 to 249.856 um on M7 (the clear track nearest its load), and rerouted 14 nets. The router's first pass in this mode again worked over the whole die: 17.5 minutes, 2,647 violations at 90%. It then stopped with ``DRT-1231`` on ``u_host.u_out_fifo.g_word[5].word[32]/SE``, a pin on a net that the stage had not touched. The stage now reads such a pin from its log and reroutes its net too (commit dd1cdc2). Its second run was stopped after ten minutes, once the overlaps above were found, since the five overlaps away from the markers would fail the filler stage whatever the repair did.

A repair round of this kind costs about as much as the router's first passes, so the stage is a fallback; the two causes are removed at their source.

Run engine-grt-17
-----------------

The stages from pin placement to global routing ran again with 8 threads on the scripts of commit 0ed8256, in 27 minutes. The tracks within 1 um of both clock pins now hold no other pin (``dma_out_data[105]`` ends 1.056 um west of ``host_clk``, ``dma_in_data[10]`` 1.056 um east of ``clk``). The global-route stage's placement check now runs after its last repair and passes::

    cts: 125 trim and 0 balancing buffers; estimated core insertion 452.8 ps, skew 76.4 ps
    cts: setup WNS 3.6 ps, TNS 0.0 ps (slow); hold WNS 6.2 ps, TNS 0.0 ps (both corners)
    grt: before repair, setup WNS -55.0 ps, TNS -3474.6 ps; hold WNS -10.5 ps, TNS -64.1 ps
    [INFO RSZ-0032] Inserted 1573 hold buffers.
    grt: after hold repair, setup WNS -32.3 ps, TNS -214.7 ps; hold WNS 5.7 ps, TNS 0.0 ps
    grt: setup WNS 6.5 ps, TNS 0.0 ps (slow); hold WNS 5.7 ps, TNS 0.0 ps (both corners)

The legalization after the last setup repair cost no slack: the stage ends at +6.5 ps setup and +5.7 ps hold (estimates), against +5.2 and +4.6 ps in run engine-grt-16.

.. image:: pictures/engine-grt-17.png
   :width: 100%

Run engine-drt-7
----------------

Detailed routing of engine-grt-17's database (commit 0ed8256), with 14 threads, started in the same session. It ended with no violation after its seventh pass, in 1 h 43 min with a peak of 23.0 GB, and the antenna check after it found no violation. The passes, from the router's log (elapsed minutes a pass)::

    pass   0        1       2       3      4      5      6
    left   19,484   3,475   2,371   84     8      3      0
    time   21:07    33:00   21:24   12:50  10:45  0:30   2:58

The wire comes to 580,912 um. The three markers left after pass 5 were M3 spacing and a short against VSS (nets net10623 and net7524) and an M2 short between net7571 and net8779; none was on M1 or M7. Run engine-drt-6 had 12 after the same pass and 8 at its end. The routed database (``6_1_route.odb``) was written at the end of the session; the repair stage, which passes a database without markers through, and every stage after it (fill, final database, GDS, views and the whole sign-off run) were not reached in this record's session.
