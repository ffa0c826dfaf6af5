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

![tsu_top routed](doc/images/tsu_top_routed.png)

The routed top: the eight tile sites on the arm, the north strip with the
write-distribution regions and the middle register of lkup_valid over tile 4,
the leg at the east end, and the crook (obstructed) above the arm. Picture
made by `scripts/layout_image.tcl` from `build/flow_top/6_final.odb` of run
017 (commit ff15dfc).

## Status

Not signed off. The RTL is frozen from commit 3ec5ef2 (see the specification's
RTL freeze); its last change is in c7332ea. Both levels are routed to GDS.

- The tile's whole sign-off run gives SIGNOFF OPEN (runs 007 and 014): timing,
  clocks, power, IR drop, DRC, LVS, equivalence, gate-level simulation,
  coverage and mutants pass, and 47 slews and 73 unbuffered ports are open
  (`signoff/pending`). A repair stage after routing did not converge (run 013).
- The top is rebuilt on the frozen RTL with its designed clock trees and routed
  with no violation (runs 015 and 016). Its first whole sign-off run (run 016,
  on a database rebuilt from the routed DEF) passes lock, design, bench,
  coverage (99.5 % of lines, 99.3 % of branches), RTL, equivalence, gate-level
  simulation, size, placement, grid, macros, corners and LVS. Setup misses by
  109.5 ps and hold by 73.7 ps; 63 slews are over the limit; the reset
  crossing check stops at the tiles' reset pins; parasitics, power and IR
  stop on instance names that the DEF round trip changed. DRC, clocks and the
  SDC checks had not ended. Flat timing across the hierarchy misses setup by
  161.5 ps and hold by 75.3 ps, and the tile registers sit up to 33.6 ps from
  the top registers' mean against the plan's 15 ps. Every miss is a row in
  `signoff/pending`.

| target | specification | measured | where |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.0 (bench_lookups_per_cycle) | bench `test=workload`, run 014 and the top's function run at 9de078e |
| latency | at most 51 cycles | 50 (bench_latency_cycles) | same |
| tile setup and hold, both modes, sign-off | met at SS, TT and FF | setup +3.6 ps (func, SS), hold +5.4 ps (FF) | runs 007, 014 |
| top setup and hold, both modes, sign-off | met at SS, TT and FF | setup -109.5 ps (func, SS), hold -73.7 ps (FF) | run 016 |
| flat timing across the hierarchy | met at SS and FF | setup -161.5 ps (SS func), hold -75.3 ps (SS shift), -74.4 ps (FF func) | `make flat-timing`, run 016 |
| tile registers against the top's mean | within 15 ps at every corner | clock report +0.9 to +3.6 (SS), -17.6 (TT), -27.0 ps (FF); flat up to 33.6 ps (SS) | `make top-clocks`, `make flat-timing`, run 016 |
| adjacent tiles' key-chain registers | within 20 ps at every corner | 3.3 ps (clock report), 15.7 ps (flat) | run 016 |
| static IR drop at the virus power | tile 0.8 %, top 1.6 % | tile 0.458 %; top not run at sign-off | runs 014, 015 |
| static IR drop per tile instance at 1.25 times | 3 % per rail | worst 2.725 % (u_tile0, VSS: 15.05 mV of the top and 4.02 mV of the tile's own), with an estimated activity of the top's own cells; IR maps in `doc/images/ir/` | `scripts/ir_drop` on the routed top, run 016 |
| SLVT share | at most 32 % of cells | 10.3 % (tile 12.1 %, top 0 %) | `scripts/size_report.tcl` on the tile of run 014 and the globally routed top of run 015 |
| tile utilization | 58 % at the floorplan | 57.99 % of the core | run 002 |
| scan chains | at most 250 flops, balanced | tile 20 x 231-232 + 1 ring chain of 104; top 12 x 242-243 + 1 of 153 | `make size-report`; `scripts/scan_shift_sim` passes all 181 chains |
| size | about 175,000 placed instances | 188,913 (8 x 19,942 tile + 29,377 top, taps included, fill aside) | `scripts/size_report.tcl`, same databases |
| coverage | 90 % of lines and branches | tile 99.0 / 98.3 %, top 99.5 / 99.3 % | runs 014 and the top's function run |
| mutants | 85 % of 30, 70 % of 20 control | 28 of 30, 19 of 20 at both levels | same |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each run that
decided something. Three mutants survive the bench: two stick a bit of a ring
node's settle counter so that it finishes early, which the acknowledge check
behind it appears to make harmless (not proved), and one changes when a ring
node latches its error flag, which the clk side's short access hides from
simulation.

## Tools

The project needs the machine's `signoff` command (the project's sign-off), and
OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`), Yosys (with `read_slang`),
Verilator, Icarus Verilog and KLayout, as installed under `$FLOW_HOME` and on
the path, and `xvfb-run` for the IR maps and layout pictures. `make model`
needs Rumur (Debian package `rumur`) and is not part of CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench and coverage at both levels, mutants at the top, the tile through global placement with its floorplan, supply and macro checks, and the early sign-off run of both levels |
| `make tile` | the tile from synthesis to GDS, views and hand-off set |
| `make top` | the top from synthesis to GDS and its hand-off set, on the tile's views |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (`scripts/signoff_all.sh`), in four phases whose steps run side by side: the tile; the top flow beside the tile's sign-off run and the simulations; the top's sign-off run beside the clock report, flat timing and the top's scan simulation; IR per tile instance and the size report |
| `make scan-sim-tile`, `make scan-sim-top` | scan shift simulation through every chain |
| `make xcheck-tile`, `make xcheck-top` | four-state reset simulation of the control outputs |
| `make flat-timing` | flat timing across the hierarchy, SS and FF, func and shift |
| `make top-clocks` | the tile balance of the routed top at SS, TT and FF |
| `make ir-tiles` | static IR drop of each tile instance at 1.25 times the virus power, with IR maps |
| `make size-report` | instances per level and in total, Vt shares and chain lengths |
| `make model` | the Rumur models of the update protocol |

`build/` holds every generated file and is never committed.

## Documents

The specification, interface, floorplan, constraints, protocol model, design
review, checks and integration notes are in [doc/](doc/index.rst).
