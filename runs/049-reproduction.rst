Release 1.2 rebuilt in one invocation from an empty build on a new machine
===========================================================================

What was run
------------

``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of main at commit
f9ab57f (release 1.2's files of c4278a4 and run 048's records and README),
with ``build/`` empty, in one invocation (13:38 to 17:09), on a machine that
had not built the design before (15 cores, 47 GB). Besides the CI check of
the same commit (9 min, during the tile phase), nothing else ran on the
machine. Run 048 had reused stages and run its top flow and last two phases
outside that one invocation (see its record); this run asks whether the
committed files alone give run 048's results.

Summary of ``scripts/signoff_all.sh``::

  PASS tile (3127 s)
  PASS top (7240 s)
  PASS signoff-tile (615 s), SIGNOFF PASS
  PASS scan-sim-tile (23 s)
  PASS xcheck-tile (1 s)
  PASS xcheck-top (4 s)
  PASS formal (12 s)
  PASS signoff-top (2307 s), SIGNOFF PASS
  PASS scan-sim-top (221 s)
  PASS top-clocks (78 s)
  PASS flat-timing (610 s)
  FAIL ir-tiles (1 s), last lines of build/signoff_all/ir-tiles.log:
      FAIL xvfb-run not found
      IR TILES FAIL
  PASS size-report (7 s)
  12 of 13 steps passed

``ir-tiles`` failed because the new machine had no ``xvfb-run``, which the
README lists among the tools that the IR maps need. After ``apt-get install
xvfb``, ``make ir-tiles`` ran again in the same tree at 17:18 and passed
(296 s). The sign-off runs were made in the clone, which has no locked
files beside it, so their lock check is not applicable: tile 27 passed and
top 29 passed, against 28 and 30 in run 048's working tree.

Comparison with run 048
-----------------------

Run 048's build is on a machine that is gone, so the comparison is with the
figures and digests that its record and ``runs/signoff.csv`` keep:

================================== ===========================================
Compared                           Result
================================== ===========================================
tile routed DEFs, date lines left  identical digests (``5_2_route.def``
out                                4157ee261c935354, ``6_final.def``
                                   a2d8d9fa5bae766e)
top route stage summaries          identical (global route -26.6 ps, repair
                                   +15.6 ps SS setup, +15.0 ps FF hold)
top post-route stage               identical lines (setup +3.5 ps slow, hold
                                   +10.0 ps fast, tiles +4.5 to +6.9 ps from
                                   the top's mean)
tile sign-off                      SIGNOFF PASS, record 21 of 21; setup
                                   +9.8 ps SS, hold +0.9 ps FF, IR 0.44 %
top sign-off                       SIGNOFF PASS, record 21 of 21 against
                                   ``runs/signoff.csv``; setup +3.5 ps SS
                                   func, +229.1 ps SS shift, hold +8.1 ps FF,
                                   IR 1.44 % (VSS), cell area 3,169.4 um2,
                                   446,331 um of wire, 113.11 mW
flat timing, four runs             identical summary lines (SS func setup
                                   +3.5 ps, FF func hold +1.3 ps)
clock report                       0 limits missed at SS, TT and FF
scan shift, final databases        tile 21 chains, top 181 chains, 0 failed
IR per tile instance               worst 2.212 % (u_tile0, VSS)
size report                        198,464 instances, 113.4 % of the plan
================================== ===========================================

The top's final DEF digest of this run is fce2cfc6430aa24c (date lines left
out); run 048 kept none to compare with.

So the committed files rebuild release 1.2 with run 048's figures, from an
empty build, with one step run again after installing a missing tool.

Hand-off
--------

``make handoff`` in the same tree (17:23 to 17:35) built the hand-off set of
both levels in ``build/handoff``; all 12 level, mode and corner sets of
stand-alone SDCs hold the source SDC's slack at every endpoint within
0.05 ps on the database and on the netlist.

What failed or went unchecked
-----------------------------

- ``ir-tiles`` failed in the one invocation on a missing ``xvfb-run`` and
  passed when run again as its make target after the install; the other 12
  steps ran in the invocation.
- The top's final DEF of run 048 was not digested, so the top is compared
  by its figures, not its layout.
