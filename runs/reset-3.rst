The top's slew mended by buffers on the routed database
======================================================

Run reset-2 routed the top of the current RTL and closed setup and hold, but sign-off's electrical check failed on slew: 30 pins over the 320 ps limit at FF, 24 at SS and TT. This run mends that by an ECO on run reset-2's routed database, in the same build folder, at commit f603ab3. Detailed routing was not run again. This is run reset-3. The README's targets table is taken from it where it measured a figure.

The cause
---------

The flow's report on the routed database, after the ECO's threshold swaps, had 31 pins over the limit on three nets:

- ``net10913``: the BUFx16f ``wire10920`` drives the scan enable of 88 ``ICGx1`` clock gates of the outbound queue (``u_cell``, ``u_cell_1``, ``u_cell_4`` and ``u_cell_5`` of 22 entries), in a region of 62 by 22 um. The farthest pins, the ``u_cell_5`` column, read up to 361.5 ps.
- ``net10671``: the BUFx16f ``load_slew10678`` drives 59 scan-enable pins, most of them the tracker's, over 55 um; the clock gates of entries 2 and 3, 40 to 50 um from the driver, read up to 336.5 ps.
- ``net10649``: shard 1's ``scan_out[0]`` drives the port buffer ``output10656``, 112 um away on M2 and M3, and the buffer's input read 349.0 ps.

A threshold swap cannot mend a load or a wire, and the ECO made only swaps, so the nets stayed whole.

The change
----------

Commit f603ab3 adds a split of each net over the limit to the ECO stage (``flow/engine/split.tcl``). A net of more than four loads has them halved by location, along the longer side of their box, until each group has at most 24 pins within 30 um; each group but the one nearest the driver gets a ``BUFx6f_ASAP7_75t_L`` at its centre. A net of up to four loads gets one such buffer at the point of its wire on M2 to M6 that lies most nearly as far from the driver as from the farthest load, and the loads nearer to that point than to the driver move to it. The new buffers are legalized with every other cell locked. They, their nets, and the signal nets whose M1 or M2 wires pass within 0.2 um of them (clock nets left out) are rerouted, and every other wire is held as it is.

Two attempts on the way did not land:

- With only the split nets and the new ones rerouted (10 nets), the router kept one short between a new buffer's output and a held M2 wire of a clock gate's enable through 47 passes. The next round, which reroutes the net named at the marker, stopped with DRT-0218 (guide not connected) on that net. A lone reroute of the same net in a fresh session routed it with no marker; two routings in one session, on the untouched database, failed the same way, also with the net's guides put back in their first order. A second routing in one session is therefore not used.
- Choosing the nets at 85% of the limit split 29 nets by 36 buffers, functional nets among them. Its first routing left 4 markers against a held wire, and the next round in the same session stopped with DRT-0053 (updateGCWorker cannot find frNet). Taking only pins over the limit keeps the change to the three nets above.

So the ECO stage routes once, and a new stage, ``eco_fix``, reads its database and extracted parasitics in a session of its own, splits any net still over the limit, and reroutes it with the nets named at the ECO stage's markers. It fails if markers remain.

The build
---------

``make engine`` started at 08:49 UTC; the ECO and the second pass ran with 14 threads, the later stages with 8.

The ECO::

    eco: 12 threshold swaps for slew, 31 pins left over the limit
    eco: net10913, 88 loads in 4 groups of 22/22/22/22, split by 3 buffers
    eco: net10649, 1 loads, 1 of them on a buffer at (131.0, 0.7) um, halfway along its wire from u_shard1
    eco: net10671, 59 loads in 4 groups of 14/15/15/15, split by 3 buffers
    eco: 170 cells swapped to a twin of the same footprint, 7 cells new or resized
    eco: eco_slew_buffer_0 placed 4.5 um from its aim   (the others 0.0 to 4.2 um)
    eco: 64 more nets pass within 0.2 um of a new or resized cell
    eco: 74 nets rerouted, every other wire kept (816 s)
    eco: 0 markers after rerouting, left to the second pass
    eco: rerouted and extracted, setup WNS 20.0 ps, TNS 0.0 ps (slow); hold WNS 9.6 ps, TNS 0.0 ps (fast)

After extraction no pin was over the slew limit, capacitance limit or fanout limit in the flow's report. The second pass found no marker and no pin over the limit, and so rerouted nothing; its split and routing code did not run on this build. Fill, final, GDS, the routed picture and the views followed, and ``make engine`` ended at 09:21 UTC. The final report::

    clk arrival at 7340 top flops: min 387.4 ps, max 442.8 ps, mean 415.0 ps, skew 55.4 ps
    host_clk arrival at 323 top flops: min 175.9 ps, max 197.2 ps, mean 192.3 ps, skew 21.3 ps
    top cells 52503 (7407.4 um2, taps included), 15.4% of the area outside the shards
    flavours: LVT 24513, RVT 24574, SLVT 3416 (6.5% of top cells)

The routed top is in ``runs/pictures/reset-3-routed.png``. The top's Liberty views were taken into ``views/flow_engine`` at commit 63fa9e9; the abstract is unchanged.

Sign-off and checks
-------------------

``signoff run signoff/flow_engine.toml --record -j 11`` ran on commit 63fa9e9 from 09:22 UTC, beside the project's checks, and took 69 minutes::

    PASS  lock, rebuilt, size, structure, design, bench, equiv, coverage, crossings, grid, gatesim, mutants,
          macros, rtl, lvs, placement, power
    PASS  electrical   13 of 13 items passed, 1542 s
    PASS  parasitics, slack (30 of 30), corners, exceptions, constrained, clocks, sdc, ir, levels, goals
    FAIL  drc          3 of 5 items passed, 2373 s
            fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (212.10, 108.41) ...
            fail rule/M3.S.6: 30 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (309.41, 131.09) ...
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
    FAIL  routing      6 of 8 items passed, 4132 s
            fail rules/Corner_Spacing/M2: 4 ... _07193_ and net9077 at 212.101 108.405 um, ...
            fail rules/Corner_Spacing/M3: 30 ... _02177_ and eco_slew_net_0 at 294.795 95.519 um, ...
    N/A   frozen, antenna, faults, record (15 figures written to runs/signoff.csv)
    SIGNOFF FAIL flow_engine (not signed off): 28 passed; failed: routing, drc

The slew is mended: the electrical check, which failed on run reset-2, passes at every corner and mode. The top is still not signed off. The drc and routing checks find the same 34 corner-to-corner spacing violations on M2 and M3, all in the two regions where the ECO rerouted nets, around the queue's clock gates (x 280 to 330 um) and the tracker's (x 158 to 218 um). The nets they name include the new buffers' nets, such as ``eco_slew_net_0``, and nets that pass beside the buffers. Run reset-2's default draw, also of 231 windows, had no such violation. The likely cause, from reasoning and not yet tested: while it reroutes, the router holds the other nets as special wiring, and its own checker, which left no marker in the ECO, does not hold a new wire to the corner spacing against special wiring, while sign-off's routing check and the drc deck read every net as regular wiring. The mend is to check the rerouted regions with every net regular, in a session of its own, and to reroute the nets named there; it is not in this run. The static drop read 1.13% on VDD and 1.08% on VSS (estimates: typical-only SRAM power).

The shard's sign-off is run reset-1's, with ``--record`` on commit 83564ae (SIGNOFF PASS, 29 checks); no shard stage was rebuilt.

The project's checks on this build, on commit 63fa9e9, side by side with the sign-off run:

- ``make flat-timing``: func at SS setup +11.77 ps, hold +26.25 ps; at FF setup +227.25 ps, hold +9.64 ps; shift at SS setup +558.47 ps, hold +17.61 ps; shift at FF setup +746.80 ps, hold +9.64 ps. Core clock at 18,692 flop and macro clock pins 387.4 to 442.8 ps, skew 55.4 ps at SS, and 254.7 to 290.1 ps, skew 35.4 ps at FF; host clock at 323 flops 175.9 to 197.2 ps at SS. The check passes (0 failures).
- ``make clock-insertion``: passes, with the same insertion and skew figures.
- ``make slvt-share``: 9.6% SLVT of 106,515 cells (7,883 in each shard copy, 43,451 in the top); passes.
- ``make no-256x64``, ``make check-floorplan`` (15 of 15 items): pass.
- ``make scan-shift-shard`` (4 chains) and ``make scan-shift`` (37 chains of the top): pass.
- ``make merged-timing``: the merged layout was extracted in one piece; its flat timing read func at SS setup +10.44 ps, hold +26.25 ps, and at FF setup +226.70 ps, hold +9.64 ps, but its shift modes had not ended when the session landed, so the check has no verdict.

A trial toward the mend, outside the flow: drt's own checker run in a fresh session on a box of 185 by 65 um around both regions of the routed database reported 424 markers in 441 s, 64 of them corner spacing; the checker counts rule types that sign-off does not judge, so the figures are not comparable with sign-off's. A reroute of the 212 nets named there had not ended when the session landed.

Not run on this build: the release runs (``signoff run --release``) and further DRC draws.
