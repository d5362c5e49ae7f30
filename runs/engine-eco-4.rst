Rerouting only the nets that an ECO changed
===========================================

When the ECO stage had to pad a hold path or size a cell, it rerouted the whole die: about an hour, a first pass of 25 minutes with 5,140 violations (run engine-route-3), and a restart from the first pass whenever the router stopped with DRT-1231 on a pin of a net that the ECO had not touched. The later metal-only and functional ECOs of this block need a reroute that leaves every other wire as it is.

The method
----------

``reroute_only`` in the top's reroute script holds every signal net that is not to be rerouted as a special net for the duration of the run. Its wire is detached, and its shapes (path segments, vias and the router's patches, which the path iterator leaves out and which are read from the wire's raw data) are copied into a special wire, which the router treats as fixed. Its global routes are set aside, since the router stops on a special net's guides (DRT-0218). The router then routes the changed nets alone. Afterwards the copies are removed and the original wires and guides are attached again. A held net is never routed, so a pin without an access point on it cannot stop the run. A held net that the router names at a marker is rerouted in a further round, up to three.

Two faults were met on the way. The router stopped with DRT-0218 on the held nets' guides, which is why they are set aside. The router then crashed (signal 11 in ``dbITerm::setAccessPoint``) while it stored its access points, after routing had ended clean, as long as the 27,782 access points of the earlier routing were still in the database. They are removed before the run, and the router stores new ones for the pins that it routes.

The ECO stage also reroutes a net that lost its wire. Incremental global routing removes the wires of every net that an edit touches, and a sized cell's nets lost theirs in the demonstration below without being on the changed list.

Demonstration on the routed top
-------------------------------

On the routed top of run engine-route-5 with the ECO of commit 0674917 (``6_2_eco.odb`` before fill, with the stage's extraction), a script outside the flow made two edits with 4 threads:

- a hold pad, ``BUFx2_ASAP7_75t_L``, at ``u_result0.res_tag[1]$_SDFF_PN0_/D``, the path with the least hold slack, legalized 1.2 um from the pin with every other cell locked;
- a resize of ``place9769`` from ``BUFx4_ASAP7_75t_SL`` to the wider ``BUFx5_ASAP7_75t_SL`` on the worst setup path, which stayed in place.

Four nets were rerouted: the pad's new net, the net it splits, and the two nets of the sized cell::

    reroute: 45454 nets held with 1091303 shapes, 4 nets to route (21 s)
    [INFO DRT-0199]   Number of violations = 2.
    ...  second pass: 0 violations
    compare: 45456 nets identical, 0 changed, outside the 4 rerouted
    compare: digest of the other nets 0f288a4e5d5ab13c before, 0f288a4e5d5ab13c after
    compare: 53434 cells unchanged, 1 changed ['place9769'], new ['eco_hold_pad_0']

The whole reroute took 131.8 s, of which detailed routing took 1 min 28 s in two passes over the die. The first pass left an M2 short and its recheck, the second none. The violation report was empty, with no antenna violation, and the four nets took 117 um of wire and 73 vias. The comparison dumped every other net's raw wire data (each opcode and operand), guides and special shapes before and after, VDD and VSS included.

========================================  =========================  =========================
Figure                                    Before                     After, extracted again
========================================  =========================  =========================
Setup WNS, TNS at SS                      +10.1 ps, 0                +10.2 ps, 0
Hold WNS, TNS at FF                       +5.4 ps, 0                 +7.0 ps, 0
Hold at the padded endpoint               +5.37 ps                   +17.26 ps
Setup at the sized cell's output          +10.13 ps                  +17.79 ps
Slew, capacitance and fanout violators    none                       none
========================================  =========================  =========================

The ECO stage with the change
-----------------------------

The changed stage ran on a copy of ``6_route.odb``. Since this database needs no pad or resize, the copy's hold threshold for padding was raised from 0 to 6 ps for the test. The stage padded one path and rerouted 2 nets in 42 s, in one router pass with no marker, and read setup +10.1 ps and hold +7.0 ps after extraction. Against ``6_route.odb``, 45,458 nets were identical, and only the split net and the pad's net differed.

On the main build, the stage with the change and its normal thresholds ran after run clean-1's commit, and wrote the same final netlist and DEF as before it (see run clean-1).

Not run
-------

Sign-off's drc, routing and timing checks on the rerouted demonstration database, and a sizing pass of the ECO stage itself. The resize was made only by the demonstration script, and neither demonstration database was carried to fill and GDS.
