Top global routing on the tapped trees
======================================

Run engine-grt-7 ran the global-route stage of commit cb9e557 (``flow/engine/grt.tcl``) to its end on the clock-stage database of run engine-cts-3 and the views of run shard-2c, with 8 threads, started by hand with make's environment for the stage. The stage differs from run engine-grt-6 only in its first setup repair, which is now bounded to 1,000 iterations. It took about 87 minutes and wrote ``5_grt.odb``.

Figures are on global-route parasitics, with the shards as their timing views, and are estimates.

Result
------

The first routing repeated run engine-grt-6: no overflow after 14 extra iterations (7 minutes 48 seconds), 602,816 um of wire, M2 the fullest layer at 27%, and no balancing buffer. The stage's own figures were::

    grt: before repair, setup WNS -129.4 ps, TNS -20211.5 ps; hold WNS -55.6 ps, TNS -1298.5 ps
    grt: after hold repair, setup WNS -82.6 ps, TNS -1300.7 ps; hold WNS -30.4 ps, TNS -183.5 ps
    grt: setup WNS -135.3 ps, TNS -447.6 ps (slow); hold WNS -30.4 ps, TNS -180.9 ps (both corners)

==============================================  =====================================
Step                                            Result
==============================================  =====================================
First setup repair (1,000 iterations, 40 min)   678 to 446 endpoints, WNS -133.8 ps
Hold repair, placement parasitics, 25 ps        6,571 buffers for 6,896 endpoints,
margin (20 min)                                 wire length +4% after legalization
Incremental reroute                             no overflow, setup 163 endpoints
Second setup repair (300 iterations, 9 min)     14 endpoints, TNS -447.6 ps, WNS worse
==============================================  =====================================

Both setup repairs made the worst slack worse while they cut the failing endpoints and TNS. Each move reroutes the nets that it touches, and the worst endpoints, the request registers of shard column 2 (``u_request2.req_index``), are reached from the tracker's stale and promotion registers at the die's west end, so moves on the tracker's fanout shift the routes of both.

The remaining setup misses are ``u_request2.req_index`` (12 endpoints, worst -135.3 ps) and ``u_result1.res_status[0]`` (-85.9 ps). The worst hold misses are scan inputs in the tracker (worst -30.4 ps at ``u_host.u_tracker.prom_hash[22]``), where the repair on placement parasitics saw no miss.

Why global routing reads so much worse than placement
------------------------------------------------------

A separate session timed the worst path of the clock-stage database both ways, with the same routing as the stage (``global_route -congestion_iterations 100``, 6 threads). On placement parasitics it meets setup by 7.2 ps. On global-route parasitics it misses by 129.4 ps. About 70 ps of the difference is clock skew in the top's hand-placed H:

==================================  ==================  =====================
Stage of the top's H                Placement, ps       Global route, ps
==================================  ==================  =====================
``clk_top_centre`` to half 0 (west)  41.4               113.1
``clk_top_centre`` to half 1 (east)  36.9               55.2
``clk_top_quarter_1`` to tap 3       24.3               47.4
Launch clock at the tracker (tap 3)  398.4              477.3
Capture at ``u_request2`` (tap 5)    359.5              365.8
==================================  ==================  =====================

The H's own nets carry no non-default rule, and their routes use M4 and short stretches of M2 and M3 besides M5 and M6, while the clock estimate of the clock stage assumes M5 throughout. The west half of the H is about 58 ps slower than the east half after routing, and the launch from the tracker at the west end arrives 111 ps after the capture in column 2. The same skew, the other way round, gives the hold misses between the east and west halves (-55.6 ps before repair). The rest of the difference is data wire: the long stretches of the path (``place5038``, ``_45734_``) take 30 to 40 ps more each on routed wires.

Cause and remedy
----------------

Routed alone on an empty grid, the H and the shard trunk run straight on M4, and the eight taps see the clock within 6.3 ps of each other. In the full routing the guide demand between x = 160 and 230 um, over the tracker and host logic west of the die's centre, fills M4 and M6 to their adjusted capacity over nearly the whole height of the spine, and the shards leave only the vertical M7 above them. The H's nets had no rule of their own, so the router treated them like signal nets: the west branch of ``clknet_clk_top_centre`` climbed in steps through M2, M3 and M4 and ran 266 um for 222 um. On the router's parasitics that branch has 4.22 kohm and 65.5 ps of Elmore delay against 1.75 kohm and 20.8 ps for its east twin. The trunk's centre net has the same detour (54.3 against 26.6 ps). None of the 1,083 clock nets that carry the tree builder's double-spacing rule has an M2 or M3 guide longer than 1.2 um.

Three remedies were judged at global routing on copies of the clock-stage database (4 threads, same routing call, figures before any repair):

==============================================  ==============  ===============  ==============  ===============
Figure                                          As routed       Rule on 13 H     Buffer halfway  Rule on all 25
                                                                and trunk nets   on each centre  hand-placed
                                                                                 branch          nets, as staged
==============================================  ==============  ===============  ==============  ===============
Spread of the eight taps                        67.3 ps         11.4 ps          37.8 ps         7.8 ps
Spread of the shard clock pins                  34.3 ps         23.0 ps          23.1 ps         29.6 ps
Setup WNS, TNS                                  -129.4 ps,      -61.6 ps,        -80.3 ps,       -66.2 ps,
                                                -20,212 ps      -4,191 ps        -6,595 ps       -4,149 ps
Hold WNS                                        -55.6 ps        -12.6 ps         -30.0 ps        -4.4 ps
Overflow                                        0               0                0               0
==============================================  ==============  ===============  ==============  ===============

The rule is double spacing at the default width on every layer, as the tree builder gives its own nets, since the width tables of M4 and M6 allow no double width. With it the H's centre net runs on M4 and M5 only, and both halves arrive within 1 ps. The halfway buffers sharpen the edges but leave the detour. The global-route stage now puts the rule on every net that a hand-placed clock buffer drives, and on the balance buffers' nets, ahead of the first routing, from the commit that adds this record on. The trunk is only partly mended: with the H on the straight path, the trunk's centre net goes round it, and the west shard pins still see the clock about 29 ps after the east ones. Moving the trunk off the H's line needs the clock stage to be run again.

The worst endpoint stays ``u_request2.req_index[11]``. What remains of its gap to the placement estimate (+7.2 ps) is in its long data wires across the spine's crowded middle.
