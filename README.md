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
the routed top of the release run (run 043, commit b636af9,
`build/flow_top/6_final.odb`).

## Status

| release | commit | what it is | how to build | figures from |
|---|---|---|---|---|
| 1.1 | 227152a | release 1.0 with ECO 1 on the routed top (error bit 4 counted, lookup count held while lookups are disabled); tile unchanged | `make eco1 SIGNOFF_FLAGS=--release` (builds release 1.0's databases first if needed) | run 045 |
| 1.0 | b636af9 | the frozen RTL, both levels signed off | `make signoff SIGNOFF_FLAGS=--release`, then `make handoff`, at b636af9 or at any later commit (rtl/, tb/, model/, constraints and the flow's scripts are unchanged since) | run 043 |

**Release 1.1** is commit 227152a. ECO 1 changes two rules of the top's
registers (the interface's top registers and requests that meet): the
update error count also counts error bit 4, by two when a message's error
meets it at one edge, and the lookup count takes a lookup only while the
lookup enable reads 1 at the count's edge. It is made as an ECO on release
1.0's routed top: the RTL and bench changes are patches in `eco/eco1/`, the
stage `flow/eco1/apply.tcl` swaps the cones of the 48 changed registers in
the released database, and `signoff/tsu_top_eco1.toml` signs it off with the
top's locked limits and a `[frozen]` table against the released top. Run
045 (`runs/045-eco1.rst`, ECO stage of commit 18acc57) gives its figures:

- Signed off by the sign-off command: `signoff/tsu_top_eco1.toml` with the
  release bars gives **SIGNOFF PASS** (31 passed, record 21 of 21; setup
  +8.4 ps at SS func, +234.3 ps at SS shift, hold +9.1 ps at FF, IR 1.44 %,
  DRC and LVS clean), with `[frozen]` passing (ports, pins, pin order,
  outline, clock trees, and placement with the 152 removed gates of the old
  cones excepted), its goals met (167 cells added, 152 removed, none resized
  or moved, 506 nets rerouted by the command's count), equivalence of the
  routed netlist with the patched RTL's synthesis, and bench, coverage,
  mutants (30 of 30, 19 of 20 control) and gate-level simulation on the
  patched RTL. The tile's whole sign-off run of the same build with the
  release bars passes beside it (SIGNOFF PASS, 28 passed, record 21 of 21).
- Own checks on the ECO's top with release 1.0's tile: flat timing passes at
  SS and FF in func and shift (setup +0.5 ps at SS func, hold +1.0 ps at FF
  func, against +0.6 and +0.9 ps in release 1.0), the clock report misses no
  limit at SS, TT or FF (tiles -0.1 to +13.1 ps from the top's mean at SS),
  IR per tile instance at 1.25 times passes (worst 2.212 %, u_tile0 VSS, as
  in release 1.0), and the scan shift simulation (all chains) and the
  four-state reset simulation of the patched RTL pass.
- Bench: the new run `count_rules` passes on the patched RTL and fails on
  release 1.0's, where `ring` also fails since its model now counts bit 4
  (`make eco1-bench-release`).
- Release 1.0 rebuilt on this machine first gave run 043's figures (tile
  sign-off setup +9.8 ps, hold +0.9 ps; top post-route stage setup 8.3 ps,
  hold 9.3 ps, tiles +0.0 to +13.2 ps). Its files (`rtl/`, `tb/`, `model/`,
  the constraints, the flow's scripts, `signoff/tsu_top.toml`) are
  unchanged, so release 1.0 still builds with `make signoff`.
- Hand-off: `make eco1` builds the ECO's set in `build/eco1/handoff` (GDS,
  LEF, Liberty at SS, TT and FF, netlist, SPEF, the routed database, and
  stand-alone SDCs of each mode and corner beside the source SDCs).
- Open and noticed: 130 of the 356 rerouted nets have no changed pin (their
  first metal lies over a new gate, whose pins the router cannot reach under
  it); see the record.

**Release 1.0** is commit b636af9, and the figures below come from its
release run (run 043, `runs/043-release.rst`): `make signoff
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
- Open: nothing in `signoff/pending`. The flat timing margins are thin
  (0.6 ps of setup, 0.9 ps of hold), and the size is 13.5 % above the
  planned 175,000 instances (below).

| target | specification | measured | where |
|---|---|---|---|
| throughput | 1 lookup per cycle | 1.0 (bench_lookups_per_cycle) | bench `test=workload` in both levels' sign-off runs, run 043 |
| latency | at most 51 cycles | 50 (bench_latency_cycles) | same |
| tile setup and hold, both modes, sign-off | met at SS, TT and FF | setup +9.8 ps (SS), hold +0.9 ps (FF); SIGNOFF PASS with the release bars | run 043 |
| top setup and hold, both modes, sign-off | met at SS, TT and FF | setup +8.3 ps (SS func), +230.0 ps (SS shift), hold +9.3 ps (FF), no slew over the limit; SIGNOFF PASS with the release bars | run 043 |
| flat timing across the hierarchy | met at SS and FF | setup +0.6 ps (SS func), +91.0 ps (SS shift); hold +0.9 ps (FF func), +2.1 ps (FF shift); all four pass | `make flat-timing`, run 043 |
| tile registers against the top's mean | within 15 ps at every corner | clock report +0.0 to +13.2 ps (SS), -6.6 to +4.3 ps (TT), -7.6 to +3.0 ps (FF); flat timing +0.2 to +12.7 ps (SS), -7.4 to +2.6 ps (FF) | `make top-clocks` and flat timing, run 043 |
| adjacent tiles' key-chain registers | within 20 ps at every corner | clock report 13.2 ps (SS); flat 12.5 ps (SS), 9.6 ps (FF) | run 043 |
| static IR drop at the virus power | tile 0.8 %, top 1.6 % | tile 0.44 %; top VDD 1.12 %, VSS 1.44 % | run 043 |
| static IR drop per tile instance at 1.25 times | 3 % per rail | worst 2.212 % (u_tile0, VSS: 11.65 mV of the top and 3.84 mV of the tile's own), with the activity of the sign-off runs of both levels on every pin; IR maps in `doc/images/ir/` | `make ir-tiles`, run 043 |
| SLVT share | at most 32 % of cells | 10.1 % (tile 11.8 %, top 0 %) | `make size-report`, run 043 |
| tile utilization | 58 % at the floorplan | 57.99 % of the core | run 002 |
| scan chains | at most 250 flops, balanced | tile 20 x 231-232 + 1 ring chain of 104; top 12 x 242-243 + 1 of 153 | `make size-report`, run 043; `scripts/scan_shift_sim` passes all 181 chains in the same run |
| size | about 175,000 placed instances | 198,647 (8 x 21,040 tile + 30,327 top, taps included, fill aside) | same |
| coverage | 90 % of lines and branches | tile 99.0 / 98.3 %, top 99.5 / 99.3 % | run 043 |
| mutants | 85 % of 30, 70 % of 20 control | top 30 of 30, 19 of 20; tile 30 of 30, 20 of 20 | run 043 (tests of runs 019 and 027) |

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
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench and coverage at both levels, mutants at the top, the tile through global placement with its floorplan, supply and macro checks, the top's floorplan on an abstract of the tile's floorplan with its floorplan, supply and tile checks, and the early sign-off run of both levels |
| `make tile` | the tile from synthesis to GDS, views and hand-off set |
| `make top` | the top from synthesis to GDS and its hand-off set, on the tile's views |
| `make handoff` | after `make signoff`: the hand-off set of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC), the routed databases and the IR maps at 1.25 times the virus power (those of `make signoff` unless older than their inputs), in `build/handoff` |
| `make signoff` | both levels to GDS, the sign-off command on each, and the project's own checks (`scripts/signoff_all.sh`), in four phases whose steps run side by side, and no later phase after a failed build: the tile; the top flow beside the tile's sign-off run and the simulations; the top's sign-off run beside the clock report, flat timing and the top's scan simulation; IR per tile instance and the size report |
| `make scan-sim-tile`, `make scan-sim-top` | scan shift simulation through every chain |
| `make xcheck-tile`, `make xcheck-top` | four-state reset simulation of the control outputs |
| `make reset-probe` | the reset edges of the top's RTL and a tile shift with both resets low, the figures of the integration notes' reset tables |
| `make flat-timing` | flat timing across the hierarchy, SS and FF, func and shift |
| `make top-clocks` | the tile balance of the routed top at SS, TT and FF |
| `make ir-tiles` | static IR drop of each tile instance at 1.25 times the virus power, with IR maps |
| `make size-report` | instances per level and in total, Vt shares and chain lengths |
| `make model` | the Rumur models of the update protocol |
| `make handoff-sdc` | stand-alone SDCs of each level, mode and corner, written by `write_sdc` on the routed database and held to the source SDC's slack at every endpoint |
| `make clock-stages` | the clock path's stages from `clk` to a tile register at SS, for the integration notes |
| `make eco1` | release 1.1: synthesis of the patched RTL, the ECO stage on release 1.0's routed top (built first if missing), the ECO's sign-off run beside the tile's, its own checks (flat timing, clock report, IR per tile instance, scan shift, four-state), the patched bench on release 1.0's RTL, and its hand-off set in `build/eco1/handoff` |
| `make eco1-bench-release` | the patched bench on release 1.0's RTL, where the new run `count_rules` (and `ring`, whose model counts bit 4) must fail and the rest pass |

`build/` holds every generated file and is never committed.

## Documents

The specification, interface, floorplan, constraints, protocol model, design
review, checks and integration notes are in [doc/](doc/index.rst).
