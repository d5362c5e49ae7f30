The top's ECO rerouted again, with the held wires that its checker misses copied as obstructions
=============================================================================================

Run reset-3 mended the top's slew by an ECO on run reset-2's routed database, but sign-off's drc and routing checks found 34 corner-to-corner spacing violations on M2 and M3 where the ECO had rerouted 74 nets. This run finds the cause, changes how the ECO holds the other nets, adds a check of the rerouted wires with every net regular, and runs the ECO again on the same routed database, in the same build folder, at commit c3d8f3f. Detailed routing was not run again. This is run reset-4. The README's targets table is taken from it where it measured a figure.

The cause
---------

While it reroutes, the ECO holds every other signal net as a special net whose shapes are copies of its wire (``route_holding_others`` in ``flow/engine/reroute.tcl``). Each of the 34 violations lay between one of the 74 rerouted nets and a held one: a comparison of each net's wire before and after the ECO showed that in every pair exactly one net had changed. The router's checker was then run by hand on run reset-3's routed database after the ECO's second pass, before fill (``drt::check_drc`` over the queue's and the tracker's regions, outside the flow):

- with every net regular: 56 corner-spacing markers, among others, a count that includes false markers along the checker's tile edges;
- with the rerouted nets regular and every other net held as special wiring, as the ECO holds them: 1;
- with the held shapes also copied as routing obstructions, in the tracker's region: 63, all but one between a rerouted net and an obstruction.

So the router's checker does not hold a new wire to the corner-to-corner spacing of M2 and M3 (``LEF58_CORNERSPACING``, 20 nm) against special wiring, and the router, which reported no marker, never saw the violations. Run on the same database with two gcell grids, of 1.871 and 2.429 um, the checker reported 84 and 102 markers in the two regions; the 34 that both reported are exactly those of sign-off's routing check, which shows that the false markers follow the grid.

A plain incremental ``detailed_route``, with only the named nets' wires removed and no net held, was tried too: it routed the whole die again (10% of its first pass after 4 minutes at 8 threads, 12.8 GB), as it reroutes every regular net in its first pass, and was stopped.

The change
----------

Commit c3d8f3f:

- ``route_holding_others`` also copies the held shapes on M2 and M3 that lie within 0.3 um of a guide of a net to route, on any layer, as routing obstructions for the run, and removes them after it. A first try with copies only near guides of the same layer left 9 corner-spacing violations in the same reroute, by the checker on both gcell grids (see below), 6 of them where run reset-3 had one; the one looked at was an M3 wire where its net had only an M2 guide. Copies of every held shape in a region, or of those near the guides on every layer, M1 and the cut layers included, took OpenROAD to 47 GB (killed for memory) and 29 GB in the trial checks, so only M2 and M3 are copied.
- A new stage, ``eco_check``, reads the ECO stage's database in a session of its own, where every net is regular, and runs the router's checker over the wires of the nets that the ECO stage rerouted (``logs/eco_rerouted.txt``, written by the ECO stage), once with each of the two gcell grids above. The second pass, ``eco_fix``, reroutes the nets named at the markers that both runs report, as well as those named at the ECO stage's own markers.

On run reset-3's ECO database (kept aside before this build), the new stage found on its two grids 89 and 108 markers, and the 34 that both reported were sign-off's 34 violations, naming 54 nets.

The build
---------

``make engine`` started at 12:57 UTC with nothing else on the machine but the check of run reset-3's database above; ``drt_fix``, which found no marker, and the extraction ran again since ``reroute.tcl`` changed, and the ECO ran again from run reset-2's routed database. The ECO and the second pass ran with 14 threads, the later stages with 8.

The ECO::

    eco: 12 threshold swaps for slew, 31 pins left over the limit
    eco: net10913, 88 loads in 4 groups of 22/22/22/22, split by 3 buffers
    eco: net10649, 1 loads, 1 of them on a buffer at (131.0, 0.7) um, halfway along its wire from u_shard1
    eco: net10671, 59 loads in 4 groups of 14/15/15/15, split by 3 buffers
    eco: 170 cells swapped to a twin of the same footprint, 7 cells new or resized
    eco: 74 nets to reroute
    eco: 44459 nets held with 1021401 shapes, 342825 obstruction copies on M2 and M3, 74 nets to route (60 s)
    eco: 74 nets rerouted, every other wire kept (1790 s)
    eco: 3 markers after rerouting, left to the second pass
    eco: rerouted and extracted, setup WNS 19.9 ps, TNS 0.0 ps (slow); hold WNS 9.6 ps, TNS 0.0 ps (fast)

The router's first pass now reported 1,146 markers, against 381 in run reset-3, likely because it now sees the held wires on M2 and M3; its last passes left 3, all one short on M2 between ``net8098``, rerouted, and ``_07180_``, held, at a pin of ``_36473_`` that both nets reach. Peak memory was 20.0 GB.

The check stage::

    eco_check: 74 rerouted nets in 2 boxes
    eco_check: grid a, step 1.871 um, 56 markers
    eco_check: grid b, step 2.429 um, 72 markers

The second pass::

    eco_fix: 2 nets named at the ECO stage's markers
    eco_fix: checked with every net regular: Short on M2 at 214.4470 108.4500 214.5110 108.4680 um, nets _07180_ net8098
    eco_fix: 56 and 72 markers on the check stage's two grids, 2 nets named at those on both
    eco_fix: 0 pins over the slew limit
    eco_fix: 44531 nets held with 1029540 shapes, 35045 obstruction copies on M2 and M3, 2 nets to route (65 s)
    eco_fix: 2 nets rerouted, every other wire kept (231 s)
    eco_fix: 0 markers after rerouting
    eco_fix: rerouted and extracted, setup WNS 19.9 ps, TNS 0.0 ps (slow); hold WNS 9.6 ps, TNS 0.0 ps (fast)
    eco_fix: 0 pins over the slew limit at the end

So with every net regular, the only marker that both grids found on the ECO's rerouted wires was the short that the router had reported; no corner-spacing marker was left. The check stage does not run again after the second pass, whose two rerouted nets are judged by sign-off only.

Fill, final, GDS, the routed picture and the views followed, and ``make engine`` ended at 13:56 UTC. The final report::

    clk arrival at 7340 top flops: min 387.4 ps, max 442.8 ps, mean 414.9 ps, skew 55.4 ps
    host_clk arrival at 323 top flops: min 175.9 ps, max 197.2 ps, mean 192.3 ps, skew 21.3 ps
    top cells 52503 (7407.4 um2, taps included), 15.4% of the area outside the shards
    flavours: LVT 24513, RVT 24574, SLVT 3416 (6.5% of top cells)

The routed top is in ``runs/pictures/reset-4-routed.png``. The top's Liberty views were taken into ``views/flow_engine`` at commit db3298f; the abstract is unchanged.

Sign-off and checks
-------------------

``signoff run signoff/flow_engine.toml --record -j 11`` ran on commit db3298f from 13:57 UTC, beside the project's checks, and took 84 minutes::

    PASS  lock, rebuilt, size, design, structure, bench, equiv, coverage, gatesim, mutants, rtl, lvs, grid,
          placement, macros
    PASS  electrical   13 of 13 items passed, 2012 s
    PASS  parasitics, slack (30 of 30), corners, power
    PASS  drc          3 of 3 items passed, 2226 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
    PASS  exceptions, constrained, clocks, sdc, crossings
    PASS  ir           2 of 2 items passed, 4470 s   (1.135% VDD, 1.079% VSS, at most 1.5%)
    PASS  routing      7 of 7 items passed, 4892 s   (0 violations, 0 opens of 44533 signal nets, 0 shorts)
    PASS  levels, goals
    N/A   frozen, antenna, faults, record (15 figures written to runs/signoff.csv)
    SIGNOFF PASS flow_engine: 30 passed; not applicable: frozen, antenna, faults, record

The top of the current RTL is signed off. The 34 corner-spacing violations of run reset-3 are gone, and the routing check finds no violation on the whole die. Setup slack is +19.9 ps and hold slack +9.6 ps at FF (``runs/signoff.csv``); wire length is 546,382 um. The static drop figures are estimates, since the SRAM's power view is typical-only.

The shard's sign-off is run reset-1's, with ``--record`` on commit 83564ae (SIGNOFF PASS, 29 checks); no shard stage was rebuilt.

The project's checks on this build, on commit db3298f, side by side with the sign-off run:

- ``make flat-timing``: func at SS setup +11.59 ps, hold +26.25 ps; at FF setup +226.72 ps, hold +9.64 ps; shift at SS setup +558.47 ps, hold +17.61 ps; shift at FF setup +746.80 ps, hold +9.64 ps. Core clock at 18,692 flop and macro clock pins 387.4 to 442.8 ps, skew 55.4 ps at SS; host clock at 323 flops 175.9 to 197.2 ps at SS. The check passes (0 failures).
- ``make clock-insertion``: passes, with the same insertion and skew figures.
- ``make merged-timing``: the merged layout was extracted in one piece, and its flat timing passes in every mode and corner: func at SS setup +10.26 ps, hold +26.25 ps; at FF setup +226.50 ps, hold +9.64 ps; shift at SS setup +558.47 ps, hold +17.61 ps; at FF setup +746.80 ps, hold +9.64 ps.
- ``make slvt-share``: 9.6% SLVT of 106,515 cells (7,883 in each shard copy, 43,451 in the top); passes.
- ``make no-256x64``, ``make check-floorplan`` (15 of 15 items): pass.
- ``make scan-shift-shard`` (4 chains) and ``make scan-shift`` (37 chains of the top): pass.

Not run on this build: the release runs (``signoff run --release``) and further DRC draws.
