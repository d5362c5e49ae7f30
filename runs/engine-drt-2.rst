Top detailed routing with the clock rule
========================================

Run engine-drt-2 ran the top's detailed routing (``flow/engine/drt.tcl``, commit a5a116a) on the global-route database of run engine-grt-9, which has the double-spacing rule on the hand-placed clock nets and 1,238 hold buffers. It ran with 14 threads and nothing else on the machine, started by hand with make's environment for the stage.

Result
------

Pin access took under 3 minutes and track assignment under a minute. The passes went as follows:

=====  ==========  ===========  ==============  ============
Pass   Time        Processor    Peak memory     Violations
                   time                         at its end
=====  ==========  ===========  ==============  ============
0      58 min      11.5 h       22.8 GB         30,787
1      88 min      17.1 h       24.3 GB         8,517
2      stopped at  ..           ..              7,263 at 60%
       60% (48 min)
=====  ==========  ===========  ==============  ============

The first pass ran 40% faster than in run engine-drt-1 (97 minutes at 10 threads), and left as many violations. After the second pass, the violations lay on M2 to M4 again::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    215      0    109      0      7      0      4      0
    EOL                  0      0    382      0    177      0    226      0     19      0      1      0      0
    Metal Spacing      126      0    218      0   1172      0    358      0     46      0     10      0      2
    Recheck             10      0    284      0    201      0     30      0      1      0      0      0      0
    Short               20      1    542     23    536      5    438      4     24      0      3      0      0
    eolKeepOut           0      0   1623      0    575      0   1015      0    105      0      3      0      0

The router had laid 535,175 um of wire, and 417,000 um of it on the three lowest layers (M2 133,041, M3 141,833, M4 142,073 um), against 42,947 on M5, 67,022 on M6 and 8,256 on M7. The third pass removed only 15% of what the second left, at nearly the second pass's pace. At that rate the router needs several more hours, so the run was stopped at 2 hours 37 minutes, to leave the session room for the trials below and end between runs. No routed database was written.

The rule and the lower hold margin sped the router up, but they did not change how many violations it meets. The wires are packed onto M2 to M4 in the middle of the spine, where the global router's usage reached its limit on every horizontal layer (run engine-grt-7). Two trials on the clock-stage database followed (runs engine-grt-10a and engine-grt-10b).
