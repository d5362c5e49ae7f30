Top detailed routing on the wider die
=====================================

Run engine-drt-3 ran the top's detailed routing (``flow/engine/drt.tcl``) on the database of run engine-grt-14 (commit e71e472), with 14 threads and nothing else of size on the machine. It was stopped in its second pass, since it could not end within the session.

Result
------

Pin access took 2.6 minutes and track assignment half a minute. The first pass took 56 minutes, peaked at 22.1 GB and left 22,668 violations, against 30,787 in 58 minutes in run engine-drt-2 on the narrower die. The second pass stood at 17,747 after 21 minutes, at 30%, the same pace as in run engine-drt-2.

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    410      0    245      0     38      0     19      0
    EOL                  0   1072      0    294      0    255      0     23      0      5      0      1
    Metal Spacing      128    609      0   1929      0    817      0    202      0     42      0     13
    Recheck             15   2225      0   1595      0    696      0    120      0     44      0      4
    Short                0   2279    111    964     18    689     33    135     13    136      9      3
    eolKeepOut           0   5100      0   1003      0   1253      0     96      0     21      0      3

The router laid 584,817 um of wire after the first pass: 168,409 um on M2, 167,193 on M3, 147,445 on M4, 40,902 on M5, 58,500 on M6 and 2,365 on M7.

Diagnosis
---------

The violations fell by a quarter, but half of them are still on M2, where the eolKeepOut rule alone gives 5,100. Counted against wire length, the top now meets as many first-pass violations as the shard does (about 0.039 for each um in both), so the top is slow mainly because it has nine times the shard's wire. Most of that wire is in nets with a span of 30 to 100 um, 4,184 nets with 340,000 um of guides.

The top's power grid is denser than the kit's. Its M5 straps ran every 2.16 um, against 5.4 um in the kit's grid and 2.7 um in the shard, and every M5 strap reaches each rail of its net through a stack of V2, V3 and V4 with pads on M3 and M4. The spine of run engine-grt-14 held 51,645 such stacks, about 1.7 for each square micron. They line up along the rails, so that the M4 track over each rail, about one in six, is cut by a 0.104 um pad every 2.16 um, and its neighbours must keep their end-of-line distance from each pad. No drop analysis asked for that pitch. The M5 straps now keep the kit's 5.4 um pitch, and the stages from the power grid onward were run again (run engine-grt-15).

Run engine-grt-15
-----------------

The stages from the power grid to global routing ran again with 8 threads on the scripts of commit 703048f, which gives the M5 straps the 5.4 um pitch. The spine now holds 20,754 stacks, and the global router finds 7% more M3 resource, 4% more M4 and 10% more M5::

    grt: before repair, setup WNS -39.1 ps, TNS -3783.0 ps; hold WNS 1.2 ps, TNS 0.0 ps
    grt: shard flops at 446.2 ps on average, top flops at 445.8 ps on average
    [INFO RSZ-0032] Inserted 1603 hold buffers.
    grt: after hold repair, setup WNS -40.9 ps, TNS -1338.0 ps; hold WNS 2.1 ps, TNS 0.0 ps
    grt: setup WNS 5.6 ps, TNS 0.0 ps (slow); hold WNS 2.1 ps, TNS 0.0 ps (both corners)

=========================  ==================  ==================
Figure                     engine-grt-14       engine-grt-15
=========================  ==================  ==================
M5 strap pitch             2.16 um             5.4 um
Via stacks in the spine    51,645              20,754
Clock stage, at its end    +0.3 ps, insertion  -0.2 ps, insertion
(estimates)                458.5 ps, skew      464.6 ps, skew
                           81.6 ps             88.5 ps
Resource M3 / M4 / M5      1,541,517 /         1,654,928 /
                           1,230,275 /         1,277,344 /
                           1,110,816           1,222,051
Setup before repair        -58.1 ps            -39.1 ps
Setup at the end           +5.1 ps             +5.6 ps
Hold at the end            -3.9 ps             +2.1 ps
Hold buffers               1,657               1,603
=========================  ==================  ==================

The drop of the top's grid is not yet measured at either pitch, since the top has no final database. The top's share is 1.5%, three times the shard's, whose drop at a 5.4 um pitch came to just over its own 0.5% at one clock buffer (run shard-2).

.. image:: pictures/engine-cts-15.png
   :width: 100%

Run engine-drt-4
----------------

Detailed routing of engine-grt-15's database ran with 14 threads and was stopped at the start of its second pass, to end the session between runs. The first pass took 58 minutes, peaked at 20.9 GB and left 18,577 violations, 18% fewer than run engine-drt-3::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    297      0    226      0     31      0      5      0
    EOL                  0      0    926      0    198      0    149      0     14      0      3      0      1
    Metal Spacing      140      0    550      0   1159      0    702      0    185      0     33      0      8
    Recheck             22      0   2174      0   1469      0    565      0    103      0     30      0      2
    Short               20      1   2062    101    623     11    408     30     76     11     95      4      1
    eolKeepOut           0      0   4749      0    696      0    622      0     57      0     15      0      3

=========================  ==================  ==================
First pass                 engine-drt-3        engine-drt-4
=========================  ==================  ==================
Violations                 22,668              18,577
on M2                      11,285              10,461
on M3 and V3               6,214               4,453
on M4 and V4               3,988               2,702
Wire                       584,817 um          581,633 um
=========================  ==================  ==================

The violations on M3 and M4, where the stacks had stood, fell by 28 and 32%. M2 now holds 56% of what is left, most of it the eolKeepOut rule, shorts and rechecks beside the cells' pins, which the grid pitch does not touch. Not run: the rest of the detailed routing, and every stage after it.

Run engine-drt-5
----------------

Detailed routing of engine-grt-15's database again, with 14 threads and a violation report after every pass, started at the opening of a working session so that it could run to its end. Its first pass repeated engine-drt-4's to the violation. The passes, from the router's log (elapsed minutes a pass; peak 29.5 GB in the seventh)::

    pass   0        1       2       3      4      5      6
    left   18,577   3,430   2,464   94     37     37     19
    time   60:46    87:48   60:24   35:45  19:52   9:18   49:19

After the seventh pass 19 are left: 11 metal spacing and 6 short markers on M1, and 2 metal spacing markers on M7. The wire is 581,185 um.

Before the sixth pass the 37 left were 17 metal spacing and 13 short markers, 20 of them on M1 beside cell pins in the spine (for example round net17393, a hold buffer's net at x = 227 um, y = 89 um), six on the host's clock-gate nets (clknet_0 of u_host.u_queue entries 16 and 19) on M3 to M6, two where host_clk passes the DMA data ports, and two against VSS on M3.

The run was still in its later passes when this record was written; its end, and every stage after it (fill, final database, GDS, views, extraction and the whole sign-off run), was not reached in this record's session.
