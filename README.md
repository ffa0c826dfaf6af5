# Dragonet-TSU

Dragonet-TSU is the wide-table spanning unit of a switch ASIC. It searches one
exact-match table whose entries are spread over eight segments, each held in the
stage SRAM of one of eight consecutive pipeline stages, at one lookup per core
cycle (1.125 GHz), and applies inserts, moves and deletes from the table manager
without any lookup seeing half of an update. It is built in ASAP7 as eight
identical hardened tiles (`tsu_tile`, instances `u_tile0` to `u_tile7`) under a
top level (`tsu_top`) shaped as an L: the tiles run along the south edge facing
the stage memory, and the leg at the east end holds the update sequencer, the
resolver and the register-ring entry.

![tsu_top after detailed placement](doc/images/tsu_top_placed.png)

The top after detailed placement: the eight tile sites on the arm, the north
strip with the write-distribution stages, the leg at the east end, and the crook
(obstructed) above the arm. Picture made by `scripts/layout_image.tcl` from
`build/flow_top/3_place.odb` at commit 3d3a57c.

## Status

Not signed off. The RTL, bench, protocol models, constraints and both levels
through detailed placement are in place, and the tile has a clock tree. Routing,
the whole sign-off run of either level, the scan shift simulation, flat timing,
the IR maps and RTL freeze are open.

| target | specification | measured | where |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.0 (bench_lookups_per_cycle) | bench, `test=workload`, commit 3be907a |
| latency | at most 51 cycles | 50 (bench_latency_cycles) | bench, `test=workload`, commit 3be907a |
| tile setup, SS, OCV, placed | within 45 ps of 889 ps | +140.1 ps | runs 002 |
| top setup, SS, OCV, placed | within 45 ps of 889 ps | +5.5 ps | run 010 |
| setup and hold, both modes, SS and FF, routed | met | not run | |
| static IR drop at 1.25 times the virus power | 3 % per rail (tile 1.0 %, top 2.0 %) | not run | |
| SLVT share | at most 32 % of cells | tile 15.4 % placed, 12.1 % after the tree | runs 002, 003 |
| tile utilization | 58 % | 57.99 % of the core at the floorplan | run 002 |
| scan chains | at most 250 flops, balanced | tile 20 x 231-232 + 1 ring chain; top 12 x 242-243 + 1 | runs 002, 010 |
| size | about 175,000 placed instances | 149,719 placed (tiles before the clock tree) | `make size-report` |
| mutants | 26 of 30, 14 of 20 control | 22 of 30, 18 of 20 | `signoff --only mutants`, commit 3be907a |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each run that
decided something.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator and
KLayout, as installed under `$FLOW_HOME` and on the path. `make model` needs
Rumur (Debian package `rumur`) and is not part of CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design and bench at both levels, mutants at the top, the tile through global placement with its floorplan check, and the early sign-off run of both levels |
| `make tile` | the tile from synthesis to its last built stage |
| `make top` | the top from synthesis through detailed placement |
| `make model` | the Rumur models of the update protocol |
| `make size-report` | instances per level and in total |

`build/` holds every generated file and is never committed.

## Documents

The specification, interface, floorplan, constraints, protocol model, design
review and integration notes are in [doc/](doc/index.rst).
