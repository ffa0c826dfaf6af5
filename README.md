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
(obstructed) above the arm. Picture made by `make layout-image` from the
routed top of run 050 (release 1.2's layout, files of commit b69410c,
`build/flow_top/6_final.odb`).

## Status

Release 1.2 is signed off at both levels and is the current release; its
figures are in the table below. Releases 1.1 and 1.0 are signed off and build
at their own commits.

| release | commit | what it is | how to build | figures from |
|---|---|---|---|---|
| 1.2 | c4278a4 | a new layout of both levels: ECO 1's rules in the RTL, and `upd_ready` falling with the synchronized core reset | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`; at c4278a4 the IR step needs `xvfb-run`, at b69410c and later (same layout, run 050) it needs no X server | run 048 |
| 1.1 | 227152a | release 1.0 with ECO 1 on the routed top (error bit 4 counted, lookup count held while lookups are disabled); tile unchanged | `make eco1 SIGNOFF_FLAGS=--release` at 227152a (builds release 1.0's databases first if needed) | run 045 |
| 1.0 | b636af9 | the frozen RTL, both levels signed off | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, at b636af9 | run 043 |

**Release 1.2** changes the top's RTL in two ways (specification, Releases
and ECOs). ECO 1's rules are in `rtl/`, `tb/` and `model/`, and `upd_ready`
is the queue's room register ANDed with the synchronized core reset (the
second stage of its synchronizer), so that no message is taken at the edge
at which the queue takes a core reset (interface, Resets). The tile's RTL is
release 1.0's. ECO 1's patches and stage stay in `eco/eco1/` and
`flow/eco1/`, outside the build and CI, and run at 227152a. These are
changes to the frozen RTL; runs 046 to 048 (`runs/046-release-1.2.rst`,
`runs/047-release-1.2.rst`, `runs/048-release-1.2.rst`) record their reason,
tests and layouts. Run 048 is `make signoff SIGNOFF_FLAGS=--release` with
the files of commit c4278a4, followed by `make handoff`; it reused the
stages of the tree of run 047 whose inputs were unchanged, its top flow ran
again by `make top` after a restart, and its last two phases ran as the
same make targets outside `scripts/signoff_all.sh` (the record says how).
Run 050 (`runs/050-reproduction.rst`) then ran `make signoff
SIGNOFF_FLAGS=--release` in one invocation from an empty `build/`, in a
clean clone of b69410c (release 1.2's design files, with the IR maps and
layout pictures drawn offscreen) on a machine without `xvfb-run` or an X
server: all 13 steps passed, every figure below came out as in run 048, the
routed DEFs of both levels are identical to run 049's, and `make handoff`
then built the hand-off set.

- Tile: **SIGNOFF PASS** with the release bars (28 passed, record 21 of 21;
  setup +9.8 ps at SS, hold +0.9 ps at FF, IR 0.44 %); its routed DEFs
  equal release 1.0's.
- Top: **SIGNOFF PASS** with the release bars (30 passed, record 21 of 21
  against run 047's figures; setup +3.5 ps at SS func and +229.1 ps at SS
  shift, hold +8.1 ps at FF, IR 1.12 % VDD and 1.44 % VSS, DRC, LVS,
  crossings, SDC and clock audits). A `--record` run of the figure checks
  renewed the top's rows of `runs/signoff.csv`.
- Own checks of the same run, 13 of 13 steps: flat timing at SS and FF in
  func and shift, clock report, scan shift simulation of the final
  databases of both levels (181 top chains with the final tile), four-state
  reset simulations, formal proof, size report and IR per tile instance
  pass. `make handoff` then built the hand-off set in `build/handoff`,
  its stand-alone SDCs holding the source SDC's slack at every endpoint.
- Open: nothing in `signoff/pending`. The top's setup margin is thin
  (+3.5 ps at SS func, the synchronized reset across the L), as are flat
  timing's (+3.5 ps of setup, +1.3 ps of hold), and the size is 13.4 % above
  the planned 175,000 instances (below).
- `.ci/run` passed 11 of 11 on clean clones of b69410c and d3becf5 (CI builds the
  top's floorplan on an abstract of the tile's floorplan, checks its
  tiles, channels, crook, pins, supplies and taps, and draws it without a
  display).

**Release 1.1** is commit 227152a: release 1.0 with ECO 1 made on its
routed top (`eco/eco1/` patches, the stage `flow/eco1/apply.tcl`, and
`signoff/tsu_top_eco1.toml` with a `[frozen]` table). Run 045
(`runs/045-eco1.rst`) gives **SIGNOFF PASS** with the release bars (31
passed, record 21 of 21; setup +8.4 ps at SS func, hold +9.1 ps at FF, IR
1.44 %, DRC and LVS clean; 167 cells added, 152 removed, none resized or
moved), beside the tile's SIGNOFF PASS (28 passed); flat timing (setup
+0.5 ps, hold +1.0 ps), clock report, IR per tile instance (2.212 %), scan
shift and four-state simulations pass on the ECO's top.

**Release 1.0** is commit b636af9, signed off by its release run (run 043,
`runs/043-release.rst`): `make signoff
SIGNOFF_FLAGS=--release` in a clean clone, from an empty `build/`, in one
invocation, which runs both levels' whole sign-off runs against the release
bars, followed by `make handoff`. The RTL is frozen from commit 3ec5ef2 (see
the specification's RTL freeze); its last change is in c7332ea. Commit
89d349c later folded the flow's scripts (one procedure reads the kit's
Liberty everywhere, the top's trim and global-route stages share their
set-up, the tile's stage rules list every script they source), and the
same release procedure at that commit (run 044, `runs/044-reproduction.rst`)
gave routed databases, sign-off figures, flat timing, clock, IR and size
reports identical to run 043's, with 13 of 13 steps passing. Other commits
after b636af9 change scripts that orchestrate and report (`make signoff`
stops after a failed build phase, `make handoff` keeps the IR report of
`make signoff`, which run 044 confirmed) and documents.

- Signed off by the sign-off command at both levels: tile **SIGNOFF PASS**
  (27 passed, release bars, record 21 of 21; setup +9.8 ps at SS, hold
  +0.9 ps at FF, IR 0.44 %), top **SIGNOFF PASS** (29 passed, release bars,
  record 21 of 21; setup +8.3 ps at SS func, hold +9.3 ps at FF, IR 1.12 %
  VDD and 1.44 % VSS, DRC, LVS, SDC and clock audits). The lock check was
  not applicable in the clone, which has no locked files beside it;
  `signoff lock` passes in the working tree.
- Own checks of the same run, 13 of 13 steps: flat timing at SS and FF in
  func and shift (setup +0.6 ps at SS func, hold +0.9 ps at FF func), clock
  report, scan shift simulation of both levels, four-state reset
  simulations, formal proof, size report and IR per tile instance pass.
- Hand-off: `make handoff` in the same tree built the hand-off set of both
  levels in `build/handoff` (GDS, LEF, Liberty at SS, TT and FF, netlist,
  SPEF, SDC, the routed databases and the IR maps at 1.25 times). ASAP7 has
  one set of extraction rules, so each level's SPEF of the three corners is
  one extraction.
- Open at release 1.0: nothing in `signoff/pending`. The flat timing
  margins were thin (0.6 ps of setup, 0.9 ps of hold), and the size was
  198,647 instances, 13.5 % above the planned 175,000.

The figures below are release 1.2's, from run 048.

| target | specification | measured | where |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.0 (bench_lookups_per_cycle) | bench `test=workload` in both levels' sign-off runs, run 048 |
| latency | at most 51 cycles | 50 (bench_latency_cycles) | same |
| tile setup and hold, both modes, sign-off | met at SS, TT and FF | setup +9.8 ps (SS), hold +0.9 ps (FF); SIGNOFF PASS with the release bars | run 048 |
| top setup and hold, both modes, sign-off | met at SS, TT and FF | setup +3.5 ps (SS func), +229.1 ps (SS shift), hold +8.1 ps (FF), no slew over the limit; SIGNOFF PASS with the release bars | run 048 |
| flat timing across the hierarchy | met at SS and FF | setup +3.5 ps (SS func), +66.1 ps (SS shift); hold +1.3 ps (FF func), +4.8 ps (FF shift); all four pass | `make flat-timing`, run 048 |
| tile registers against the top's mean | within 15 ps at every corner | clock report +4.5 to +6.9 ps (SS), -3.9 to +0.2 ps (TT), -6.7 to -1.3 ps (FF); flat timing at most 6.7 ps (SS) and 6.5 ps (FF) | `make top-clocks` and flat timing, run 048 |
| adjacent tiles' key-chain registers | within 20 ps at every corner | clock report 2.4 ps (SS), 3.4 ps (TT), 3.9 ps (FF); flat 2.3 ps (SS), 3.7 ps (FF) | run 048 |
| static IR drop at the virus power | tile 0.8 %, top 1.6 % | tile 0.44 %; top VDD 1.12 %, VSS 1.44 % | run 048 |
| static IR drop per tile instance at 1.25 times | 3 % per rail | worst 2.212 % (u_tile0, VSS: 11.65 mV of the top and 3.84 mV of the tile's own), with the activity of the sign-off runs of both levels on every pin; IR maps in `doc/images/ir/` | `make ir-tiles`, run 048 |
| SLVT share | at most 32 % of cells | 10.1 % (tile 11.8 %, top 0 %) | `make size-report`, run 048 |
| tile utilization | 58 % at the floorplan | 57.99 % of the core | run 002 |
| scan chains | at most 250 flops, balanced | tile 20 x 231-232 + 1 ring chain of 104; top 12 x 242-243 + 1 of 153 | `make size-report`, run 048; `scripts/scan_shift_sim` passes all 181 chains of the final databases in the same run |
| size | about 175,000 placed instances | 198,464 (8 x 21,040 tile + 30,144 top, taps included, fill aside) | same |
| coverage | 90 % of lines and branches | tile 99.0 / 98.3 %, top 99.5 / 99.3 % | run 048 |
| mutants | 85 % of 30, 70 % of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 20 of 20 | run 048 (tests of runs 019 and 027) |

Runs are listed in [runs/runs.rst](runs/runs.rst) with a record of each run that
decided something. At the top, one mutant survives the bench: it loads a
ring node's error bit in every ring cycle, and `make formal` proves the node
equivalent to the original when clk rises at least once per ring_clk period
(`formal/held_error_enable.rst`). At the tile, none survives (run 027).

## Tools

The project needs the machine's `signoff` command (the project's sign-off), and
OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`), Yosys (with `read_slang`),
Verilator, Icarus Verilog and KLayout, as installed under `$FLOW_HOME` and on
the path, and `make` and `jq` (which `.ci/run` installs where they are
missing). The IR maps and layout pictures are drawn by OpenROAD's GUI on Qt's
offscreen platform (`scripts/openroad_gui`), with no X server. `make model`
needs Rumur (Debian package `rumur`) and is not part of CI.

## Use

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench and coverage at both levels, mutants at the top, the tile through global placement with its floorplan, supply and macro checks, the top's floorplan on an abstract of the tile's floorplan with its floorplan, supply and tile checks, the early sign-off run of both levels, and a picture of the top's floorplan drawn without a display |
| `make tile` | the tile from synthesis to GDS, views and hand-off set |
| `make top` | the top from synthesis to GDS and its hand-off set, on the tile's views |
| `make handoff` | after `make signoff`: the hand-off set of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), the routed databases and the IR maps at 1.25 times the virus power (those of `make signoff` unless older than their inputs), in `build/handoff` |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (`scripts/signoff_all.sh`), in four phases whose steps run side by side, and no later phase after a failed build: the tile; the top flow beside the tile's sign-off run and the simulations; the top's sign-off run beside the clock report, flat timing and the top's scan simulation; IR per tile instance and the size report |
| `make scan-sim-tile`, `make scan-sim-top` | scan shift simulation through every chain of the final routed databases, the top's with the final tile |
| `make ci-floorplan-top`, `make ci-placed-top`, `make check-floorplan-top` | the top's floorplan on an abstract of the tile's floorplan, and its tile, channel, crook, pin, supply and tap checks (in CI) |
| `make xcheck-tile`, `make xcheck-top` | four-state reset simulation of the control outputs |
| `make reset-probe` | the reset edges of the top's RTL and a tile shift with both resets low, the figures of the integration notes' reset tables |
| `make flat-timing` | flat timing across the hierarchy, SS and FF, func and shift |
| `make top-clocks` | the tile balance of the routed top at SS, TT and FF |
| `make ir-tiles` | static IR drop of each tile instance at 1.25 times the virus power, with IR maps |
| `make layout-image` | a picture of the routed top (`IMAGE_ODB`, `IMAGE_WIDTH` and `IMAGE_PNG` choose another), drawn offscreen and checked to be a PNG of that width |
| `make size-report` | instances per level and in total, Vt shares and chain lengths |
| `make model` | the Rumur models of the update protocol |
| `make handoff-sdc` | stand-alone SDCs of each level, mode and corner, written by `write_sdc` on the routed database and held to the source SDC's slack at every endpoint |
| `make clock-stages` | the clock path's stages from `clk` to a tile register at SS, for the integration notes |

`build/` holds every generated file and is never committed.

## Documents

The specification, interface, floorplan, constraints, protocol model, design
review, checks and integration notes are in [doc/](doc/index.rst).
