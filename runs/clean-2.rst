The block on the shard's split clock gates, from a clean checkout
================================================================

Both levels were built from an empty build folder on the change kept beside run shard-3, which clones each of the shard's clock gates into copies of at most 16 registers ahead of its tree, and ``make merged-timing`` joined ``make signoff``. The first top build on it missed setup at global routing, so the top's clock stage was changed and run again in the same build. Both levels were then signed off with ``--record``, and every project check ran on the result. This is run clean-2. The README's targets table is taken from it.

The checkout and its commits
----------------------------

- 02:50 UTC: a clone of commit bb104a6 with no build folder (the machine had been replaced, so nothing was left of earlier builds). ``make views`` built the shard in 16 minutes and the top to global routing by 03:42.
- The top's global routing ended at ``setup WNS -43.6 ps, TNS -984.5 ps (slow); hold WNS -13.9 ps, TNS -309.1 ps``, on the one-cycle paths from the tracker to the request registers of shards 3 and 7 (``u_host.u_tracker.prom_hash[1]`` to ``u_request3.req_index[27]``: launch clock 485.2 ps, capture clock 350.7 ps with derates). A probe on that global-route database, on placement parasitics, put the request registers of shards 3 and 7 at 390 to 400 ps against up to 463 ps for the tracker's, and gave them 475.8 ps of setup slack to their shard's pins and 61.6 ps of hold at their inputs. The clock stage had left them alone: its trim of early leaves acted only on leaves over 60 ps ahead of the latest, and stopped after three rounds with 20 leaves still over that.
- Commit 77eb7a6 trims every leaf over 40 ps ahead, in up to six rounds. At 03:47 the build folder was copied into a clone of 77eb7a6, and ``make views`` went on there: make's content sums reran the top's clock stage and everything after it, and nothing before. The first checkout's detailed routing was stopped.
- Commits 16f284a and 3eb308f take the shard's and the top's hand-off views from this build; no stage reads them. Both sign-off runs ran on 3eb308f (the shard's on 16f284a, whose only difference is the top's views).
- Commit 3b5c729 gives the scan shift simulation a model of ``ICGx5_ASAP7_75t_L``, the drive of the shard's gate copies: ``make scan-shift-shard`` had failed on 3eb308f with ``no simulation model for ICGx5_ASAP7_75t_L``. Both scan shift checks ran on 3b5c729.

The steps of ``make signoff`` ran as separate commands side by side in that checkout, not as one ``make signoff``, so that they fitted in the session: the build (``make views``), the two sign-off runs with ``--record``, and each project check.

The build, by stage
-------------------

With 8 threads a stage and 14 for the top's detailed routing:

==========================================  =========  ==========
Stage                                       Ended      Took
==========================================  =========  ==========
Kit, shard synthesis to placement           02:52:13   2 min
Shard clock tree, global routing            02:54:19   2 min
Shard detailed routing                      03:05:10   11 min
Shard fill, final, GDS, views               03:06:06   1 min
Top synthesis to placement                  03:10:54   5 min
Top clock trees (77eb7a6)                   03:56:51   9.5 min
Top global routing (77eb7a6)                04:32:58   36 min
Top detailed routing                        06:42:57   2 h 10 min
Top repair, extraction, ECO                 06:46:48   4 min
Top fill, final, GDS, views                 06:53      6 min
==========================================  =========  ==========

The top's clock and global-route stages of 77eb7a6 shared the machine with the first checkout's detailed routing, and its detailed routing with the shard's sign-off run, so their times are long.

The shard
~~~~~~~~~

The shard's stages gave exactly run shard-3's figures::

    cts: 10 clock gates split into 100 copies of at most 16 registers
    insertion delay from the clk pin, 1419 flop and macro clock pins: min 138.8 ps, max 160.8 ps, mean 148.2 ps, skew 21.9 ps
    setup WNS 57.3 ps, TNS 0.0 ps (slow corner)
    hold WNS 17.1 ps, TNS 0.0 ps (fast corner)

The top
~~~~~~~

Clock stage, before and after the trim (placement estimates of the clock wires on M5)::

    bb104a6:  cts: 115 trim and 2 balancing buffers; estimated core insertion 453.1 ps, skew 79.3 ps
    77eb7a6:  cts: top flops 412.8 to 453.1 ps, 1 leaves more than 40 ps ahead of the latest
              cts: 226 trim and 2 balancing buffers; estimated core insertion 453.1 ps, skew 39.9 ps

The shard's mean insertion is 47 ps shorter than before, so the balancing buffers went at the shard root (shard pins at 281.1 to 283.5 ps against 236.6 to 239.0 ps before them). Global routing::

    bb104a6:  grt: setup WNS -43.6 ps, TNS -984.5 ps (slow); hold WNS -13.9 ps, TNS -309.1 ps (both corners)
    77eb7a6:  grt: setup WNS -25.1 ps, TNS -125.2 ps (slow); hold WNS -8.1 ps, TNS -634.1 ps (both corners)

On 77eb7a6 the worst setup path still ends at ``u_request3``, whose capture clock is 18.2 ps later than before (368.9 ps with derates). Detailed routing ended with no violation after its fifth pass (19,015 / 3,513 / 2,753 / 102 / 0), 584,542 um of wire, peak 24.3 GB. The ECO::

    eco: routed, setup WNS -24.9 ps, TNS -89.4 ps (slow); hold WNS 3.4 ps, TNS 0.0 ps (fast)
    eco: after threshold swaps, on the extracted parasitics, setup WNS 19.6 ps, TNS 0.0 ps (slow); hold WNS 3.4 ps, TNS 0.0 ps (fast)
    eco: 363 threshold swaps for hold
    eco: core clock window 70.3 ps at the top's registers
    eco: 350 cells swapped to a twin of the same footprint, 0 cells new or resized
    eco: 0 nets to reroute

The readings between the hold swaps and the sizing step (``setup WNS -1299.7 ps``) are wrong: after ``swapMaster`` the swapped cells' nets are timed on stale parasitics until they are read again, and the reading after the sizing step, on the same cells, is again +19.6 ps. It is listed as a weakness of the ECO's log, not of the database: the final extraction reads the same figure.

Final report of the top::

    setup WNS 19.6 ps, TNS 0.0 ps (slow corner)
    hold WNS 3.4 ps, TNS 0.0 ps (fast corner)
    hold WNS 18.5 ps, TNS 0.0 ps (slow corner)
    clk arrival at 7072 top flops: min 375.4 ps, max 445.6 ps, mean 408.4 ps, skew 70.3 ps
    host_clk arrival at 319 top flops: min 202.6 ps, max 217.8 ps, mean 207.9 ps, skew 15.2 ps

Sign-off and checks
-------------------

Both runs ended in SIGNOFF PASS and wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS flow_shard: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS flow_engine: 29 passed; not applicable: lock, frozen, antenna, faults, record

(``lock`` is not applicable because the checkout has no lock folder beside it; the limits files are the lock's copies.) The shard's run took about 15 minutes with 3 jobs beside the top's detailed routing, and the top's 47 minutes with 9 jobs beside the checks. Readings:

==============================  ===============================================================================
Item                            Sign-off's line
==============================  ===============================================================================
shard setup/func/SS             +210.3 ps, u_compare.compare_fp[10] to u_output.rsp_backend[10]; +118.5 ps to the output vic_index[15]
shard hold/func/FF              +17.1 ps, read_backend[2] to u_compare.compare_backend[2]
shard drop/VDD, drop/VSS        0.29%, 0.33% (at most 0.5%; estimates)
top setup/func/SS               +19.6 ps, u_host.u_tracker.prom_hash[0] to u_request3.req_backend[7]
top hold/func/FF                +3.4 ps, u_request3.req_index[24] to u_host.u_queue.g_entry[2].word[30]/SI
top hold/func/SS                +18.5 ps, the same path
port_skew/func/SS               27.3 ps for clk (at most 45.45 ps), 8.9 ps for host_clk (at most 100 ps)
clock slew at TT                47.7 ps (at most 60 ps)
slew                            0 pins over, worst 307.9 ps (at most 320 ps)
drop/VDD, drop/VSS              1.14%, 1.08% (at most 1.5%; estimates)
power                           428.4 mW on the workload bench at TT (estimate)
die_area_um2 goal               112,510 (at most 112,600); shard 8,051 (at most 8,060)
cells                           28,921 in the top, buffers and ties aside (at most 48,000)
==============================  ===============================================================================

The top's worst hold path at FF is a scan path from a request register of shard 3, which the trim now clocks later, to a queue register's scan input; it has 3.4 ps.

The project's checks on the same build:

- ``make flat-timing``: passes. Func at SS: setup +11.14 ps, hold +18.45 ps; at FF: setup +225.43 ps, hold +3.37 ps; shift mode: setup +552.62 ps and hold +18.45 ps at SS, hold +3.37 ps at FF.
- ``make merged-timing``: passes. Func at SS: setup +9.65 ps, hold +18.45 ps; at FF: hold +3.37 ps; shift mode passes at both corners. The merged layout moves setup at SS by 1.5 ps, and the shard copies' clock arrivals 0.5 to 1.5 ps later.
- ``make clock-insertion``: passes, with the figures below.
- ``make slvt-share``: 10.7% SLVT of 107,617 cells (7,883 in each shard copy, 44,553 in the top); passes.
- ``make no-256x64``, ``make four-state``, ``make check-floorplan`` (channels 11.83 um, shard placed at 49.4% of its core): pass, on commit 3eb308f.
- ``make scan-shift-shard`` (4 chains) and ``make scan-shift`` (37 chains): pass on commit 3b5c729. On 3eb308f both failed at once on the missing model of ``ICGx5_ASAP7_75t_L``.

The shard's final report gives 51.3% utilization after routing (1,152.9 um2 of cells with taps and 2,889.2 um2 of macros in 7,874 um2), against 52.0% for run shard-2d: the gate copies replaced the gates' own buffer trees.

Flat timing, before and after
-----------------------------

``make flat-timing`` and ``make clock-insertion`` on this run against run clean-1 (the shard's tree of run shard-2d), both with both levels' final parasitics:

==============================  ===================================  ===================================
Figure                          clean-1                              clean-2
==============================  ===================================  ===================================
Setup, func, SS                 +11.66 ps                            +11.14 ps
Hold, func, SS and FF           +22.63 ps, +5.50 ps                  +18.45 ps, +3.37 ps
Core insertion, SS              345.0 to 437.8 ps, skew 92.7 ps      375.4 to 445.6 ps, skew 70.3 ps
Core insertion, FF              224.2 to 290.6 ps, skew 66.3 ps      241.2 to 292.0 ps, skew 50.8 ps
Each shard copy's spread, SS    not printed by clean-1's check       21.9 ps
Shard's own tree, final report  174.3 to 210.7 ps (run shard-2d)     138.8 to 160.8 ps
==============================  ===================================  ===================================

The top's own registers now set the whole window at both corners: every shard copy's flops lie between 389.5 and 429.6 ps at SS, inside the top's 375.4 to 445.6 ps.

The release runs
----------------

On the same databases, with output folders of their own, after the sign-off runs: ``signoff run --release`` gave ``SIGNOFF PASS flow_shard: 29 passed`` and ``SIGNOFF PASS flow_engine: 30 passed``.

DRC on further windows
----------------------

Sign-off's own draw of the deck passed on 231 windows of this run's GDS (379,882 markers of stock rules, none of a failing rule). ``scripts/drc_windows.py`` places each drawn window on the deck's grid of 48 x 24 windows from the extent of its via shapes, and placed all 231 (the count on run clean-1 used the via shapes' centre alone and could not place four). The script fails on a folder without window clips, as it did on an empty one.

Seeds 1 to 4 were started on this GDS with 2 jobs each, at the lowest priority beside the checks and the release runs. Seeds 3 and 4 were stopped at about 70 windows each to leave the machine to the release runs, and seeds 1 and 2 had not finished when the session's work had to land, so no seeded draw of this GDS is on record. The draws of run clean-1's GDS (471 of 1,152 windows over five draws) remain the widest coverage, short of half of the die; ``drc_coverage`` stays in ``signoff/pending``.

.. image:: pictures/clean-2.png
   :width: 100%
