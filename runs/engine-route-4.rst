An ECO that keeps every wire, and the top rebuilt from global routing
=====================================================================

The ECO stage of run engine-route-3 sized cells and added buffers on the routed top, and its rerouting reworked the whole die and did not converge. This record covers the stage's new form, tried on run engine-route-3's routed database outside the main build (run engine-eco-1), and the top rebuilt from its global routing stage on the scripts of commits 31aa13c and 88c8402 (run engine-route-4).

Why the global-route estimate was optimistic
--------------------------------------------

A fresh global route of run engine-route-3's global-route database, in a session of its own, read the same database very differently from the stage's own last figure::

    incremental router's estimate at the end of the stage   setup +4.8 ps
    fresh global route of the same database                 setup -17.5 ps, TNS -137.1 ps
    extracted routed database                               setup -24.5 ps, TNS -174.0 ps

The incremental router's estimate after the repairs is about 22 ps too kind; a fresh route is within 7 ps of the extraction. The global-route stage (``flow/engine/grt.tcl``, commit 31aa13c) now routes the whole die again (about a minute) before its last slew, capacitance and setup repair, with margins of 15% and 15 ps, and once more before it judges timing and writes its database. The port-flop clock buffers and the hold pads under 10 ps moved into the same stage from the ECO, so that the routed database needs no new cell for them.

The ECO stage's new form (run engine-eco-1)
-------------------------------------------

The stage (``flow/engine/eco.tcl``, commit 88c8402) repairs the routed database by threshold swaps, which keep each cell's outline, pins and routing obstructions (the kit's LVT, RVT and SLVT views of a cell differ only in their threshold implant layers), so no wire changes:

- setup, by the resizer's threshold swaps alone, without pin swaps and its last-gasp sizing;
- hold, by moving a cell of each short path that misses to its slower twin, where its outputs have 40 ps of setup slack;
- setup again, by swapping the cell that drives a failing register's clock pin to its slower twin (the register is clocked later), or the launching register's to its faster twin, where hold allows;
- slew, by moving the driver of each pin over the limit to its faster twin.

Only if setup still misses does it size cells, and only if hold misses does it pad; those cells are legalized and their nets rerouted as before. Trials of the stage on run engine-route-3's routed database, outside the main build, found three traps, each now handled in the stage:

- The global router's callback crashed on the first swap (signal 11 in ``GlobalRouter::addDirtyNet``) unless the router had been started. In its incremental mode, though, the router removes the detailed wires of every net that an edit touches, a threshold swap's nets too: a database written so had 552 nets open in sign-off's lvs check. Started and ended at once, the router takes swaps and keeps every wire.
- The resizer removes the wires of the nets on each cell that it swaps (537 nets after its swaps). The stage detaches every signal net's wire during the resizer's repair and attaches it again after.
- With placement as the estimate source, the nets on each swapped cell were estimated again from their placement, too short: the repair read +10.0 ps, and the final extraction -13.5 ps. With no estimate source, every net keeps its extracted parasitics, and the stage's figures equal the final stage's.

The stage ends with a check that no signal net has lost its wire (``design_is_routed``); on the database with 552 open nets it reads 0, and the stage fails.

On run engine-route-3's routed database the stage gave::

    eco: routed, setup WNS -24.5 ps, TNS -174.0 ps (slow); hold WNS -4.3 ps, TNS -9.0 ps (fast)
    eco: 45246 wires kept through the threshold swaps
    eco: after threshold swaps, on the extracted parasitics, setup WNS -4.2 ps, TNS -7.9 ps (slow); hold WNS -4.3 ps
    eco: 3 threshold swaps for hold
    eco: 7 threshold swaps on the clock
    eco: after clock swaps, setup WNS 3.4 ps, TNS 0.0 ps (slow); hold WNS 2.4 ps, TNS 0.0 ps (fast)
    eco: 201 cells swapped to a twin of the same footprint, 0 cells new or resized
    eco: 0 nets to reroute

The stage took about 8 minutes with 2 threads; this was the stage before its slew swaps were added. The database then went through fill, the final stage (setup +3.4 ps, hold +2.4 ps at FF and +16.6 ps at SS on its own extraction) and GDS, and the whole sign-off run without drc, with 3 jobs, in 36 minutes::

    SIGNOFF FAIL flow_engine (not signed off): 23 passed; failed: ir, slack; open: clocks, electrical, record;
      not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

slack and ir failed only on their own pending rows: sign-off reads setup +3.4 ps and hold +2.4 ps, and a drop of 1.08%. lvs passes with the swapped cells. What is left on this database, which has neither the port-flop buffers nor the new slew margin of the global-route stage:

===========  =================================================================  ============
Check        Sign-off's line                                                    Limit
===========  =================================================================  ============
clocks       port_skew/func/SS/clk 57.6 ps, u_result1.res_backend[7] at 328.1   45.45 ps
             ps against a mean of 385.7 ps; 48 of 567 port registers over
electrical   slew/func/SS 65 pins over, worst place7818/A at 404.6 ps            320 ps
===========  =================================================================  ============

Swapping drivers to faster twins cleared 13 pins' worth of slew in a trial and left 66 over on the flow's own count, so slew needs buffers, ahead of detailed routing. The figures: 426.6 mW, 581,180 um of wire, 32,048 timed endpoints, cell area 7,102 um2.

The top rebuilt from global routing (run engine-route-4)
--------------------------------------------------------

``make engine`` rebuilt the top from its clock-tree database on the global-route stage of commit 31aa13c. The stage took 26 minutes with 8 threads::

    grt: after hold repair, setup WNS -46.8 ps, TNS -527.6 ps; hold WNS -5.9 ps, TNS -35.8 ps
    grt: fresh route, setup WNS -17.5 ps, TNS -137.1 ps; hold WNS -4.0 ps, TNS -10.2 ps
    [INFO RSZ-0034] Found 37 slew violations.
    [INFO RSZ-0038] Inserted 55 buffers in 36 nets.
    repair_timing: 79 endpoints, WNS +15.3 ps on the repair's own estimate; 94 cells resized, 22 buffers
    grt: 559 core port flops, mean clock arrival 439.8 ps; 8 early groups (53 flops) clocked through a buffer
    grt: 49 hold paths padded
    grt: setup WNS -10.0 ps, TNS -26.8 ps (slow); hold WNS 5.8 ps, TNS 0.0 ps (both corners)

The repair's own estimate (+15.3 ps) was again about 25 ps kinder than the fresh route after it (-10.0 ps): the incremental router's parasitics stay optimistic during a repair as well. The first and last routes have no overflow; one gcell at (255.4, 144.2) um, where the host clock's gates crowd, reports horizontal congestion in each, as before, and detailed routing clears it. The first of the two fresh routes has no report file named, and the router then wrote its report into the working folder under a name made of its command line; the file is not part of the repository, and the stage should name it.

Detailed routing with 14 threads took 2 h 34 min, eight passes, with 580,506 um of wire and a peak of 26.2 GB::

    pass   0        1       2       3     4     5     6     7
    left   19,127   3,425   2,327   80    16    15    15    0

The routing repair stage passed the database through, and the ECO stage (commit 41d1695) read it extracted::

    eco: routed, setup WNS -23.7 ps, TNS -131.2 ps (slow); hold WNS -2.8 ps, TNS -5.1 ps (fast)
    eco: after threshold swaps, on the extracted parasitics, setup WNS -8.0 ps, TNS -11.1 ps (slow)
    eco: 1 threshold swaps for hold
    eco: 3 threshold swaps on the clock
    eco: after clock swaps, setup WNS 2.3 ps, TNS 0.0 ps (slow); hold WNS -2.8 ps, TNS -2.8 ps (fast)
    eco: 4 threshold swaps for slew, 1 pins left over the limit
    eco: 1 hold paths padded
    eco: 183 cells swapped to a twin of the same footprint, 1 cells new or resized
    eco: 2 nets to reroute

Against run engine-eco-1, the flow's own count of pins over the slew limit fell from 66 to 1: the slew repair on a fresh global route works. One hold path at FF was left at -2.8 ps with no cell on it that had the setup slack to slow down, so the stage padded it, and the rerouting of its two nets started the router's passes over the whole die again.

The rerouting was stopped once the next problem was known (below), since the global-route stage had to change and the rebuilt top has to be routed again.

Sign-off on the rebuilt top without its pad (run engine-eco-2)
--------------------------------------------------------------

Outside the main build, the ECO stage of commit a42af5a, which also tries clock swaps on hold paths, ran on the same routed database with its hold pads left out, so that nothing was rerouted. It took the last hold path from -2.8 to -1.9 ps with one clock swap, and wrote the database with 184 swapped cells and no new one. Fill, the final stage (setup +2.3 ps; hold -1.9 ps at FF, -0.1 ps at SS) and GDS followed, and the whole sign-off run without drc with 5 jobs.

.. image:: pictures/engine-route-4.png
   :width: 100%

Setup passes in every mode and corner, and only one pin is over the slew limit (``_53194_/A``, 329.6 ps at SS, against 65 in run engine-eco-1). The run is otherwise spoiled by one flaw of the global-route stage: it named each port-flop clock buffer and hold pad and its output net alike (``port_clock_delay_0``, ``hold_pad_0``), which a Verilog module does not allow. Yosys refused the final netlist, so rtl, structure, crossings, equiv, gatesim, power and ir ended in errors; the parasitics check found 57 nets (those buffers' outputs) without parasitics; and hold read -8.5 ps at FF from ``scan_in[2]`` to ``u_request2.req_index[7]/SI``, on a path through such a net. The scan shift simulation stopped on the same names in its Verilator build. Commit b9d8276 names the nets apart (``port_clock_delay_0_net``, ``hold_pad_net_0``); the top has to be rebuilt from its global routing on it, about three hours.

Project checks
--------------

On run engine-eco-1's final files (``make ... ENGINE_FINAL_V=... CHECKS_DIR=...`` pointed at the trial's folder):

- ``make slvt-share``: 10.0% SLVT of 113,467 cells, passes.
- ``make no-256x64``: no 256x64 macro in the kit, both levels' netlists, databases and GDS, or the shard's views; passes.
- ``make scan-shift``: all 37 chains shift; passes.
- ``make flat-timing``: fails. Func mode passes at both corners (setup +3.4 ps at SS, hold +2.4 ps at FF); core insertion 347.2 to 444.3 ps over 18,424 flop and macro clock pins at SS, skew 97.1 ps against 100 ps; host 188.4 to 218.7 ps. In shift mode one host-clock input path, ``dma_in_data[6]`` to ``u_host.u_in_fifo.g_word[5].word[6]/D``, misses hold by 1.5 ps at both corners, which sign-off at this level reads as met.

On run engine-eco-2's final files: ``make slvt-share`` passes (10.0% of 113,600 cells), ``make no-256x64`` passes, and ``make scan-shift`` fails on the names above. Flat timing was not run on it.

Sign-off on the rebuilt top with the names mended (run engine-eco-3)
--------------------------------------------------------------------

The ECO stage of commit 59d7fbf renames any net that shares a cell's name (57 nets here) after its last reading of the parasitics, with no wire moved. It ran on the same routed database with its hold pad left out again (outside the main build, 8 threads, 3 minutes), then fill, the final stage (setup +2.3 ps; hold -1.9 ps at FF) and GDS, and the whole sign-off run without drc with 8 jobs, in 28 minutes::

    SIGNOFF FAIL flow_engine (not signed off): 24 passed; failed: clocks; open: slack, electrical, record;
      not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

- clocks failed only on its pending row: port skew now passes with the port-flop clock buffers of the global-route stage.
- slack: setup passes everywhere; hold misses by 8.5 ps at FF (6.7 ps at SS) on ``scan_in[2]`` to ``u_request2.req_index[7]/SI``, the path whose pad this trial left out. The flow reads the same path at -1.9 ps; the difference was not looked into.
- electrical: one pin over the slew limit, ``_53194_/A`` at 329.6 ps at SS.
- ir, lvs, equiv, gatesim, crossings, structure, parasitics and routing pass.

Project checks on its final files: ``make scan-shift`` passes (37 chains), ``make slvt-share`` passes (10.0% of 113,600 cells), ``make no-256x64`` passes. ``make flat-timing`` fails: setup +2.9 ps passes, but hold reads -27.4 ps at FF and -9.6 ps at SS in func mode and -14.1 ps in shift mode, and the core skew is 100.7 ps against 100 ps (insertion 354.5 to 455.3 ps; host 188.0 to 212.5 ps). The paths behind the flat hold misses were not read before the session ended.

Not run
-------

drc on any GDS of this session; flat timing on run engine-eco-2; the whole sign-off run of the rebuilt top with its pad and rerouting; the views and picture of the rebuilt top, whose final database was not written in the main build.
