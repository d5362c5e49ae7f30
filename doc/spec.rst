Flow engine specification
=========================

The flow engine keeps the hot connections of the NIC load balancer in on-chip SRAM and leaves cold ones in a table in host memory. It is built from eight identical shard partitions (``flow_shard``, instances ``u_shard0`` to ``u_shard7``) and a top (``flow_engine``) whose logic lies on a spine between two rows of four shards. Each shard is a 4-way d-left table on eight ``fakeram7_128x64`` macros, so the block holds 64 macros and 16,384 flows. The block runs at 1.1 GHz (909 ps) and is closed on the ASAP7 kit.

What you can see at the ports (formats, operations, ordering, contention and resets) is specified in the Flow engine interface, and this document doesn't repeat it. Where this document and the requirements differ, the requirements hold.

Design
------

A request enters on one of two ingress pipes at the west end of the spine, is hashed once and is granted to the shard named by its hash. The shard reads the four candidate buckets, compares the eight fingerprints and, for an insert, delete, promotion or aging operation, writes the changed bucket back four cycles after its read. The result returns along the spine to the result port of its pipe at the east end. Misses, and the records of inserts, deletes and evictions, go to the host subsystem (``flow_host``) in the spine centre, under the DMA pins.

Ingress and hash
^^^^^^^^^^^^^^^^

Each pipe has an ingress register at its pins. A request that is not stalled is in it in cycle 1 and in the hash register in cycle 2. ``ingN_ready`` is driven from a register, because its output budget leaves 472 ps (909 - 410 - 27) inside the block. A pipe that is not stalled accepts in every cycle, and a stall costs the pipe only the cycle in which its request waited.

The hash unit forms the 51-bit H3 hash in one cycle. Each hash bit is the XOR of the key bits selected by one row of a fixed matrix, which a committed generator writes for both the RTL and the reference model (Flow engine interface, "Hashing and the table").

Arbiter and request crossbar
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

All admission decisions are made at the west end, in cycle 2 for a request that doesn't wait. The arbiter reads both hash registers, the promotion candidate from the tracker, the victim-slot flag and a busy schedule for each shard, and computes all grants, the pipe stalls and the victim-slot reservation in one cycle. Keeping every decision at the west end means that no ready or grant has to cross the spine twice, and no ready signal runs back from a shard.

The admission rules are these, for an operation admitted in cycle a. Insert, delete, promotion and aging are read-modify-write (RMW) operations.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Rule
     - Reason
   * - No request is admitted to a shard in cycle a + 4 after an RMW to it in cycle a.
     - The RMW writes the macros in the cycle in which that request would read them.
   * - No RMW is admitted to a shard in cycle a + 1 after an RMW to it in cycle a.
     - The later decision must see the earlier write from a register (write forwarding).
   * - At most one insert, delete or promotion is admitted per cycle over all shards, and each needs a free victim slot.
     - A shard never holds a victim, and the outbound queue takes one record per cycle.
   * - Both pipes on one shard take turns (round-robin).
     - A shard accepts one request per cycle.
   * - A promotion goes after the pipes, at most one every 4 cycles, and takes the slot once it has waited 8 cycles.
     - The cap holds the lookup rate above 1.8 when all lookups miss (see Throughput).
   * - An aging operation takes a shard only in a cycle that no pipe or promotion wants it. It obeys the first two rules but not the third.
     - Aging never evicts, so it needs no victim slot.
   * - A configuration write takes no shard and is applied at admission, pipe 0 first.
     - It changes only top registers.

The granted request for each shard is captured in a request register beside that shard (cycle 3), which drives the shard's ``req_`` pins. This register decides nothing. Its clock gate opens for any request that wants the shard, which is known from the head registers before arbitration, so the late grant reaches only the data inputs. Data taken without a grant is never used, because ``req_valid`` qualifies it. The broadcast from the arbiter to the farthest request register, about 430 um of repeated wire, is the longest path of the top (first estimate 483 ps at SS with derates).

Shard pipeline
^^^^^^^^^^^^^^

A sub-table holds 256 buckets of 64 bits on two ``fakeram7_128x64`` macros behind the wrapper ``sram_128x64``. Bit 7 of the sub-table's index selects the macro and bits 6:0 address it. The macro address comes straight from the shard input register, or from the write register for the write of an RMW, or from the clearing counter after reset. No other register lies between the pins and the macro address.

The macro's own input register is a stage. The bank-select bit is delayed by one cycle beside it and picks one of the two ``rd_out`` buses into the read register, which sits with that sub-table's hold buffers in the channel between its two macros. Only the bank-select mux lies between the macro outputs and the read register, because the read cycle is already about 330 ps (218 ps clock-to-output, derated by 10% for the typical-only view, plus the mux and setup).

The compare stage matches the fingerprint against the eight candidates and registers the matches, the occupancy of each bucket and the ages. The output stage selects the first match, chooses the slot for an insert or promotion, builds the new bucket and the record for the host, and registers the result. The output register is also the write register, whose contents the macro samples at the start of the next cycle.

An operation must see the writes of all operations admitted before it. The shard forwards its write register as follows.

====================================  ======================================================================
Admitted after an RMW to the shard    How it sees the write
====================================  ======================================================================
1 cycle later (a lookup)              Re-matches the forwarded bucket at the output stage
2 or 3 cycles later                   The forwarded bucket replaces the read data ahead of the compare
4 cycles later                        Not admitted
5 or more cycles later                Reads the macro, which holds the write
====================================  ======================================================================

Forwarding is done for each sub-table whose index equals the RMW's. Where two earlier writes reach the same bucket, the younger one is taken.

A delete writes its first match to 0 and always raises ``vic_valid`` with ``vic_delete`` set. An insert or promotion that evicts raises ``vic_valid`` with the evicted entry. A shard keeps no hash, so a demotion carries the shard, sub-table, index, fingerprint and backend of the evicted entry, and the host files it under those (Flow engine interface, "Records to the host").

Result crossbar
^^^^^^^^^^^^^^^

At admission the top puts the tag, operation, shard and hash of each pipe's request into a delay line for that pipe. Seven cycles later the result crossbar at the east end picks the ``rsp_`` outputs of the recorded shard into the result port register (cycle 9). No register lies between the shard's output pins and the result port register. That path is estimated at 336 ps with derates, inside the shard's 600 ps output budget. For an insert, delete or promotion at its output stage, the top adds the shard number to the shard's ``vic_`` outputs, formats the host record and passes it to ``flow_host`` in the same cycle. The delay line of write operations also holds each one's fingerprint, because the record of an insert carries the inserted flow's full hash (a delete record, or a replacement record when the shard evicts), while the shard returns only the evicted entry's fingerprint. An insert gets its record only when the shard answers it (``rsp_valid``), so that a shard caught by a core reset sends no record built from stale outputs. The status is set to 2 when the shard raises ``vic_valid`` without ``vic_delete`` for an insert, and to 1 when the tracker reports that the miss started a host read.

Host subsystem
^^^^^^^^^^^^^^

``flow_host`` holds the tracker, the outbound queue with its victim slots, the two crossing FIFOs, the reset handshake between the domains (``host_link``) and the host-side DMA logic.

The tracker has 16 entries and an 8-bit read generation. A read tag is ``{generation, entry index}``.

===========  =====  ================================================
Field        Bits   Use
===========  =====  ================================================
state        2      free, waiting for the response, or responded
hash         51     hash of the flow that missed
stale        1      an insert, delete or demotion of the flow was seen
backend      12     backend from a found response
===========  =====  ================================================

The top passes the hash of each lookup one cycle before its result is formed (admission + 5), so the 51-bit compares with all 16 entries are registered in time. The miss arrives at admission + 6, and ``read_started`` is returned in the same cycle from those registered compares. The rules for starting a read are in the Flow engine interface ("Host read tracker").

Each admitted insert and delete is compared with all 16 entries in its admission cycle. Each demotion is compared at its output stage by shard, index in the evicting sub-table and fingerprint. A match marks the entry stale. A response is written into its entry as soon as it crosses into the core domain. With found = 0 the entry is freed, and with found = 1 it becomes responded. The lowest responded entry that is not stale is offered to the arbiter as the promotion candidate, a stale one is freed without a promotion, and the entry is freed when its promotion is admitted.

The outbound queue has 32 entries in arrival order. Records and read requests wait one cycle in a staging register before they are written, so the late record from a shard's output stage and the late miss drive no entry enable directly. 16 are victim slots, reserved when an insert, delete or promotion is admitted and held until the host side has accepted the record on ``dma_out``, which the host side reports back through the crossing. A slot is released early when the operation reaches its output stage without a record. The other 16 hold read requests, which the tracker's count of unaccepted reads bounds. The queue feeds one entry per cycle into the outbound crossing FIFO and keeps every record until its acceptance is reported, so records not yet accepted at a reset of either domain alone are sent again. Its pointers, counts and staging register, and the top's delay line of write operations that settles the victim slots, are cleared only by a joint reset (``queue_rst_n`` from ``host_link``). The delay-line entry of an operation caught by a core reset therefore still reaches the output-stage cycle and settles its slot, and its record is queued whenever its result was given. The acceptance reports still in the crossing at a reset of either domain are lost, which is why records can be sent twice.

Both crossings are dual-clock FIFOs with Gray-coded pointers, each pointer bit passed through the two-flop synchronizer wrapper ``sync_bit``. Data is read only behind a synchronized pointer.

A promotion needs a victim slot, and victim slots are freed only by the host accepting records. Because a response is stored in the tracker on arrival and never waits for a slot or a shard, the inbound FIFO always drains, and the two DMA directions can't deadlock each other.

Configuration and epoch
^^^^^^^^^^^^^^^^^^^^^^^

The configuration registers ``EPOCH`` and ``CONTROL`` (Flow engine interface, "Configuration registers"), the epoch counter and the sweep scheduler sit with the arbiter at the west end. When the counter reaches ``EPOCH``, a sweep starts in every shard. The top sends each shard 256 ``REQ_AGE`` operations, one per bucket index, with the index in all four fields of ``req_index``.

The shard has no epoch input and doesn't choose the cycles for aging. The top owns the busy schedule and no ready runs back from a shard, so a shard that chose its own cycles could collide with a request that the top had already admitted. The top therefore schedules aging like any other RMW.

A sweep costs 2,048 operations per epoch of at least 65,536 cycles, at most 0.031 per cycle. With both pipes offering uniformly hashed lookups, a shard is wanted in about a quarter of all cycles, so a sweep still ends within a small fraction of an epoch. Traffic that keeps one shard busy for most of an epoch can delay its sweep. A sweep that is still running when the next epoch begins runs to its end, and that shard skips the new sweep.

Pipeline and latency
--------------------

The lookup latency is 9 core cycles from the ingress handshake (cycle 0) to ``resN_valid``, against the bound of 10. Each row gives the register that holds an uncontended lookup during that cycle.

=====  ===================  =========================================================================
Cycle  Where                Register
=====  ===================  =========================================================================
1      top, west end        ingress register
2      top, west end        hash register (arbitration and admission)
3      top, beside shard    request register, driving ``req_``
4      shard, at its pins   shard input register, driving the macro address
5      shard, macros        macro input register (address sampled at the start of the cycle)
6      shard, channel       read register, after the bank select
7      shard                compare register (matches, occupancy, ages)
8      shard, at its pins   output register (hit select, forwarding, write data), driving ``rsp_``
9      top, east end        result port register, ``resN_valid`` high
=====  ===================  =========================================================================

Counting the macro's own input register as cycle 5 and putting the bank select in cycle 6 means the split of each sub-table onto two macros adds no stage. The result needs no return register on the spine. The result appears 7 cycles after admission, and the write of an RMW admitted in cycle a is sampled by the macros at the start of cycle a + 7.

Throughput
----------

With both pipes offering uniformly hashed lookups, both pick the same shard in about 1 cycle in 8, and one of them waits. Pure lookups therefore sustain about 2 - 1/8 = 1.875 per cycle.

Each RMW takes the macro cycle that a request admitted to its shard 4 cycles later would use. That cycle is lost to the lookups that would have used it, on average 1.875/8 = 0.234. For r RMW operations per cycle the rate is about 1.875 - 0.234 r.

Every insert, delete, evicting promotion and host read sends one entry over the host link, which carries one a host cycle (0.455 a core cycle). Inserts and deletes beyond that share wait for victim slots and stall their pipe, so the rate above holds only while r stays within it.

When every lookup misses, promotions could arrive at the rate of the host link, 0.455 per core cycle, and the rate would fall to 1.77. The cap of one promotion every 4 cycles limits r to 0.25, and the sweep adds at most 0.031, so the rate stays at about 1.875 - 0.234 x 0.281 = 1.81, above the 1.8 target. The sub-table count doesn't enter this figure.

Shard partition
---------------

The shard is hardened once and placed eight times, with no parameter overrides. Its input and output registers sit at its pins, and all its pins are on its north edge. Cycle k below is the cycle in which a request is on the ``req_`` pins (admission + 1).

=================  ====  =====  ==========  ==================================================================
Port               Dir   Width  At the pin  Description
=================  ====  =====  ==========  ==================================================================
``clk``            in    1                  Core clock, from the leaf of the shard's column
``rst_n``          in    1                  Core reset from the top's reset tree, registered again at the pin
``req_valid``      in    1      k           A request is present
``req_op``         in    3      k           0 lookup, 1 insert, 2 delete, 3 promotion, 4 aging (``REQ_*``)
``req_index``      in    32     k           Bucket index in each sub-table (hash bits 34:3). Aging puts one
                                            index in all four fields
``req_fp``         in    16     k           Fingerprint (hash bits 50:35)
``req_backend``    in    12     k           Backend to write (insert, promotion)
``rsp_valid``      out   1      k + 5       Result of a lookup, insert or delete
``rsp_hit``        out   1      k + 5       A candidate matched before the operation
``rsp_backend``    out   12     k + 5       Backend of the first match before the operation, else 0
``vic_valid``      out   1      k + 5       A record for the host, for each delete and each eviction
``vic_delete``     out   1      k + 5       1 delete record, 0 demotion
``vic_sub``        out   2      k + 5       Sub-table of the evicted entry (0 for a delete)
``vic_index``      out   32     k + 5       The request's four indices, as received
``vic_fp``         out   16     k + 5       Fingerprint of the evicted entry, or the request's for a delete
``vic_backend``    out   12     k + 5       Backend of the evicted entry (0 for a delete)
``scan_en``        in    1                  Scan shift enable
``scan_in``        in    4                  Scan chain inputs
``scan_out``       out   4                  Scan chain outputs, 0 in the RTL
=================  ====  =====  ==========  ==================================================================

An RMW on the pins in cycle k writes the macros at the start of cycle k + 6. The top sends the shard no request in cycle k + 3 and no RMW in cycle k + 1. While its registered reset is low, the shard holds ``rsp_valid`` and ``vic_valid`` at 0.

The port budgets count from the mean arrival of the clock at the shard's registers. The top drives each input from a ``BUFx4_ASAP7_75t_L`` and loads each output with 4 fF.

=========  ================  ======================  ====================================================
Direction  Budget (outside)  Left inside the shard   Outside path
=========  ================  ======================  ====================================================
Input      450 ps            432 ps                  request register to the shard pin
Output     600 ps            282 ps                  shard pin to the result port register or ``flow_host``
=========  ================  ======================  ====================================================

The output budget is the larger one because the top carries the result across the spine to the east port in the same cycle.

Clocks, resets and modes
------------------------

============  ========  ======  =================  ================  ======================================================
Clock         Period    Domain  Setup uncertainty  Hold uncertainty  Reaches
============  ========  ======  =================  ================  ======================================================
``clk``       909 ps    core    27 ps              8 ps              the shards and all top registers outside the host side
``host_clk``  2,000 ps  host    60 ps              8 ps              the host side of the crossings and the DMA logic
============  ========  ======  =================  ================  ======================================================

The clocks are asynchronous. Each path between them goes through a crossing FIFO or ``sync_bit``, and is bounded at 909 ps without clock latency and excluded from hold checks. Timing is closed at SS (0.63 V, 100 C) with a 5% derate on cells and nets, and hold also at FF. The macros carry a 10% derate because their Liberty view is typical only.

The port budgets in functional mode count from the mean clock arrival at the port registers. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs load 4 fF.

=================================  =====  ============  =================  =================
Ports                              Edge   Clock         Input delay        Output delay
=================================  =====  ============  =================  =================
``ing0_*``, ``ing1_*``, ``rst_n``  west   ``clk``       364 ps             410 ps
``res0_*``, ``res1_*``             east   ``clk``                          410 ps
``dma_*``, ``host_rst_n``          north  ``host_clk``  1,000 ps           1,000 ps
``scan_*``                         south  both          30% of the period  30% of the period
=================================  =====  ============  =================  =================

=====  ===================  ===========  ==============================
Mode   Clocks               ``scan_en``  Port delays
=====  ===================  ===========  ==============================
func   909 ps and 2,000 ps  0            as in the table above
shift  both 10 ns           1            all ports at 30% of the period
=====  ===================  ===========  ==============================

Reset trees and table clearing
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``rst_n`` is registered at its pin and then carried along the spine through a pipelined tree, so no reset net crosses the die in one cycle. Each shard receives its reset from the tree at most 4 cycles after the top's own release, and registers it again at its pin. ``host_rst_n`` is registered at its pin in ``host_clk``. Each domain sees the other's reset through ``sync_bit``.

In the first cycle after its registered reset is released, each shard starts writing zero to all 128 rows of all its macros, one row per cycle. The top sends no request for at least 136 cycles after its own release, which covers the 128 clearing cycles and the later release of the farthest shard. ``ingN_ready`` then rises, within the limit given in the Flow engine interface ("Resets").

Resets of one domain and of both
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The read generation and the outbound queue, with its staging register and the top's delay line of write operations, are the core registers that a core reset alone doesn't clear. The generation keeps a response to a read from before the reset from matching a new read, and the queue keeps records that the host has not yet accepted.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Reset
     - Core side
     - Host side and crossings
     - Tracker and generation
   * - Core alone
     - The core registers are cleared and the tables are swept. ``EPOCH`` returns to 65,536 and ``CONTROL`` to 0, which disables host reads. Queued records and read requests are kept and sent once the host side sees the reset end.
     - Both halves of each crossing FIFO are reset through the synchronized handshake. ``dma_in_ready`` and ``dma_out_valid`` stay low until the end of the core reset is seen on the host side.
     - All entries are freed, and the generation advances by one.
   * - Host alone
     - Lookups, inserts and deletes go on while victim slots remain. Records not yet accepted stay queued and are sent again after the reset. No host read starts until the host side is back up (``host_ready``).
     - The host side and both halves of each crossing FIFO are reset. ``dma_in_ready`` and ``dma_out_valid`` stay low until both domains are out of reset.
     - All entries are freed once the core side sees the reset, and the generation advances by one. Responses to earlier reads are dropped.
   * - Both together
     - As for a core reset, except that the outbound queue is emptied and its records are lost.
     - As for a host reset.
     - All entries are freed, and the generation is cleared to 0.

The core side treats the resets as joint when it sees the host reset, through its synchronizer, while ``rst_n`` is low or before the crossing is back up after a core reset. Resets that are apart at the pins by less than that handshake (at most 12 host cycles after ``rst_n`` rises, plus 1 host and 3 core cycles for the synchronizer) can therefore count as joint. Only a joint reset clears the outbound queue, so the first reset after power-up must be joint, with both clocks running. After a joint reset, old tags can match again, so ``CONTROL`` resets to 0 and you must not enable host reads until the host has answered or discarded every earlier read. A response that finds no waiting entry of the current generation is dropped.

Size
----

=================  =====================  ====================  ================  ==================
Level              First estimate         Corrected plan        Locked ceiling    Macros
=================  =====================  ====================  ================  ==================
``flow_shard``     22,000 instances       6,487 cells           13,000            8
``flow_engine``    16,000 on the spine    31,595 cells          32,000            64 in the shards
Whole block        about 190,000          about 83,500 cells    \-                64
=================  =====================  ====================  ================  ==================

The first estimates were written before any synthesis. The shard's was off by more than three times with the sizing parameter already at its largest value (four sub-tables), so the plan is corrected to the first synthesis count of each level, and the shard's ceiling to twice its 6,487 cells. The corrected plan for the whole block is eight shards and the top as synthesized. The estimate was corrected; no logic was added to reach it. After placement, the clock trees, hold buffers and repair, the routed block has 107,617 cells, 7,883 in each shard copy and 44,553 in the top (run clean-2, ``make slvt-share``, which counts every cell of the final netlists but taps and fill).

``SUBTABLES`` in ``flow_pkg`` stays at 4 unless the shard at 4 breaks a limit (the cell ceiling, 52% utilization with channels of at most 12 um, or timing). It is then 3, which gives 48 macros and 12,288 flows and leaves the throughput unchanged. The decision is taken from the first synthesis count, and the floorplan sizes are then derived again from it.

Flops and clock buffers are LVT. SLVT is used only on paths that need it, and stays at or below 35% of instances.

Floorplan
---------

The die has a 2:1 outline. The eight shards stand in two rows of four, and the top's logic runs along a horizontal spine between the rows. The south row is placed R0 and the north row MX, so the pin edge of each shard faces the spine.

Sizes
^^^^^

A shard of width w and height h is sized from its cell and macro area at 52% utilization after routing. The first estimate was 2,400 um2 of cells and eight macros of 16.72 x 21.6 um (2,890 um2), which needs about 10,170 um2. Synthesis gives 924 um2 of cells with their scan flops, and the clock tree, hold buffers and repair add about 30% by the end of routing (1,204 um2 in run shard-1). The core is therefore sized for 1.3 times the synthesized cell area plus the macros, which is about 7,870 um2.

With channels of c = 12 um between shard columns, a margin of m = 5 um on the north and south edges and a margin of e on the west and east edges, the width is 4w + 3c + 2e. The height is 2h + s + 2m for a spine of height s. Setting the width to twice the height gives a spine of s = 2(w - h) + 3c/2 + e - 2m. A first shard only 15% wider than tall gave a spine of 35.9 um with e = 5 um, in which the top's horizontal wiring overflowed global routing by 43,147 at the spine centre (run engine-grt-1). A shard a quarter wider than tall gave a spine of about 52 um. That spine routed globally without overflow, but the detailed router could not clear its middle in over four hours, since every east-west wire of the top crosses it on M2, M4 and M6 (runs engine-drt-1 and engine-drt-2). The west and east margins are therefore e = 19.4 um, which makes the spine about 14 um taller (27% more horizontal tracks) for 13% more die area. The height is half the width rounded down to whole rows of 0.27 um, so the outline is 2:1 within one row, and the built spine is 0.26 um shorter than the formula gives.

=================  ================  ================================  ===========================
Item               First estimate    Built (shard-2c, engine-grt-14)   Rule
=================  ================  ================================  ===========================
Shard              110 x 94 um       100.06 x 80.46 um                 52% utilization (52.0%)
Channel            12 um             11.83 um                          at most 12 um
North and south    5 um              5.18 um
margin
West and east      5 um              19.44 um
margin
Spine              45 um             65.77 um                          2(w - h) + 3c/2 + e - 2m
Die                486 x 243 um      474.61 x 237.06 um                2:1 within one row
=================  ================  ================================  ===========================

The channels between shards hold only clock and repeater buffers, taps and fill.

Inside a shard the macros sit in two rows along the edge away from the pins. The two macros of each sub-table are mirrored so that their pin edges face one shared channel, which holds the sub-table's hold buffers, the delayed bank-select bit, the bank-select mux and the read register. The compare logic and the output register sit between the macros and the pins.

On the spine, the ingress registers, hash units, arbiter and configuration registers sit at the west end. The tracker, outbound queue, crossing FIFOs and host-side logic sit in the centre under the DMA pins, and the result crossbar at the east end. The request registers sit beside their shards. The DMA wires reach the spine centre on M7 over the north shards.

The longest one-cycle path of the top runs from the promotion candidate in the tracker at the spine centre through the arbiter at the west end to the request register of the farthest shard column, about 640 um of wire, which leaves about 230 ps of the cycle at an estimated 55 ps for each 100 um of repeated wire.

Pins
^^^^

======================  ================================================================  =====
Edge                    Pins                                                              Count
======================  ================================================================  =====
Top, west               ``ing0_*``, ``ing1_*``, ``rst_n``                                 257
Top, east               ``res0_*``, ``res1_*``                                            48
Top, north              ``dma_out_*``, ``dma_in_*``, ``host_rst_n``, ``host_clk``,        263
                        ``clk`` (centre)
Top, south              ``scan_en``, ``scan_in``, ``scan_out``                            75
Shard, north            ``req_*``, ``rsp_*``, ``vic_*``, ``clk``, ``rst_n``, scan         153
======================  ================================================================  =====

Layers
^^^^^^

===========  ==================  ===============================================================
Level        Signal routing      Power
===========  ==================  ===============================================================
Shard        M1 to M6            rails on M1, straps up to M6, VDD and VSS pins on M6
Top          M1 to M7            straps on M7 over the shards, main mesh on M8 and M9
===========  ==================  ===============================================================

M8 and M9 carry power only. North of its macros the shard routes no signal on M6 (a routing obstruction from 1.08 um above the macros to its pin edge, about 35.5 um), and its abstract leaves M6 free there. The top routes east to west on M6 over that band of every shard, between the shard's supply straps, which with their spacing leave about 60% of the tracks free, some 330 tracks for each row of shards. Over the macros, where M1 to M4 are taken, the shard keeps M6 for its own horizontal wires, because without it a wire between two macro channels must detour around the macro rows.

Clock plan
----------

The core clock enters at the centre of the north edge. A buffer under the pin drives two roots, one for the shards and one for the top's registers, so that a delay at one root leaves the other alone.

The shard root feeds a hand-placed H-tree. Its centre buffer sits at the middle of the spine, a branch buffer between each pair of shard columns, and a leaf buffer on the spine in each column, under the clock pins of that column's shards. Each leaf drives the clock pins of the shard above and the shard below it. Every level runs the same distance, so the eight shard pins see the clock within a few picoseconds of each other.

Inside each shard, the SRAMs' clock pins are taken off the clock before the tree is built and hung on the register tree after it, so that the memories are not clocked ahead of the flops. Each clock gate is cloned before the tree is built, so that every copy drives at most 16 registers, sits at their centroid and is sized to ``ICGx5``. The tree is then built on the clk net alone, and each copy stands where a leaf buffer would. With one gate for each register bank, the bank had a tree of its own below its gate, six cells below the clk pin, and latency balancing padded every other branch to that depth, which put the shard's tree at 174.3 to 210.7 ps at SS, over its share (run shard-2d).

The top's registers get a tree of their own from the second root. A second hand-placed H runs from a centre buffer on the spine, in three levels of equal wires, to eight taps along the spine, one in each eighth of the die's width, and each top register and clock gate hangs on its nearest tap. The tree builder then builds only the trees below the taps, below the clock gates and of the host clock, in LVT buffers with the clock wires estimated on M5. Given the whole die, it ended its trees on nets that carried up to 17 leaf buffers over 100 um and more, and 22 clock nets reached over 60 ps of slew at SS. Before the tree is built, each clock gate is cloned so that every copy drives at most 16 registers and sits among them. A gate that drives a whole register bank would otherwise see the clock a buffer tree ahead of its registers, which leaves its enable path about 100 ps short. After the tree is built, a buffer is put after the driver of each leaf net that is more than 40 ps ahead of the latest top register and clocks only registers, in up to six rounds. With 60 ps and three rounds, the request registers of the far shards stayed about 55 ps ahead, and the one-cycle paths from the tracker to them missed setup at global routing. The top's root and the shard root are then balanced with buffers at the root of the earlier side until the mean arrival at the top's registers is within 10 ps of the shard pin plus the shard's own mean insertion delay. A clock gate whose enable still misses after the first timing repair gets a buffer ahead of its clock pin, as long as its registers stay inside the latest arrival. The routed trunk is slower than the M5 estimate, so the global-route stage measures the two sides again on the router's wires and puts buffers after the top's root until they are within 10 ps. Both hand-placed H-trees and the top's root carry a routing rule of double spacing, as the tree builder's own nets do. Without it the router sent the H's west branch over M2 and M3 through the crowded middle of the spine, and the west taps saw the clock up to 67 ps after the east ones.
===========================================================  ==========================
Segment                                                      Budget at SS, with derates
===========================================================  ==========================
``clk`` pin to each shard's clock pin (trunk and H-tree)     at most 330 ps
Shard clock pin to its flop and macro clock pins             at most 200 ps
Margin                                                       65 ps
Core insertion delay, pin to all flop and macro clock pins   at most 595 ps
Core skew over all flop and macro clock pins, measured flat  at most 100 ps
``host_clk`` pin to the host flops                           at most 350 ps
===========================================================  ==========================

The skew includes the registers inside the shards, so you measure it on the flat design. The top's sign-off alone counts only the top's registers. The host clock enters beside the core clock and reaches only the host logic in the spine centre.

Power
-----

The shard's grid runs from the M1 rails up to straps on M6, where its VDD and VSS pins are. M5 straps cross the macros' M4 supply pins at a closer pitch than elsewhere, because at the stock pitch the drop over a macro is estimated just above the shard's share. The top adds M7 straps over the whole die, 0.544 um wide with a pair every 5.12 um, which connect to the shard pins, and a mesh of 1.8 um straps on M8 and M9 with a pair every 6 um. Each shard draws about 50 mW through its pins, so the shards set the top's drop, and the M7 pitch and the mesh width are chosen for them.

Power enters through one VDD and one VSS bump in each 40 x 40 um tile, 11 x 5 tiles centred on the built die. In a tile the two bumps sit at a quarter and three quarters of its width, and they swap places from one row of tiles to the next, so that every shard has bumps of both supplies above it. Sign-off takes each bump as a source on the M9 straps under it.

The static IR drop is at most 2% per rail. The drops of the two levels add, so the shard is allowed 0.5% and the top 1.5%. Each macro counts as 3 mW at full access rate, 192 mW for the 64 macros. The logic's activity comes from the sustained workload run of the testbench.

Test
----

The design has full scan with mux-D flops (SDFH). Each shard has four chains, and the top has four core chains and one host chain, 37 in all, each with a ``scan_in`` and a ``scan_out`` pin (Flow engine interface, "Test"). The flops are swapped to scan flops after synthesis and stitched by location in the layout. The RTL declares the scan ports and leaves the chains open.

SDFH has only an inverted output (``QN``), so a chain inverts the shifted data at each flop, and a shift pattern must account for each chain's length. Clock gates go through the ``clock_gate`` wrapper, whose test enable is tied to ``scan_en``, so gated registers shift in shift mode. The SRAMs, clock gates and synchronizers are instantiated only through their wrappers.
