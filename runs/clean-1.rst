The whole block from a clean checkout
=====================================

``make signoff`` built both levels from an empty build folder to GDS and their hand-off views, ran the whole sign-off with ``--record`` on the shard and on the top, and ran the project's own checks. This is run clean-1. The README's targets table is taken from it.

The checkout and its commits
----------------------------

The checkout was cloned from commit 2d8a96f at 19:07 UTC, with an empty build folder, and ``make signoff`` started at once. While the top was in detailed routing (21:21), the checkout was moved forward to commit 643ed6c. Its changes touch the ECO stage and the reroute script, which only the stages after detailed routing read, the flat timing check, the merged-layout target and documents. Every stage that had run by then reads no file that changed. make's content sums confirmed it: the stages after detailed routing ran on the new scripts, and none before them ran again. The first sign-off of the top then failed only its ``rebuilt`` check, since the committed top views came from the main build's routed database, which the router does not reproduce exactly from a clean checkout (see below). The views of this build were committed (e049659), the checkout moved to that commit, and ``make signoff`` was started again in the same checkout at 22:09. Its build step found every stage up to date in one second, and it ran both sign-off runs and every check on commit e049659. No file that any stage reads differs between 643ed6c and e049659.

The build, by stage
-------------------

With 8 threads a stage (14 for the top's detailed routing), on a machine shared with other runs, the build took 2 h 55 min:

==========================================  =========  ==========
Stage                                       Ended      Took
==========================================  =========  ==========
Kit, shard synthesis                        19:08:17   1 min
Shard floorplan to detailed placement       19:10:44   2.5 min
Shard clock tree, global routing            19:13:36   3 min
Shard detailed routing                      19:23:58   10.5 min
Shard fill, final, GDS, views               19:25:06   1 min
Top synthesis to scan                       19:26:41   1.5 min
Top placement                               19:30:47   4 min
Top clock trees                             19:43:30   12.5 min
Top global routing                          20:08:16   25 min
Top detailed routing                        21:53:58   1 h 46 min
Top repair, extraction, ECO                 21:57:56   4 min
Top fill, final, GDS, views                 22:03:15   5.5 min
==========================================  =========  ==========

The top's placement and global routing match the main build's exactly (the same placed database; global routing's last line ``setup WNS -11.4 ps, TNS -25.9 ps (slow); hold WNS 5.4 ps`` and the same 178 padded paths). The clock-tree database differs from the main build's in its bytes, though every figure that the clock stage prints is the same, and detailed routing then took a slightly different course::

    pass      0        1       2       3    4   5   6
    clean-1   19,018   3,504   2,378   88   2   2   0
    route-5   18,992   3,388   2,416   66   2   2   0

It ended with no violation, 579,633 um of wire and a peak of 24.4 GB, in 1 h 44 min beside the other runs. The ECO::

    eco: routed, setup WNS -22.2 ps, TNS -52.9 ps (slow); hold WNS 5.5 ps, TNS 0.0 ps (fast)
    eco: after threshold swaps, on the extracted parasitics, setup WNS 19.4 ps, TNS 0.0 ps (slow); hold WNS 5.5 ps
    eco: 106 threshold swaps for hold
    eco: 0 threshold swaps on the clock for the window, core clock window 92.7 ps
    eco: 247 cells swapped to a twin of the same footprint, 0 cells new or resized
    eco: 0 nets to reroute

Sign-off and checks (commit e049659)
------------------------------------

``make signoff`` ended ``signoff: 11 passed, 0 failed``::

    SIGNOFF PASS flow_shard: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS flow_engine: 29 passed; not applicable: lock, frozen, antenna, faults, record

(``lock`` is not applicable because the checkout has no lock folder beside it; the limits files are the lock's copies.) Both runs wrote their figures to ``runs/signoff.csv``. The top's readings:

==============================  ===============================================================================
Item                            Sign-off's line
==============================  ===============================================================================
setup/func/SS                   +19.4 ps, u_host.u_tracker.prom_hash[0] to u_host.u_tracker.stale[6]
hold/func/FF                    +5.5 ps, u_result0.stage_tag[41] to u_result0.res_tag[1]
hold/func/SS                    +21.7 ps, scan_in[1] to u_sweep.age_index[18]/SI
port_skew/func/SS               24.8 ps for clk (at most 45.45 ps), 14.0 ps for host_clk (at most 100 ps)
clock slew at TT                41.0 ps (at most 60 ps)
slew                            0 pins over, worst 314.7 ps (at most 320 ps)
drop/VDD, drop/VSS              1.14%, 1.08% (at most 1.5%; estimates)
power                           426.5 mW on the workload bench at TT (estimate)
die_area_um2 goal               112,510 (at most 112,600); shard 8,051 (at most 8,060)
==============================  ===============================================================================

The project's checks, in the same run:

- ``make flat-timing``: passes. Func at SS: setup +11.66 ps, hold +22.63 ps; at FF: hold +5.50 ps; shift mode passes at both corners. No driver is annotated on one side of a partition pin only.
- ``make clock-insertion``: passes. Core clock 345.0 to 437.8 ps, skew 92.7 ps at SS, and 224.2 to 290.6 ps, skew 66.3 ps at FF, over 18,424 flop and macro clock pins; host clock 188.0 to 211.1 ps at SS and 115.0 to 129.5 ps at FF.
- ``make slvt-share``: 9.9% SLVT of 113,567 cells; passes.
- ``make no-256x64``, ``make scan-shift-shard``, ``make scan-shift`` (37 chains), ``make four-state``, ``make check-floorplan`` (channels 11.83 um): pass.

The release runs
----------------

On the same databases, beside the checks: ``signoff run --release`` gave ``SIGNOFF PASS flow_shard: 29 passed`` and ``SIGNOFF PASS flow_engine: 30 passed``.

DRC on further windows
----------------------

Four further draws of the deck on this run's GDS, each with its own output folder, with 2 jobs each, beside the checks:

======  =========  ================================  ===========================
Seed    Windows    Result                            Markers of stock rules
======  =========  ================================  ===========================
none    231        pass (the recorded sign-off run)  378,858
1       231        pass                              376,357
2       231        pass                              370,217
3       231        pass                              374,277
4       231        pass                              376,136
======  =========  ================================  ===========================

Together the five draws reached 471 of the die's 1,152 windows (41%), counted from the via shapes of each drawn window (four windows with none could not be placed). The draws share about 144 windows, so four draws fall short of half the die. No draw found a violation.

Not run
-------

``make merged-timing`` on this run's layout, and further DRC draws to reach half of the die.


.. image:: pictures/clean-1.png
   :width: 100%
