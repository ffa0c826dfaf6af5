Release 1.2 rebuilt from an empty build on a machine without an X server
========================================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of main at commit
b69410c, with ``build/`` empty, in one invocation (19:08 to 22:40), on a
machine that had not built the design (15 cores, 47 GB) and that has no
``xvfb-run``, no X server and no ``DISPLAY``. Commit b69410c holds release
1.2's design, constraint and flow files of c4278a4; it changes only how the
IR maps and layout pictures are drawn: ``scripts/ir_drop`` runs its grid
sessions through ``scripts/openroad_gui``, which starts OpenROAD's GUI on
Qt's offscreen platform, where c4278a4 started them under ``xvfb-run``.
The CI check of the same commit ran beside the tile phase (19:10 to 19:19).
This run asks whether ``make signoff`` now passes on such a machine and
whether the layout is still release 1.2's.

Summary of ``scripts/signoff_all.sh``::

  PASS tile (2733 s)
  PASS top (7014 s)
  PASS signoff-tile (569 s), SIGNOFF PASS
  PASS scan-sim-tile (18 s)
  PASS xcheck-tile (0 s)
  PASS xcheck-top (3 s)
  PASS formal (10 s)
  PASS signoff-top (2592 s), SIGNOFF PASS
  PASS scan-sim-top (251 s)
  PASS top-clocks (89 s)
  PASS flat-timing (656 s)
  PASS ir-tiles (365 s)
  PASS size-report (8 s)
  13 of 13 steps passed

The sign-off runs were made in the clone, which has no locked files beside
it, so their lock check is not applicable: ``SIGNOFF PASS tsu_tile: 27
passed`` and ``SIGNOFF PASS tsu_top: 29 passed``, against 28 and 30 in run
048's working tree.

Comparison with runs 048 and 049
--------------------------------

================================== ===========================================
Compared                           Result
================================== ===========================================
tile routed DEFs, comment lines    identical digests to runs 048 and 049
left out                           (``5_2_route.def`` 4157ee261c935354,
                                   ``6_final.def`` a2d8d9fa5bae766e)
top final DEF, comment lines left  identical digest to run 049
out                                (fce2cfc6430aa24c)
tile sign-off                      SIGNOFF PASS, record 21 of 21; setup
                                   +9.8 ps SS, hold +0.9 ps FF, IR 0.44 %
top sign-off                       SIGNOFF PASS, record 21 of 21 against
                                   ``runs/signoff.csv``; setup +3.5 ps SS
                                   func, +229.1 ps SS shift, hold +8.1 ps FF,
                                   IR 1.12 % (VDD) and 1.44 % (VSS), cell
                                   area 3,169.4 um2, 4.4633e+05 um of wire,
                                   113.11 mW
flat timing, four runs             SS func setup +3.5 ps, FF func hold
                                   +1.3 ps, all four pass
clock report                       0 limits missed at SS, TT and FF
scan shift, final databases        SCAN SHIFT PASS at both levels
IR per tile instance               IR TILES PASS, worst 2.212 % (u_tile0,
                                   VSS)
size report                        198,464 instances
================================== ===========================================

Digests are the first 16 digits of ``grep -v '^#' FILE | sha256sum``.

The four IR maps were drawn offscreen in the grid sessions, 1200 by 796
(tile) and 3000 by 489 (top) pixels as before. Set beside run 048's maps,
which ``xvfb-run`` drew, the heat maps and their scales read the same; the
files differ (the legend's font is drawn differently). They, and the layout
picture that ``make layout-image`` drew from this run's routed top
(``LAYOUT IMAGE PASS``, 1600 pixels wide), are committed in ``doc/images``.

Hand-off
--------

``make handoff`` in the same tree after the run (22:43 to 22:52) built the
hand-off set of both levels in ``build/handoff``, taking the IR report and
maps that the run had left; all 12 level, mode and corner sets of
stand-alone SDCs hold the source SDC's slack at every endpoint within
0.05 ps on the database and on the netlist.

What failed or went unchecked
-----------------------------

- Nothing failed. The lock check was not applicable in the clone (no locked
  files beside it); ``signoff lock`` passes in the main checkout.
- The IR maps were compared with run 048's by eye, not pixel by pixel.
