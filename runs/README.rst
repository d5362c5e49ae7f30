Runs
====

Each row is one run of the flow that decided something. Slack figures are at the SS corner with 5% derates and the locked uncertainties, with ideal clocks until a clock tree exists. Figures of the top rest on the shard's abstract and are estimates.

=====================  ==========  ===========  =========  ========  ========  =========  =====  =============================  =============================
Run                    Commit      Stage        WNS (ps)   TNS (ps)  Hold (ps) Overflow   DRC    Area                           Record
=====================  ==========  ===========  =========  ========  ========  =========  =====  =============================  =============================
trial-synthesis        6c646fa     synthesis    n/a        n/a       n/a       n/a        n/a    shard 6,495 cells, 3,624 um2   `trial-synthesis.rst`
shard-place-1          6c646fa     placement    +133.8     0         +0.8      n/a        n/a    core 7,341 um2, 53.0%          `shard-place-1.rst`
engine-place-1         a56e3e1     placement    -28.5      -29.0     n/a       n/a        n/a    die 416.7 x 208.2 um           `engine-place-1.rst`
=====================  ==========  ===========  =========  ========  ========  =========  =====  =============================  =============================
