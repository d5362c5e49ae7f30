Protocol models
===============

Two Murphi models check the rules on which the host protocol and the shard pipeline rely. The message model (``model/murphi/host_protocol.m``) follows flows through the tracker, the outbound queue, both crossings and a host that keeps its own table. The pipeline model (``model/murphi/shard_pipeline.m``) follows the read-modify-write (RMW) pipeline of one shard cycle by cycle. Both are cut to the smallest size at which requests collide, and rumur explores every reachable state of each.

Running the models
------------------

Run both with ``make model``, which calls ``scripts/run_models.sh``. The script needs rumur (Debian package ``rumur``) and a C compiler. For each run it writes the model with that run's sizes into ``build/murphi/``, generates the verifier, compiles it with ``-O2 -mcx16`` and runs it on 2 threads with a limit of 300 s. It prints a line for each run and for each model, and exits with 1 when a run finds an error, times out or doesn't complete. CI doesn't run the models.

Two runs take rules out of a model and must end in a counterexample, which shows that the checks can fail.

.. list-table::
   :header-rows: 1
   :widths: 28 40 14 10 8

   * - Run
     - Model and sizes
     - Expected
     - States
     - Time
   * - ``host_protocol_two_flows``
     - Message model, 2 flows, 1 victim slot, 1 read slot, 1 host read
     - pass
     - 6,612,700
     - 170 s
   * - ``host_protocol_one_flow``
     - Message model, 1 flow, 2 victim slots, 2 read slots, 2 host reads
     - pass
     - 2,695,784
     - 61 s
   * - ``host_protocol_first_copy``
     - Message model, 1 flow, host answers from the first location found
     - pass
     - 158,732
     - 4 s
   * - ``host_protocol_reset_drops_records``
     - Message model, 2 flows, an insert without an eviction sends no record, and a core reset empties the outbound queue
     - ownership fails
     - stops early
     - 1 s
   * - ``shard_pipeline``
     - Pipeline model
     - pass
     - 1,094,996
     - 20 s
   * - ``shard_pipeline_no_spacing``
     - Pipeline model without the rule that keeps two RMWs a cycle apart
     - data fails
     - stops early
     - 1 s

The times were taken on a shared machine. Most of the message model's time goes into the deadlock check, which rumur does on one thread after the search. With compiling, the script takes about 6 minutes.

Message model
-------------

The model holds one shard, in which flows collide in their buckets. The core side has the on-chip table, the operations between admission and their output stage, the victim slots, the tracker with its stale bits and generation, and the outbound queue. The host side has the host table and the reads that the host has accepted and not yet answered. Either reset can be asserted at any time, alone or together with the other, and the core side sees the host reset and its end some time later.

Each operation acts on the table at admission and produces its record or its host read at the output stage, in admission order (Flow engine interface, "Ordering and contention"). An insert or promotion of an absent flow can take a free slot or evict the other flow, and a separate rule lets a flow outside the model evict a flow at any time. Every insert sends a delete record, or a replacement record when it evicts, and the host applies a replacement as a delete of the inserted flow followed by a demotion of the evicted one. Every step, including each host answer, may come after any delay.

A core reset alone clears the table, the tracker and the operations in flight, and keeps the outbound queue, whose records and reads are sent again from the first one that the core has not seen accepted. Operations in flight give their results in admission order, so the reset cuts off the youngest ones. Those that still give their result as the reset starts are covered by the output stage firing just before the reset. An insert or delete that the reset cuts off gets no result, and its record may or may not be sent (Flow engine interface, "Records to the host"). The model sends none, so it leaves out the case in which the record is sent, and takes the flow's last written state from before that operation. A reset of both domains also empties the queue.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Model
     - Engine
   * - Flows
     - 2, or 1 in the one-flow run
     - 16,384 on chip
   * - Sub-tables under which the host files a copy
     - 2
     - 4
   * - Tracker entries
     - 2
     - 16
   * - Generation values
     - 2
     - 256
   * - Victim slots
     - 1, or 2
     - 16
   * - Read slots
     - 1, or 2
     - 16
   * - Operations between admission and output stage
     - 2
     - up to 7 per shard
   * - Reads accepted by the host and not answered
     - 1, or 2
     - set by the host
   * - Backends
     - 2
     - 4,096

Two flows with two tracker entries, one victim slot and one read slot is the smallest size at which requests collide. The flows evict each other, share the tracker and wait for the same slots, and an operation can be admitted while an earlier one is still before its output stage. The one-flow run makes the queue deeper instead, so that records, repeats after a host reset and reads from before a reset pile up.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Ownership
     - When nothing is in flight, no reset is asserted and the tracker is empty, every flow whose last operation was an insert is on chip with that backend, or absent on chip and answered by the host with it. After a core reset alone it may also be in neither place, so that it misses. A deleted flow is in neither place.
   * - Data
     - A promotion that writes a flow writes the backend of the flow's last insert, and never brings back a deleted flow. This holds across a core reset alone too.
   * - Order
     - Each record carries a sequence number for its flow. The host must receive the records of a flow in admission order, each one possibly repeated, so a lost or overtaken record fails.
   * - Deadlock
     - Once traffic and resets stop, a state with nothing in flight is reachable from every state.
   * - Messages
     - A response of the current generation that finds no waiting entry, a response from before a reset that is accepted, and an outbound queue overflow are errors.

A core reset alone can therefore lose flows that were only on chip, but it never brings back an older backend or a deleted flow.

Pipeline model
--------------

The model holds one shard with two sub-tables of two rows. Row 0 of each sub-table is the bucket of every flow, so all requests collide there. Row 1 holds entries of other flows and is reached only by the aging sweep, which covers the row compare of the forwarding. Buckets have their two slots. Two flows, two backends and the ages 0 and 1 are used. After the reset sweep, any of the row 0 slots may hold an entry of another flow, so buckets fill and entries are evicted.

In each cycle the model admits one lookup, insert, delete, promotion or aging operation, or none, under the two busy rules of the Flow engine specification ("Shard pipeline"). No request is admitted in cycle a+4 after an RMW in cycle a, and no RMW in cycle a+1 after an RMW in cycle a.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Holds a request admitted in cycle a
   * - Macro input register (address)
     - a+3
   * - Read register
     - a+4
   * - Compare register
     - a+5
   * - Output register, which the macro samples for the write at the start of a+7
     - a+6

While an RMW is in the output register, its write is forwarded to later requests for the same bucket. A request admitted 3 cycles after the RMW takes it into its read register, one admitted 2 cycles after takes it into its compare register, and a lookup admitted 1 cycle after re-matches its fingerprints against it. Nothing else is forwarded and nothing else stalls. The model counts admission from the macro read, since the three registers before the macro only delay a request.

A reference table executes each operation at admission, one at a time. The model checks that the outcome formed in the output register (hit, backend and the demotion or delete record) equals the reference outcome, that the macro is never read and written on one edge, and that the table equals the reference whenever the pipeline is empty. Both sides use one decision function, so the model checks which bucket contents reach the decision. The decision itself is checked by the reference model and the testbench.

Decisions
---------

These points had to be settled to write the models. Those that change what you see at the ports belong in the Flow engine interface.

- The host answers a read with the copy that it filed last. Every insert removes the host's copies of its flow, so all copies of a flow carry its last written backend, and a host that answers from the first location found passes too (run ``host_protocol_first_copy``). The interface keeps the rule, which costs the host little.
- An insert or delete that a core reset cuts off before its result counts as not done, because it sends no record and the table is cleared. After the reset, its flow misses or returns the backend from before that operation.
- The host keeps every copy when it answers a read and removes copies only for a delete record. A host that removes the copy it answers from loses the flow whenever a reset drops the response.
- The host answers a read from its table as it stands when it accepts the read, and may still answer reads accepted before a reset after the reset has ended.
- Operations reach their output stage one at a time, so the rule that a record goes ahead of a read joining the queue in the same cycle is not exercised.
- The outbound crossing is a pointer into the outbound queue, since its entries are copies of queue entries. A host reset loses the acceptances that have not reached the core side, so those entries are sent again. Responses go from the host straight into the tracker in any order, which covers every order that an inbound FIFO fed by such a host can deliver.
- Inserts and deletes are compared with the tracker at admission and demotions at their output stage, as the Flow engine specification ("Host subsystem") places them. An operation counts either before or after a read's allocation, so the cycle in which both happen together is left to the testbench.
- A reset of one domain alone is held off while a read issued before the previous such reset is still in flight, because with 2 generation values the next reset would give that read's tag again. This stands for the interface's limit of fewer than 256 such resets between a read and its response.
- Host reads are enabled again after a core reset only when no read from before the reset is left in the queue or at the host (Flow engine interface, "Resets").
- With the newest-copy rule the sub-table of a copy changes no outcome, so the message model places every flow in sub-table 0 and the host keeps one copy per flow. The first-copy run places flows in either sub-table.

What the models leave out
-------------------------

The message model leaves out cycle timing, so the promotion spacing and the guarantee after 8 waiting cycles are not checked. It has one shard, no flows that alias (same shard, fingerprint and one index), no table geometry, no ages and no aging sweep, and placement and eviction are free choices. With one shard, a core reset cuts off the youngest operations in flight. Across several shards, each of which sees the reset in its own cycle, the operations cut off are the youngest of each shard, and the model doesn't cover that mix. Lookup results other than the decision to start a read, and configuration writes other than the host-read enable, are out. With two flows, the queue holds one record and one read, and three or more generations of reads in flight were cut to stay under five minutes.

After a reset of both domains, the expected state of every flow is unknown until its next insert or delete, since the records that the host had not accepted are lost (Flow engine interface, "Resets"). The model doesn't check what such a flow returns until then.

The pipeline model leaves out the other shards, sub-tables 2 and 3, flows that share only some of their buckets, ages above 1, the epoch counter, the reset sweep and the result crossbar. The top's arbitration between the two pipes, the promotion spacing and the victim slots are out, so every sequence that the two busy rules allow is admitted.

Counterexamples
---------------

Records lost at a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The run ``host_protocol_reset_drops_records`` takes out two rules: an insert without an eviction sends no record, and a core reset empties the outbound queue. The trace has two flows F and G. G is inserted with B1, and an insert of F evicts G, whose demotion with B1 the host accepts. G is deleted and gives its result, so its delete record is queued. A core reset then empties the queue before the host accepts the record. Once everything has drained, the host still holds G with B1, so a deleted flow comes back. With both rules the run passes, and it stays in the script as the check that the ownership check can fail across a core reset.

The bench case puts every flow in shard 0 with its own fingerprint. G has the bucket indices (1, 1, 1, 1) in sub-tables 0 to 3, and W1 to W7 and X have (1, 2, 2, 2). Insert G with B1, then W1 to W7 and X. X evicts G, since all ages are 0 and G is first in candidate order. Wait until the host has accepted the replacement record of X, which demotes G. Delete G, hold ``dma_out_ready`` low from its result on, and reset the core alone for 4 cycles. After the reset, enable host reads and look up G. The lookup misses and starts a read, the host receives the delete record ahead of the read and answers not found, and a later lookup of G misses.

Two RMWs a cycle apart
^^^^^^^^^^^^^^^^^^^^^^

Without the rule that keeps two RMWs to one shard a cycle apart, an insert of F followed by a delete of F in the next cycle fails. The delete reads the bucket before the insert's write and misses F. The rule is in the specification, and this run stays in the script as the check that the pipeline model can fail.

The bench case inserts F with B1 and deletes F on the same pipe in consecutive cycles. The delete's result comes at least 2 cycles after the insert's, it hits with B1, a delete record follows on ``dma_out``, and a later lookup of F misses.

Rules taken out by hand
^^^^^^^^^^^^^^^^^^^^^^^

Each rule or pair of rules below was taken out of a model once, by hand and outside the script, to see whether the model notices. Each counterexample is a directed bench case.

.. list-table::
   :header-rows: 1
   :widths: 28 17 55

   * - Rule taken out
     - What failed
     - Bench case
   * - An insert sends a delete or replacement record
     - Ownership
     - As in the bench case of the previous section, but G is inserted again with B2 in place of the delete. After the reset a lookup of G misses and starts a read, the host answers not found, and a later lookup of G misses.
   * - Inserts and demotions both mark matching tracker entries stale
     - Data
     - F is demoted with B1. A lookup of F misses and starts a read, F is inserted with B2 before the response, and F is evicted before the promotion. The promotion is dropped. A later lookup of F misses and starts a read, and after its promotion a lookup of F hits with B2.
   * - A delete marks matching tracker entries stale
     - Data
     - F is demoted. A lookup of F misses and starts a read, and F is deleted before the response. The promotion is dropped, and a later lookup of F misses.
   * - A lookup starts no read when its flow was inserted or deleted after it
     - Data
     - F is demoted. A lookup of F is followed 1 to 6 cycles later by a delete of F. The lookup's status is 0, and a later lookup of F misses.
   * - The generation advances at a host reset
     - Messages
     - A lookup of F misses and its read reaches the host, which holds the response. The host is reset. After the reset a lookup of F misses and starts a read. The host sends the old response first, which is dropped, and then the new one, which promotes F.
   * - The tracker is freed at a host reset
     - Deadlock
     - Reads are in flight at a host reset and are never answered. After the reset, misses of other flows still start reads (status 1).
   * - Host reads stay disabled after a joint reset until old reads are answered
     - Messages
     - This is a rule for the host software, and the testbench's host follows it.
   * - The host keeps the copy that it answers from
     - Ownership
     - This is a rule for the host, and the testbench's host follows it.
   * - Forwarding into a request 1, 2 or 3 cycles after an RMW (pipeline model)
     - Data
     - F is inserted with B1 and again with B2, and a lookup of F follows 1, 2, 3, 4 and 5 cycles after the second insert. Each hits with B2, and the lookup 4 cycles after waits a cycle.

Three rules gave no counterexample when taken out alone. The insert compare and the demotion compare cover for each other. Without the insert compare, the inserted flow leaves the chip only through an eviction, which the demotion compare marks, a delete, which marks the entry too, or a core reset, which frees it, and a promotion of a flow that is on chip writes nothing. Without the demotion compare, a backend changes only through an insert, which marks the entry itself. Without the rule that a flow already in the tracker starts no second read, both reads are answered with the same copy. All three stay as specified, because they save promotions and host reads.
