Design review
=============

The plan of the flow engine was reviewed against the requirements before design work began, and again after the host protocol and the aging sweep were changed. Each row below is a fault that the review showed with a concrete case, together with the fix now in the Flow engine specification and the test or run that covers it. Bench runs are named as the testbench names them, and the message and pipeline models are the two protocol models run by ``make model``.

The review recomputed these budgets and found no fault in them: the shard area at 52%, the die and spine sizes, the pin counts on each edge, the registered partition ports, the longest repeated spine wires, the SRAM read cycle, the core clock trunk, the 37 scan chains and the planned instance count. The shard's 0.5% share of the IR drop was found tight over the macros, which is why its straps are denser there.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The macro samples its address at the edge after the shard input register, and its data is valid about 240 ps into the next cycle. A lookup therefore reaches the read register in cycle 6, not 5, and the planned count gives 10 cycles, or 11 with an address register in the channel.
     - high
     - The macro's input register counts as cycle 5, only the shard input register drives the macro address, and the return register on the spine is removed (shard output pin to result port about 336 ps against the 600 ps output budget). The latency is 9.
     - ``workload`` run, figure ``lookup_latency_cycles`` (9, goal at most 10). Placed and signed-off timing of ``flow_engine`` from the ``rsp_*`` pins of ``u_shard0`` to ``u_shard7`` to the result port registers.
   * - R2
     - Inserts A and B for one bucket with one free slot are admitted a cycle apart. B reads before A writes, takes the same free slot and overwrites A, which was acknowledged and never demoted. A promotion of F followed by an insert of F leaves two copies of F the same way.
     - high
     - No RMW is admitted to a shard in the cycle after another RMW to it, so each decision takes the earlier write from a register. A lookup in that cycle re-matches the forwarded bucket.
     - Pipeline model. ``bucket`` run (back-to-back inserts, deletes and promotions on one bucket).
   * - R3
     - A lookup of F is admitted, then an insert of F with backend B2. The miss allocates its tracker entry after the insert was compared, so the entry stays clean and the host's older B1 replaces B2. A response that passed its stale test while waiting for admission overwrites an insert admitted meanwhile.
     - high
     - A promotion writes only if the fingerprint is absent. The entry lives until its promotion is admitted and is tested for staleness there. Inserts and deletes are compared at admission, and a miss is also checked against the inserts and deletes of the same hash admitted since the lookup.
     - Message model. ``tracker`` run, one directed case for each race order.
   * - R4
     - With ``dma_out_ready`` low, victim reservations count only victims while host reads fill the same 16 FIFO entries, so a reserved victim finds the FIFO full and is lost. With a separate victim queue instead, a read of F overtakes the demotion of F and promotes an older copy.
     - high
     - One outbound queue of 32 entries in arrival order, with 16 victim slots held by reservation and 16 read slots bounded by the tracker, feeding the crossing one entry per cycle. At most one record and one read join it per cycle.
     - Message model (order, deadlock). ``dmastall`` run (``dma_out_ready`` held low while inserts evict and lookups miss).
   * - R5
     - A host reset frees the tracker while the read generation, advanced only at a core reset, stays the same. A late response to a read from before the reset matches a new read with the same tag and promotes the wrong backend. A 4-bit generation also wraps within one slow host read.
     - high
     - An 8-bit generation that advances at a reset of one domain alone and is cleared only when both resets are asserted together.
     - ``corereset`` and ``hostreset`` runs with reads in flight and late responses. Four-state reset simulation (no unknown read tag).
   * - R6
     - The outbound crossing holds the demotions of eight flows when ``host_rst_n`` falls. The reset handshake clears both halves of the FIFO, and those flows are then neither on chip nor in host memory.
     - medium
     - Each record stays in the core-side queue until the host side reports it accepted, and records not yet accepted are sent again after the host reset.
     - ``hostreset`` run in mid-traffic, which checks that each evicted flow reaches ``dma_out``.
   * - R7
     - With an epoch stamp kept modulo 8, an entry written 8 epochs ago reads as age 0, and eviction keeps the oldest entry. Flows live far longer than 8 epochs, so this is the normal case.
     - medium
     - A saturating 3-bit age, advanced once per epoch by an aging sweep, with ``EPOCH`` at least 65,536 cycles. Eviction takes the largest age, then the first candidate in order.
     - ``epochs`` run (evictions across several epochs, checked against the reference model).
   * - R8
     - Each RMW takes a shard cycle worth 0.234 lookups. When every lookup misses, promotions arrive at the host link's 0.455 per core cycle and the rate falls to 1.77.
     - medium
     - At most one promotion every 4 core cycles, which keeps the rate at about 1.81.
     - ``workload`` and ``allmiss`` runs, figure ``lookups_per_kcycle`` (goal at least 1,800).
   * - R9
     - With the arbiter beside each shard, ``ing*_ready`` runs from the hash register 430 um to the far shard, through arbitration and back to the west pins, about 646 ps with derates against the 472 ps (909 - 410 - 27) that the output budget leaves.
     - medium
     - All grants, the pipe stalls and the victim-slot reservation are computed at the west end, and the register beside each shard only captures the granted request (estimates 268 ps for ready and 483 ps for the far grant).
     - Placed and signed-off timing of ``flow_engine`` on the paths to ``ing0_ready`` and ``ing1_ready`` and from the arbiter to the request registers beside ``u_shard0`` to ``u_shard7``.
   * - R10
     - A first synthesis of 25,500 instances at 4 sub-tables, nearer 22,000 at 3, would have cut the table to 12,288 flows and 48 macros although every limit holds at 4.
     - medium
     - ``SUBTABLES`` stays at 4 unless the shard at 4 breaks a limit.
     - The first synthesis count and the decision, in the run record of the first synthesis.

Review of the host protocol and aging
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - An entry holds only its fingerprint, so an evicted flow can't be sent with its full hash. The host can't file the demotion where a later read of the flow looks, and the tracker can't match the eviction against reads in flight.
     - high
     - A demotion carries shard, sub-table, index, fingerprint and backend. The host files it under those and answers a read by searching the four candidate locations. The tracker matches a demotion by shard, index in the evicting sub-table and fingerprint.
     - Message model (ownership). ``tracker`` run (eviction while a read is in flight) and ``dmastall`` run.
   * - R12
     - A lookup of a flow that the host doesn't hold starts a read that is never answered. Its tracker entry stays waiting, and after 16 such misses no host read can start.
     - high
     - Each host read gets one response with a found bit, and found = 0 frees the entry.
     - Message model (deadlock). ``tracker`` run (found = 0) and ``allmiss`` run.
   * - R13
     - F is demoted, promoted and then deleted on chip. The host still holds F, so the next miss of F reads it back and the deleted flow returns.
     - high
     - Each delete sends a delete record with the flow's hash, found or not, and the host removes the flow from all four locations. The record goes ahead of any later read in the outbound queue.
     - Message model (order). ``tracker`` run (delete while a read is in flight, delete then lookup).
   * - R14
     - A response waits at the head of the inbound FIFO for a victim slot to promote. The slots wait for the host to accept records on ``dma_out``, and a host that serves both directions in order waits for its response to be taken. Both DMA directions stop.
     - high
     - A response is written into its tracker entry when it crosses into the core domain, so the inbound FIFO always drains. The promotion then waits in the tracker.
     - Message model (deadlock). ``dmastall`` run (responses taken while ``dma_out_ready`` is low).
   * - R15
     - After a reset of both domains the generation is 0 again. A response to a read from before the reset carries a tag that matches a new read, and installs a wrong backend.
     - medium
     - The host-read enable in ``CONTROL`` resets to 0, and a response without a waiting entry of the current generation is dropped. You enable host reads only after the host has answered or discarded every earlier read (Flow engine interface, "Resets").
     - Message model (resets of both domains). ``corereset`` and ``hostreset`` runs (late responses dropped, result status checked after each reset).
   * - R16
     - A shard that runs its own aging sweep in cycles it sees as idle can't see the top's busy schedule. Its write lands in the macro cycle of a request that the top has already admitted, or it reads a bucket one cycle after an insert and writes the old contents back.
     - high
     - The top schedules the sweep as ``REQ_AGE`` operations on the request port, under the same rules as other RMWs, and the shard has no epoch input.
     - Pipeline model (aging among the RMW operations). ``epochs`` run.
   * - R17
     - A flow is demoted from sub-table 0 with backend B1, inserted again with B2 into sub-table 1 and demoted from there. The host holds two copies, and a read answered from the first location that holds one returns B1.
     - high
     - The host answers with the copy that it filed last and keeps its copies when it answers (Flow engine interface, "Records to the host").
     - Message model (ownership), whose first version found this case, and the bench run ``demote2``. Since R37 the insert's record removes the first copy, so the case no longer arises, and the run ``host_protocol_first_copy`` passes with a host that answers from the first location.
   * - R18
     - With every lookup missing, the tracker offers the lowest responded entry first, and entries with high indices wait hundreds of cycles for promotion while low entries keep cycling.
     - low
     - None yet. The capacity of the tracker is reduced but no rule is broken, so the interface states that the wait has no bound. An oldest-first choice would bound it.
     - ``allmiss`` run (1,823 lookups a kilocycle with the reduced capacity).


Review of the floorplan change
------------------------------

The top's first global routing overflowed in the 35.9 um spine (run engine-grt-1), so the shard was made a quarter wider than tall, sized for 52% utilization after routing, and kept off M6 for signals north of its macros so that the top can route over it there. The change was reviewed in the same way. The review recomputed the shard area at 52% (7,867 um2 for a core of 99.198 x 79.380 um), the die (446.1 x 223.0 um, 2:1), the 11.83 um channels, the spine of about 51.8 um, the shard pin pitch on the north edge, the longest spine wires (about 412 um to the farthest request register, about 350 ps from a shard's result pins to the east port against the 600 ps output budget), the core trunk (about 305 um, an estimated 237 ps against 330 ps) and the bump tiles, and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - The committed feed points for the drop analysis belong to the 416.7 x 208.2 um die (10 x 5 bump tiles). The new die has 11 x 5 tiles at other positions, so the top's power grid stage stops at its comparison with the committed copy.
     - low
     - The feed points are written again by the power grid stage of the new die and committed with it.
     - The power grid stage's comparison, and the top's ``ir`` check.
   * - R20
     - The clock plan gave leaf positions for the old column pitch of 104.5 um. At the new pitch of 111.9 um the last leaf moves by about 22 um.
     - low
     - The clock plan gives the rule (one leaf in each column, under its shards' clock pins) in place of coordinates. The clock stage finds the positions by query.
     - The top's clock stage, and the flat insertion delay check.
   * - R21
     - A supply strap pair on M6 blocks 0.848 um with its spacing, 13.25 of the 33.75 tracks in each 2.16 um pitch, so about 61% of M6 over the shard's band is free, not two thirds.
     - low
     - The specification gives 60%, about 330 tracks across the band of each shard.
     - The top's global routing record.


Review of the wider die
-----------------------

The 51.7 um spine routed globally without overflow, but its middle could not be routed in detail within a working session (runs engine-drt-1 and engine-drt-2), so the west and east margins grew from 5.18 to 19.44 um. The die becomes 474.61 x 237.06 um and the spine 65.77 um. The change was reviewed in the same way, with the requirements and the specification only. The review recomputed the die and its area (13% more), the horizontal tracks of the spine (27% more), the channels, the pin pitch on every edge and on the shard's north edge, the core trunk to a shard clock pin (about 319 um, an estimated 184 to 230 ps against 330 ps), the top's taps, the host clock, the arbiter to the farthest request register (about 451 um), the result path to the east port (about 312 to 335 ps against 600 ps), the port budgets and the bump count, and found no fault in them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The spine formula gives 66.03 um and a 2:1 height of 237.31 um, but the table gives 65.77 and 237.06 um, a ratio of 2.0021.
     - low
     - The specification states that the height is half the width rounded down to whole rows, so that the outline is 2:1 within one row.
     - The top's floorplan stage, which prints the die and spine.
   * - R23
     - The specification said that the wider ends of the spine take no logic, while the ingress and result registers sit at their pins on the west and east edges.
     - low
     - The sentence is removed. The spine's logic may use its whole width.
     - The floorplan and scan check.
   * - R24
     - The longest one-cycle path runs from the promotion candidate at the spine centre through the west-end arbiter to the farthest request register, about 640 um and an estimated 603 to 655 ps, not the 430 um path that the specification named.
     - low
     - The specification names this path and its estimate. No design change.
     - The top's timing at global routing and sign-off.
   * - R25
     - The specification did not say where the 11 x 5 bump tiles sit. Anchored at the origin, they would leave the north row's macros up to 52 um from the last bump row.
     - low
     - The specification states that the tile array is centred on the die, as the power grid stage places it.
     - The top's ``ir`` check.


Review of the routed block
--------------------------

Both levels were routed and signed off one run at a time before the block was built from a clean checkout. The routed block was reviewed against the requirements, the specification and the runs on record.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - Flat timing failed hold by 8.5 ps at SS on the path from ``scan_in[1]`` that sign-off read at +10.9 ps. Each port budget counts from the register nearest the mean clock arrival, and flat timing counts the shards' registers into that mean, so its reference register is earlier.
     - medium
     - The ECO treats a path from a data input port as missing hold under 20 ps and moves a cell on it to a slower threshold twin. Flat timing keeps counting the shards' registers.
     - ``make flat-timing``, both modes at SS and FF (run clean-1).
   * - R27
     - Flat timing read the top's parasitics a second time after the constraints, which replaced the shard's side of each of 1,208 nets across a partition pin. The shards' clocks then arrived about 22 ps early, setup at SS read +10.1 ps where it was -0.04 ps, and the summary rounded -0.04 to -0.0 and passed it.
     - high
     - Every copy's parasitics are read again after the top's, a driver with parasitics on one side of a partition pin only fails the check, and slack is kept to 0.01 ps. The ECO repairs setup to a margin of 20 ps, since flat timing reads paths from a shard's outputs into the top about 10 ps worse than the shard's timing view.
     - ``make flat-timing`` (run clean-1).
   * - R28
     - The block's core skew of 90.7 ps leaves less than 10 ps to its 100 ps limit, and the shard's own tree reaches 210.7 ps against its 200 ps share. Each shard clock gate drives its whole bank through a tree of its own, six cells deep, and latency balancing pads the ungated flops and SRAMs to that depth.
     - medium
     - Clock gates cloned into copies of at most 16 registers, with the tree built on the clk net alone, took the routed shard to 138.8 to 160.8 ps (run shard-3). The block was rebuilt on it (run clean-2): flat core insertion 375.4 to 445.6 ps with 70.3 ps of skew at SS, and 241.2 to 292.0 ps with 50.8 ps at FF.
     - Runs shard-3 and clean-2, ``make clock-insertion``.
   * - R29
     - The top's M6 wires over the shards couple to the shards' wires, and neither level's extraction sees it.
     - medium
     - ``make merged-timing`` extracts the top's layout with every shard copy in place and times it flat, and ``make signoff`` runs it. The top has 431 um of M6 over the shards (run engine-merged-1), and the merged parasitics move flat slack by at most 2 ps (runs engine-merged-1 and clean-2).
     - ``make merged-timing`` (runs engine-merged-1 and clean-2).
   * - R30
     - An ECO that pads or sizes rerouted the whole die and restarted on DRT-1231 at untouched pins.
     - medium
     - The ECO holds every other net's wiring as fixed special wiring and routes only the changed nets. The router's checker does not hold new wires to the corner-to-corner spacing of M2 and M3 against special wiring (34 violations in run reset-3), so the held shapes on M2 and M3 near the rerouted nets are also copied as routing obstructions for the run, and a check stage runs the router's checker over the rerouted wires with every net regular, for the ECO's second pass to reroute what it finds. Weakness: the check does not run again after the second pass, whose rerouted nets only sign-off judges.
     - Run engine-eco-4; runs reset-3 and reset-4.
   * - R31
     - No integration notes existed, and the README showed the placed top.
     - low
     - The Flow engine integration guide is written, and the README shows the routed top.
     - Run clean-1.
   * - R32
     - The hand-off views were built but never held against a rebuild.
     - low
     - The LEF and Liberty views of both levels are committed, and sign-off's ``rebuilt`` check compares them with the ones built.
     - Sign-off of both levels (run clean-1).
   * - R33
     - The 256x64 search matched only ``fakeram7_256x64``, while the kit names the withdrawn macro ``fakeram_256x64``.
     - medium
     - The search matches both names, and a bad case under the kit's name fails.
     - ``make no-256x64``, ``make checks-bad``.
   * - R34
     - On the shard with split clock gates, the top's global routing missed setup by 43.6 ps on the one-cycle paths from the tracker to the request registers of shards 3 and 7, which the routed clock reached about 55 ps ahead of the latest top register. The clock stage trimmed only leaves over 60 ps ahead, and stopped after three rounds with 20 leaves still over.
     - medium
     - The clock stage trims every leaf over 40 ps ahead, in up to six rounds. Global routing then read -25.1 ps, and the ECO's threshold swaps took the routed top to +19.6 ps.
     - Sign-off of the top and ``make flat-timing`` (run clean-2).
   * - R35
     - The scan shift simulation had a model of ``ICGx1`` only, and the shard's gate copies are ``ICGx5``.
     - low
     - A model of ``ICGx5`` joins the simulation's own models. The check had failed on the missing model rather than skip the cell.
     - ``make scan-shift-shard``, ``make scan-shift`` (run clean-2).
   * - R36
     - The ECO's log reads setup WNS -1299.7 ps after its hold swaps and before its sizing step (run clean-2; -1302.7 ps on run clean-1), though no path is that short of time: after ``swapMaster`` the swapped cells' nets are timed on stale parasitics until they are read again.
     - low
     - No fix. The stage's decisions after the hold swaps rest on those readings, so a repair there may act on a wrong figure; the reading after the sizing step and the final extraction agree (+19.6 ps). Listed as a weakness of the ECO.
     - The top's final report and sign-off (run clean-2).

Review of the insert records and the queue across a core reset
---------------------------------------------------------------

Every insert now sends a record that removes the host's copy of its flow, and the outbound queue keeps its records through a reset of one domain alone. The change was reviewed in the same way, with the requirements and the two specifications only. The review found the ordering of the insert's record against reads, promotions and stale marking sound, and found that a given result always has its record queued and that the victim slots settle across a core reset.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R37
     - The host holds F, which is promoted and then written by an insert that hits. A delete of G waits in the outbound queue while the host holds ``dma_out_ready`` low. A core reset discards the queue and sweeps the table, so F comes back from the host with its old backend and G comes back after its acknowledged delete.
     - high
     - Every insert sends a delete record of its flow, or a replacement record when it evicts. The queue, its staging register and the top's delay line of write operations are cleared only by a joint reset, so records are sent after a core reset alone.
     - ``resetstale`` and ``resettraffic`` runs. Message model across a core reset alone.
   * - R38
     - A host reset that ends a few host cycles before ``rst_n`` falls is seen by the core side through its synchronizer while ``rst_n`` is low, so the two resets count as joint and the queue is emptied, though at the pins they never overlap.
     - high
     - No change to the detection. The Flow engine interface states the window in which two resets count as joint (the core reset and the crossing's handshake after it, plus the synchronizer), and that a joint reset loses unaccepted records, which is the specified behaviour of a reset of the whole block: after a joint reset in traffic, the host clears or reloads its table before it enables host reads.
     - Not covered by a bench run.
   * - R39
     - At power-up, a core reset alone leaves the queue's pointers and counts unknown, since only a joint reset clears them.
     - medium
     - The first reset after power-up must be joint, with both clocks running (Flow engine interface, "Resets"; integration guide, power-on steps).
     - ``make four-state`` (both resets together).
   * - R40
     - G is demoted from sub-table 1 and filed at (s, 1, i, f). F has the same shard and fingerprint and the same sub-table 1 index, and is inserted on chip elsewhere. F's delete record removes G's host copy, so G misses.
     - low
     - Accepted: such flows are already indistinguishable on chip, and a delete of F removed G's copy before. The interface states that the host can't tell them apart either, and that the other flow then misses.
     - Reasoning only.
   * - R41
     - With 30% inserts on both pipes, about 0.56 records a cycle are offered, above the host link's 0.455, so the victim slots fill and the pipes stall below the 1.875 - 0.234 r estimate.
     - medium
     - The specification's throughput section and the interface's sustained rate state the link bound on inserts, deletes, evicting promotions and reads. The lookup rate target is for lookups and is unchanged.
     - ``workload`` run, figure ``lookups_per_kcycle``.
   * - R42
     - "Victim queue full, lookups go on" is false for the pipe whose insert waits, since requests of one pipe keep their order. The rule to enable host reads only after every read from before the last core reset is answered can't be followed once reads stay queued through the reset.
     - medium
     - The row says that the lookups behind the insert wait too. The rule applies after a joint reset only, since the advanced generation drops late responses after a reset of one domain.
     - Text only.
   * - R43
     - An insert or delete admitted two cycles before ``rst_n`` is sampled low gets no result, and its record may or may not be sent, depending on when its shard sees the reset.
     - medium
     - The interface states that a record is sent for every operation whose result is given, and that the flow of one ended without a result has its value before or after the operation.
     - ``resettraffic`` run.
