# Kumano-FT flow-table lookup engine

The flow engine keeps the hot connections of a load-balancing SmartNIC in on-chip SRAM and leaves cold ones in a host-memory table. Two ingress pipes each offer one 104-bit five-tuple key per cycle. The top (`flow_engine`) hashes each key once and sends it to one of eight identical hardened shard partitions (`flow_shard`), each a 4-way d-left table on eight 128x64 SRAM macros, 64 macros and 16,384 flows in all. Misses are read from the host, and evicted flows are written back to it, over a 128-bit DMA interface in its own 500 MHz clock domain. The block is built for ASAP7 at 1.1 GHz.

![Top after its clock tree, eight routed shard views around the spine](doc/engine-placed.png)

The design is **not signed off**. The shard partition is routed to GDS on its final outline, and its whole sign-off run gives SIGNOFF PASS (run shard-2d). The top is routed to GDS on the shard's views. Its timing ECO (`flow/engine/eco.tcl`) now repairs the routed database by threshold swaps that keep every wire; on run engine-route-3's routed database it took setup from -24.5 to +3.4 ps, and the whole sign-off run without drc on the result (run engine-eco-1) passes every check but two, both open: the port flops' clock skew (57.6 ps against 45.45 ps) and slew on 65 pins. The drop (1.08% VSS, 1.14% VDD), setup and hold pass there. The global-route stage now clocks the early port flops through buffers and repairs slew again on a fresh global route, ahead of detailed routing. On the top rebuilt on it, with the ECO's hold pad left out and its buffers' nets renamed apart from the buffers (run engine-eco-3), sign-off passes 24 checks including port skew, setup, drop and lvs, and leaves hold (-8.5 ps on one scan input path) and slew (one pin at 329.6 ps) open; flat timing there fails on hold and on core skew (100.7 ps). The global-route stage now names those nets apart itself, and the top has to be routed again on it. Every open item is listed in `signoff/pending`.

RTL freeze is declared at commit 12fbabf, the last commit that changed `rtl/`. From there on, a change to the RTL names in its commit message the report, review finding or failing test that calls for it.

## Targets

Figures name the run in `runs/` and its commit. Figures of the top before detailed routing rest on the shard's views and on placement or global-route parasitics, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup latency, ingress to result | at most 10 cycles | 9 cycles | bench `workload`, sign-off bench check, commit f9a9d62 |
| Sustained lookups, two offered a cycle | at least 1,800 a kilocycle | 1,876 (1,823 when every lookup misses) | bench `workload` and `allmiss`, commit f9a9d62 |
| Core clock 909 ps at SS with OCV, shard | setup slack at least 0 | +65.6 ps routed, sign-off (+65.1 ps in shard-2c) | shard-2d, b982a88 |
| Core clock 909 ps at SS with OCV, top | setup slack at least 0 | +3.4 ps, sign-off, after the ECO's threshold swaps on run engine-route-3's routed database (-24.5 ps before it); -27.9 ps in the first whole run | engine-eco-1 (88c8402), engine-route-2 (f6be442) |
| Host clock 2 ns | setup slack at least 0 | +100.9 ps on global-route parasitics before repair (estimate) | engine-grt-2 |
| Hold at SS and FF | slack at least 0 | shard +13.3 ps at FF, sign-off; top +2.4 ps, sign-off (engine-eco-1), -8.5 ps on the rebuilt top without its hold pad (engine-eco-3); flat timing -27.4 ps at FF on the rebuilt top | shard-2d, engine-eco-1, engine-eco-3 |
| Core insertion delay | at most 595 ps, skew 100 ps | 444.3 ps with 97.1 ps skew (engine-eco-1); 455.3 ps with 100.7 ps skew on the rebuilt top (engine-eco-3), over the skew limit; flat with both levels' parasitics at SS | `make flat-timing`, engine-eco-1, engine-eco-3 |
| Host insertion delay | at most 350 ps | 218.7 ps at the latest host flop, flat at SS | `make flat-timing`, engine-eco-1 |
| SLVT share | at most 35% of instances | 10.0% of 113,467 cells (top after its ECO, eight routed shards) | `scripts/slvt_share.py`, engine-eco-1, shard-2d |
| Shard utilization | 52% | 49.4% placed, 52.0% routed | shard-2d |
| Channels between shards | at most 12 um | 11.83 um | engine-cts-2 |
| Layers | shard M1 to M6, top M1 to M7 | shard routed on M1 to M6, with M6 only over its macros; top routed on M2 to M7, and sign-off's routing check passes | shard-2d, engine-route-2 |
| Static IR drop | 2% per rail (0.5% shard, 1.5% top) | shard 0.33% VSS, 0.29% VDD; top 1.14% VDD and 1.08% VSS, sign-off on the final database (estimates: typical-only SRAM power) | shard-2d, engine-eco-1 |
| No 256x64 macro | none anywhere | none in the trimmed kit, both levels' netlists, databases, GDS and the shard's views | `make no-256x64`, engine-eco-1 |
| Scan chains | every chain shifts | 37 of 37 chains shift on the top's clock-tree netlist with the routed shard | `scripts/scan_shift.py`, engine-cts-3, shard-2c |
| Shard size | 44,000 cells | 6,487 synthesized | shard-2c |
| Top size | 32,000 cells | 29,646 synthesized, with 8 shard boxes | engine-cts-2 |

## Using the repository

The tools are those of the `chip` machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is the project's sign-off. The protocol models need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the test command: kit, bench, coverage and mutants of both levels, the shard through global placement, the early sign-off of both levels, and the floorplan and scan check |
| `make kit` | writes the trimmed ASAP7 platform under `build/kit/asap7` and proves that no 256x64 macro is reachable |
| `make place-shard`, `make place-engine` | synthesis, floorplan, power grid, scan and placement of each level |
| `make shard`, `make cts-engine`, `make engine` | the shard to GDS with its views; the top to its clock trees; the top to GDS with its views |
| `make views` | the hand-off views of both levels: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on the shard and the top, and the project's own checks below (hours) |
| `make flat-timing`, `make slvt-share`, `make no-256x64` | flat timing with core and host insertion delay and skew, the SLVT share, and the search for a 256x64 macro (`make checks-bad` runs their bad inputs) |
| `make scan-shift-shard`, `make scan-shift` | the scan shift simulation through the shard's 4 chains and the top's 37 (`make scan-shift-bad` runs its bad input) |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make four-state` | the four-state reset check in Icarus: no control output of the engine is unknown after both resets (also in CI) |

`build/` holds every generated file. Make it a link to a folder outside the checkout if you like; a clean checkout starts from an empty one.

## Documents

- `doc/interface.rst`: the ports, formats, operations, ordering and resets, enough to verify from.
- `doc/spec.rst`: the design, pipeline, floorplan, clock, power and test plans.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/models.rst`: what the protocol models check and leave out.
- `runs/`: one record for each run that decided something.
