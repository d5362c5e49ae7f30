Coupling between the top and its shards
=======================================

The shard is extracted alone, and the top sees it as an abstract, so neither level's parasitics hold the coupling between the top's wires over a shard and the shard's wires below. ``make merged-timing`` measures it. It merges the top's final DEF with the routed layout of each of the eight shard copies in place (names under ``u_shardN/``, each shard port net joined to its top net), extracts the merged layout with the flow's rules and via resistances, and runs flat timing on the result.

The extraction path was checked first: each level's own DEF through the same extraction script gives exactly the net capacitances and resistances of the flow's SPEF files. Without the kit's via resistances, which the flow sets, the top's clock arrivals moved by 10 to 15 ps, so the script sets them as the flow does.

What the merged layout shows
----------------------------

On the routed top of run engine-route-5 (commit 0674917's ECO), the top has about 431 um of M6 and 23 um of M7 over the shards, two to four nets over each shard and none over two of them. The extraction counts crossing wires on other layers as ground capacitance of the net, not as coupling, so the top's M6 over a shard's M5 shows up as a change of the nets' total capacitance::

    coupling between top nets and shard nets: 0.0 fF
    top nets: 44138, total cap 100234.5 fF per level, +0.4 fF merged, 3 nets changed by more than 0.1 fF
    boundary nets: 1216, total cap 4204.0 fF per level, +28.0 fF merged, 29 nets changed by more than 0.1 fF
    shard nets: 72632, total cap 91486.2 fF per level, +611.0 fF merged, 2029 nets changed by more than 0.1 fF

Of the 611 fF on the shards' nets, the top's signal wiring gives 0.5 to 2 fF a copy, and the top's supply wiring 35 to 50 fF a copy. The rest comes from the copy's placement alone: a shard extracted at the place of ``u_shard0`` with nothing of the top reads +73 fF against its own extraction, and at ``u_shard4`` (mirrored) -6 fF. The largest single change is +1.0 fF on a shard's clock root net.

Flat timing on the merged parasitics
------------------------------------

On the main build of commit 643ed6c (the ECO with its 20 ps margin), with 4 threads:

==============  ===========================  ===========================
Session         Per-level parasitics         Merged layout
==============  ===========================  ===========================
func, SS        setup +11.25, hold +22.31    setup +9.64, hold +23.12
func, FF        setup +226.34, hold +5.37    setup +226.04, hold +5.37
shift, SS       setup +544.99, hold +14.63   setup +544.99, hold +14.63
shift, FF       setup +741.61, hold +5.37    setup +741.61, hold +5.37
==============  ===========================  ===========================

(slack in ps). The merged layout moves flat slack by at most 1.6 ps, on the setup paths from the shards' ``vic_`` outputs to the tracker's ``stale`` registers, whose shard clocks arrive about 1.2 ps later. Both pass, so nothing in the layout needs to change for the coupling: the top's wires over the shards are few and short.

A fault found on the way
------------------------

The flat timing script read the top's parasitics a second time after the constraints, which replaced the shard's side of every one of the 1,208 nets that cross a partition pin. The merged run agreed within 2 ps with the per-level parasitics only once every copy's parasitics were read again after the top's. The script is fixed (commit 643ed6c), and it now fails on a driver with parasitics on one side of a partition pin only.
