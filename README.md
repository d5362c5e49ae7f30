# Kumano-FT flow-table lookup engine

The flow engine keeps the hot connections of a load-balancing SmartNIC in on-chip SRAM and leaves cold ones in a host-memory table. Two ingress pipes each offer one 104-bit five-tuple key per cycle. The top (`flow_engine`) hashes each key once and sends it to one of eight identical hardened shard partitions (`flow_shard`), each a 4-way d-left table on eight 128x64 SRAM macros, 64 macros and 16,384 flows in all. Misses are read from the host, and evicted flows are written back to it, over a 128-bit DMA interface in its own 500 MHz clock domain. The block is built for ASAP7 at 1.1 GHz.

![Top after its clock tree, eight routed shard views around the spine](doc/engine-placed.png)

Both levels pass the whole sign-off. The shard partition is routed to GDS on its final outline, and its whole sign-off run gives SIGNOFF PASS (run shard-2d). The top, rebuilt from its global routing on commit c7cd8a9 with hold pads on its closest port paths and port budgets counted from registers chosen on routed parasitics, routes clean, and its ECO closes setup by threshold swaps alone, with no new cell and no rerouting; its whole sign-off run, drc included, gives SIGNOFF PASS (run engine-route-5), and its figures are in `runs/signoff.csv`. Of the project's own checks there, the scan shift simulation, the SLVT share, the 256x64 search and the flat insertion and skew pass; flat timing misses hold by 8.5 ps on one scan input path that sign-off reads at +10.9 ps. Every open item is listed in `signoff/pending`.

RTL freeze is declared at commit 12fbabf, the last commit that changed `rtl/`. From there on, a change to the RTL names in its commit message the report, review finding or failing test that calls for it.

## Targets

Figures name the run in `runs/` and its commit. Figures of the top before detailed routing rest on the shard's views and on placement or global-route parasitics, and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup latency, ingress to result | at most 10 cycles | 9 cycles | bench `workload`, sign-off bench check, commit f9a9d62 |
| Sustained lookups, two offered a cycle | at least 1,800 a kilocycle | 1,876 (1,823 when every lookup misses) | bench `workload` and `allmiss`, commit f9a9d62 |
| Core clock 909 ps at SS with OCV, shard | setup slack at least 0 | +65.6 ps routed, sign-off (+65.1 ps in shard-2c) | shard-2d, b982a88 |
| Core clock 909 ps at SS with OCV, top | setup slack at least 0 | +10.1 ps, sign-off, after the ECO's threshold swaps (-25.4 ps extracted before them) | engine-route-5 (c7cd8a9) |
| Host clock 2 ns | setup slack at least 0 | +38.4 ps at SS on the final stage's extraction; sign-off's setup check passes for both clocks (worst of all +10.1 ps) | engine-route-5 (c7cd8a9) |
| Hold at SS and FF | slack at least 0 | shard +13.3 ps at FF, sign-off; top +5.4 ps at FF and +10.9 ps at SS, sign-off; flat timing -8.5 ps at SS on the path from scan_in[1] (its only miss) | shard-2d, engine-route-5 |
| Core insertion delay | at most 595 ps, skew 100 ps | 345.0 to 435.7 ps, skew 90.7 ps, over 18,424 flop and macro clock pins, flat with both levels' parasitics at SS | `make flat-timing`, engine-route-5 |
| Host insertion delay | at most 350 ps | 211.1 ps at the latest host flop, flat at SS | `make flat-timing`, engine-route-5 |
| SLVT share | at most 35% of instances | 9.9% of 113,567 cells (top after its ECO, eight routed shards) | `scripts/slvt_share.py`, engine-route-5, shard-2d |
| Shard utilization | 52% | 49.4% placed, 52.0% routed | shard-2d |
| Channels between shards | at most 12 um | 11.83 um | engine-cts-2 |
| Layers | shard M1 to M6, top M1 to M7 | shard routed on M1 to M6, with M6 only over its macros; top routed on M2 to M7, and sign-off's routing check passes | shard-2d, engine-route-5 |
| Static IR drop | 2% per rail (0.5% shard, 1.5% top) | shard 0.33% VSS, 0.29% VDD; top 1.14% VDD and 1.08% VSS, sign-off on the final database (estimates: typical-only SRAM power) | shard-2d, engine-route-5 |
| No 256x64 macro | none anywhere | none in the trimmed kit, both levels' netlists, databases, GDS and the shard's views | `make no-256x64`, engine-route-5 |
| Scan chains | every chain shifts | 37 of 37 chains shift on the top's final netlist with the routed shard | `scripts/scan_shift.py`, engine-route-5, shard-2c |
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
