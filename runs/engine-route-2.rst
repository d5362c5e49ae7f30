The top's first whole sign-off run, and its causes
===================================================

Run engine-route-2
------------------

The routed database of run engine-drt-7 (scripts of commit 0ed8256) went through the repair stage, which passed it through with no marker, and through fill, the final stage, GDS, the routed picture and the three timing views, with 8 threads, in 7 minutes. The filler stage placed 1,272,781 fillers and left no site empty.

.. image:: pictures/engine-route-2.png
   :width: 100%

The whole sign-off run of the top, without drc (``signoff run signoff/flow_engine.toml --only ... -j 8``), took 29 minutes::

    SIGNOFF FAIL flow_engine (not signed off): 7 passed; failed: gatesim, equiv, rtl, crossings, placement, macros,
      grid, routing, antenna, power, lvs, corners, parasitics, sdc, constrained, exceptions, levels;
      open: structure, ir, slack, clocks, electrical, record; not applicable: frozen, rebuilt, faults; not run: drc

Every check under "failed" failed only on its own pending row ("nothing fails under the pending row: remove the row"): the equivalence, gate-level simulation, crossings, placement, routing, grid, LVS and the rest pass on the routed top. What failed on the design:

===========  =================================================================  ============================
Check        Sign-off's line                                                    Limit
===========  =================================================================  ============================
slack        setup -27.9 ps at SS in func mode, u_shard4/vic_index[18] to        0
             u_host.u_tracker.stale[1]; 17 of 15,856 endpoints, -147.5 ps
ir           drop/VDD 2.88% (20.2 mV at u_request4.req_fp[0]);                    1.5%
             drop/VSS 2.35% (16.5 mV at u_shard0)
clocks       port_skew/func/SS/clk 46.3 ps, u_result1.res_status[1] at 327.6     45.45 ps
             ps against a mean of 373.9 ps; 35 of 567 port registers over
electrical   slew/func/SS 15 pins over, worst the enables of the tracker's        320 ps
             entry-14 clock gates at 339 ps
structure    49 constant outputs and 103 unread inputs, dma_out_data[100] ...     listed under [[allow]]
===========  =================================================================  ============================

Hold passed in every mode and corner (+4.5 ps), and so did the port budgets, clock slew, latency and skew apart from the port skew above. The figures: 426.5 mW, 580,910 um of wire, 32,048 timed endpoints, cell area 7,122 um2.

Causes and fixes
----------------

- Slack. The global-route stage had estimated +6.5 ps. The extracted parasitics read 34 ps worse on long top wires: the worst path starts at a shard output pin whose 27.8 fF wire has a 141 ps slew. The final report of the flow gives the same figure as sign-off. A new stage (``flow/engine/eco.tcl``) repairs on the extracted parasitics of the routed database, as a scripted ECO. On this database it read +11.0 ps after sizing and threshold swaps on 31 cells (before rerouting).
- IR drop. Two causes. The spine's edge rows had their outer VDD rail exactly on the power grid's boundary, 1.08 um from the shards, where no M5 strap reached it (20.2 mV on VDD at y = 150.39 and 86.67 um). And each shard draws 50 mW through its M6 pins from a mesh of 1.6 um straps every 8 um on M8 and M9, with only two bump columns of one supply over some shards. An analysis of the grid alone with the shards' power, outside the build, read the shards at 16.4 mV (VSS) and 15.1 mV (VDD), which is the figure sign-off gives, and these alternatives:

  =====================================================================  ==========  ==========
  Grid                                                                   VSS (mV)    VDD (mV)
  =====================================================================  ==========  ==========
  As built: M7 every 10.24 um, M8 and M9 1.6 um every 8 um               16.4        15.1
  M8 and M9 2.0 um every 6 um                                            12.0        10.6
  Also M7 every 3.84 um                                                  8.6         9.5
  M7 every 5.12 um, M8 and M9 1.8 um every 6 um                          7.9         9.3
  Also bumps swapping places in alternate rows                           7.7         8.1
  =====================================================================  ==========  ==========

  The last line is now the grid (``flow/engine/pdn.tcl``), and the rows stop one row further from the shards (``flow/engine/shards.tcl``), so that the spine's edge rails are strapped. M8 allows at most 2.0 um of width, so wider straps were not tried.
- Port skew. The result flops at the east end hang on small clusters of the tree, about 40 ps ahead of the ingress flops, which are most of the 567 port registers. The ECO stage clocks each early group of port flops through a buffer where the group's hold slack allows.
- Slew. ``repair_design`` and ``repair_timing``'s buffering both stop on the routed database with RSZ-0074, since they take trees from global routes that the database no longer holds for every pin. The ECO stage repairs slew on placement estimates for the nets that it buffers, with a 10% margin, and setup by sizing alone.
- Structure. The DMA word is 128 bits wide, and the record formats use fewer. The unused bits are listed under ``[[allow]]`` with the interface description's reason; a run of the structure check alone then passes.

Flat timing on this database
----------------------------

``make flat-timing`` ran on this database (both netlists and SPEFs): core insertion 350.3 to 430.5 ps at SS over 18,424 flop and macro clock pins (skew 80.2 ps), host 207.8 to 218.4 ps. It fails on setup (-25.4 ps) and on one hold path, ``scan_in[1]`` to the scan input of ``u_request2.req_index[31]`` in func mode at SS (-5.5 ps), which the top's own view reads at +3.4 ps at FF. The ECO stage now pads every hold endpoint under 10 ps with a buffer where its setup slack allows.

ECO stage, first runs
---------------------

The first runs of the ECO stage on this database found its traps:

- With ``scan_en`` left timed for setup, the stage saw -1,742 ps on the scan enable, since it had not freed it as the other stages do.
- Extraction inside the session drops the router's patches from the wires in memory, and the router's first pass of the ECO then met about 700,000 violations by 20%. Extraction is now a stage of its own (``flow/engine/extract.tcl``), and the ECO reads its SPEF.

DRC on this database
--------------------

The drc check ran alone on this GDS afterwards (``--only drc -j 2``, 69 minutes, 231 of the die's 1,152 windows of 10 um): it passes. 196,463 markers lie in 17 rules that stock blocks break too, which sign-off does not judge.
