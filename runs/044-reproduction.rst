Release rerun at 89d349c: the folded flow scripts give run 043's databases
=========================================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of main at commit
89d349c, with ``build/`` empty, in one invocation (12:48 to 16:41), then
``make handoff`` in the same tree. Besides the CI check of the same commit
(6 min, during the tile phase), nothing else ran on the machine (15 cores,
47 GB).

Commit 89d349c changes the flow's scripts after release 1.0 (b636af9), so
every stage of both levels ran again:

- the kit's Liberty is read by one procedure, ``read_cell_libraries`` in
  ``flow/scripts/liberty.tcl``, in every stage, view, clock report, flat
  timing and power script, in place of eight copies of the library list.
  The top's copies read SEQ ahead of SIMPLE; the procedure reads SIMPLE
  first, as the tile's did;
- the top's trim and global-route stages share their set-up
  (``flow/top/route_setup.tcl``);
- the tile's stage rules list every script and SDC that the stage sources.

The question was whether the new library order or the new layout of the
scripts changes any result.

Summary of ``scripts/signoff_all.sh``::

  PASS tile (2638 s)
  PASS top (5824 s)
  PASS signoff-tile (490 s), SIGNOFF PASS
  PASS scan-sim-tile (12 s)
  PASS xcheck-tile (0 s)
  PASS xcheck-top (2 s)
  PASS formal (10 s)
  PASS signoff-top (5215 s), SIGNOFF PASS
  PASS scan-sim-top (143 s)
  PASS top-clocks (73 s)
  PASS flat-timing (589 s)
  PASS ir-tiles (333 s)
  PASS size-report (4 s)
  13 of 13 steps passed

Comparison with run 043
-----------------------

Each file below was compared with the file of the same name in run 043's
build, with the DEF and Liberty date lines left out:

======================================== =====================================
Compared                                 Result
======================================== =====================================
tile routed DEF (``5_2_route.def``)      identical
top final DEF (``6_final.def``)          identical
stage logs' slack lines, tile and top    identical, placement to global route
top post-route stage                     same lines (setup 8.3 ps slow, hold
                                         9.3 ps fast, tiles +0.0 to +13.2 ps)
sign-off ``report.json``, both levels    every figure identical apart from the
                                         bench's run time and the GDS hashes
                                         (the GDS carries its write date)
flat timing, four runs                   identical summary lines
clock report at SS                       identical
IR per tile instance report              identical (worst 2.212 %, u_tile0 VSS)
size report                              identical apart from its run time
hand-off Liberty, netlist, SPEF, LEF     identical (top SS and FF, tile TT,
                                         top netlist, SPEF and LEF compared)
======================================== =====================================

So every figure of release 1.0 (run 043) stands at 89d349c:
SIGNOFF PASS at tsu_tile (27 passed) and tsu_top (29 passed) with the
release bars and record 21 of 21, flat timing SS func setup +0.6 ps and FF
func hold +0.9 ps, IR per tile instance 2.212 %, 198,647 instances.

Hand-off
--------

``make handoff`` took 2 s: the views and the hand-off sets of both levels
were built by ``make signoff``, and ``build/ir_tiles/ir_tiles.rpt`` was newer
than its inputs, so the IR analysis was not run again and its report and maps
were copied. Before this run that rule had only been checked with ``make -n``.

What was not checked
--------------------

The GDS files were not compared byte by byte, since each carries its write
date; the DEFs they are streamed from are identical. The lock check was not
applicable in the clone, as in run 043.
