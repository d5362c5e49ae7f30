Flow engine integration
=======================

The flow engine (``flow_engine``) is a hard block for ASAP7 at 1.1 GHz. Its outline holds eight placed copies of the hardened shard (``flow_shard``) in two rows of four, with the top's logic on a spine between the rows. ``make views`` writes the hand-off files of both levels: GDS, LEF abstract, Liberty views for SS, TT and FF, the netlist with its scan chains, SPEF, and one SDC for each mode (``func`` and ``shift``). You place only ``flow_engine``. The shard's files serve flat analysis, since its layout is already merged into the top's GDS. You also receive the kit-trimming script, because every file was built on the trimmed kit. What the ports do is specified in the Flow engine interface, and how the design works in the Flow engine specification.

The GDS contains the cell ``fakeram7_128x64`` without layout, in 64 placements, because the kit holds only an abstract of the SRAM. You must replace it with the layout from the memory release when you assemble the chip.

Outline and pins
----------------

The outline is 474.606 x 237.06 um, 112,510 um2 (run clean-2, commit 3eb308f). Each shard is 100.062 x 80.46 um (run clean-2, commit 16f284a).

The signal pins are listed below by edge, from the routed database (run clean-2, commit 3eb308f). Positions are pin centres in um from the lower-left corner of the outline, x on the north and south edges and y on the west and east edges. The bits of one bus share a row as long as no two neighbouring bits lie more than 5 um apart. The tables are written by ``scripts/pin_table.py`` from the final DEF, so run it again rather than edit them.

.. include:: pin_table.rst

The north and south pins are 0.032 um wide and 0.069 um deep on M7. The two clock pins are 0.512 um deep, and no other pin lies within 1 um of them. On the west and east edges the pins are 0.084 x 0.024 um on M4 or 0.069 x 0.032 um on M6.

Blockages and layers
^^^^^^^^^^^^^^^^^^^^

The abstract obstructs the whole outline on every routing layer from M1 to M9 and on the six threshold-voltage implant layers. It sets no halo. You therefore route no chip wire across the block, and you reach each pin from outside its edge on the pin's own layer. The block's cell rows stop 0.432 um inside the west and east edges and 0.54 um inside the north and south edges.

======  ====================================================  ===============================
Layer   Use inside the block                                  In the abstract
======  ====================================================  ===============================
M1      cell rails                                            obstructed
M2      cell rails and signals                                obstructed
M3      signals                                               obstructed
M4      signals and clocks, west and east edge pins           obstructed except at the pins
M5      signals and clocks, power straps                      obstructed
M6      signals and clocks, power straps, west edge pins      obstructed except at the pins
M7      signals and clocks, power straps, north and south     obstructed except at the pins
        edge pins
M8      power mesh                                            obstructed
M9      power mesh, ``VDD`` and ``VSS`` pins                  obstructed except at the pins
======  ====================================================  ===============================

The top routes signals on M2 to M7 and clock nets on M4 to M7, so M7 is its highest signal layer. Each shard routes signals on M1 to M6 and leaves M6 free above its logic for the top's wires.

Power
-----

``VDD`` and ``VSS`` are pins on M9 only, 79 straps of each net over the full height of the block (see the supply pins above). Below them the grid has rails on M1 and M2, straps on M5, M6 and M7, and a mesh of 1.8 um straps on M8 and M9 with one pair every 6 um. The M7 straps land on the M6 supply pins of each shard.

The drop figures assume one ``VDD`` and one ``VSS`` bump in each 40 x 40 um tile, as the Flow engine specification gives it in its power section. You must place your bumps to this plan for the figures to hold.

============  ======================================================================================
Item          Bump plan
============  ======================================================================================
Tiles         11 columns by 5 rows of 40 x 40 um, centred on the outline, starting at (17.303, 18.53) um
Bumps         16 um wide, centred 10 um and 30 um from the west side of their tile, at mid-height
Rows 0, 2, 4  ``VDD`` at 10 um and ``VSS`` at 30 um, with rows counted from the south
Rows 1, 3     ``VSS`` at 10 um and ``VDD`` at 30 um
Feed points   every M9 strap of the bump's net within 8 um of its centre, at three points 6 um apart
============  ======================================================================================

The static drop limit of 2% per rail is shared between the levels, because their drops add. A shard is allowed 0.5% and the top 1.5%, counted from the bumps. Your own drop up to the bumps is not part of these figures. Every figure in the table below is an estimate, because the SRAM has a typical view only and each macro is counted as 3 mW at full access rate.

=================================  =====  ==========================================================
Figure                             Limit  Result (estimate)
=================================  =====  ==========================================================
Static drop of the top, ``VDD``    1.5%   1.14% (run clean-2, commit 3eb308f)
Static drop of the top, ``VSS``    1.5%   1.08% (run clean-2, commit 3eb308f)
Static drop of a shard             0.5%   0.29% ``VDD``, 0.33% ``VSS`` (run clean-2, commit 16f284a)
Static drop of the block           2%     1.43% ``VDD``, 1.41% ``VSS``, the sum of the rows above
Power on the workload bench at TT         428.4 mW (run clean-2, commit 3eb308f)
=================================  =====  ==========================================================

Clocks
------

``clk`` (core, 909 ps) and ``host_clk`` (host DMA, 2 ns, asynchronous to ``clk``) enter on M7 at the centre of the north edge, with ``host_clk`` 2.048 um west of ``clk``. The core clock runs down the middle channel to the spine, where two hand-placed H-trees feed the eight shard clock pins and the top's registers. The host clock reaches only the host logic in the spine centre.

You balance your clock tree against the insertion delays below. They were measured flat with the parasitics of both levels and 5% OCV, from each clock pin driven by a ``BUFx4_ASAP7_75t_L``, over 18,424 flop and macro clock pins of ``clk`` (64 of them macros) and 319 flop clock pins of ``host_clk`` (run clean-2, build of commit 77eb7a6).

======  =================  ========  =======  =================
Corner  ``clk``            Mean      Skew     ``host_clk``
======  =================  ========  =======  =================
SS      375.4 to 445.6 ps  407.3 ps  70.3 ps  202.6 to 217.8 ps
FF      241.2 to 292.0 ps  263.1 ps  50.8 ps  121.9 to 131.9 ps
Limit   at most 595 ps               100 ps   at most 350 ps
======  =================  ========  =======  =================

Port budgets
^^^^^^^^^^^^

The budgets count from the mean clock arrival at the port registers of the block, not from the clock pin. An input delay is the time that the outside may take after that edge, and an output delay is the time that the outside needs before the next one. Every minimum delay is 0. The constraints drive each input from a ``BUFx4_ASAP7_75t_L`` and load each output with 4 fF. In shift mode every port has 30% of the 10 ns period.

.. list-table::
   :header-rows: 1
   :widths: 36 14 12 12 26

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - At the pin inside the block
   * - ``ingN_valid``, ``ingN_op``, ``ingN_key``, ``ingN_backend``, ``ingN_tag``
     - ``clk``
     - 364 ps
     -
     - ingress register
   * - ``ingN_ready``
     - ``clk``
     -
     - 410 ps
     - register, gated by the registered reset
   * - ``rst_n``
     - ``clk``
     - 364 ps
     -
     - register, then a pipelined reset tree
   * - ``resN_valid``, ``resN_tag``, ``resN_hit``, ``resN_backend``, ``resN_status``
     - ``clk``
     -
     - 410 ps
     - result port register
   * - ``dma_out_ready``, ``dma_in_valid``, ``dma_in_data``
     - ``host_clk``
     - 1,000 ps
     -
     - logic of the crossing FIFOs
   * - ``dma_out_valid``, ``dma_out_data``, ``dma_in_ready``
     - ``host_clk``
     -
     - 1,000 ps
     - crossing FIFO registers through a few gates
   * - ``host_rst_n``
     - ``host_clk``
     - 1,000 ps
     -
     - register
   * - ``scan_in``, ``scan_out``
     - ``clk``, and ``host_clk`` for chain 4
     - 30% of the period
     - 30% of the period
     - first or last flop of a chain
   * - ``scan_en``
     - ``clk``
     - 30% of the period
     -
     - every scan flop and clock gate

Every path between the two clocks passes through a crossing FIFO or the synchronizer wrapper and is bounded at 909 ps without clock latency, so you need no timing relation between ``clk`` and ``host_clk``. The timing arcs of the SRAM carry a 10% derate, since its Liberty view is typical only.

Resets and bring-up
-------------------

Both resets are synchronous and active low. Hold each one low for at least 4 cycles of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``rst_n`` alone
     - Results already in flight can appear for up to 3 cycles after ``rst_n`` is first sampled low. ``ingN_ready`` stays low while the tables are cleared and rises at most 160 core cycles after ``rst_n`` rises. ``EPOCH`` returns to 65,536 and ``CONTROL`` to 0, which disables host reads. Queued host records and read requests are kept and sent after the reset. ``dma_in_ready`` and ``dma_out_valid`` fall within 4 host cycles and stay low until the host side has seen the end of the core reset. The read generation advances.
   * - ``host_rst_n`` alone
     - Lookups, inserts and deletes go on while victim slots remain. No host read starts until the host side is up again. Records that the host had not accepted are sent again, so a record can reach the host twice. ``dma_in_ready`` and ``dma_out_valid`` stay low until both domains are out of reset. The read generation advances.
   * - Both together
     - As for each reset alone, except that the read generation is cleared to 0, and the outbound queue is emptied, so records that the host had not accepted are lost.

The resets count as joint as the Flow engine interface, "Resets", defines. To make them joint, keep both low together for at least 4 host cycles.

To bring the block up from power-on, follow these steps:

#. Start both clocks and assert both resets together.
#. Release both resets, and wait for ``ingN_ready``, which rises at most 160 core cycles later.
#. If you want an epoch other than 65,536 cycles, write ``EPOCH`` through an ingress pipe (Flow engine interface, "Configuration registers").
#. Write 1 to bit 0 of ``CONTROL`` to enable host reads. At power-on the host has no earlier reads, so you can do this at once.

After a joint reset, enable host reads only when the host has answered or discarded every read issued before the reset (Flow engine interface, "Configuration registers"). This is required because the generation starts again at 0 and the tags of earlier reads can match new ones. After a reset of one domain alone, the advanced generation makes the block drop late responses, as long as fewer than 256 such resets have happened since the read was issued (Flow engine interface, "Resets"). After a core reset, host reads stay disabled until you set ``CONTROL`` again. After a host reset alone they resume by themselves.

Test
----

The block has full scan with mux-D flops, 18,679 of them in 37 chains, stitched by location in the layout. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and every flop is on a chain. Shift both clocks at 100 MHz with ``scan_en`` at 1, and hold ``scan_en`` at 0 in functional mode. The clock gates are open while ``scan_en`` is 1, so gated registers shift too. The SRAM contents are not on any chain.

The scan flop (SDFH) has only an inverted output, so each flop inverts the shifted data, and a chain's length decides whether ``scan_out`` shows its input true or inverted. The lengths were traced by ``make scan-shift`` on the final netlists (run clean-2, commit 3b5c729), which then shifted a pattern through all 37 chains.

.. list-table::
   :header-rows: 1
   :widths: 18 34 12 10 12 14

   * - Chains
     - Flops
     - Clock
     - Length
     - ``scan_out``
     - One load at 100 MHz
   * - 0 to 3
     - the top's core logic, one quarter of the spine each, from west to east
     - ``clk``
     - 1,768
     - true
     - 17.68 us
   * - 4
     - the top's host logic
     - ``host_clk``
     - 319
     - inverted
     - 3.19 us
   * - 5 + 4k
     - chain 0 of shard k (0 to 7)
     - ``clk``
     - 352
     - true
     - 3.52 us
   * - 6 + 4k to 8 + 4k
     - chains 1 to 3 of shard k
     - ``clk``
     - 353
     - inverted
     - 3.53 us

The scan pins lie on the south edge, within 48 um of its middle.

The trimmed kit
---------------

The memory release withdrew the ``fakeram_256x64`` macro, and the block must not use it. ``make kit`` runs ``scripts/trim_kit.py``, which copies the ASAP7 platform from ``$FLOW_HOME/platforms/asap7`` to ``build/kit/asap7``. It leaves out every file named after the withdrawn macro (its LEF, Liberty view and Verilog model), and it removes the macro's LEF entry, Liberty groups, Verilog module and GDS cells from any other file that names it. The copy is built beside the target and then moved into place, and the script reports each file that it dropped or edited. ``make kit`` runs again whenever the platform or either kit script changes, and every stage of both levels and of sign-off reads the trimmed copy.

``make kit`` then runs ``scripts/check_kit.py`` on the copy. It fails when any file of the kit names a 256x64 shape or holds a memory of 256 words of 64 bits under any name. It reads the depth and width properties of each LEF macro, the memory groups of each Liberty file, the depth and width parameters of each Verilog model and the cell names of each GDS file. Because no such macro is left in the kit, no netlist, database or layout built on it can reach one.

``make no-256x64`` runs ``scripts/no_macro_256.py`` on the built files. It searches the synthesized and final netlists of both levels, both final databases (read through OpenROAD), both GDS files (read through KLayout), the trimmed kit and the views of both levels for the names ``fakeram_256x64`` and ``fakeram7_256x64``. It also counts the ``fakeram7_128x64`` instances, and it fails on any file that is missing or can't be read. ``make checks-bad`` gives it a netlist under each of the two names and a missing layout, and each must fail.

What is open
------------

These items are open in the block that you receive. None of them changes a port, a pin or a budget.

- Two mutants of the RTL survive the bench. One holds the promotion clock gate of the tracker open, and the other makes a shard write back sub-tables that did not change. Neither changes any port of either level in any cycle, but the power intent behind both (gated registers hold their value, and unchanged sub-tables are not written) is checked nowhere.
- The coupling between the top's M6 wires and the shard logic below them is in neither level's parasitics, because the shard is extracted alone and the top sees only its abstract. ``make merged-timing`` extracts the merged layout and times it flat: setup at SS moves from +11.14 to +9.65 ps and hold does not move (run clean-2).
- The kit's DRC deck has run on 231 of the top's 1,152 windows of the final GDS, and on 471 of them over five draws on the previous build (run clean-1), all passing; no draw has covered half of the die.
