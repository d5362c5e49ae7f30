Flow engine interface
=====================

The flow engine (``flow_engine``) looks up five-tuple keys in an on-chip flow table of 16,384 entries and returns the backend index of each hit. Two ingress pipes each offer one key per core cycle. Cold flows live in a table in host memory, which the engine reads and writes over a 128-bit DMA interface in its own clock domain. This page gives everything that you can see at the ports, so that you can drive and check the block from it alone.

Clocks and resets
-----------------

======================  =========  ==========================================================
Port                    Clock      Description
======================  =========  ==========================================================
``clk``                            Core clock, 1.1 GHz (909 ps)
``rst_n``               ``clk``    Core reset, synchronous, active low
``host_clk``                       Host DMA clock, 500 MHz, asynchronous to ``clk``
``host_rst_n``          host_clk   Host reset, synchronous, active low
======================  =========  ==========================================================

Hold a reset low for at least 4 cycles of its own clock. A reset that is shorter is not guaranteed to reach every register.

Ports
-----

All ports except ``dma_*`` and ``host_rst_n`` are sampled or driven on the rising edge of ``clk``.

Ingress (pipe 0 and pipe 1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

===================  =====  =====  ===============================================================
Port                 Dir    Width  Description
===================  =====  =====  ===============================================================
``ingN_valid``       in     1      A request is offered
``ingN_ready``       out    1      The engine accepts the request in this cycle
``ingN_op``          in     2      0 lookup, 1 insert, 2 delete, 3 configuration write
``ingN_key``         in     104    Five-tuple key; for a configuration write, address and data
``ingN_backend``     in     12     Backend index to store (insert only)
``ingN_tag``         in     8      Returned unchanged with the result
===================  =====  =====  ===============================================================

A transfer happens in every cycle in which ``ingN_valid`` and ``ingN_ready`` are both high. ``ingN_ready`` does not depend on ``ingN_valid`` in the same cycle. The handshake cycle of a request is cycle 0 in the rest of this page.

Results (pipe 0 and pipe 1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

===================  =====  =====  ===============================================================
Port                 Dir    Width  Description
===================  =====  =====  ===============================================================
``resN_valid``       out    1      A result is presented, for one cycle
``resN_tag``         out    8      Tag of the request
``resN_hit``         out    1      The fingerprint was found among the candidate entries
``resN_backend``     out    12     Backend of the found entry before the operation, else 0
``resN_status``      out    2      0 none, 1 host read started, 2 entry evicted
===================  =====  =====  ===============================================================

Every accepted request gets exactly one result on the result port of its own pipe, unless a core reset starts first (see Resets). Results of one pipe come in request order. There is no backpressure on the result ports. Without contention, ``resN_valid`` is high in cycle 9, so the lookup latency is 9 core cycles. With contention (below) the result comes later, and the ingress port stalls instead of reordering.

Host DMA
^^^^^^^^

======================  =====  =====  ================================================
Port                    Dir    Width  Description
======================  =====  =====  ================================================
``dma_out_valid``       out    1      A record for the host is presented
``dma_out_ready``       in     1      The host accepts it
``dma_out_data``        out    128    Read request or record (see Records to the host)
``dma_in_valid``        in     1      A read response is presented
``dma_in_ready``        out    1      The engine accepts it
``dma_in_data``         in     128    Read response
======================  =====  =====  ================================================

Both directions transfer on a rising edge of ``host_clk`` with valid and ready high. Once valid is high, the data holds until the transfer, except that a reset of either domain can withdraw an offered record.

Test
^^^^

===================  =====  =====  ===============================================================
Port                 Dir    Width  Description
===================  =====  =====  ===============================================================
``scan_en``          in     1      Scan shift enable; 0 in functional mode
``scan_in``          in     37     Scan chain inputs
``scan_out``         out    37     Scan chain outputs
===================  =====  =====  ===============================================================

Chains 0 to 3 are the top's core chains, chain 4 is the top's host chain, and chains 5 + 4k to 8 + 4k are the four chains of shard k. In the RTL the chains are not stitched yet and ``scan_out`` is 0. Hold ``scan_en`` at 0 in functional mode.

Hashing and the table
---------------------

Every key is hashed once by a fixed H3 function (an XOR of rows of a 104 by 51 bit matrix, one row for each set key bit). The matrix is generated by ``scripts/gen_h3.py``. The hash has these fields:

===========  ======================================
Bits         Field
===========  ======================================
2:0          Shard
10:3         Bucket index in sub-table 0
18:11        Bucket index in sub-table 1
26:19        Bucket index in sub-table 2
34:27        Bucket index in sub-table 3
50:35        Fingerprint
===========  ======================================

Each of the 8 shards holds 4 sub-tables of 256 buckets, and each bucket holds 2 entries (slot 0 and slot 1). The 8 candidate entries of a flow are the two slots of its bucket in each sub-table, taken in the order sub-table 0 slot 0, sub-table 0 slot 1, sub-table 1 slot 0, and so on. This is the candidate order used by every rule below.

An entry is 32 bits:

=======  ==============================================
Bits     Field
=======  ==============================================
31       Valid
30:15    Fingerprint
14:3     Backend index
2:0      Age, in epochs since the entry was written
=======  ==============================================

A flow matches an entry when the entry is valid and its fingerprint equals the flow's fingerprint. Two flows with the same shard, fingerprint and one shared bucket index are indistinguishable. This is the usual false-positive rate of a fingerprinted table (at most 8 in 65,536 for a lookup of an absent flow). Each operation acts on its first match in candidate order alone, and that can be the other flow's entry. A lookup then returns the other's backend, and an insert or delete changes the other's entry. The host table can't tell such flows apart either, so a delete or an insert of one removes the other's host copy, and that flow then misses. Where the rules below give a flow its last written backend, such a flow can also return the other's.

Operations
----------

The result fields are as in the table for each operation.

============  =====================================================================================  ========================  ==========================
Operation     Effect on the table                                                                     ``hit``, ``backend``      ``status``
============  =====================================================================================  ========================  ==========================
lookup        None                                                                                    first match, if any       1 if this lookup started a host read, else 0
insert        If a candidate matches, the first match gets the new backend and age 0. Otherwise the  first match, if any       2 if an entry was evicted, else 0
              flow is written with age 0 into the candidate bucket with the fewest valid entries
              (the lowest sub-table on ties), in its lowest free slot. If all 8 candidates are
              valid, the candidate with the largest age (first in candidate order on ties) is
              evicted and replaced. A record removes the host's copy of the flow: a delete
              record, or with an eviction a replacement record, which also demotes the evicted
              entry
delete        The first match is invalidated (the whole entry is written 0). A delete record is       first match, if any       0
              always sent to the host, found or not
config write  Writes a configuration register                                                         0, 0                      0
============  =====================================================================================  ========================  ==========================

Two more operations happen inside the engine and give no result.

- A promotion installs a flow returned by the host. If the flow matches a candidate, nothing is written. Otherwise it is placed exactly as an insert, with age 0, and may evict another entry, which is sent to the host as a demotion.
- The aging sweep adds 1 to the age of every valid entry, saturating at 7. Once per epoch every bucket index of every shard is swept once, in all four sub-tables together. Sweep operations use only cycles that no request or promotion wants, and the age of an entry changes only through the sweep and through being written.

Configuration registers
^^^^^^^^^^^^^^^^^^^^^^^

A configuration write takes the register address from ``key[7:0]`` and the data from ``key[39:8]``. Other key bits are ignored. Writes to other addresses are acknowledged and ignored. There are no register reads.

=========  ==============  ===========  ==============================================================
Address    Register        Reset        Description
=========  ==============  ===========  ==============================================================
0x00       ``EPOCH``       65,536       Epoch length in core cycles; a value below 65,536 is stored as 65,536
0x01       ``CONTROL``     0            Bit 0: host reads enabled. Other bits are ignored and read as 0
=========  ==============  ===========  ==============================================================

The epoch counter starts at 0 when the core reset ends and restarts when ``EPOCH`` is written. A sweep of all 256 bucket indices begins in every shard each time the counter reaches ``EPOCH``. A sweep of a shard that nothing else wants takes 638 cycles. Traffic lengthens it. A shard whose previous sweep has not finished then (possible only under sustained contention) finishes it and skips the new one.

After a joint reset, set host reads enabled only when the host has answered or discarded every read issued before it (see Resets).

Ordering and contention
-----------------------

Every operation takes effect at one point in the engine, its admission, and operations act as if they were done one at a time in admission order. A lookup that is admitted one cycle after an insert of the same flow hits. The result of an operation appears exactly 7 cycles after its admission, so you can recover the admission order from the results: an operation whose result comes in an earlier cycle was admitted earlier. Two results in the same cycle belong to different shards, so their order doesn't matter. Promotions and sweep operations give no result, so their admission is not visible. A promotion is admitted no earlier than 4 core cycles after its response is accepted on ``dma_in``.

These cases can stall a pipe. The stalled request keeps its place, and ``ingN_ready`` is low while the pipe is full behind it.

- Both pipes have a request for the same shard, or both an insert or delete, in the same cycle. One is admitted and the other waits a cycle. The pipes take turns (round-robin).
- A shard is writing the result of an insert, delete, promotion or sweep operation admitted 4 cycles earlier.
- An insert or delete would be admitted to a shard one cycle after another insert, delete or promotion to that shard, or in the same cycle as an insert, delete or promotion to any shard.
- An insert or delete needs a victim slot and none is free (see Host traffic).
- A promotion has waited 8 cycles, and takes the cycle instead.

Two requests of one pipe never overtake each other, and a configuration write is admitted in its pipe's order too. Configuration writes from both pipes in one cycle are applied pipe 0 first, so pipe 1's value remains. A lookup reads ``CONTROL`` when its result is formed, 6 cycles after admission, before a write admitted in that cycle takes effect.

Sustained rate
^^^^^^^^^^^^^^

With both pipes offering lookups of uniformly hashed keys in every cycle, about 1 in 8 cycles has both pipes on one shard, so the engine sustains 2 - 1/8 = 1.875 lookups a cycle. Every insert, delete, promotion or sweep operation also takes the shard's cycle 4 cycles later. Promotions are admitted at most once every 4 cycles, so the rate stays above 1.8 even when every lookup misses. Inserts, deletes, evicting promotions and host reads each send one entry on ``dma_out``, which carries at most one a host cycle (0.455 a core cycle). Over a long run their sum can't exceed that, and a pipe whose insert or delete waits for a victim slot holds its later requests.

Host traffic
------------

Records to the host
^^^^^^^^^^^^^^^^^^^

Fields not listed are 0. A hash field holds the 51-bit hash in its usual layout.

============  =============  =================================================================================
Record        ``[127:124]``  Fields
============  =============  =================================================================================
Read          1              ``[11:0]`` read tag, ``[62:12]`` hash of the flow
Demotion      2              ``[62:12]`` hash with only the shard, the evicting sub-table's index and the
                             fingerprint set (other index fields 0), ``[65:64]`` sub-table, ``[77:66]`` backend
Delete        3              ``[62:12]`` hash of the deleted or inserted flow
Replacement   4              ``[62:12]`` hash of the inserted flow, ``[65:64]`` sub-table, ``[77:66]`` backend
                             and ``[93:78]`` fingerprint of the evicted entry
============  =============  =================================================================================

The read tag is ``{generation[7:0], tracker index[3:0]}``. A demotion cannot give the flow's full hash, since an entry holds only its fingerprint. The host files it under (shard, sub-table, index, fingerprint), replacing any copy at that location, and answers a read by searching the four locations (shard, s, index of s, fingerprint) for s from 0 to 3. A flow demoted twice from different sub-tables leaves two copies, so the host must answer with the copy that it filed last, not with the first location that holds one. The host keeps its copies when it answers, because a response can be dropped by a reset. Apply records in the order they arrive. A delete record removes the flow from all four locations. A replacement record does the same for the inserted flow, and then files the evicted entry as a demotion under (shard, sub-table, the hash's index for that sub-table, evicted fingerprint).

Every insert sends a delete or a replacement record, because the flow that it writes may have an older copy in the host table. A read therefore never finds a host copy older than the engine's entry, and the last written backend of a flow that is only on chip is lost at a core reset rather than replaced by an older one. A record is sent for every insert or delete whose result is given. For one that a core reset ends without a result, the record may or may not be sent, so after the reset the flow has either its value before the operation or after it.

Demotions, replacements and delete records enter one outbound queue in admission order of the operations that caused them. Read requests join the same queue when the lookup's result is formed, and a record goes ahead of a read that joins in the same cycle.

Responses from the host
^^^^^^^^^^^^^^^^^^^^^^^

=============  ===============================================
Bits           Field
=============  ===============================================
``[11:0]``     Read tag, as sent
``[12]``       Found
``[24:13]``    Backend (when found)
=============  ===============================================

Other bits are ignored. The host must send exactly one response to every read that it accepted, found or not, and must answer each read within 20 us. A response with found = 0 frees its tracker entry and changes nothing else. A response whose tag does not name a tracker entry that is waiting, with the current generation, is dropped. A response is written into its tracker entry within 5 core cycles of its transfer on ``dma_in``, and never waits for a victim slot or a shard. ``dma_in_ready`` is low only during a reset and while the inbound crossing FIFO is full, and the core side drains that FIFO at one response a core cycle.

Host read tracker
^^^^^^^^^^^^^^^^^

The tracker holds up to 16 host reads, each with the flow's 51-bit hash, a stale bit and, after the response, the host's backend. A lookup that misses starts a host read, and gets ``status`` 1, unless one of these holds:

- host reads are disabled, or the host side is in reset or not yet out of it;
- a read of the same hash is already in the tracker;
- the tracker is full, or 16 read requests are in the outbound queue and not yet accepted by the host (acceptance is seen within 4 core cycles after the ``dma_out`` transfer);
- an insert or delete of the same hash was admitted after this lookup, up to the cycle in which its result is formed (admission + 6);
- the other pipe's lookup started a read in the same cycle (one read a cycle; pipe 0 first).

Every insert and delete is compared with all 16 entries when it is admitted, and every demotion, a replacement's too, when its entry is evicted. A match marks the entry stale. For a demotion, a match is the same shard and fingerprint and the same index in the evicting sub-table. After a found response, the entry waits to be admitted as a promotion. Waiting entries are offered lowest tracker index first, so an entry with a high index can wait for as long as lower entries keep receiving responses. The wait has no bound. A stale entry is dropped at that point instead of promoted, because the on-chip operation is newer than the host's copy, and the entry is freed either way.

Resets
------

A core reset (``rst_n`` low) clears every core register except the outbound queue's and ends every request in flight, including one accepted in the cycle in which ``rst_n`` is first sampled low. Only the results that appear in the next 3 cycles are given. When the reset ends, every row of every SRAM is cleared, which takes 128 cycles. The first request can be accepted in the cycle ``ingN_ready`` first rises, at most 160 cycles after ``rst_n`` rises. Every tracker entry is freed, host reads are disabled, and the read generation advances. The outbound queue keeps its records and read requests through a core reset, and sends them once the reset has ended.

A host reset (``host_rst_n`` low) clears the host side of the DMA crossing. The core side sees it a few core cycles later through a synchronizer. It then frees every tracker entry, starts no further host read until the host reset has ended, and advances the read generation. Lookups, inserts and deletes go on. Each record stays in the outbound queue until the host has accepted it on ``dma_out``, and records that the host had not yet accepted are sent again after a reset of either domain alone, so no record is lost. A record can therefore reach the host twice, and a repeat carries the same data. Read requests in the queue are sent too, and the responses to those issued before the reset are dropped.

The generation advances once at each reset of one domain alone, and is cleared only when both resets are asserted together. A response to a read issued before a reset is dropped, as long as fewer than 256 resets of one domain alone have happened since the read was issued. After a reset of both domains the generation starts again at 0, so do not enable host reads until the host has answered or discarded every earlier read. A reset of both domains also empties the outbound queue, and records that the host had not accepted are lost. It is the only reset that clears the queue, so the first reset after power-up must be one, with both clocks running. The resets count as joint when the core side sees the host reset while ``rst_n`` is low or before the crossing is back up after a core reset, so resets less than about 12 host cycles apart at the pins can count as joint. A flow whose delete or replacement record is lost so can come back from the host table with an older backend, or after its delete. After a joint reset in traffic, clear or reload the host table before you enable host reads.

No port accepts a transfer while the logic behind it is in reset. ``ingN_ready`` is low from the cycle after ``rst_n`` is first sampled low until the table sweep ends. ``dma_in_ready`` and ``dma_out_valid`` are low from the host cycle after ``host_rst_n`` is first sampled low, and from at most 4 host cycles after a core reset starts, until both domains are out of reset. ``dma_in_ready`` rises within 12 host cycles after both resets have ended. A transfer made before its port falls, even in the first cycle of a reset, goes to logic that is not yet in reset, and nothing is lost that the reset does not already lose.

Requests that meet
------------------

The rules above give one outcome for each of these cases. Where the outcome depends on the admission order, the order is as the results show it.

===============================================================  ==========================================================================================
Case                                                             Outcome
===============================================================  ==========================================================================================
Two operations on one bucket in consecutive cycles               The second sees the first's write (write forwarding). Inserts and deletes are never
                                                                 admitted to a shard in the cycle after another insert, delete or promotion to it
Lookup of F one cycle after an insert of F                       Hit, with the new backend
Insert of F, then delete of F                                    Delete hits with the inserted backend, F is gone, and the delete record follows the
                                                                 insert's delete or replacement record on ``dma_out``
Insert of F while the host holds an older copy of F              The insert's record removes the host's copy, so only the on-chip entry remains
Delete of F, then lookup of F                                    Miss; a host read may start, and the host answers not found once it has applied the
                                                                 delete record, which went out first
Lookup of F misses, then insert of F before the read completes   The read's entry is stale and its promotion is dropped, so the inserted backend stays
Lookup of F misses, insert of F admitted up to the cycle in      No read is started for the lookup
which the lookup's result is formed
Promotion of F while F is present                                Nothing is written
Eviction of F while a read of F is in flight                     The entry is stale and the promotion is dropped
Two lookups of F in one cycle on both pipes                      Different cycles at admission, since they share a shard. At most one starts a read
Both pipes on one shard                                          Round-robin, one waits a cycle
Configuration writes from both pipes in one cycle                Pipe 0's first, then pipe 1's
Response after a reset of one domain                             Dropped (generation)
Response with found = 0                                          Entry freed, nothing written
Core reset with records not yet accepted by the host             The records are kept and sent after the reset. After it, every flow misses or returns
                                                                 its last written backend, and a deleted flow stays deleted
Victim queue full (16 records not accepted)                      Inserts and deletes wait at admission, lookups behind them on the same pipe wait too
===============================================================  ==========================================================================================
