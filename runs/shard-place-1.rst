Shard placement, first run
==========================

The shard was floorplanned, given its power grid, scan-swapped and placed by the project's own stages (``make place-shard``), commit 6c646fa, 8 threads.

.. image:: pictures/shard-place-1.png
   :width: 400

The core is 91.85 x 79.92 um. The 52% target alone gives a core 1.15 times wider than tall, but four SRAM pairs with their pin channels need at least 91.85 um of width, so the width was set to that. The eight macros sit in two rows along the south edge, each sub-table's pair mirrored about a 9.72 um channel that holds its bank select and read register. The pins are on the north edge, requests to the west and results to the east.

Report lines (``build/flow_shard/placed.rpt``)::

    check_setup: clean
    setup WNS 133.8 ps, TNS 0.0 ps (slow corner)
    hold WNS 0.8 ps, TNS 0.0 ps (fast corner, ideal clocks)
    cells 7718 (1001.3 um2, taps included), macros 2889.2 um2, utilization 53.0%
    flavours: LVT 3515, RVT 3358, SLVT 845 (10.9% of cells)

==================================================================  ==========
Path                                                                Slack (ps)
==================================================================  ==========
``u_output.out_index`` to ``vic_index[19]`` (600 ps output budget)  133.8
``u_compare.compare_fp[4]`` to ``u_output.rsp_backend[11]``         244.9
SRAM input pins (address from the shard input register)             352.5
SRAM read, ``rd_out`` through the bank select to ``read_bucket``    502.6
==================================================================  ==========

The SRAM read cycle, which the review of the plan estimated at about 330 ps of logic, leaves 502 ps of slack with the macro's 10% typical-only derate, so the bank select costs no stage (design review R1). Four scan chains of 352 to 353 flops were stitched by location.

Not checked in this run: anything after the clock tree (hold with real clocks, insertion delay), routing, and the IR drop beyond an own estimate of 0.41% on VDD and 0.43% on VSS with M6 straps tightened to a 2.16 um pitch (estimate, typical-only SRAM power).
