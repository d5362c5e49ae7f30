The block with the insert records and the outbound queue kept through a core reset
==================================================================================

The RTL of commit 49d3693 sends a host record for every insert and keeps the outbound queue through a reset of one domain alone, so that a core reset can no longer make the host's older copy of a flow current again. Only the top's RTL changed. The machine had been replaced, so the build folder started empty. This is run reset-1. The README's targets table is taken from it.

The cause and the fix
---------------------

An insert changed only the on-chip entry and sent nothing to the host, while the host kept the copy it had answered a read with. A core reset then swept the table and reset the outbound queue, so the host's older copy came back on the next miss, and a delete or demotion record still in the queue was lost with it. On commit d6d99b3 the bench case ``resetstale`` (host copies of F and G, promotion of both, insert of F with 0x0b2, delete of G while ``dma_out_ready`` is low, core reset) read::

    ERROR 6: F after the core reset: hit with backend 0b1, written last with 0b2
    ERROR 9: G after the core reset: hit with backend 0c1, though its delete was acknowledged
    BENCH FAIL: 16 errors in test resetstale

Commit 49d3693 sends a delete record of the inserted flow, or a replacement record (type 4) when the insert evicts, and clears the queue, its staging register and the top's delay line of write operations only at a joint reset. The message model now holds its ownership and data checks across a core reset alone, and its run with both rules taken out fails on a delete record thrown away by the reset. On commit 49d3693 the bench passes 16 of 16 items, ``resetstale`` and ``resettraffic`` included. A joint reset still loses the records that the host had not accepted (``joint_reset_records`` in ``signoff/pending``).

The build
---------

The build folder started empty at commit d6d99b3, with ``make shard handoff-flow_shard`` at 17:17 UTC. The top's RTL then changed, and ``make engine handoff-flow_engine`` started at 18:00 on 49d3693. Because ``flow_pkg.sv`` changed, make synthesized the shard again and began its stages anew. The new shard netlist is identical to the one of d6d99b3 (``cmp`` of both ``synth.v``), so the rerun was stopped after the shard's clock stage, and the later shard outputs of the first build were given newer dates in stage order. The shard's hand-off views equal the committed ones. The shard's rerun stages up to its clock tree, and everything of the top, ran on 49d3693.

==========================================  =========  ==========
Stage                                       Ended      Took
==========================================  =========  ==========
Kit, shard to GDS and views (d6d99b3)       17:50      33 min
Top synthesis (49d3693)                     17:40      2 min
Top floorplan to placement                  18:16      7 min
Top clock trees                             18:29      13 min
Top global routing                          19:03      34 min
Top detailed routing, passes 0 to 2         22:28      3 h 22 min
==========================================  =========  ==========

Detailed routing ran with 14 threads, beside the shard's sign-off, the bench and model runs and a CI run, and took longer than run clean-2's (2 h 10 min for all five passes). Its violations after each pass were 16,806, 2,559 and 1,817 (run clean-2: 19,015, 3,513 and 2,753). The session had to end during its third pass, so the top of this RTL has no GDS, no sign-off and no project checks, and its hand-off views were not rebuilt.

The top's synthesis gave 31,073 cells (31,603 for d6d99b3 with the same flow), with 7,750 sequential cells against 7,478: the write delay line's fingerprints, the queue's wider word and the crossing FIFO's.

The top
~~~~~~~

Clock stage and global routing::

    cts: 217 trim and 2 balancing buffers; estimated core insertion 448.8 ps, skew 39.8 ps
    cts: setup WNS 0.2 ps, TNS 0.0 ps (slow); hold WNS 8.3 ps, TNS 0.0 ps (both corners)
    grt: setup WNS -18.6 ps, TNS -33.1 ps (slow); hold WNS 10.2 ps, TNS 0.0 ps (both corners)

Run clean-2 had -25.1 ps and -8.1 ps at the same point.

The placed top (``runs/pictures/reset-1-placed.png``) has the logic of the host subsystem in the spine centre under the DMA pins and the ingress and arbiter at the west end, as in run clean-2. No routed picture exists.

Global routing ended 6.5 ps better in setup and 18.3 ps better in hold than run clean-2's, whose ECO went from -24.9 ps after routing to +19.6 ps with threshold swaps alone.

Sign-off and checks
-------------------

The shard, rebuilt on this RTL, was signed off with ``--record`` on commit 83564ae::

    SIGNOFF PASS flow_shard: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures equal run clean-2's but for the power on the workload bench, 50.17 mW against 50.40 mW, since the bench's traffic changed. ``make scan-shift-shard`` passed (4 chains). On commit 83564ae, sign-off's lock, design, bench, coverage and mutants checks of the top passed (bench 16 of 16 items, 9 cycles, 1,876 lookups per kilocycle; lines and branches 100%; mutants 100%, control 95%, with the known survivor), ``make four-state`` passed, and ``.ci/run`` on a clean clone passed 9 of 9 steps in 28.8 minutes beside the detailed routing.

Not run on this RTL: the top's detailed routing to the end, its ECO, GDS and views, its sign-off, flat and merged timing, clock insertion, the SLVT share, the 256x64 search on the new top, the top's scan shift and the floorplan check on the routed top. The release runs were not made.
