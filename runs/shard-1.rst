Shard back end, first run
=========================

The placed shard was taken to GDS by the project's own stages (``make shard``): clock tree, global routing with repair, detailed routing, filler cells, the final database with its extraction, the GDS through KLayout, and the hand-off views in one session for each corner. The chain was run three times with 8 threads, each time from the placement of the first shard run. The third pass was built by make from the scripts of commit 1b3a887. Each pass was judged with ``signoff run signoff/flow_shard.toml --out build/signoff/shard-full -j 8``.

.. image:: pictures/shard-1-routed.png
   :width: 400

Clock tree
----------

The tree is built in LVT buffers (BUFx16f at the root, BUFx8 to BUFx16f below) with clock wires estimated on M5. The SRAM clock pins are taken off the clock before the tree is built, because the tree builder would give the macros a tree of their own. Afterwards each sub-table's pair is driven by a BUFx16f in its channel, fed from the net two buffers above the nearest leaf of the ungated register tree. The ten clock gates each get a subtree, and the tree builder balances them against the ungated registers with delay buffers::

    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 8 delay buffers
    cts: sub-table 1 SRAMs on clkbuf_sram_1, fed from clknet_0_clk_regs, 41.3 um from leaf clkbuf_3_6__f_clk_regs

That balancing sets the insertion delay. The deepest branch runs through a clock gate and three buffer levels, and every other branch is padded up to it, so the latest sinks are the ungated port registers (``in_index``) behind four delay buffers. Bigger clusters, other buffer sizes, larger clusters of the clock gates and ``-delay_buffer_derate`` (which did not change the delay buffers) all left the late sinks between 229 and 260 ps from the source on the placement estimate.

Diagnosis and fixes
-------------------

The first pass routed clean and failed only the clock slew at the typical corner::

    fail slew/func/TT: 62.015 ps (at most 60), u_compare.compare_bucket[255]$_DFF_P_/CLK; 10 of 1411 pins over

The leaves were clusters of up to 40 sinks within 80 um. The placement estimate gave them 54.8 ps at the slow corner, so the flow did not see the excess. Clusters of 30 within 60 um gave 40.7 ps on the same estimate and 48.1 ps at sign-off, with no change to the insertion delay.

Hold at the fast corner was thin in the first two passes. In the first, repair at global routing reached 12 ps, and legalizing its buffers and routing the moved nets again took back 11 ps (``grt: ... hold WNS 0.9 ps``), which left 4.0 ps after extraction. The second pass added a second hold round after the incremental route and held 12.1 ps at global routing, but detailed routing and extraction took back another 6 ps. Its 5.7 ps is about what flat timing at the top loses inside a block. The third pass repaired to 20 ps in both rounds, which left 14.0 ps after extraction. The price was 867 more hold buffers and about 30 ps of setup on the output ``vic_index[7]``. Its launching flop also feeds a scan input, and the hold buffers for that input went in ahead of the fanout.

In the first pass, gatesim also failed on the synthesized netlist, at time 0, from the top's assertion that the shard answers. That assertion is now gated on a first reset in the RTL (commit 9754bc0), and the final netlist passed from every start in all three passes.

Figures
-------

Slack, slew, port skew and IR drop below are sign-off's, and the rest come from the final report (``build/flow_shard/final.rpt``). Insertion delay there is the late arrival at the slow corner with derates, measured from the clk pin's loads, so the driver outside the shard (15 ps) is left out.

==========================================  ===============  ===============  ===============
Figure                                      First pass       Second pass      Third pass
==========================================  ===============  ===============  ===============
Leaf clusters (sinks, diameter)             40, 80 um        30, 60 um        30, 60 um
Hold margin at global routing               12 ps, 1 round   12 ps, 2 rounds  20 ps, 2 rounds
Global routing overflow                     0                0                0
Router violations, first and last pass      2525, 0          2841, 0          2716, 0
Setup WNS, SS (ps)                          +92.3            +65.9            +36.3
Hold WNS, FF (ps)                           +4.0             +5.7             +14.0
Clock slew at TT (ps, limit 60)             62.0             48.1             53.5
Insertion min / max / mean (ps)             176 / 211 / 193  177 / 210 / 194  176 / 209 / 194
Skew over flops and SRAMs (ps)              34.8             32.8             33.0
SRAM clock pins (ps)                        199 to 204       202 to 207       200 to 205
Port registers off the mean, SS (ps)        19.2             16.7             17.0
Cells (taps included, fillers left out)     9,098            9,182            10,049
Utilization after routing                   54.8%            54.9%            55.8%
SLVT share of cells                         9.3%             9.2%             8.4%
Static IR drop, VDD (limit 0.5%)            0.29%            0.29%            0.29%
DRC markers beyond stock                    0                0                0
Sign-off verdict                            FAIL             FAIL             OPEN
==========================================  ===============  ===============  ===============

What failed or was not checked
------------------------------

The insertion delay misses the shard's 200 ps share of the clock budget by about 9 ps at its latest sink, though the mean (194 ps) is within it. With the 330 ps trunk budget the latest shard sink is still 56 ps inside the 595 ps limit, but the figure must be confirmed by flat timing at the top, which has not been run. Detailed routing took 22 to 27 minutes of the 35 to 40 for the chain. The three SPEF views are one extraction, because the kit has one set of extraction rules. SRAM timing and power rest on the macro's typical-only view and are estimates. The ``record`` check stays open until a run with ``--record`` writes the shard's row of sign-off figures. Utilization after routing is 55.8%, against the 52% at which the core was sized, and the hold buffers are most of the difference. Antennas are not judged, because the kit has no antenna rules.

Each check that these stages add was seen to fail on a bad input. The router count stopped on a report with two markers (``drt: 2 violations left after detailed routing``). The fill check, run with the fillers withheld, stopped on ``fill: 200543 sites left empty``. The GDS stream, given a kit whose SLVT library was replaced by the RVT one, stopped on ``stream: 47 faulty cells``.

Sign-off record
---------------

The same layout was judged again by ``signoff run signoff/flow_shard.toml`` with the RTL of commit 79282fd, after the bench's check of every shard's ``rsp_valid`` had moved into the top's RTL as an assertion. The run gave SIGNOFF PASS with 28 checks passed, and its figures stand in ``runs/signoff.csv``. A run before it, with the first form of that assertion, failed gatesim from one random start (``seed2``), because a shard held random state for a few cycles into the top's reset while the assertion was already armed. The assertion now waits six cycles after each reset.
