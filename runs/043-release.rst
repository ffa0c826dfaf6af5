Release run at b636af9: make signoff from an empty build, in one invocation
==========================================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of main at commit
b636af9, with ``build/`` empty, on a newly installed machine (15 cores,
47 GB; ``xvfb``, ``jq`` and ``make`` installed from Debian first). It ran in
one invocation, 07:45 to 11:25, with nothing else on the machine but the CI
check of the next commit (6 min, during the tile phase). Commit b636af9
differs from run 041's c3e9606 only in ``TOP_ECO_FLAT_SETUP`` (34 to 38 ps)
and in documents. ``make handoff`` followed in the same tree (4 min 29 s; at
this commit it runs ``make ir-tiles`` again).

Summary of ``scripts/signoff_all.sh``::

  PASS tile (2669 s)
  PASS top (5655 s)
  PASS signoff-tile (497 s), SIGNOFF PASS
  PASS scan-sim-tile (11 s)
  PASS xcheck-tile (0 s)
  PASS xcheck-top (3 s)
  PASS formal (9 s)
  PASS signoff-top (4575 s), SIGNOFF PASS
  PASS scan-sim-top (166 s)
  PASS top-clocks (75 s)
  PASS flat-timing (645 s)
  PASS ir-tiles (267 s)
  PASS size-report (4 s)
  13 of 13 steps passed

The tile's post-route stage gave the figures of runs 039 to 041
(``6_1_eco_after: slow: setup 10.0 ps ... hold 25.8 ps``, ``fast: ... hold
2.5 ps``). The top's post-route stage, now on the flow's 12 threads, gave
the same counts as run 042's stage rerun on 4::

  6_3_eco: 1382 of 3326 hold buffers in front of tile input pins taken out
  6_3_eco: 46 hold buffers in front of tile input pins on the low Vt
  6_3_eco: 115 input buffers in front of tile input pins resized
  6_3_eco: 226 top registers behind tile outputs, hold uncertainty 8 + 15 ps
  6_3_eco: 689 cells changed, 3386 nets rerouted, 783 of them for the metal over changed cells
  [INFO DRT-0199]   Number of violations = 0.
  6_3_eco_after: slow setup wns 8.3 ps, tns 0.0 ps, hold wns 24.3 ps, tns 0.0 ps
  6_3_eco_after: fast setup wns 185.6 ps, tns 0.0 ps, hold wns 9.3 ps, tns 0.0 ps

Flat timing
-----------

``make flat-timing`` (``build/flat_timing/summary.txt``)::

  FLAT TIMING PASS ss func: setup wns 0.6 ps, ..., hold wns 19.8 ps, ..., adjacent skew 12.5 ps, top offset 12.7 ps
  FLAT TIMING PASS ss shift: setup wns 91.0 ps, ..., hold wns 17.4 ps, ...
  FLAT TIMING PASS ff func: setup wns 172.4 ps, ..., hold wns 0.9 ps, ..., adjacent skew 9.6 ps, top offset 7.4 ps
  FLAT TIMING PASS ff shift: setup wns 327.9 ps, ..., hold wns 2.1 ps, ...

=============== ============================= =============================
Flat timing     Run 041 (c3e9606, 34 ps)      Run 043 (b636af9, 38 ps)
=============== ============================= =============================
SS func setup   -1.0 ps, 1 endpoint           +0.6 ps, PASS
SS shift setup  +91.0 ps                      +91.0 ps, PASS
FF func hold    +1.6 ps                       +0.9 ps, PASS
FF shift hold   +2.7 ps                       +2.1 ps, PASS
=============== ============================= =============================

The whole run gives the figures of run 042's stage rerun. Flat timing, the
last open item of the closure, passes; its row is out of ``signoff/pending``.
The margins are thin: 0.6 ps of setup at SS func and 0.9 ps of hold at FF
func, which the top's own timing, reading each tile by its view, sees as
8.3 ps and 9.3 ps.

Results
-------

================================ ===================================================
Check                            Result
================================ ===================================================
tsu_tile sign-off, release bars  SIGNOFF PASS, 27 passed (setup +9.8 ps SS func,
                                 hold +0.9 ps FF, IR 0.431 % VDD and 0.439 % VSS,
                                 DRC 0, coverage 99.0 / 98.3 %, mutants 30 of 30
                                 and 20 of 20, record 21 of 21)
tsu_top sign-off, release bars   SIGNOFF PASS, 29 passed, record 21 of 21 (setup
                                 +8.3 ps SS func, +230.0 ps SS shift, hold +9.3 ps
                                 FF, IR 1.123 % VDD at u_tile7 and 1.439 % VSS at
                                 u_tile0, DRC 0, LVS, SDC and clock audits,
                                 coverage 99.5 / 99.3 %, mutants 30 of 30 and 19
                                 of 20)
clock report                     0 limits missed at SS, TT and FF; tiles +0.0 to
                                 +13.2 ps (SS), -6.6 to +4.3 ps (TT), -7.6 to
                                 +3.0 ps (FF) from the top's mean; adjacent tiles
                                 within 13.2 ps
flat timing                      PASS at SS and FF in func and shift (above);
                                 tiles +0.2 to +12.7 ps (SS) and -7.4 to +2.6 ps
                                 (FF) from the top's mean, adjacent key chains
                                 12.5 ps (SS), 9.6 ps (FF)
IR per tile instance, 1.25 times worst 2.212 % (u_tile0, VSS: 11.65 mV of the top
                                 and 3.84 mV of the tile's own), limit 3 %
size report                      198,647 instances (8 x 21,040 + 30,327, taps
                                 included, fill aside), SLVT 10.1 %; chains tile
                                 20 x 231-232 + 104, top 12 x 242-243 + 153
scan shift, four-state, formal   pass
================================ ===================================================

Both sign-off runs found the lock check not applicable: the clone has no
locked files beside it. ``signoff lock`` in the working tree passes. The
record check compared against the rows of run 041 in ``runs/signoff.csv``
and passed at both levels, so the file was not written again.

Hand-off
--------

``make handoff`` built ``build/handoff``: for each level the GDS, LEF,
Liberty at SS, TT and FF (each written in a session with one corner loaded),
netlist, SPEF for each corner, SDC of each mode and the routed database, and
the IR maps and report. ASAP7 has one set of extraction rules, so the three
SPEF files of a level are copies of one extraction.

The layout picture (``doc/images/tsu_top_routed.png``, by
``scripts/layout_image.tcl``) and the IR maps in ``doc/images/ir`` (by
``scripts/ir_drop``) are from this run's databases.
