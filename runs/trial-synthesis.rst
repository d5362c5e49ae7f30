Trial synthesis
===============

Both levels were synthesized at full size through the stock flow's Yosys step (CORNER WC, LVT then RVT then SLVT, no adder map, DFFHQx4 barred so that every flop has a scan twin), commit 6c646fa.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Area (um2)
     - Flops
     - Clock gates
     - ``cells`` setting (synthesis may hold 1.5 times)
   * - flow_shard
     - 6,495 (8 SRAM macros)
     - 3,624
     - 1,411
     - 10
     - 44,000
   * - flow_engine
     - 29,029 (8 shard black boxes)
     - 4,612 (own cells)
     - 7,324
     - 87
     - 32,000

The shard area includes the eight macros (2,889 um2), so its own cells take about 735 um2 before scan, taps and buffers. The plan estimated 22,000 instances and 2,400 um2 for a shard. The difference is mostly in the plan's allowance for the compare and forwarding logic, which needs about 1,400 flops and 5,000 gates.

``SUBTABLES`` stays at 4. The rule is 4 unless the shard at 4 breaks a limit (the cells ceiling, 52% utilization with 12 um channels, or timing), and none is broken: the shard is at 15% of its ceiling, places at 53.0% (run shard-place-1) and meets setup with 133 ps to spare. The block therefore keeps 64 macros and 16,384 flows.

The floorplan was sized again from these counts. The shard core is 91.85 x 79.92 um instead of the plan's first estimate of 110 x 94 um, which gives a die of 416.7 x 208.2 um with a 35.9 um spine.
