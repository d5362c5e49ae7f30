Shard back end, first pass
==========================

The shard was taken from its placed database (run shard-place-1) through the clock tree, global and detailed routing, fill, GDS and its hand-off views by the project's stages (``make shard``), 8 threads, and the whole sign-off was run on it (``signoff run signoff/flow_shard.toml``). The database was written at 20:25 from the stage scripts as they stood then. The scripts committed with this record (commit after c3bb976) carry later edits to the global routing and final stages, whose rerun was not finished in this session, so the figures below belong to the earlier revision.

.. image:: pictures/shard-1-routed.png
   :width: 400

The clock tree keeps the SRAM clock pins on the register tree. Insertion delay at SS from the ``clk`` pin is 177.4 to 210.2 ps (mean 194.2 ps) over 1,419 flop and macro clock pins, with 32.8 ps of skew, against the plan's 200 ps for the shard's own tree. The SRAM clock pins sit at 202.0 to 206.6 ps.

Report lines (``build/flow_shard/final.rpt``)::

    check_setup: clean
    setup WNS 57.6 ps, TNS 0.0 ps (slow corner)
    hold WNS 5.1 ps, TNS 0.0 ps (fast corner)
    cells 9182 (1140.5 um2, taps included), macros 2889.2 um2, utilization 54.9%
    flavours: LVT 3646, RVT 4691, SLVT 845 (9.2% of cells)

Sign-off (``build/signoff/shard-full/report.json``): every check passed except ``record``, because ``runs/signoff.csv`` has no row yet and a run with ``--record`` was not made. The main figures were:

=========================================  ==============================
Figure                                     Value
=========================================  ==============================
Setup slack, func, SS                      +65.9 ps (``vic_index[7]``)
Hold slack, func, FF                       +5.7 ps
Clock latency, skew (sign-off)             192 ps, 33 ps
Clock slew at TT                           48.1 ps (limit 60)
Port register skew, SS                     16.7 ps (limit 45.5)
Static IR drop, VDD and VSS                0.29% and 0.27% (share 0.5%)
Power on the workload                      50.2 mW (SRAMs 48.7 mW)
DRC, LVS, routing, antenna                 0 violations
Utilization                                54.9%
Gate-level runs                            all pass, synthesis and final
=========================================  ==============================

An earlier run of the same day failed ``clocks`` (62 ps of slew at TT on 10 of 1,411 clock pins) and ``gatesim`` (the shard-answer assertion fired from a random start before reset). The later run had a rebuilt clock tree and the assertion change of commit 9754bc0, which makes the check wait for a first reset. The power figure rests on the SRAM's typical-only view and the specification's 3 mW per macro, so it is an estimate.

Not done: a run with ``--record``, and a rerun from the committed scripts. The shard's utilization after routing (54.9%) is above the 52% target by 2.9 points, mostly hold and repair buffers.
