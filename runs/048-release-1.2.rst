Release 1.2 layout on the mended reset gate of upd_ready
========================================================

What changed
------------

Run 047's top failed the sign-off's crossings check: the copy of the
synchronized core reset that closed ``upd_ready`` was loaded from the reset
synchronizer's first stage. Commit 82cb4fa gates ``upd_ready`` with the
synchronizer's second stage itself (interface, Resets; specification,
Releases and ECOs), so the top's RTL changed and its layout is built again;
the tile's RTL is release 1.0's, and its layout is unchanged.

Run 047's flat timing missed setup by 0.1 ps at SS in func mode on
``scan_in[88]`` into ``u_tile4``, a path that the top's post-route stage read
at +65.2 ps through the tile's view, behind four regular-Vt BUFx3 repeaters
with 120 to 180 ps slews along the arm. Commit c4278a4 adds a rule to that
stage (``flow/top/eco.tcl``): on a path into a tile with less than
``TOP_ECO_RESIZE_SETUP`` (80 ps) of setup, each repeater whose output slew at
SS is above ``TOP_ECO_RESIZE_SLEW`` (60 ps) takes the size of
``TOP_ECO_INPUT_SIZES`` that gives the most setup while the path keeps
``TOP_ECO_TILE_HOLD_FLOOR`` of hold at FF, as the input buffers already did.
All candidates are listed before any is resized. The stage's steps up to
this rule, run on run 047's routed top (``6_2_names.odb``), resized 155
buffers in 3 s and read that path at +222.0 ps after them (hold at FF
+189.9 ps).

Run
---

``make signoff SIGNOFF_FLAGS=--release`` (``scripts/signoff_all.sh``) with
the files of commit 35f5bbb, started at 06:26 in the tree of run
047. Its first phase (the tile, 222 s, reused up to the post-route steps)
and the tile's steps of the second phase ran: ``signoff-tile`` (1072 s,
SIGNOFF PASS), ``scan-sim-tile``, ``xcheck-tile``, ``xcheck-top`` and
``formal`` passed. The top flow of that phase, in its clock-tree stage, was
stopped at 06:51 so that it would take the new post-route rule, whose
settings ``make`` reads when it starts, and ``make top`` ran on its own with
the files of commit c4278a4 from 06:51; its stamps kept the stages up to the
clock tree's first step (``4_1_cts_tree.odb``), built on this RTL at the
end of the session before. The third and fourth phases then ran as
``scripts/signoff_all.sh`` runs them, with the same make targets side by
side: ``signoff-top SIGNOFF_CORES=14 SIGNOFF_FLAGS=--release``,
``scan-sim-top``, ``top-clocks`` and ``flat-timing``, then ``ir-tiles`` and
``size-report``.

Top flow (``make top``, 8 threads, 12 in detailed routing): clock tree and
repair 33 min, trim 17 min, the route stage's global route, repair and
detailed route (0 violations) by 09:38, post-route stage 50 min. Route
stage summaries (``build/flow_top/reports``)::

  5_1_global_route: slow setup wns -26.6 ps, tns -524.2 ps, hold wns 5.2 ps, tns 0.0 ps
  5_2_repair: slow setup wns 15.6 ps, tns 0.0 ps, hold wns 27.6 ps, tns 0.0 ps
  5_2_repair: fast setup wns 186.7 ps, tns 0.0 ps, hold wns 15.0 ps, tns 0.0 ps

Top post-route stage (``build/flow_top/logs/eco.log``)::

  6_3_eco_before: slow setup wns -3.8 ps, tns -6.6 ps, hold wns 22.1 ps, tns 0.0 ps
  6_3_eco_before: fast setup wns 170.0 ps, tns 0.0 ps, hold wns -1.2 ps, tns -1.2 ps
  6_3_eco: 2515 of 4078 hold buffers in front of tile input pins taken out
  6_3_eco: 5 hold buffers in front of tile input pins on the low Vt
  6_3_eco: 179 of 179 buffers in front of tile input pins resized
  6_3_eco: 764 cells changed, 4708 nets rerouted, 869 of them for the metal over changed cells
  6_3_eco: 0 nets routed again from their own guides after a pin without access point
  [INFO DRT-0199]   Number of violations = 0.
  6_3_eco_after: slow setup wns 3.5 ps, tns 0.0 ps, hold wns 25.9 ps, tns 0.0 ps
  6_3_eco_after: fast setup wns 182.6 ps, tns 0.0 ps, hold wns 10.0 ps, tns 0.0 ps

The stage routed in one run (no DRT-1231), in 38 minutes on 12 threads;
446,330 um of wire. Tile registers after its balance step: -1.5 to +8.1 ps
from the top's mean at SS (before: -2.7 to +26.5 ps).

Steps (``build/signoff_all/*.line``)::

  PASS tile (222 s)
  PASS signoff-tile (1072 s), SIGNOFF PASS
  PASS scan-sim-tile (36 s)
  PASS xcheck-tile (1 s)
  PASS xcheck-top (7 s)
  PASS formal (21 s)
  PASS signoff-top (4708 s), SIGNOFF PASS
  PASS scan-sim-top (347 s)
  PASS top-clocks (204 s)
  PASS flat-timing (1153 s)
  PASS ir-tiles (502 s)
  PASS size-report (13 s)

Sign-off figures
----------------

Tile, with the release bars: ``SIGNOFF PASS tsu_tile: 28 passed``, record 21
of 21; setup +9.8 ps at SS, hold +0.9 ps at FF, IR 0.44 %, as in release 1.0.
Its routed DEFs equal release 1.0's (digests without date lines:
``5_2_route.def`` 4157ee261c935354, ``6_final.def`` a2d8d9fa5bae766e).

Top, with the release bars: ``SIGNOFF PASS tsu_top: 30 passed; not
applicable: frozen, antenna, rebuilt, faults``. Crossings 10 of 10: the
reset synchronizer's first stage feeds its second stage alone. Record 21 of
21 against run 047's figures. Setup +3.5 ps at SS func and +229.1 ps at SS
shift, hold +8.1 ps at FF; IR drop 1.12 % on VDD (7.86 mV at u_tile7) and
1.44 % on VSS (10.1 mV at u_tile0), limit 1.6 %; DRC and LVS clean; SDC,
clock, exception and constrained audits pass; bench 16 of 16; coverage
99.5 % of lines and 99.3 % of branches; mutants 30 of 30 and 19 of 20
control. Figures: 13,470 synthesized cells, cell area 3,169.4 um2, 446,331
um of wire, 113.11 mW. The worst setup path at SS func is the synchronized
reset from ``u_rst_sync/sync_rst_n`` across the L to
``u_top_regs/lookup_west`` (six BUFx12f repeaters), which the post-route
stage also read at +3.5 ps (sign-off's ``timing/func/SS/setup.rpt``).

A ``--record`` run of the figure checks (bench, size, placement, routing,
power, slack, constrained, exceptions; ``--out
build/signoff/tsu_top_record``), in a separate checkout of the same commit
on the same build so that the release run's record check read run 047's
figures, renewed the top's rows of ``runs/signoff.csv``: cell area
3,169.44 um2, setup 3.5 ps, hold 8.1 ps, 113.114 mW, 13,470 synthesized
cells, 446,331 um of wire, 33,124 timed endpoints.

Own checks
----------

- Scan shift simulation of the final databases: tile 21 chains, top 181
  chains with the final tile (``shift cycles 518, failed chains 0``,
  ``SCAN SHIFT PASS``).
- Clock report (``make top-clocks``): 0 limits missed at SS, TT and FF; tile
  registers against the top's mean on ``clk`` +4.5 to +6.9 ps (SS), -3.9 to
  +0.2 ps (TT), -6.7 to -1.3 ps (FF); adjacent tiles at most 2.4, 3.4 and
  3.9 ps.
- Flat timing (``make flat-timing``), all four pass::

    FLAT TIMING PASS ss func: setup wns 3.5 ps, tns 0.0 ps, 0 violators, hold wns 19.5 ps, ...
    FLAT TIMING PASS ss shift: setup wns 66.1 ps, ... hold wns 21.3 ps
    FLAT TIMING PASS ff func: setup wns 170.2 ps, ... hold wns 1.3 ps
    FLAT TIMING PASS ff shift: setup wns 315.0 ps, ... hold wns 4.8 ps

  Crossing setup 4.3 ps (SS func), crossing hold 1.3 ps (FF func); adjacent
  tiles 2.3 ps (SS), 3.7 ps (FF); tiles to the top's mean 6.7 ps (SS),
  6.5 ps (FF).
- IR drop per tile instance at 1.25 times the virus power (``make
  ir-tiles``): worst 2.212 % (u_tile0, VSS: 11.65 mV of the top and 3.84 mV
  of the tile's own), limit 3 %; IR maps in ``doc/images/ir/``.
- Four-state reset simulations of both levels and the formal proof pass.
- Size report: 198,464 placed instances (8 x 21,040 tile + 30,144 top, taps
  included, fill aside), 113.4 % of the planned 175,000; SLVT 10.1 % of
  cells; top chains 12 x 242-243 + 1 of 153, tile chains 20 x 231-232 + 1
  of 104.
- ``make handoff`` in the same tree then built the hand-off set of both
  levels in ``build/handoff`` in about 20 minutes, most of it for the
  stand-alone SDCs of each level, mode and corner (the tile's final database
  was written again in this run): all 12 level, mode and corner sets hold
  the source SDC's slack at every endpoint within 0.05 ps on the database
  and on the netlist.

What failed or went unchecked
-----------------------------

- ``make signoff`` was not one invocation from an empty build: its top flow
  was stopped and run again by ``make top`` (above), its last two phases ran
  as the same make targets outside ``scripts/signoff_all.sh``, and the top's
  stages up to the clock tree's first step and the tile's stages were reused
  from the tree of the session before, with the same inputs.
- The top's setup margin is +3.5 ps at SS func (run 047: +18.1 ps), on the
  synchronized reset's path across the L.
- The top's record figures were written by a ``--record`` run beside the
  release run, since the command takes ``--record`` and ``--release`` only in
  runs of their own.
