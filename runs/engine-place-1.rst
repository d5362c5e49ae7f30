Top placement, first run
========================

The top was floorplanned with eight shard abstracts taken from the shard's placed database (run shard-place-1), given its pins, power grid and scan, and placed (``make place-engine``), commit a56e3e1, 8 threads. Every figure here is an estimate, because it rests on that abstract, on placement wire estimates and on ideal clocks.

.. image:: pictures/engine-place-1.png
   :width: 600

The die is 416.7 x 208.2 um (2:1) with 11.83 um channels and a 35.9 um spine. The south row is placed R0 and the north row MX, so all shard pins face the spine. 7,324 top flops were swapped to scan flops on four core chains of 1,751 to 1,752 flops and a host chain of 319.

============================================================  ============
Path                                                          Slack (ps)
============================================================  ============
``u_host.u_tracker.stale[3]`` to ``u_result1.res_status[0]``  -28.5
``u_shard0/rsp_hit`` to ``u_result1.res_status[0]``           +29.4
``ing1_ready`` (design review R9)                             +241
Result register to result port                                +275
Request register to shard pins                                +628 or more
============================================================  ============

The worst path runs from the tracker's stale bits through the read allocation into the result status, all in the cycle in which the miss arrives from the shard. WNS is -28.5 ps and TNS -29.0 ps over 4 endpoints, inside the 45 ps allowed at this stage. The shard-output-to-result-port path (design review R1) meets with 29 ps.

Placement fences by module diverged in the global placer (GPL-0304) at densities 0.6 and 0.7, so the result and request registers were anchored beside their pins instead, and the rest of the spine logic placed by timing. The floorplan and scan check passed 14 items on this database.

Not checked in this run: hold, the clock tree and insertion delay, routing, and IR drop.
