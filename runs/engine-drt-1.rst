Top detailed routing, first attempt
===================================

Run engine-drt-1 started the top's detailed routing (``flow/engine/drt.tcl``) on the global-route database of run engine-grt-7, with 10 threads, started by hand with make's environment for the stage. It was the first detailed routing of the top. The router ran beside the global-route runs engine-grt-8 and engine-grt-9 and the clock probes of run engine-grt-7, each with 4 or 5 threads.

Result
------

Pin access took 5 minutes and track assignment under a minute. The first pass routed every net in 97 minutes, with 14 hours of processor time and up to 21.7 GB of memory, and left 31,163 violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    551      0    319      0     49      0     25      0
    EOL                  0   1188      0    512      0    434      0     48      0      4      0      0
    Metal Spacing      192    758      0   2632      0   1214      0    242      0     55      0      8
    Recheck             11   2887      0   2378      0   1149      0    373      0    143      0     32
    Short               51   2886    143   1437     30   1219     22    189     25    193      9      6
    eolKeepOut           0   5745      0   1620      0   2133      0    228      0     21      0      0

Its wires came to 549,448 um (M2 135,389, M3 145,349, M4 143,772, M5 46,697, M6 68,478, M7 9,760 um) with 649,487 vias. The tenths of the pass took from 2 to 25 minutes each.

The second pass took 110 minutes (peak 23.2 GB) and left 8,423 violations, most of them again on M2 to M4 (eolKeepOut 1,422 on M2 and 1,030 on M4, shorts 459 on M2 and 618 on M3, metal spacing 1,314 on M3). The run was stopped 3 minutes into its third pass, so that the session could end between runs. No routed database was written.

At this pace the top's detailed routing needs several hours, more than a working session leaves for it after the global-route stage. Where the violations lie was not read, since the router writes its report only at its end. The likely cause is the crowding that global routing found in the middle of the spine, over the tracker and host logic, where M2, M4 and M6 are full (run engine-grt-7), and it has to come down before the next attempt. The rule on the hand-placed clock nets (run engine-grt-8) and the lower hold margin (run engine-grt-9), which takes about 5,000 fewer buffers into the spine, are the first two steps.
