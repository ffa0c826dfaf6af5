Release run: make signoff from an empty build, and flat timing across the tile pins
===================================================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of main, with
``build/`` empty, so that both levels' whole sign-off runs use the release
bars (``signoff run --release``, nothing may be open). The run went in two
invocations in the same tree:

1. At commit bafa9d5 (22:41 to 00:53). The tile phase built the tile from
   synthesis to GDS and views in 2,802 s; beside the top flow, the tile's
   sign-off run gave **SIGNOFF PASS** with the release bars (538 s), and the
   scan shift simulation of the tile (15 s) and of the top (337 s), both
   four-state reset simulations and the formal proof passed. The top's
   detailed route was then killed by the kernel for memory (``Out of memory:
   Killed process 2655 (openroad.bin)``): two trial runs of the top's
   post-route stage (below) were running beside it on the same machine. The
   next phase then started its own make of the missing top and was stopped
   by hand. Every database of this invocation up to the top's global route
   (``5_1_grt.odb``), and the tile's final database, is byte-identical to
   those of runs 039 and 040 (sha256 compared).
2. At commit c3e9606, which changes only the top's post-route stage
   (``flow/top/eco.tcl`` and its settings in ``flow/top/top.mk``). The clone
   was moved to it, the top's detailed route and names stage were made again
   (``make build/flow_top/6_2_names.odb``), and ``make signoff
   SIGNOFF_FLAGS=--release`` was run again in the same tree. The flow's
   stamps hold the content of each stage's inputs, so every stage before the
   post-route stage was taken as built, and the post-route stage and all
   after it ran at c3e9606.

So the figures below are those of commit c3e9606 from an empty build, in two
invocations rather than one.

Flat timing across the tile pins
--------------------------------

Run 040 left flat timing failing on setup at SS (-18.1 ps, 556 endpoints) and
hold at FF (-8.1 ps, 85 endpoints), which the top's own timing, with each
tile as its view, read as met. To find where the two part, the slack of every
read-data bit was read at the output of its top input buffer, in flat timing
(``scripts/flat_timing.tcl`` with a per-pin dump added, SS and FF func) and
in the top's timing (the sign-off run's corner setup of run 040: its
libraries, SPEF and SDC), on the routed top of run 040:

======================== ================= ================= ================
Read-data bits (4,608)   least             median            most
======================== ================= ================= ================
setup, top minus flat    22.5 ps           26.2 ps           32.2 ps
hold, top minus flat     10.2 ps           12.6 ps           14.6 ps
======================== ================= ================= ================

The view's arcs carry the tile's clock tree undivided, where flat timing
derates that tree too, and a port budget counted from the top's reference
register gets no common-path credit in either. Of the 556 setup endpoints,
555 are read-data bits and one is ``lkup_valid`` into ``u_tile0/t0_valid``
(-0.8 ps; the top reads 33.4 ps on that port). 535 of the read-data bits and
``lkup_valid`` pass a top hold buffer (BUFx2, 28 ps at SS and 11.4 ps at FF),
put in by the route stage while the tiles stood 14 to 34 ps later against the
top's registers than after the post-route stage's clock trim. Setup plus
2.46 times hold (the BUFx2's ratio) is at least 28.4 ps on every bit, so each
bit's window is open in flat timing. The hold misses are ``u_tile7``'s
results into ``u_resolver/hop_phv`` and ``hop_meta``, whose registers sit
beside the tile.

Trials of the post-route stage on the routed top of run 040 (its names
stage's database), each followed by the flow's extraction and flat timing:

====== ====================================================== =========================================
Trial  Change                                                 Result
====== ====================================================== =========================================
1      hold buffers on a path into a tile with under 33 ps    842 of 3,325 hold buffers out, 76 input
       of setup taken out where 18 ps of hold stay at FF;     buffers resized, incremental route 0
       input buffers sized within that floor; 15 ps more      violations; flat SS func setup -1.0 ps
       hold uncertainty on the top's registers behind tile    (3 endpoints: two read-data bits and
       outputs (a name lookup found only 3 of 227)            ``lkup_valid``), FF func hold +3.3 ps
2      as 1, floor 16 ps, the hold buffers that stay on       875 out, 12 on the low Vt, 31 resized,
       the low Vt where the floor holds, all 226 registers    226 registers; stopped by hand in the
                                                              incremental route to free the machine
3      as 2, with 45 ps, and hold buffers found through       2,088 out, 166 on the low Vt, 426
       buffer trees with several loads (``lkup_valid``)       resized, 5,468 nets to route again;
                                                              stopped in the route, too slow beside
                                                              the release run
====== ====================================================== =========================================

Trials 2 and 3 ran beside the release run's detailed route of the top, and
the three processes together took the machine's 47 GB (the kernel's kill
above). Commit c3e9606 is trial 3 with 34 ps, meant to reach ``lkup_valid``
(33.4 ps on trial 1's database) while keeping the change near the size of
trials 1 and 2.

Release run at c3e9606
----------------------

The post-route stage (12 threads)::

  6_3_eco: 968 of 3326 hold buffers in front of tile input pins taken out
  6_3_eco: 17 hold buffers in front of tile input pins on the low Vt
  6_3_eco: 45 input buffers in front of tile input pins resized
  6_3_eco: 227 registers behind tile outputs, 226 of them with a clock pin of a register
  6_3_eco: 226 top registers behind tile outputs, hold uncertainty 8 + 15 ps
  6_3_eco: 590 cells changed, 2631 nets rerouted, 633 of them for the metal over changed cells
  [INFO DRT-0199]   Number of violations = 0.
  6_3_eco_after: slow setup wns 8.3 ps, tns 0.0 ps, hold wns 24.3 ps, tns 0.0 ps
  6_3_eco_after: fast setup wns 183.9 ps, tns 0.0 ps, hold wns 9.2 ps, tns 0.0 ps

The 227th register behind a tile output is a cell with a CLK pin that the
timer does not list as a register; it gets no extra uncertainty. The tiles'
clock choices and their offsets are those of run 040 (-0.0 to +13.3 ps at SS).

Flat timing (``make flat-timing``):

=============== ============================= ===================================
Run             Run 040                       Release run (c3e9606)
=============== ============================= ===================================
SS func setup   -18.1 ps, 556 endpoints       -1.0 ps, 1 endpoint (``lkup_valid``
                                              into ``u_tile0/t0_valid``)
SS shift setup  +91.8 ps                      +91.0 ps
FF func hold    -8.1 ps, 85 endpoints         +1.6 ps
FF shift hold   -8.1 ps, 85 endpoints         +2.7 ps
=============== ============================= ===================================

Every read-data bit and every result into the resolver now passes in flat
timing. The one miss is ``lkup_valid``: its hold buffer ``hold15126`` stays,
since the stage read more than 34 ps of setup on it before its repairs (the
slack at the buffer is the worse of its two loads, ``u_tile0`` and the
register halfway to the leg), where flat timing reads -1.0 ps. Flat hold is
+1.6 ps at its worst, inside the floor's estimate (16 ps less 14.6 ps).

Results of the run
------------------

The second invocation's summary (``scripts/signoff_all.sh``, 01:32 to
03:21)::

  PASS tile (1 s)
  PASS formal (9 s)
  PASS scan-sim-tile (14 s)
  PASS signoff-tile (548 s), SIGNOFF PASS
  PASS top (1461 s)
  PASS xcheck-tile (1 s)
  PASS xcheck-top (3 s)
  PASS signoff-top (4654 s), SIGNOFF PASS
  PASS scan-sim-top (167 s)
  PASS top-clocks (85 s)
  FAIL flat-timing (610 s)
  PASS ir-tiles (378 s)
  PASS size-report (5 s)
  12 of 13 steps passed

================================ ===================================================
Check                            Result
================================ ===================================================
tsu_tile sign-off, release bars  SIGNOFF PASS, 27 passed (setup +9.8 ps SS, hold
                                 +0.9 ps FF, IR 0.44 %, DRC 0, coverage 99.0 /
                                 98.3 %, mutants 30 of 30 and 20 of 20)
tsu_top sign-off, release bars   SIGNOFF PASS, 29 passed, record 21 of 21 (setup
                                 +8.3 ps SS func, +231.1 ps SS shift, hold +9.2 ps
                                 FF, IR 1.123 % VDD at u_tile7 and 1.441 % VSS at
                                 u_tile0, DRC 0, LVS, SDC and clock audits,
                                 coverage 99.5 / 99.3 %, mutants 30 of 30 and 19
                                 of 20)
clock report                     0 limits missed at SS, TT and FF; tiles +0.0 to
                                 +13.3 ps (SS), -6.6 to +4.3 ps (TT), -7.6 to
                                 +3.0 ps (FF) from the top's mean; adjacent tiles
                                 within 13.2 ps
flat timing                      fails: SS func setup -1.0 ps (above); the other
                                 three runs pass
IR per tile instance, 1.25 times worst 2.214 % (u_tile0, VSS), limit 3 %
size report                      199,061 instances (8 x 21,040 + 30,741, taps
                                 included, fill aside), SLVT 10.1 %; chains tile
                                 20 x 231-232 + 104, top 12 x 242-243 + 153
scan shift, four-state, formal   pass
================================ ===================================================

Both sign-off runs found the lock check not applicable: the clone had no
locked files beside it. ``signoff lock`` in the working tree passes.

``make handoff`` in the same tree then built the hand-off set in 6 min 22 s
(it ran ``make ir-tiles`` again). The SPEF files of the three corners are
copies of the flow's one extraction.

The layout picture and the IR maps in ``doc/images`` are from this run.
