The shard's clock tree split at its clock gates
===============================================

The shard's own tree reached 174.3 to 210.7 ps at SS (run shard-2d) against its share of 200 ps of the block's 595 ps. This record finds the cause and tries one fix on the shard alone. The top was not rebuilt on it, so the fix is not in the block.

Where the time goes
-------------------

Insertion is the late rise arrival at SS with derates from the clk pin's loads, on shard-2d's final database and extraction, the basis of the shard's final report:

=====================================================  ======  ===============  ============  ==============
Sinks                                                  Count   Arrival (ps)     Cells deep    Delay buffers
=====================================================  ======  ===============  ============  ==============
Ungated flops                                          86      203.1 to 210.7   8             4
SRAM clock pins                                        8       205.3 to 208.5   7             4
Read gate of sub-table 3                               64      202.6 to 206.3   7             2
Read gates of sub-tables 0 and 2                       128     199 to 202       7             2
``u_compare_gate``                                     347     187.8 to 204.0   6             0
``u_held_gate``                                        256     180.7 to 196.6   6             0
``u_access_gate``, ``u_read_gate``, ``u_result_gate``          185 to 194       6             1
``u_write_gate``                                       256     174.3 to 187.1   6             0
Read gate of sub-table 1                               64      181.7 to 184.9   6             1
=====================================================  ======  ===============  ============  ==============

The tree builder takes the ten ``ICGx1`` gates as sinks of a two-level tree and builds a three-level tree of its own below each gate, so every gated flop is six cells deep, at 18 to 35 ps a cell. Along the compare gate's branch the clock reaches the gate at 62.1 ps, then 92.4, 123.5 and 157.8 ps through the gate's tree, and the flop at 204.0 ps. Latency balancing then pads the rest to that depth: four delay buffers (90 ps) ahead of the ungated flops and the SRAM feed, and one or two ahead of five gates. The SRAM clock buffers, which the stage hangs on the register tree once it is built, raise that net's wire from 11.5 to 28.7 fF, which makes the ungated flops and SRAMs the latest sinks by 14 to 18 ps. The placement estimate of the clock wires is pessimistic (179.5 to 220.5 ps against 174.3 to 210.7 ps extracted), and the gates lie up to 25 um from their banks, which adds one wire at most. Neither is the cause.

The fix
-------

The change, kept beside this record as a patch to the shard's clock stage, clones each clock gate before the tree is built, as the top's does: each copy drives at most 16 registers, sits at their centroid and is sized to ``ICGx5``, 100 copies in all. The tree is then built on the clk net alone (``-clk_nets``), so each copy stands where a leaf buffer would, with macro clusters of 8 within 40 um. Every sink is then four cells deep, and balancing adds one delay buffer. With clusters of 4 within 50 um, the default, the tree had 25 leaves on two unequal branches and 41.9 ps of skew.

On copies of the placed database with 3 threads, on the same estimates as the baseline:

================================  ==============================  ==============================
Basis, SS                         Before (min, max, mean, skew)   After (min, max, mean, skew)
================================  ==============================  ==============================
Clock stage, placement estimate   179.5, 220.5, 194.0, 41.0 ps    140.5, 162.6, 150.1, 22.0 ps
Global routing, route estimate    184.4, 228.4, 202.3, 44.0 ps    146.7, 171.5, 156.3, 24.8 ps
================================  ==============================  ==============================

Other trials on the same basis were worse: ``ICGx4`` copies with the default clustering (178.8 ps latest, 41.9 ps skew), ``ICGx4`` with clusters of 8 (163.9 ps, but 59.3 ps of clock slew), copies limited to a span of 12 to 20 um (skew 32.5 to 34 ps, 187.7 ps latest at global routing), and SRAM buffers fed from the nearest gate copy's leaf net (171.9 ps, hold repaired only to 16.5 ps).

The routed shard on the fix (run shard-3)
-----------------------------------------

``make shard`` with 4 threads on commit 2d8a96f with the change to the shard's clock stage, in a checkout of its own::

    cts: 10 clock gates split into 100 copies of at most 16 registers
    insertion delay from the clk pin, 1419 flop and macro clock pins: min 138.8 ps, max 160.8 ps, mean 148.2 ps, skew 21.9 ps
    insertion delay at the 8 SRAM clock pins: min 143.9 ps, max 149.2 ps
    setup WNS 57.3 ps, TNS 0.0 ps (slow corner)
    hold WNS 17.1 ps, TNS 0.0 ps (fast corner)

==============================  ===========================  ===========================
Figure                          shard-2d                     shard-3
==============================  ===========================  ===========================
Insertion at SS                 174.3 to 210.7 ps            138.8 to 160.8 ps
Shard skew                      36.3 ps                      21.9 ps
Setup, final report             +56.0 ps                     +57.3 ps
Hold at FF, final report        +13.3 ps                     +17.1 ps
Cell area                       1,164.8 um2                  1,110.8 um2
Setup, hold at sign-off         +65.6 ps, +13.3 ps           +118.5 ps, +17.1 ps
==============================  ===========================  ===========================

The whole sign-off run on it, with 4 jobs, passed every check but two: ``rebuilt``, since the committed views are shard-2d's, and ``record``, whose figures moved (timed endpoints 7,176 against 6,996, from the gate copies). The clock checks, slew and electrical checks, equivalence, lvs and drc passed.

Why it is not in the block
--------------------------

The top balances its shard trunk against the shard's mean insertion in the final report, so a shard 44 ps earlier changes the top's clock stage, its hold repair and its whole routing, a rebuild of about four hours, which did not fit beside the clean run of the block (run clean-1). The top's flat insertion and skew on the fix were therefore not measured, and the shard's share in the specification stands. The change is kept out of the flow until the top is rebuilt and signed off on it.
