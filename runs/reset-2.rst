The top of the current RTL, routed and signed off
=================================================

Run reset-1 stopped in the top's detailed routing when its session ended. This run went on from the same build folder at commit ec98d07, whose RTL is that of commit 49d3693: ``make views`` found every stage up to the top's global routing unchanged by content and started at detailed routing. This is run reset-2. The README's targets table is taken from it.

The build
---------

``make views`` started at 23:46 UTC with nothing else on the machine. Detailed routing ran with 14 threads, every other stage with 8.

==========================================  =========  ==========
Stage                                       Ended      Took
==========================================  =========  ==========
Top detailed routing                        03:58:58   4 h 9 min
Top repair, extraction, ECO                 04:03:54   5 min
Top fill, final, GDS, picture, views        04:11:37   8 min
==========================================  =========  ==========

Detailed routing ended with no violation after its sixth pass::

    pass          0      1      2     3    4    5
    violations    16,806 2,559  1,817 107  2    0
    minutes       57     89     55    31   15   1

The first three passes gave exactly run reset-1's counts, as they must at a fixed thread count. The routed top has 546,284 um of wire (run clean-2: 584,542 um), and the router's peak was 24.3 GB. Its passes were slower than run clean-2's (2 h 10 min in all) on the same machine, unloaded this time; the first pass alone took 57 minutes, and the tail of each pass ran on one thread for many minutes.

The ECO, which swaps threshold flavours on the routed database and changes no wire::

    eco: routed, setup WNS -33.5 ps, TNS -74.8 ps (slow); hold WNS 8.3 ps, TNS 0.0 ps (fast)
    eco: after threshold swaps, on the extracted parasitics, setup WNS 20.0 ps, TNS 0.0 ps (slow); hold WNS 8.3 ps, TNS 0.0 ps (fast)
    eco: 5 threshold swaps for hold
    eco: 12 threshold swaps for slew, 31 pins left over the limit
    eco: 170 cells swapped to a twin of the same footprint, 0 cells new or resized
    eco: no wire changed, on the extracted parasitics, setup WNS 20.0 ps, TNS 0.0 ps (slow); hold WNS 9.6 ps, TNS 0.0 ps (fast)

The 31 pins over the 320 ps slew limit in the flow's report are the scan-enable pins of the outbound queue's and the tracker's clock gates (worst 359.1 ps at ``u_host.u_queue.g_entry[10].u_gate.u_cell_5/SE``) and one output buffer. The flow leaves the scan enable free so that shift paths get hold repair; sign-off's modes hold it by case analysis, and its electrical check reads the slews in those modes (below).

The final report::

    clk arrival at 7340 top flops: min 387.4 ps, max 442.8 ps, mean 414.9 ps, skew 55.4 ps
    host_clk arrival at 323 top flops: min 175.9 ps, max 197.2 ps, mean 192.3 ps, skew 21.3 ps
    clk arrival at the shards' clk pins: 263.9 to 274.6 ps
    top cells 52496 (7406.4 um2, taps included), 15.4% of the area outside the shards
    flavours: LVT 24506, RVT 24574, SLVT 3416 (6.5% of top cells)

The routed top is in ``runs/pictures/reset-2-routed.png``: the same floorplan as run clean-2, with the spine's logic under the DMA pins and the ingress at the west end.

Sign-off and checks
-------------------

The top's views were taken into ``views/flow_engine`` at commit f96ddec; the abstract is unchanged, the three Liberty views are new.

``signoff run signoff/flow_engine.toml --record -j 11`` ran on commit f96ddec and failed ``structure`` within a minute::

    FAIL  structure    6 of 7 items passed, 66 s
            fail listed: 17 [[allow]] names that match no finding: constant_output dma_out_data[78], ...

The replacement record of commit 49d3693 carries the evicted fingerprint in bits 93 to 78, and its kind 4 sets bit 126, so those 17 outputs are no longer constant. Commit 34f27a2 lists the 32 bits that stay 0 (63, 94 to 123, 127), and the run was stopped and started again on it. Its checks, in the order they ended::

    PASS  structure    7 of 7 items passed, 75 s
    PASS  bench        16 of 16 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  crossings, placement, gatesim, mutants, rtl, grid, lvs, macros
    FAIL  electrical   7 of 13 items passed, 1203 s
            fail slew/func/SS: 24 pins over; worst output10656/A 0.349 ns (at most 0.32), u_host.u_queue.g_entry[10].u_gate.u_cell_5/SE 0.3369 ns (at most 0.32)
            fail slew/func/FF: 30 pins over; worst u_host.u_queue.g_entry[10].u_gate.u_cell_5/SE 0.3591 ns (at most 0.32), u_host.u_queue.g_entry[29].u_gate.u_cell_5/SE 0.3589 ns (at most 0.32)
            (the same at TT, and in the shift mode)
    PASS  parasitics, slack (30 of 30), corners, power, exceptions, constrained, clocks, sdc
    PASS  drc          3 of 3 items passed, 2122 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2557 s

The checks routing, levels, goals, faults and record had not ended at 05:26 UTC, 52 minutes into the run, when the session had to land; the run has no verdict line, and ``runs/signoff.csv`` was not renewed. The static drop read 1.13% on VDD and 1.08% on VSS (estimates: typical-only SRAM power). The top is therefore not signed off. The slew misses are on one net: ``wire10920``, a BUFx16f, drives ``net10913``, the scan enable of 88 clock gates of the outbound queue and the tracker, across the spine. The queue's wider words of commit 49d3693 gave each entry more clock gates, and so that net more loads. The flow's repair left the net whole, and the ECO swaps flavours only, so no stage split it. The fix is a buffer split of that net and a reroute of the nets it touches, then a new sign-off (``flow_engine_current_rtl`` in ``signoff/pending``).

The shard's sign-off is run reset-1's, with ``--record`` on commit 83564ae (SIGNOFF PASS, 29 checks). This run rebuilt no shard stage, so the shard's GDS and RTL are the ones of that run, which the top's ``levels`` check reads.

The project's checks on this build, on commit 34f27a2, side by side with the sign-off run:

- ``make flat-timing`` (both netlists, each shard copy with its own parasitics): func at SS setup +11.77 ps, hold +26.25 ps; at FF setup +226.96 ps, hold +9.64 ps; shift at SS setup +558.47 ps, hold +17.61 ps. Core clock at 18,692 flop and macro clock pins 387.4 to 442.8 ps, skew 55.4 ps at SS, and 254.7 to 290.0 ps, skew 35.3 ps at FF; host clock at 323 flops 175.9 to 197.2 ps at SS. Shift at FF: setup +746.80 ps, hold +9.64 ps. The check passes (0 failures).
- ``make slvt-share``: 9.6% SLVT of 106,508 cells (7,883 in each shard copy, 43,444 in the top); passes.
- ``make no-256x64``, ``make check-floorplan`` (15 of 15 items): pass.
- ``make scan-shift-shard`` (4 chains) and ``make scan-shift`` (37 chains of the top): pass.
- ``make four-state``: passes in the CI run of commit 34f27a2.
- Not run on this build: ``make clock-insertion`` (its figures are those of the flat run above) and ``make merged-timing``.

Not run on this build: the release runs (``signoff run --release``) and further DRC draws.
