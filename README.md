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

The routed top: the eight tiles on the arm under the M9 straps, the north strip
with the write-distribution regions, the leg at the east end, and the crook
(obstructed) above the arm. Picture made by `scripts/layout_image.tcl` from
the routed top of run 035 (`build/top035/6_final.odb`, scripts of commit
0154860, tile views of run 031).

## Status

Not signed off. The tile signs off; the top does not yet. The RTL is frozen
from commit 3ec5ef2 (see the specification's RTL freeze); its last change is
in c7332ea. No whole `make signoff` has run since commit fa99a92 (run 017).
The figures in the table come from the runs that each row names:

- Tile: **SIGNOFF PASS** in run 036 (scripts of commit 22efc10, recorded in
  `runs/signoff.csv`): setup +7.4 ps, hold +2.4 ps, no slew over the limit,
  IR 0.43 %, DRC, LVS, equivalence, gate-level simulation, coverage and
  mutants pass.
- Top: run 037 (scripts of e2972a8, on the tile of run 036) is routed to GDS
  with no routing violation. Sign-off without DRC, the SDC audits and the
  function groups passes structure, placement, grid, equivalence, crossings,
  parasitics, corners, macros, LVS, power, routing and IR, and misses setup by
  6.6 ps (1 endpoint), hold by 6.8 ps (43 scan inputs at FF) and the slew
  limit on 2 pins (0.340 ns). Its clock report, now read at each tile pin's
  slew, and flat timing agree within 1.6 ps, and both put the tiles' registers
  up to 37.8 ps after the top registers' mean at SS against 15 ps. Flat
  timing also misses the reset bound by 193.8 ps through a chain of small
  repair buffers, which the top's timer does not see through the tile view.
- Run 038 (commit d2533a8 and later) rebuilds the top from its clock tree with
  a driver for each tile pin, clock nets on M6-M7, a trim stage that puts the
  tiles 12 ps after the top's mean on a global route and sizes the reset
  buffers up, and larger repair margins in the route stage; it had not been
  routed when this was written (see `runs/038-top-tile-drivers.rst`).
- The top's post-route repair stage (`flow/top/eco.tcl`) is still out of the
  flow (run 023). Every miss is a row in `signoff/pending`.

| target | specification | measured | where |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.0 (bench_lookups_per_cycle) | bench `test=workload`, run 014 and the top's function run at 9de078e |
| latency | at most 51 cycles | 50 (bench_latency_cycles) | same |
| tile setup and hold, both modes, sign-off | met at SS, TT and FF | setup +7.4 ps (SS), hold +2.4 ps (FF); SIGNOFF PASS | run 036 |
| top setup and hold, both modes, sign-off | met at SS, TT and FF | setup -6.6 ps (SS, 1 endpoint), hold -6.8 ps (FF, 43 endpoints), 2 slews at 0.340 ns | run 037, sign-off without DRC, SDC audits and function groups |
| flat timing across the hierarchy | met at SS and FF | setup -193.8 ps (SS, reset bound into u_tile0), lookup keys into u_tile0 -19.2 ps and read data -16.6 ps (SS), hold -6.8 ps (FF) | `scripts/flat_timing.tcl` on run 037 with the tile of run 036 |
| tile registers against the top's mean | within 15 ps at every corner | clock report +13.3 to +37.8 ps (SS), +1.8 to +24.2 ps (TT), -2.5 to +17.1 ps (FF); flat timing +12.8 to +36.2 ps (SS), -2.6 to +16.2 ps (FF) | `make top-clocks` and flat timing, run 037 |
| adjacent tiles' key-chain registers | within 20 ps at every corner | clock report 20.8 ps (SS, u_tile1 to u_tile2); flat 19.7 ps (SS), 16.8 ps (FF) | run 037 |
| static IR drop at the virus power | tile 0.8 %, top 1.6 % | tile 0.43 % (run 036); top VDD 0.42 %, VSS 0.39 % of the top's own cells (run 035) | runs 035, 036 |
| static IR drop per tile instance at 1.25 times | 3 % per rail | worst 2.191 % (u_tile0, VSS: 11.54 mV of the top and 3.80 mV of the tile's own), with the workload's activity on every pin of both levels; IR maps in `doc/images/ir/` | `scripts/ir_drop` on the routed top of run 035 with the tile of run 036 |
| SLVT share | at most 32 % of cells | 10.5 % (tile 12.1 %, top 0 %) | `make size-report` on the final databases of run 017 |
| tile utilization | 58 % at the floorplan | 57.99 % of the core | run 002 |
| scan chains | at most 250 flops, balanced | tile 20 x 231-232 + 1 ring chain of 104; top 12 x 242-243 + 1 of 153 | `make size-report`, run 017; `scripts/scan_shift_sim` passes all 181 chains |
| size | about 175,000 placed instances | 186,255 (8 x 19,942 tile + 26,719 top, taps included, fill aside) | same |
| coverage | 90 % of lines and branches | tile 99.0 / 98.3 %, top 99.5 / 99.3 % | runs 014 and the top's function run |
| mutants | 85 % of 30, 70 % of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 20 of 20 | runs 019 and 027 (`test=ring_resets` and `test=neighbours` added) |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each run that
decided something. At the top, one mutant survives the bench: it loads a
ring node's error bit in every ring cycle, and `make formal` proves the node
equivalent to the original when clk rises at least once per ring_clk period
(`formal/held_error_enable.rst`). At the tile, none survives (run 027).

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
| `make handoff` | after `make signoff`: the hand-off set of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), the routed databases and the IR maps at 1.25 times the virus power, in `build/handoff` |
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
