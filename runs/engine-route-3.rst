The top rebuilt on the stronger grid, and its first ECO
=======================================================

Run engine-route-3
------------------

``make`` rebuilt the top from its shard placement stage on the scripts of commit 764cb86, with the rows one row further from the shards, M7 straps every 5.12 um, 1.8 um M8 and M9 straps every 6 um and bumps that swap places in alternate rows. The stages up to global routing took 55 minutes with 8 threads, while other runs shared the machine::

    cts: 158 trim and 0 balancing buffers; estimated core insertion 462.6 ps, skew 89.0 ps
    grt: before repair, setup WNS -37.6 ps, TNS -5517.7 ps; hold WNS -1.8 ps, TNS -5.6 ps
    [INFO RSZ-0032] Inserted 1789 hold buffers.
    grt: setup WNS 4.8 ps, TNS 0.0 ps (slow); hold WNS -5.9 ps, TNS -35.8 ps (both corners)

The hold repair at global routing left 35.8 ps of negative slack this time, against none in run engine-grt-17; its cause was not looked for. Detailed routing with 14 threads ended with no violation after its seventh pass, in 1 h 45 min, with 581,182 um of wire::

    pass   0        1       2       3      4      5      6
    left   19,416   3,488   2,417   68     1      1      0

Drop on the new grid
--------------------

The router's database went through fill, the final stage and GDS outside the main build, and sign-off's ir, grid, lvs, placement and routing checks ran on it. All five pass. The drop is now within the top's share::

    Worstcase IR drop: 7.96e-03 V, Percentage drop: 1.14 %   (VDD, 435 feed points)
    Worstcase IR drop: 7.56e-03 V, Percentage drop: 1.08 %   (VSS, 441 feed points)

=================  ===================  ===================
Figure             engine-route-2       engine-route-3
=================  ===================  ===================
VDD drop           2.88% (20.2 mV)      1.14% (7.96 mV)
VSS drop           2.35% (16.5 mV)      1.08% (7.56 mV)
=================  ===================  ===================

These figures come from the database before the ECO and with the SRAMs' typical-only power, so they are estimates until the whole run on the final database.

ECO stage, first run on the routed top
--------------------------------------

The ECO stage read the extracted parasitics and found setup at -24.5 ps and hold at -4.3 ps (FF), both at this level. It then clocked seven early groups of port flops (51 flops) through a buffer each, against a mean port-flop arrival of 412.3 ps, repaired slew and setup by sizing, and padded 52 hold endpoints under 10 ps::

    eco: repaired, on estimates for the changed nets, setup WNS 10.0 ps, TNS 0.0 ps (slow); hold WNS -4.3 ps (fast)
    eco: 52 hold paths padded
    eco: padded, on estimates for the changed nets, setup WNS 10.0 ps, TNS 0.0 ps (slow); hold WNS -10.1 ps (fast)
    eco: 128 cells new or resized
    eco: 292 nets to reroute

The hold figure after padding reads worse on these estimates, since a split net keeps its old extracted network while the new nets have none; the extraction after rerouting decides. Two weaknesses of the stage showed:

- The router reworks the whole die in an ECO: its first pass took 25 minutes and met 5,140 violations, and the second left 2,955.
- When the router stops on a pin without an access point (DRT-1231, here ``u_host.u_queue.g_entry[8].word[75]/SI``, on a net that the stage had not touched), the stage adds that pin's net and starts the router again from its first pass. That cost this run its first two passes, and the restarted first pass ended with 8,054 violations, more than the first attempt's 5,140.

The ECO run was stopped there, after 1 h 35 min of routing, since it was not converging within the session. The rerouted and extracted result, fill, the final database and the whole sign-off run on it were not reached. The stage's rerouting needs a cheaper form before the next round: the port-flop delays and hold pads could move ahead of detailed routing, which would leave the routed database only threshold swaps, which change no wire.
