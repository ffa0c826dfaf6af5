Release 1.2 layout: the top's post-route stage routes again after a pin without an access point
===============================================================================================

What changed
------------

Run 046 built both levels of release 1.2 (commit 7faae62), and the top's
post-route stage (``flow/top/eco.tcl``) stopped in its incremental detailed
route on ``[ERROR DRT-1231] Pin u_write_dist/g_stage\[3\].data_q\[49\]$_DFF_P_/SE
does not have access point``. Three causes in ``reroute_changes``
(``flow/scripts/eco_route.tcl``), found in turn by this run:

1. The stage clears the guides of every net that keeps its wires, so that the
   router takes only the nets that the changes touched; it kept a copy only for
   nets within 1 um of a changed cell. The pin's net, ``net13574`` (a branch of
   the scan enable to registers of write stage 3), is none of them (commit
   7f3cb5d keeps a copy for every such net).
2. The pin was looked up with the escapes of its name taken out; the database
   keeps them, so the lookup found no pin and the stage stopped at the same
   place (commit bcf3490 looks the name up as printed). This showed on the
   first try of this run, which stopped with the same message.
3. With both mended, the stage routed the net again in the same OpenROAD run,
   and the route ended with 1,775 violations that 64 passes left as they were,
   the count at which the stopped route had ended. The detailed router keeps
   its own copy of the design from one ``detailed_route`` to the next, so the
   wires that the stopped route had torn up stayed torn up (OpenROAD has no
   command that drops that copy).

The stage now starts again in a new process (commit 040df0f):
``reroute_changes`` writes the net of a pin without access point to the file
that ``ECO_RESTORE_NETS`` names and ends with status 3, and
``flow/scripts/until_routed.sh`` runs the stage again, at most 12 times, with
each listed net's wires removed and its own guides kept, so that the router
routes it again. The list starts empty at every run of the stage. The tile's
post-route stage goes through the same script.

Run
---

``make signoff SIGNOFF_FLAGS=--release`` (``scripts/signoff_all.sh``) with
the files of commit 040df0f, in the tree of run 046, started at 02:37. The
tile's post-route stage and its later steps ran again, since their script
changed; the top's stages up to its detailed route were reused from run 046,
whose inputs are unchanged.

Tile. The post-route stage had nothing to route again, and the routed DEFs
equal release 1.0's and run 046's (digests without date lines:
``5_2_route.def`` 4157ee261c935354, ``6_final.def`` a2d8d9fa5bae766e).

Top post-route stage (``build/flow_top/logs/eco.log``)::

  6_3_eco_before: slow setup wns 11.8 ps, tns 0.0 ps, hold wns 5.9 ps, tns 0.0 ps
  6_3_eco_before: fast setup wns 183.8 ps, tns 0.0 ps, hold wns -12.7 ps, tns -1358.9 ps
  6_3_eco: 3049 of 5031 hold buffers in front of tile input pins taken out
  6_3_eco: 833 cells changed, 5435 nets rerouted, 970 of them for the metal over changed cells
  [ERROR DRT-1231] Pin u_write_dist/g_stage\[3\].data_q\[49\]$_DFF_P_/SE does not have access point
  until_routed: run 1 stopped on a pin without an access point; nets listed: net13574
  6_3_eco: 1 nets routed again from their own guides after a pin without access point
  [INFO DRT-0199]   Number of violations = 0.
  6_3_eco: 19869 fill cells in new gaps
  6_3_eco_after: slow setup wns 18.1 ps, tns 0.0 ps, hold wns 23.1 ps, tns 0.0 ps
  6_3_eco_after: fast setup wns 186.7 ps, tns 0.0 ps, hold wns 9.2 ps, tns 0.0 ps

The second run's detailed route took 36 minutes on 12 threads, from 4,817
violations after its first pass to none after 14 passes; 449,145 um of wire.
Tile registers after the stage: +2.5 to +10.2 ps from the top's mean at SS.

``scripts/signoff_all.sh``::

  PASS tile (994 s)
  PASS signoff-tile (1100 s), SIGNOFF PASS
  PASS scan-sim-tile (32 s)
  PASS xcheck-tile (1 s)
  PASS xcheck-top (6 s)
  PASS formal (16 s)
  PASS top (3815 s)
  FAIL signoff-top (4286 s)
  PASS scan-sim-top (292 s)
  PASS top-clocks (145 s)
  FAIL flat-timing (1188 s)
  PASS size-report (16 s)
  PASS ir-tiles (537 s)
  11 of 13 steps passed

Sign-off figures
----------------

Tile, with the release bars: ``SIGNOFF PASS tsu_tile: 28 passed``, record 21
of 21, setup +9.8 ps at SS, hold +0.9 ps at FF, as in release 1.0.

Top, with the release bars: ``SIGNOFF FAIL tsu_top (not signed off): 28
passed; failed: crossings, record``::

  FAIL  crossings    9 of 10 items passed, 165 s
        fail reset/rst_n: rst_n to u_rst_sync.first_stage: stage 1 of 2 (u_rst_sync.first_stage)
        must feed one flip-flop of its own clock and nothing else, and feeds
        u_rst_sync.sync_rst_n, u_update_seq.port_rst_n
  FAIL  record       20 of 21 items passed, 0 s
        fail cell_area_um2: 3182.5, recorded as 3255.7 (within 65.1)

The crossing failure is in release 1.2's RTL (commit 0ea59ea): the copy of
the synchronized reset that closes ``upd_ready`` (``port_rst_n`` in
``u_update_seq``) is loaded from the synchronizer's first stage, beside the
second stage. The first stage may be metastable, so the two flops behind it
can settle a cycle apart, and the port could close a cycle before or after
the reset that the queue takes. The RTL checks (bench, formal, four-state
simulation) do not model metastability and passed. The gate has to take the
second stage's own output; that changes the top's RTL and needs a new top
layout, which this run does not have.

Every other check passed: setup +18.1 ps at SS func, +268.4 ps at SS shift,
hold +9.2 ps at FF func; IR drop 1.12 % on VDD and 1.44 % on VSS (limit
1.6 %); DRC, LVS, equivalence, SDC, clocks, constrained, exceptions, levels
and goals; bench 16 of 16, mutants as before. Figures: 13,455 synthesized
cells, cell area 3,182.5 um2, 449,145 um of wire (the route's total),
113.17 mW.

The record check compared with release 1.0's figures; the cell area moved by
2.2 %. A ``--record`` run of the figure checks (bench, size, placement,
routing, power, slack, constrained, exceptions; ``--out
build/signoff/tsu_top_record``), started beside it on the same databases,
renewed the top's rows of ``runs/signoff.csv``.

Own checks
----------

- Scan shift simulation of the final databases: tile 21 chains, top 181
  chains with the final tile (``shift cycles 518, failed chains 0``,
  ``SCAN SHIFT PASS``).
- Clock report (``make top-clocks``): 0 limits missed at SS, TT and FF; tile
  registers against the top's mean on ``clk`` +2.5 to +10.2 ps (SS), -1.7 to
  +7.0 ps (TT), -2.7 to +7.0 ps (FF); adjacent tiles at most 7.7, 8.0 and
  9.3 ps.
- Flat timing (``make flat-timing``)::

    FLAT TIMING FAIL ss func: setup wns -0.1 ps, tns -0.1 ps, 1 violators, hold wns 21.3 ps, ...
    FLAT TIMING PASS ss shift: setup wns 128.8 ps, ... hold wns 19.8 ps
    FLAT TIMING PASS ff func: setup wns 174.0 ps, ... hold wns 0.8 ps
    FLAT TIMING PASS ff shift: setup wns 358.7 ps, ... hold wns 0.8 ps

  The one violator is ``scan_in[88]`` into ``u_tile4/u_write_port.command_data[2]$_DFF_P_/SI``
  in func mode (the port's 20 ps budget): the top's input buffer and four
  BUFx3 repeaters from placement carry it 600 ps along the arm (slews of 82
  to 184 ps), then a hold buffer and the port buffer inside the tile; slack
  -0.1 ps. The top's sign-off, which reads the tile's view, passes it. The
  post-route stage's rule for paths into the tiles that flat timing reads
  worse (``TOP_ECO_FLAT_SETUP``) acts on top hold buffers only, and this
  path has none. Adjacent tiles 7.3 ps (SS), 8.7 ps (FF); tiles to the top's
  mean 9.9 ps (SS), 6.4 ps (FF).
- IR drop per tile instance at 1.25 times the virus power (``make
  ir-tiles``): worst 2.212 % (u_tile0, VSS: 11.64 mV of the top and 3.84 mV
  of the tile's own), limit 3 %.
- Four-state reset simulations of both levels and the formal proof pass.
- Size report: 198,738 placed instances (8 x 21,040 tile + 30,418 top, taps
  included, fill aside), 113.6 % of the planned 175,000; SLVT 10.1 % of
  cells; top chains 12 x 242-243 + 1 of 153, tile chains as before.

After the run: upd_ready gated by the second stage
--------------------------------------------------

The RTL on main now ANDs the queue's room register with ``rst_n`` of
``u_update_seq``, the synchronized core reset from ``u_rst_sync``, and has no
copy: ``port_rst_n``, the sequencer's ``first_rst_n`` input and
``tsu_reset_sync``'s ``first_stage`` output are gone, so ``tsu_reset_sync``
and ``tsu_tile`` are as in release 1.0. The port still closes at edge 2,
since the synchronized reset falls there. On this RTL:

- the top's sign-off with ``--only design,bench,coverage,mutants`` (``--out
  build/signoff/tsu_top_rtl``): design 14 of 14, bench 16 of 16 (with
  ``reset_handshake``), coverage 3 of 3, mutants 30 of 30 and 19 of 20
  control (the survivor is the ring node's acknowledged flag, as before);
- ``make reset-probe``: ``RESET PROBE MATCH, 0 mismatches`` at all four ring
  phases, and the tile shift with both resets low passed (21 chains);
- ``make xcheck-top``: ``XCHECK PASS`` (6 control outputs).

Its layout and the top's whole sign-off have not run. The path from the
second stage to ``upd_ready`` now shares its flop with the reset's fan-out,
so whether it keeps the port's 320 ps output budget is first seen in that
layout.

What failed or went unchecked
-----------------------------

- The top's sign-off fails crossings: ``port_rst_n`` is loaded from the reset
  synchronizer's first stage (above). Release 1.2 is not signed off, and
  ``signoff/pending`` lists it (``top_crossings``). No check saw the
  synchronizer's structure before the top's whole sign-off: the crossings
  check reads the final netlist, the early sign-off run in CI leaves it out,
  and run 046 stopped before the top's sign-off.
- Flat timing misses setup by 0.1 ps at SS in func mode on one path (above);
  ``signoff/pending`` lists it (``flat_timing``). Not repaired in this run: a
  change to the routed top needs the top's whole sign-off again.
- ``make signoff`` was not one invocation from an empty build: it reused the
  tree of run 046, whose top stages up to detailed routing have the same
  inputs; the tile's post-route stage and the top's post-route stage ran
  again.
- The top's record figures were written by a ``--record`` run of the figure
  checks started beside the release run (``--out
  build/signoff/tsu_top_record``), since the command takes ``--record`` and
  ``--release`` only in runs of their own.
- ``make handoff`` was not run, since the top is not signed off; the README's
  IR maps and targets table stay those of release 1.0 (run 043).
