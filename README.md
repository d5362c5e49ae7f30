# Kumano-FT flow-table lookup engine

The flow engine keeps the hot connections of a load-balancing SmartNIC in on-chip SRAM and leaves cold ones in a host-memory table. Two ingress pipes each offer one 104-bit five-tuple key per cycle. The top (`flow_engine`) hashes each key once and sends it to one of eight identical hardened shard partitions (`flow_shard`), each a 4-way d-left table on eight 128x64 SRAM macros, 64 macros and 16,384 flows in all. Misses are read from the host, and evicted flows are written back to it, over a 128-bit DMA interface in its own 500 MHz clock domain. The block is built for ASAP7 at 1.1 GHz.

![Placed top, eight shard abstracts around the spine](doc/engine-placed.png)

The design is **not signed off**. Both levels are synthesized and placed. The shard has been taken through its clock tree, routing and GDS, and its whole sign-off run passed every check but the record of its figures. The top's clock tree, routing, GDS and sign-off run are the next work. Every open item is listed in `signoff/pending`. RTL freeze has not been declared yet.

## Targets

Figures name the run in `runs/` and its commit. Figures of the top rest on the shard's abstract and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup latency, ingress to result | at most 10 cycles | 9 cycles | bench `workload`, sign-off bench check, commit c3bb976 |
| Sustained lookups, two offered a cycle | at least 1,800 a kilocycle | 1,876 (1,823 when every lookup misses) | bench `workload` and `allmiss`, commit c3bb976 |
| Core clock 909 ps at SS with OCV, shard | setup slack at least 0 | +36.3 ps routed, sign-off | shard-1, 1b3a887 |
| Core clock 909 ps at SS with OCV, top | setup slack at least 0 | -28.5 ps placed, ideal clocks (estimate) | engine-place-1, a56e3e1 |
| Host clock 2 ns | setup slack at least 0 | not measured separately | |
| Hold at SS and FF | slack at least 0 | shard +14.0 ps at FF; top not routed | shard-1 |
| Core insertion delay | at most 595 ps, skew 100 ps | shard alone 176 to 209 ps (its share is 200 ps), skew 33 ps; no top tree yet | shard-1 |
| Host insertion delay | at most 350 ps | no clock tree yet | |
| SLVT share | at most 35% of instances | shard 8.4% of cells | shard-1 |
| Shard utilization | 52% | 53.0% placed, 55.8% routed | shard-place-1, shard-1 |
| Channels between shards | at most 12 um | 11.83 um | engine-place-1 |
| Layers | shard M1 to M6, top M1 to M7 | shard routed on M1 to M6; top not routed | shard-1 |
| Static IR drop | 2% per rail (0.5% shard, 1.5% top) | shard 0.29% VDD, 0.27% VSS (estimate, typical-only SRAM power); top not run | shard-1 |
| No 256x64 macro | none anywhere | none in the trimmed kit | `make kit` |
| Shard size | 44,000 cells | 6,495 | trial-synthesis |
| Top size | 32,000 cells | 29,029 with 8 shard boxes | trial-synthesis |

## Using the repository

The tools are those of the `chip` machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is the project's sign-off. The protocol models need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the test command: kit, bench, coverage and mutants of both levels, the shard through global placement, the early sign-off of both levels, and the floorplan and scan check |
| `make kit` | writes the trimmed ASAP7 platform under `build/kit/asap7` and proves that no 256x64 macro is reachable |
| `make place-shard`, `make place-engine` | synthesis, floorplan, power grid, scan and placement of each level |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make four-state` | the four-state reset check in Icarus: no control output of the engine is unknown after both resets (also in CI) |

`build/` holds every generated file. Make it a link to a folder outside the checkout if you like; a clean checkout starts from an empty one.

## Documents

- `doc/interface.rst`: the ports, formats, operations, ordering and resets, enough to verify from.
- `doc/spec.rst`: the design, pipeline, floorplan, clock, power and test plans.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/models.rst`: what the protocol models check and leave out.
- `runs/`: one record for each run that decided something.
