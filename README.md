# Kumano-FT flow-table lookup engine

The flow engine keeps the hot connections of a load-balancing SmartNIC in on-chip SRAM and leaves cold ones in a host-memory table. Two ingress pipes each offer one 104-bit five-tuple key per cycle. The top (`flow_engine`) hashes each key once and sends it to one of eight identical hardened shard partitions (`flow_shard`), each a 4-way d-left table on eight 128x64 SRAM macros, 64 macros and 16,384 flows in all. Misses are read from the host, and evicted flows are written back to it, over a 128-bit DMA interface in its own 500 MHz clock domain. The block is built for ASAP7 at 1.1 GHz.

![Routed top with its eight shards, run reset-4](runs/pictures/reset-4-small.png)

## Status

The block is signed off on its current RTL. Commit 49d3693 changed the top's RTL so that a core reset can no longer bring back a host copy older than the flow's last write: every insert sends a record that removes the host's copy of its flow, and the outbound queue keeps its records through a reset of one domain alone. Run reset-2 (record `runs/reset-2.rst`) routed the top of that RTL, and its slew is mended by an ECO on that routed database, which splits the three nets over the limit by seven buffers and reroutes 74 nets while every other wire is held (run reset-3, record `runs/reset-3.rst`). Since the router's checker does not hold new wires to the corner-to-corner spacing of M2 and M3 against held wiring, the ECO also copies the held M2 and M3 wires near the rerouted nets as routing obstructions, and a check stage runs the router's checker over the rerouted wires with every net regular for the ECO's second pass (run reset-4, record `runs/reset-4.rst`). The top's sign-off on commit db3298f (`--record`) gives SIGNOFF PASS (30 checks). The shard's RTL and netlist are unchanged; its rebuild of run reset-1 gave SIGNOFF PASS (29 checks, with `--record`, commit 83564ae) and equals the committed views. Flat timing, the merged-layout timing in both modes, the insertion check, the SLVT share, the 256x64 search, the floorplan check and the scan shift of both levels passed on the reset-4 build. The committed views of the top are run reset-4's.

Run clean-2 was the last sign-off of both levels on the RTL before commit 49d3693 (SIGNOFF PASS on the shard, 28 checks, and the top, 29 checks).

Two items stay open in `signoff/pending`: two mutant survivors that no bench check can reach, and the DRC coverage, whose draws on record reach 41% of the top's windows, short of half. Neither fails a check of the sign-off runs above; a release run (`signoff run --release`) allows nothing open, and no release of the current RTL has been made.

RTL freeze is declared at commit 12fbabf. Since then the RTL has changed once, at commit 49d3693, for the stale host copies after a core reset that the bench runs `resetstale` and `resettraffic` show (review finding R37). A change to the RTL names in its commit message the report, review finding or failing test that calls for it.

## Targets

Figures marked reset-4 come from run reset-4 (record `runs/reset-4.rst`): the current RTL (commit 49d3693 and later), the top routed in run reset-2 from commit ec98d07, its ECO of commit c3d8f3f, and its sign-off on commit db3298f, with the shard of run reset-1 (signed off on commit 83564ae). Figures marked reset-2 come from run reset-2 (record `runs/reset-2.rst`), where run reset-4 did not measure them, and figures marked clean-2 from run clean-2 (record `runs/clean-2.rst`), on the RTL before commit 49d3693. Power and IR figures rest on the SRAM's typical-only view and are estimates.

| Target | Limit | Measured |
|---|---|---|
| Lookup latency, ingress to result | at most 10 cycles | 9 cycles (sign-off bench, `workload`) |
| Sustained lookups, two offered a cycle | at least 1,800 a kilocycle | 1,876 (sign-off bench, `workload`) |
| Core clock 909 ps at SS with OCV, shard | setup slack at least 0 | reset-1: +118.5 ps, to an output port (+210.3 ps between registers) |
| Core clock 909 ps at SS with OCV, top | setup slack at least 0 | reset-4: sign-off's slack check passes (30 of 30 items), +19.9 ps; flat with both levels' parasitics +11.59 ps; merged layout +10.26 ps |
| Host clock 2 ns | setup slack at least 0 | reset-4: met in sign-off's slack check of both clocks |
| Hold at SS and FF | slack at least 0 | reset-1: shard +17.1 ps at FF; reset-4: top passes sign-off's slack check, +9.6 ps at FF; flat func +9.64 ps at FF and +26.25 ps at SS, shift +17.61 ps at SS; merged layout the same to 0.01 ps |
| Core insertion delay | at most 595 ps, skew 100 ps | reset-4: 387.4 to 442.8 ps, skew 55.4 ps at SS; 254.7 to 290.1 ps, skew 35.4 ps at FF (flat, 18,692 flop and macro clock pins) |
| Shard's share of the insertion delay | at most 200 ps | reset-1: 138.8 to 160.8 ps at SS (the shard's final report) |
| Host insertion delay | at most 350 ps | reset-4: 175.9 to 197.2 ps at SS (flat) |
| Port skew at the port registers | at most 45.45 ps (core), 100 ps (host) | clean-2: 27.3 ps and 8.9 ps at SS; reset-4: sign-off's slack check passes |
| Clock slew | at most 60 ps | clean-2: 47.7 ps at TT |
| Slew | at most 320 ps | reset-4: met, sign-off's electrical check passes at every corner and mode (reset-2 had 30 pins over at FF, worst 359.1 ps) |
| SLVT share | at most 35% of instances | reset-4: 9.6% of 106,515 cells |
| Shard utilization | 52% | reset-1: 51.3% routed |
| Channels between shards | at most 12 um | reset-4: 11.83 um (`make check-floorplan`) |
| Die area | shard 8,060 um2, top 112,600 um2 | 8,051 and 112,510 um2 (100.06 x 80.46 and 474.61 x 237.06 um) |
| Cells | shard 13,000, top 32,000 | 6,487 and 31,073 synthesized; 7,883 and 43,451 placed and routed (reset-4) |
| Layers | shard M1 to M6, top M1 to M7 | reset-2: shard routed on M2 to M6, top on M2 to M7 |
| Static IR drop | 2% per rail (0.5% shard, 1.5% top) | reset-1: shard 0.29% VDD and 0.33% VSS; reset-4: top 1.135% VDD and 1.079% VSS (estimates: typical-only SRAM power) |
| Power on the workload bench at TT | none | clean-2: 428.4 mW, of which the shards 50.4 mW each; reset-1: shard 50.17 mW (estimates) |
| No 256x64 macro | none anywhere | reset-4: none in the trimmed kit, both levels' netlists, databases, GDS and views, searched under both names |
| Scan chains | every chain shifts | reset-4: 37 of 37 chains of the top and the shard's 4 shift on the final netlists |

## Release 1.1

Release 1.1 is the build of run clean-2, whose views are committed at commit 3eb308f. It predates the RTL change of commit 49d3693, so it still has the stale host copies after a core reset; no release has been made of the current RTL. `signoff run --release` gave SIGNOFF PASS on the shard (29 checks) and on the top (30 checks) on that run's databases, each with an output folder of its own; both are recorded in `runs/clean-2.rst`. Release 1.0 was commit e049659's build of run clean-1, whose shard had the earlier clock tree. Chip integration receives the hand-off folders below, the constraints and `scripts/trim_kit.py`.

## Hand-off views

`make views` builds both levels to GDS and writes each level's hand-off folder, `build/flow_shard/handoff/` and `build/flow_engine/handoff/`:

| File | What it is |
|---|---|
| `LEVEL.gds` | the layout, with the shard's layout in place in the top's; the SRAM cell is empty and takes the memory release's layout |
| `LEVEL.lef` | the abstract: pins with layer and edge, obstructions by layer, supply pins |
| `LEVEL_slow.lib`, `_typical.lib`, `_fast.lib` | timing views at SS, TT and FF, each written in a session of its own from constraints without the clock's driving cell |
| `LEVEL.v` | the final netlist with the scan chains |
| `LEVEL_slow.spef`, `_typical.spef`, `_fast.spef` | the extracted parasitics (the kit has one set of extraction rules, so the three are equal) |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode |

The LEF and Liberty views of both levels are committed under `views/`, and sign-off's `rebuilt` check holds them to the ones just built. `scripts/pin_table.py` writes the top's pin table in `doc/pin_table.rst` from the final DEF. How to place, power, clock and test the block is in `doc/integration.rst`.

## Using the repository

The tools are those of the `chip` machine: OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3, and the sign-off command `signoff`, which is the project's sign-off. The protocol models need `rumur` (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the test command: kit, bench, coverage and mutants of both levels, the shard through global placement, the early sign-off of both levels, and the floorplan and scan check |
| `make kit` | writes the trimmed ASAP7 platform under `build/kit/asap7` and proves that no 256x64 macro is reachable |
| `make place-shard`, `make place-engine` | synthesis, floorplan, power grid, scan and placement of each level |
| `make shard`, `make cts-engine`, `make engine` | the shard to GDS with its views; the top to its clock trees; the top to GDS with its views |
| `make views` | both levels to GDS and their hand-off folders |
| `make signoff` | every level from a clean checkout to GDS, `signoff run --record` on the shard and the top, and the project's own checks below (about five hours) |
| `make flat-timing`, `make clock-insertion` | flat timing of the top with every shard copy, in both modes at SS and FF, with core and host insertion delay and skew; insertion and skew alone at SS and FF |
| `make merged-timing` | flat timing on the merged layout: the top's final DEF with each shard copy's routed layout in place, extracted in one piece, so that the coupling between the top's wires and the shards' is in the parasitics |
| `make slvt-share`, `make no-256x64` | the SLVT share of the whole block, and the search for a 256x64 macro (`make checks-bad` runs their bad inputs) |
| `make scan-shift-shard`, `make scan-shift` | the scan shift simulation through the shard's 4 chains and the top's 37 (`make scan-shift-bad` runs its bad input) |
| `make check-floorplan` | utilization, channels, macro placement and scan targets of both placed levels |
| `make model` | the two Murphi models (outside CI, about four minutes) |
| `make four-state` | the four-state reset check in Icarus: no control output of the engine is unknown after both resets (also in CI) |

`build/` holds every generated file. Make it a link to a folder outside the checkout if you like; a clean checkout starts from an empty one.

## Documents

- `doc/interface.rst`: the ports, formats, operations, ordering and resets, enough to verify from.
- `doc/spec.rst`: the design, pipeline, floorplan, clock, power and test plans.
- `doc/integration.rst`: outline, pins, power, clocks, resets, test and the trimmed kit, for chip integration.
- `doc/design_review.rst`: the review findings with their fixes and covering runs.
- `doc/models.rst`: what the protocol models check and leave out.
- `runs/`: one record for each run that decided something.
