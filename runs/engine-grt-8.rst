Top global routing with the clock rule
======================================

Run engine-grt-8 ran the global-route stage of commit 512b2b1, which puts a double-spacing rule on every net that a hand-placed clock buffer drives, on the clock-stage database of run engine-cts-3 and the views of run shard-2c. It ran with 4 threads beside the detailed routing of run engine-drt-1, started by hand with make's environment for the stage, in a build folder of its own.

Figures are on global-route parasitics, with the shards as their timing views, and are estimates.

Result
------

The first routing took 10 minutes 42 seconds at 4 threads and ended without overflow (604,504 um of wire, 0.3% more than without the rule). No balancing buffer was needed (shard flops 453.6 ps, top flops 441.3 ps on average)::

    grt: before repair, setup WNS -66.2 ps, TNS -4148.9 ps; hold WNS -4.4 ps, TNS -5.8 ps
    grt: after hold repair, setup WNS -66.2 ps, TNS -3360.4 ps; hold WNS -13.6 ps, TNS -26.5 ps

==============================================  ====================  ====================
Figure                                          engine-grt-7          engine-grt-8
                                                (no clock rule)       (clock rule)
==============================================  ====================  ====================
Setup before repair                             -129.4 ps, 678        -66.2 ps, 277
                                                endpoints             endpoints
Hold before repair                              -55.6 ps              -4.4 ps
First setup repair, its own final row           -133.8 ps, 446        +5.1 ps, 0
                                                endpoints             endpoints
Hold buffers (placement parasitics, 25 ps)      6,571                 6,567
Setup after the hold repair and reroute         -82.6 ps, 163         -66.2 ps, 264
                                                endpoints             endpoints
Hold after the hold repair and reroute          -30.4 ps              -13.6 ps
==============================================  ====================  ====================

The rule halves the setup miss and clears hold before repair, as the trials of run engine-grt-7 predicted. The first setup repair ended with every endpoint met on its own figures, but after the hold buffers and the incremental reroute the worst endpoint, ``u_request2.req_index[11]``, read -66.2 ps again, within 0.03 ps of its figure before the repair. The repair prices a changed net on the router's old wires until the net is routed again, so on the long nets of this path its gains do not survive the reroute. In run engine-grt-7 the second, bounded setup repair then made this endpoint worse.

The hold repair on placement parasitics put in 6,567 buffers although the worst hold slack there was -1.4 ps, because its 25 ps margin reached 6,898 endpoints, 5,331 of them scan inputs. The margin allowed for a gap of about 20 ps between placement and routed hold, which came from the H's detoured west branch. With the rule, hold on the router's parasitics reads about 10 ps worse than on placement ones, so the stage now repairs hold to a 15 ps margin (commit 928dbe8), which reaches 1,341 endpoints on the clock-stage database.

The stage's script was changed on disk while this run was in its hold repair, and the session went on reading the new file from the old position. It ran a second setup repair (final setup -177.8 ps at ``u_request2.req_index[11]``, hold -12.4 ps), wrote its database and stopped on a Tcl error. Its figures after the hold repair are not used, and its database is not taken further.

Hold margin of 15 ps
--------------------

Run engine-grt-9 ran the stage of commit 928dbe8, with the clock rule and a hold margin of 15 ps, on the same database with 5 threads. Its routing and first setup repair repeated run engine-grt-8 exactly. The hold repair found 1,345 endpoints below the margin and put in 1,238 buffers (6,567 at 25 ps), for 0.1% of area::

    grt: after hold repair, setup WNS -104.0 ps, TNS -25024.1 ps; hold WNS -8.5 ps, TNS -15.6 ps

Hold after the reroute is better than with the wider margin (-8.5 against -13.6 ps), but setup reads worse (-104.0 ps and a TNS of -25,024 ps, against -66.2 and -3,360 ps) with fewer cells moved. Why the incremental reroute after this smaller repair gives so much worse a setup figure was not found. Run engine-grt-5 showed the same kind of jump after an incremental reroute (-1749.5 ps on global-route parasitics against -47.6 ps on placement ones).

The bounded setup repair that follows brought TNS back down, and the stage ended and wrote its database::

    grt: setup WNS -102.0 ps, TNS -2760.2 ps (slow); hold WNS -2.2 ps, TNS -7.1 ps (both corners)

Against run engine-grt-7 (no clock rule, 25 ps margin: -135.3 ps, TNS -447.6 ps, hold -30.4 ps), hold is nearly met and the worst setup endpoint is 33 ps better, but more endpoints fail. This database, with 5,333 fewer hold buffers in the spine than that of run engine-grt-7, is the one to route in detail next.
