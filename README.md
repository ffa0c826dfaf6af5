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
`build/flow_top/3_place.odb` of run 011 (commit 15b419d).

## Status

Not signed off. The RTL, bench, protocol models and constraints are in place.
The tile is routed to GDS, and its whole sign-off run gives SIGNOFF OPEN (run
007): timing, clocks, power, IR drop, DRC, LVS, equivalence, gate-level
simulation, coverage and mutants pass, and only 47 slews and 73 unbuffered
input ports are open (listed in `signoff/pending`). The top is built through
detailed placement on the routed tile's views. Open: the tile's electrical
items, the top's clock tree, routing and whole sign-off run, flat timing across
the hierarchy, the IR maps, and RTL freeze.

| target | specification | measured | where |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.0 (bench_lookups_per_cycle) | bench `test=workload`, commit 9657dc3 |
| latency | at most 51 cycles | 50 (bench_latency_cycles) | bench `test=workload`, commit 9657dc3 |
| tile setup, SS, OCV, placed | within 45 ps of 889 ps | +140.1 ps | run 002 |
| top setup, SS, OCV, placed | within 45 ps of 889 ps | +3.7 ps (on the routed tile's views) | run 011 |
| tile setup and hold, routed, flow's own timing | met at SS and FF | setup +11.6 ps (SS), hold +17.5 ps (SS), +6.5 ps (FF) | run 005 |
| tile setup and hold, both modes, sign-off | met at SS, TT and FF | setup +3.6 ps (func, SS), hold +5.4 ps (FF) | runs 006, 007 |
| top setup and hold, sign-off | met at SS and FF | not run | |
| static IR drop at the virus power | tile 0.8 %, top 1.6 % (3 % per rail at 1.25 times) | tile 0.458 %; top not run | runs 006, 007 |
| SLVT share | at most 32 % of cells | tile 12.1 % after the tree | run 003 |
| tile utilization | 58 % at the floorplan | 57.99 % of the core | run 002 |
| scan chains | at most 250 flops, balanced | tile 20 x 231-232 + 1 ring chain of 104; top 12 x 242-243 + 1 of 153 | runs 002, 010; `scripts/scan_shift_sim` passes all 181 chains |
| size | about 175,000 placed instances | 182,018 (8 x 19,663 tile after the tree, fill aside, + 24,714 top placed) | `scripts/size_report.tcl` on runs 005 and 011 |
| mutants | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | `signoff --only mutants`, commit 9657dc3 |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each run that
decided something. Three mutants survive the bench: two stick a bit of a ring
node's settle counter so that it finishes early, which the acknowledge check
behind it appears to make harmless (not proved), and one changes when a ring
node latches its error flag, which the clk side's short access hides from
simulation.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), and
OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), Verilator and
KLayout, as installed under `$FLOW_HOME` and on the path. `make model` needs
Rumur (Debian package `rumur`) and is not part of CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design and bench at both levels, mutants at the top, the tile through global placement with its floorplan, supply and macro checks, and the early sign-off run of both levels |
| `make tile` | the tile from synthesis to GDS, views and hand-off set |
| `make scan-sim-tile`, `make scan-sim-top` | scan shift simulation through every chain |
| `make xcheck-tile`, `make xcheck-top` | four-state reset simulation of the control outputs |
| `make top` | the top from synthesis through detailed placement |
| `make model` | the Rumur models of the update protocol |
| `make size-report` | instances per level and in total |

`build/` holds every generated file and is never committed.

## Documents

The specification, interface, floorplan, constraints, protocol model, design
review and integration notes are in [doc/](doc/index.rst).
