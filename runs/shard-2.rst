Shard back end on the wider outline
===================================

The top's first global routing overflowed in its 35.9 um spine (run engine-grt-1), and the shard was 55.8% utilized after routing against the 52% target (run shard-1). The shard's floorplan was changed for both:

- The core is sized for 1.3 times the synthesized cell area plus the macros at 52%, since the clock tree, hold buffers and repair added 30% to the cells in run shard-1 (924.2 um2 synthesized, 1,203.7 um2 routed).
- The core is a quarter wider than tall instead of 15%, which gives the top a spine of 51.8 um.
- M6 is left to the top over part of each shard, so that the top's wires can run east to west outside the spine.

The floorplan gives ``floorplan: core 99.198 x 79.380 um``, against 91.854 x 79.920 um before. Each attempt below was built by ``make shard`` with 8 threads and judged with ``signoff run signoff/flow_shard.toml -j 6 --record``. The last one (shard-2c, commit f9a9d62) gives SIGNOFF PASS.

.. image:: pictures/shard-2-routed.png
   :width: 400

First attempt: signals on M1 to M5 (shard-2a)
---------------------------------------------

The first attempt routed the shard's signals and clock on M1 to M5 only, so that all of M6 over the shard was free for the top. Global routing had no overflow, but hold at the fast corner came out 15 ps worse than in run shard-1 before repair, and the repair did not finish::

    grt: before repair, setup WNS 80.7 ps, TNS 0.0 ps; hold WNS -15.4 ps, TNS -132.1 ps
    [INFO RSZ-0046] Found 1243 endpoints with hold violations.
    ...
    [INFO RSZ-0046] Found 414 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -28.654 | -209.723 | u_output.held_bucket[95]$_DFF_P_/SI

The second hold round had inserted 29 buffers in 12 minutes when it was stopped. A stack trace showed every buffer waiting for the incremental global router's maze search (``RepairHold::makeHoldDelay`` in ``updateParasitics`` in ``FastRouteCore::mazeRouteMSMD``).

The worst hold path shows the cause. Its capture leaf ``clkbuf_leaf_8_u_output.held_clk`` drives 17 output-register flops placed in the channel of sub-table 0 (x = 19.7 um) and in the middle gap (x = 46.9 um), with the macro of sub-table 0 between them. The macros take M1 to M4, so without M6 the leaf's wire had no horizontal layer over the macro and went round the macro rows. It arrived 26 ps late with a slew of 79 ps, against 6 ps and 24 ps at the launching leaf::

     26.3   12.9   46.7  142.9 ^ clkbuf_leaf_8_u_output.held_clk/Y (BUFx16f_ASAP7_75t_L)
            78.8   26.0  169.0 ^ u_output.held_bucket[24]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The shard needs a horizontal layer over its macros, and the top needs one over the shard only near the spine.

Second attempt: M6 kept over the macros (shard-2b)
--------------------------------------------------

The power grid stage now puts an M6 routing obstruction over the whole width of the shard from 1.08 um above the macros to the pin edge (``pdn: M6 left to the top above y = 44.928 um``). The shard routes on M1 to M6 as before, but uses M6 only over its macros, where M1 to M4 are taken. The views stage checks the routed wires against the band and cuts the abstract's M6 obstruction back to it::

    views: 335 signal wire segments on M6, 0 points in the top's band
    views: M6 obstruction cut back to y = 44.928 um

On the database of run shard-1, which routed M6 everywhere, the same check finds 190 wire points in a band from 45 um, and the floorplan check fails a placed shard without the obstruction (``FAIL shard M6 band``).

Hold repair at global routing now found 1,186 endpoints short of the 20 ps margin from a worst of +5.1 ps, and finished in two rounds. Detailed routing ended with no violation in 23 minutes.

==============================  ===================  ===================
Figure                          shard-1              shard-2b
==============================  ===================  ===================
Core                            91.854 x 79.920 um   99.198 x 79.380 um
Cells after routing             10,049, 1,203.7 um2  10,081, 1,206.1 um2
Utilization after routing       55.8%                52.0%
Setup WNS at SS (final report)  +36.3 ps             +35.8 ps
Hold WNS at FF (final report)   +14.0 ps             +13.9 ps
Insertion delay, clk loads      176 to 209 ps        178.3 to 212.7 ps
SLVT share                      8.7%                 8.4%
==============================  ===================  ===================

The whole sign-off run failed only the static drop::

    FAIL  ir           0 of 2 items passed, 543 s
            fail drop/VSS: 0.53786 % (at most 0.5), 3.77 mV at clkbuf_sram_1 (78.624, 22.14)
            fail drop/VDD: 0.51086 % (at most 0.5), 3.58 mV at clkbuf_sram_1 (78.624, 21.87)

The worst cell is the BUFx16f that drives the clock pins of sub-table 1's SRAM pair, in the channel between them. The core grid's M5 straps run every 5.4 um, and on the wider shard that channel (x = 73.19 to 82.91 um, with the macro grid's 1.08 um halo on each side) holds a single pair at x = 76.3 um. The buffer sits 2.2 um from it, fed over the 18 nm M1 and M2 rails. In run shard-1 the same channel lay at x = 65.85 to 75.57 um and held two pairs.

Third attempt: M5 straps every 2.7 um (shard-2c)
------------------------------------------------

The core grid's M5 straps now run every 2.7 um, as they already did over the macros, so that every channel holds at least two pairs wherever it falls.
The floorplan, placement and pins are unchanged, and so is the abstract: its LEF is identical to that of shard-2b. The whole sign-off run gives ``SIGNOFF PASS flow_shard: 27 passed``::

    PASS  ir           2 of 2 items passed, 549 s
    drop/VSS: 0.32686 % (at most 0.5), 2.29 mV at clkbuf_sram_3 (78.624, 22.14)
    drop/VDD: 0.28657 % (at most 0.5), 2.01 mV at g_subtable[3].u_subtable.u_upper.u_macro (91.27, 33.048)
    SIGNOFF PASS flow_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==============================  ===================  ===================
Figure                          shard-2b             shard-2c
==============================  ===================  ===================
Setup slack at SS, sign-off     +62.4 ps             +65.1 ps
Hold slack at FF, sign-off      +13.9 ps             +13.4 ps
Static drop, VSS                0.538% (fail)        0.327%
Cells after routing             10,081               10,095
Utilization after routing       52.0%                52.0%
Insertion delay, clk loads      178.3 to 212.7 ps    174.8 to 210.5 ps
==============================  ===================  ===================

Sign-off's setup slack leaves out the scan enable, which its modes hold by case analysis. The flow's final report times it and reads +55.2 ps. The latest clock sink is still 10.5 ps over the shard's 200 ps share of the insertion delay limit, for the reason given in run shard-1. That miss stays listed.

Not run: flat timing of the shard alone on this database.
