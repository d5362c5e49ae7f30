Top clock tree, first runs
==========================

The top was placed on the routed shard's views and given its clock trees by ``flow/engine/cts.tcl`` (``make cts-engine``, 8 threads). Five attempts were made, and three of them led to RTL changes. Figures here are at the slow corner on placement parasitics with clock wires estimated on M5, so they are estimates until routing.

First tree
----------

The shard clock pins were taken off the clock, the tree builder built the top's tree from the pin, and a hand-placed H-tree fed the shard pins. Timing then failed on every path from ``scan_en``, since the flow leaves the scan enable free for hold repair::

    u_shard7/scan_en (flow_shard)         830.88 2122.89 -1292.01 (VIOLATED)

The flow now takes the scan enable's setup out of repair in every stage after placement, as placement already did. Sign-off holds it by case analysis in both modes. With that, the worst paths were the enables of the clock gates::

    u_host.u_queue.g_entry[30].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_L) 1074.06 1195.96 -121.90 (VIOLATED)
    u_request7.u_request_gate.u_cell/ENA (ICGx1_ASAP7_75t_L) 1092.68 1209.52 -116.84 (VIOLATED)

Each gate drove a whole register bank (51 to 126 registers) through a buffer tree of its own, so it saw the clock about 100 ps ahead of its registers, and the gate's setup is 62 ps against the flop's 35 ps. The top's registers also spread from 320 to 419 ps, with the 816 registers of the tracker's entries the latest.

Gate clones and leaf trim
-------------------------

Each gate is now cloned before the tree is built, so that every copy drives at most 16 registers and sits among them (87 gates became 522 copies). After the tree, a buffer is put after the driver of each leaf that is more than 60 ps ahead of the latest top register. The first version of that trim also delayed leaves that clock gates, which moved the gated registers later as well, and the window ran away (latest register 491, 511, 531, then 551 ps). Only leaves that clock registers alone are raised now. A buffer under the pin drives both roots, so that a delay at one root no longer speeds up the other.

RTL changes
-----------

Three groups of enables still came late, because each depended on a signal that arrives late in its cycle:

======================================  ==========================================  ============================  ===========================
Gate                                    Late input                                  Worst before repair           Change (commit)
======================================  ==========================================  ============================  ===========================
Outbound queue entries                  record from a shard's output stage          -139.0 ps, -16.9 ps repaired  records staged a cycle (79282fd)
Request registers                       arbiter grant to the far shards             -187.7 ps                     gate opens on the shard's want (270e15a)
Ingress, skid and head registers        arbiter grant through the advance signal    -227.5 ps                     gates open on registered conditions (12fbabf)
======================================  ==========================================  ============================  ===========================

After the three changes the worst path before repair was -79.7 ps at a skid register's input, and repair met setup::

    cts: top flops 394.9 to 454.7 ps, 0 leaves more than 60 ps ahead of the latest
    cts: 12 trim and 0 balancing buffers; estimated core insertion 454.7 ps, skew 59.8 ps
    cts: 0 buffers ahead of clock gates with late enables
    cts: setup WNS 1.4 ps, TNS 0.0 ps (slow); hold WNS 2.9 ps, TNS 0.0 ps (both corners)

==========================================  ================  ================  ================
Figure                                      First tree        Clones and trim   After RTL changes
==========================================  ================  ================  ================
Clock gates (copies)                        87                522               522
Top registers, late arrival                 320 to 419 ps     387 to 491 ps     395 to 455 ps
Shard pins                                  208 to 245 ps     219 to 249 ps     219 to 222 ps
Estimated core insertion, latest sink       419 ps            502 ps            455 ps
Estimated core skew                         99 ps             79 ps             60 ps
Setup WNS before repair                     -122 ps           -228 ps           -80 ps
Setup WNS after the stage                   not reached       -14.7 ps          +1.4 ps
Host clock, latest register                 210 ps            234 ps            230 ps
==========================================  ================  ================  ================

The second column is the run with the queue staged but the request and ingress gates unchanged. Its setup WNS after the stage comes from the run before it (queue not staged), whose repair ended at -14.7 ps on the request gates. Not checked here: routing, extraction, flat timing across the shards and hold at the fast corner on routed parasitics.
