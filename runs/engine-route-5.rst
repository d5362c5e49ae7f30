The top rebuilt with port hold pads and a bounded clock window
==============================================================

Run engine-eco-3 left the rebuilt top with one hold path at sign-off (-8.5 ps at FF from ``scan_in[2]``), flat timing's hold misses (-27.4 ps at FF) and its core skew (100.7 ps against 100 ps). This record covers their causes, the changes to the global-route and ECO stages (commits d890510, 09e9f32 and c7cd8a9), and the top rebuilt from its global routing on them (run engine-route-5).

Why three readings of one port path differ
------------------------------------------

Every port budget counts from the mean clock arrival at the registers: the constraints ask sign-off's ``at_mean_arrival`` for the register nearest that mean as the input delay's reference pin, at the moment they are read. The three readings of the path from ``scan_in[2]`` to ``u_request2.req_index[7]/SI`` at FF on run engine-eco-3 took three different registers::

    reading                                     reference register                              its early arrival   hold
    flow, both corners, constraints read        u_host.u_queue.g_entry[13].word[19]             240.5 ps            -1.9 ps
      before the parasitics
    sign-off, one corner a session              u_host.u_queue.send_select[22]                  233.9 ps            -8.5 ps
    flat timing, the shards' registers counted  u_shard1/read_index[18]                         214.9 ps            -27.4 ps

The flow's stages read the constraints before any parasitics, so their register stands at the mean of a clock without wires. Read again on the extracted parasitics, the same session took ``u_host.u_tracker.g_entry[8].hash[18]`` and read the path at -12.3 ps, and the path from ``scan_in[1]`` at -11.8 ps (run engine-route-4's routed database before the ECO's swaps), within about 4 ps of sign-off on the pessimistic side. Flat timing counts the shards' 11,352 registers too, which the clock reaches earlier on average than the top's own at FF (250 against 271 ps in run engine-eco-3), so its register stands earlier again. Reading the constraints a second time replaces the first input delays; it adds none.

The changes:

- The global-route stage reads the constraints again after its first route, and the ECO after the extracted parasitics, each followed by a new reading of the parasitics (a load that the constraints set is timed wrongly until then). The registers chosen are logged.
- The global-route stage pads a path from a data input port that has less than 30 ps of hold, one slower buffer (BUFx2 RVT) for each 10 ps short, up to four, where setup allows 40 ps a buffer. The margin covers the spread between the three readings above, so that the routed database needs no pad and no rerouting for them.

Why the core window was over 100 ps
-----------------------------------

On run engine-route-4's routed database, before any ECO swap, the top's registers saw the clock from 354.5 ps (``u_result0.stage_tag[*]``, the result flops at the east end) to 455.3 ps (the gated entry words of ``u_host.u_queue``) at SS. The ECO's own clock swaps did not move either end. The shards' registers lie inside that window (365.8 to 413.7 ps in flat timing), so the top's registers set it. The ECO (commit 09e9f32) now refuses clock swaps that widen the window past 96 ps, and a new step swaps the clock drivers of the latest registers to faster twins and of the earliest to slower ones, or the cell ahead of them where the driver has no such twin, while setup and hold stay where they were. On run engine-route-4's routed database it took the window from 100.7 to 92.0 ps in 14 swaps, with setup (+2.3 ps) and hold unchanged.

The top rebuilt on them (run engine-route-5)
--------------------------------------------

``make engine`` rebuilt the top from its clock-tree database on commit c7cd8a9. The global-route stage took 19 minutes with 8 threads::

    grt: port budgets count from u_host.u_tracker.g_entry[5].hash[0]$_DFF_P_/CLK and u_host.u_out_fifo.read_data[31]$_DFF_P_/CLK
    grt: before repair, setup WNS -37.6 ps, TNS -3881.9 ps; hold WNS -1.8 ps, TNS -5.6 ps
    grt: after hold repair, setup WNS -29.2 ps, TNS -207.3 ps; hold WNS -5.1 ps, TNS -11.9 ps
    grt: fresh route, setup WNS -11.5 ps, TNS -50.5 ps; hold WNS -4.8 ps, TNS -14.6 ps
    grt: 559 core port flops, mean clock arrival 440.0 ps; 8 early groups (53 flops) clocked through a buffer
    grt: hold 7.8 ps from scan_in[2] at u_request2.req_index[7]$_DFF_P_/SI, 3 buffers
    grt: 178 hold paths padded with 186 buffers
    grt: setup WNS -11.4 ps, TNS -25.9 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (both corners)

Of the padded paths, 60 start at a data port: ``scan_in[2]`` and words of the DMA input FIFO and the ingress pipes. 175 port paths between 13 and 30 ps were left alone, since their setup slack is under 40 ps a buffer. The final route has no overflow; the one gcell at (255.4, 144.2) um where the host clock's gates crowd reports horizontal congestion, as in every run before, and detailed routing clears it.

Detailed routing with 14 threads took 1 h 24 min, seven passes, with 579,696 um of wire and a peak of 24.6 GB::

    pass   0        1       2       3    4   5   6
    left   18,992   3,388   2,416   66   2   2   0

The ECO stage (commit c7cd8a9) read the routed database with its extraction::

    eco: port budgets count from u_request5.req_fp[7]$_DFF_P_/CLK and u_host.u_in_fifo.g_word[7].word[13]$_DFF_P_/CLK
    eco: routed, setup WNS -25.4 ps, TNS -62.4 ps (slow); hold WNS 5.4 ps, TNS 0.0 ps (fast)
    eco: 45346 wires kept through the threshold swaps
    eco: after threshold swaps, on the extracted parasitics, setup WNS 10.1 ps, TNS 0.0 ps (slow); hold WNS 5.4 ps
    eco: core clock window 90.7 ps at the top's registers
    eco: 1 threshold swaps for slew, 0 pins left over the limit
    eco: 56 cells swapped to a twin of the same footprint, 0 cells new or resized
    eco: 0 nets to reroute

No hold path missed, so no pad and no rerouting was needed; the threshold swaps alone took setup from -25.4 to +10.1 ps, and the clock swaps had nothing to do. The window step found the window at 90.7 ps and made no swap. Fill, the final stage (setup +10.1 ps at SS; hold +5.4 ps at FF, +9.7 ps at SS), GDS, the picture and the three timing views followed; ``make engine`` ended 1 h 53 min after its last start.

.. image:: pictures/engine-route-5.png
   :width: 100%

Sign-off
--------

The whole sign-off run without drc, with 8 jobs, in 28 minutes, and drc alone with 5 jobs, in 28 minutes, side by side on the main build::

    SIGNOFF FAIL flow_engine (not signed off): 26 passed; failed: slack, electrical; open: record;
      not applicable: frozen, antenna, rebuilt, faults; not run: drc
    PASS  drc          3 of 3 items passed, 1655 s
            note: the deck ran on 231 of the die's 1152 windows; --seed draws others
            note: 378896 markers lie in 16 rules that stock blocks break too, and are not judged

slack and electrical failed only on their pending rows ("nothing fails under the pending row"), which were removed. Sign-off's readings:

==============================  ===============================================================================
Item                            Sign-off's line
==============================  ===============================================================================
setup/func/SS                   +10.1 ps, u_arbiter.history[24] to u_host.u_tracker.stale[8]
hold/func/FF                    +5.4 ps, u_result0.stage_tag[41] to u_result0.res_tag[1]
hold/func/SS                    +10.9 ps, scan_in[1] to u_sweep.age_index[18]/SI
setup/shift/SS                  +545.0 ps
port_skew/func/SS/clk           24.5 ps (at most 45.45 ps), 0 of 567 port registers over
port_skew/func/SS/host_clk      14.0 ps (at most 100 ps), 0 of 300 port registers over
clock pin slew at TT            41.0 ps (at most 60 ps)
slew/func/SS                    0 pins over, worst _53224_/A at 314.7 ps (at most 320 ps)
drop/VDD, drop/VSS              1.14%, 1.08% (at most 1.5%)
power                           426.5 mW on the workload bench at TT
==============================  ===============================================================================

The figures: 112,510 um2 of die, 7,118.6 um2 of cells, 579,700 um of wire, 32,048 timed endpoints.

Project checks
--------------

On the main build's final files, one after the other beside sign-off:

- ``make scan-shift``: all 37 chains shift (36 on clk in 2,324 cycles, the host chain in 875); passes.
- ``make slvt-share``: 9.9% SLVT of 113,567 cells (the shard's copy 9.8% of 8,649); passes.
- ``make no-256x64``: no 256x64 macro in the kit, both levels' netlists, databases and GDS, or the shard's views; passes.
- ``make flat-timing``: fails on one path. Setup +10.1 ps at SS; hold +5.4 ps at FF and in shift mode at both corners; core insertion 345.0 to 435.7 ps over 18,424 flop and macro clock pins at SS, skew 90.7 ps (the shards' registers 365.3 to 410.0 ps); host insertion 188.0 to 211.1 ps. Hold in func mode at SS misses by 8.5 ps from ``scan_in[1]`` to ``u_sweep.age_index[18]/SI``, which sign-off reads at +10.9 ps: flat timing takes ``u_shard3/u_compare.compare_bucket[20]`` as the port's reference register (329.3 ps, early), where sign-off counts from a register of the top alone and chooses it at each corner. The global-route stage had read that path at more than 30 ps and left it unpadded.

The recorded run
----------------

With the two rows removed, the whole sign-off run with 13 jobs on the same files passed, and wrote the top's figures to ``runs/signoff.csv``::

    PASS  drc          3 of 3 items passed, 920 s
    SIGNOFF PASS flow_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

What is left
------------

- Flat timing's one hold miss above. A trial change to the ECO, which would treat a path from a data input port as missing under 20 ps and so move ``scan_in[1]``'s input buffer ``input10070`` to its RVT twin (+11.9 ps at SS in a probe on the final database), was written but not run through the stages or sign-off, and is not part of this run.
- Not run on this top: the flat script on any other mode or corner than its four; drc on other windows than the 231 of the default draw.
