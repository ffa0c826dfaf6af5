Runs
====

Timing is at SS for setup and at the worse of SS and FF for hold, in ps, with
OCV. Placement figures use ideal clocks. Area is the cell area of
``report_design_area``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - note
   * - 001
     - tsu_tile
     - 75b8b80
     - detailed placement
     - +147.2
     - 0
     - -25.6
     - n/a
     - n/a
     - 2,541
     - INDEX_BITS 96, 13,308 synthesized cells, 14,007 placed with 685 taps
   * - 002
     - tsu_tile
     - f592124
     - detailed placement
     - +140.1
     - 0
     - -25.3
     - n/a
     - n/a
     - 2,823
     - INDEX_BITS 128, 14,774 synthesized cells, 14,894 placed; nearest the planned 20,000 instances
   * - 003
     - tsu_tile
     - f592124
     - clock tree
     - -15.6
     - -97.9
     - -9.2
     - n/a
     - n/a
     - 3,294
     - one hold pass with HB4xp67 overran setup on the port windows; hold now in two passes
   * - 004
     - tsu_tile
     - f592124
     - detailed route, stopped
     - +20.6
     - 0
     - +10.0
     - 0
     - 8,085
     - n/a
     - global-route adjustment 0.25 on M2 to M6; 10,504 router markers after the first pass, stopped after 50 min
   * - 005
     - tsu_tile
     - f4d3d4f
     - GDS
     - +11.6
     - 0
     - +6.5
     - 0
     - 0
     - 3,322
     - global-route adjustments 0.5, 0.4, 0.2 on M2, M3 and above; timing with extracted RC; router clean after five passes in 1 h 50 min
   * - 006
     - tsu_tile
     - f4d3d4f
     - sign-off
     - +3.6
     - 0
     - +5.4
     - 0
     - 0
     - 3,301
     - whole sign-off run: FAIL on electrical (47 slews, 73 unbuffered ports), crossings (entry names) and record; IR 0.458 %
   * - 007
     - tsu_tile
     - 4039964
     - sign-off
     - +3.6
     - 0
     - +5.4
     - 0
     - 0
     - 3,301
     - whole sign-off run with --record: OPEN, 25 checks passed, electrical open (signoff/pending)
   * - 010
     - tsu_top
     - 3d3a57c
     - detailed placement
     - +5.5
     - 0
     - +21.6
     - n/a
     - n/a
     - 1,789 (synthesized, tiles aside)
     - L floorplan, leg 60.48 um wide, placement regions for the leg and the write stages; tile views from run 002
   * - 011
     - tsu_top
     - 15b419d
     - detailed placement
     - +3.7
     - 0
     - +18.0
     - n/a
     - n/a
     - 1,789 (synthesized, tiles aside)
     - tile views from the routed tile (run 005); ideal clocks at the top
   * - 012
     - tsu_top
     - c7332ea
     - clock tree and global route (trials)
     - -369.0 (global route)
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - trials of the designed trees on the placement of run 011, see the record
   * - 013
     - tsu_tile
     - b46779a
     - post-route repair (stopped)
     - +20.1 (estimated)
     - 0
     - +8.1
     - 0
     - 737,767 markers in the first pass
     - n/a
     - port buffers and slew repair after routing; the incremental route did not converge and the stage left the flow
   * - 014
     - tsu_tile
     - b46779a
     - whole sign-off run
     - +3.6
     - 0
     - +5.4
     - 0
     - 0
     - 3,301
     - the routed tile rebuilt from the same inputs; OPEN, 26 checks passed, electrical open as in run 007
   * - 015
     - tsu_top
     - c7332ea
     - detailed route
     - -151.4
     - -180,451
     - -44.8 (FF)
     - 0
     - 0 after pass 46
     - n/a
     - rebuilt on the frozen RTL with the designed clock trees; function group of sign-off passes; flat timing on global-route parasitics, see the record
   * - 016
     - tsu_top
     - 7fa0871
     - extraction and sign-off run (partial)
     - -109.5 (sign-off)
     - n/a
     - -73.7 (FF, sign-off)
     - 0
     - 0
     - n/a
     - database rebuilt from the routed DEF; flat timing, clock report and the sign-off groups that ended, see the record
   * - 017
     - tsu_top
     - fa99a92
     - make signoff, whole sign-off run
     - -16.0 (sign-off)
     - n/a
     - -24.9 (FF, sign-off)
     - 0
     - 0
     - n/a
     - taps at the pair nodes, balanced one by one; names stage after routing; see the record
   * - 018
     - tsu_tile
     - ff15dfc
     - post-route repair (stopped)
     - +20.1 (estimated)
     - 0
     - n/a
     - 0
     - 465 markers after pass 3
     - n/a
     - wires kept through extraction and guides of untouched nets cleared; the route still did not converge
   * - 021
     - tsu_top
     - 63a0369
     - IR per tile instance at 1.25 times, on the routed top of run 017
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - workload activity on every pin; worst 2.728 % (u_tile0, VSS) against 3 %; see the record
   * - 019
     - both
     - 63a0369
     - bench and mutant checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - test=ring_resets added; top mutants 30 of 30 and 19 of 20, the survivor proved equivalent (make formal); see the record
   * - 020
     - both
     - 63a0369
     - estimate against extraction on the routed databases of run 017
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - top's M2 resistance 0.032 against the platform's 0.046 explains -106.2 against -19.6 ps; see the record
   * - 027
     - tsu_tile
     - 78c3ba0
     - bench and mutant checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - test=neighbours added; tile mutants 30 of 30 and 20 of 20; see the record
   * - 022
     - tsu_top
     - 63a0369
     - top grid rebuilt on the routed database of run 017, IR, grid and routing checks
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - denser M8 and two more M9 pairs a bump column; VSS 1.36 % and VDD 1.06 % against 1.6 %, no M7 track taken; see the record
   * - 023
     - tsu_top
     - 63a0369
     - post-route ECO on the routed top of run 017 (stopped)
     - +5.3 (estimated)
     - n/a
     - n/a
     - n/a
     - 87 markers after pass 6
     - n/a
     - tile clock buffers, 1,317 port hold delay cells at sign-off's per-corner reference; the route did not converge; see the record
   * - 024
     - tsu_tile
     - 9365954
     - global route, several trials (runs 024 to 030)
     - +10.7 (estimated)
     - 0
     - -2.9 (FF, estimated)
     - 0
     - n/a
     - n/a
     - port buffers before routing, slew margins, fresh global route last; 560/-22 ps read-data budget; see the record
   * - 025
     - tsu_top
     - 9365954
     - clock tree and global route on the placed top of run 017 (runs 025 and 029)
     - -26.3 (estimated)
     - n/a
     - -16.6 (SS, estimated)
     - 0
     - n/a
     - n/a
     - one node tap a pair node, tiles read at their pins, taps trimmed on the global routes; see the record
   * - 032
     - tsu_tile
     - 9442305
     - post-route repair on the routed tile of run 017 (trials b and c)
     - n/a
     - n/a
     - n/a
     - n/a
     - 915 after pass 2 (trial b)
     - n/a
     - clock nets that keep their wires routed without their spacing rule, metal over new cells rerouted; not yet converged; see the record
   * - 031
     - tsu_tile
     - 9365954
     - make tile-handoff and the whole sign-off run (recorded)
     - -38.6 (sign-off)
     - -175.5 (sign-off)
     - +1.7 (sign-off)
     - 0
     - 0
     - 3,409.8 um2 of cells
     - SIGNOFF FAIL on slack and 17 slews; every port buffered; see the record
   * - 033
     - both
     - 7b8dee2
     - the SDC read before and after the parasitics, on the routed tile of run 031 and top of run 017
     - tile -20.3 before, -40.0 after (sign-off -38.6)
     - n/a
     - top -12.0 before, -24.1 after (sign-off -24.9)
     - n/a
     - n/a
     - n/a
     - the flow picked the port budgets' reference register before any parasitics; see the record
   * - 034
     - tsu_tile
     - 0154860
     - make tile-handoff from the clock tree, stopped at the start of detailed routing
     - -22.6 (global route)
     - -29.6
     - -14.4 (FF)
     - 0
     - n/a
     - n/a
     - the last round of design repair and its legalization cost 27 ps of setup and 13 ps of hold on the key-chain and scan inputs; see run 036
   * - 035
     - tsu_top
     - 0154860
     - make top-route from global placement on the tile views of run 031, clock report, flat timing, sign-off without the function and DRC groups
     - -38.6 (sign-off)
     - n/a
     - -4.7 (sign-off, FF)
     - 0
     - 0
     - n/a
     - first routed top with node taps, the new grid and the SDC read after the parasitics; clock report within its limits; see the record
   * - 036
     - tsu_tile
     - 22efc10
     - make tile-handoff from the clock tree, post-route stage in the flow, whole sign-off run (recorded)
     - +7.4 (sign-off)
     - 0
     - +2.4 (sign-off)
     - 0
     - 0
     - 3,379.1 um2 of cells
     - SIGNOFF PASS; see the record
   * - 037
     - tsu_top
     - e2972a8
     - make top on the tile of run 036 (views with the 320 ps input limit), to GDS; sign-off without DRC, the SDC audits and the function groups
     - -6.6 (sign-off)
     - -6.6
     - -6.8 (sign-off, FF)
     - 0
     - 0
     - n/a
     - the three repair rounds after the fresh global route take setup from -27.6 to +10.6 ps on the global routes; routed, 2 slews over the limit, tiles +13.3 to +37.8 ps from the top's mean at SS, flat timing -193.8 ps on the reset; see the record of run 038
   * - 038
     - tsu_top
     - bd0e8dc
     - make top from the clock tree (tile drivers, trim stage, route margins 15 ps), to GDS; sign-off without DRC, the clock and SDC audits and the function groups
     - +17.7 (sign-off)
     - 0
     - -1.9 (sign-off, FF)
     - 0
     - 0
     - n/a
     - adjacent tiles within 5.2 ps and the clock report within 1.5 ps of flat timing, but the routed tiles stand +32.4 to +37.4 ps after the top's mean at SS; no slew over the limit; see the record
   * - 039
     - tsu_tile
     - 6e4105f
     - make tile-handoff from synthesis with the hold budgets of flat timing (kin -40, kout -30 ps) and hold cells stepped down in the tree stage, to GDS and views; whole sign-off run (recorded)
     - +9.8 (sign-off)
     - 0
     - +0.9 (sign-off, FF)
     - 0
     - 0
     - 3,395.1 um2 of cells
     - SIGNOFF PASS; detailed route 36 min on 14 threads; read data at -35 ps did not converge, and a cell swap on global-route parasitics stops the route stage with EST-0104; see the record
   * - 040
     - tsu_top
     - 5f690a5
     - make top on the tile of run 039, to GDS and views, with the new post-route stage (three forms); clock report, flat timing, IR per tile instance and a whole sign-off run (recorded)
     - +8.8 (sign-off)
     - 0
     - +9.1 (sign-off, FF)
     - 0
     - 0
     - n/a
     - SIGNOFF PASS at tsu_top; tiles -0.0 to +13.2 ps from the top's mean (SS), clock report within its limits at every corner; IR per tile instance 2.222 %; flat timing fails (setup -18.1 ps on read data, hold -8.1 ps on u_tile7's results); see the record
   * - 041
     - both
     - c3e9606
     - release run: make signoff SIGNOFF_FLAGS=--release from an empty build, in two invocations (the first at bafa9d5, stopped by a memory kill in the top's detailed route; the second at c3e9606 from there); both whole sign-off runs with the release bars
     - +8.3 (top sign-off), +9.8 (tile)
     - 0
     - +9.2 (top, FF), +0.9 (tile, FF)
     - 0
     - 0
     - n/a
     - SIGNOFF PASS at tsu_tile and tsu_top with the release bars, record 21 of 21; clock report, scan and four-state simulations, size report and IR per tile instance pass; flat timing misses setup by 1.0 ps (lkup_valid into u_tile0), hold +1.6 ps; see the record
   * - 042
     - tsu_top
     - c3e9606 with TOP_ECO_FLAT_SETUP 38
     - post-route stage only, on run 041's database before that stage, with TOP_ECO_FLAT_SETUP 38 ps (4 threads), then the flow's extraction and flat timing
     - +8.3 (post-route stage's extraction)
     - 0
     - +9.3 (post-route stage's extraction, FF)
     - 0
     - 0
     - n/a
     - flat timing PASS in all four runs (SS func +0.6 ps, FF func hold +0.9 ps); no sign-off run on this database; see the record
   * - 043
     - both
     - b636af9
     - release run: make signoff SIGNOFF_FLAGS=--release from an empty build in a clean clone, in one invocation; both whole sign-off runs with the release bars; then make handoff
     - +8.3 (top sign-off), +9.8 (tile)
     - 0
     - +9.3 (top, FF), +0.9 (tile, FF)
     - 0
     - 0
     - n/a
     - SIGNOFF PASS at tsu_tile and tsu_top with the release bars, record 21 of 21 at both; 13 of 13 steps pass, flat timing among them (SS func setup +0.6 ps, FF func hold +0.9 ps); see the record
   * - 044
     - both
     - 89d349c
     - release rerun: make signoff SIGNOFF_FLAGS=--release from an empty build in a clean clone, in one invocation, after the flow scripts were folded (one Liberty procedure, shared top route set-up); then make handoff
     - +8.3 (top sign-off), +9.8 (tile)
     - 0
     - +9.3 (top, FF), +0.9 (tile, FF)
     - 0
     - 0
     - n/a
     - the routed DEFs of both levels, every sign-off figure, flat timing, clock report, IR and size reports are identical to run 043's; 13 of 13 steps pass; make handoff reused the IR report (2 s); see the record
   * - 045
     - tsu_top (ECO 1)
     - 18acc57
     - release 1.0 rebuilt on a new machine, then ECO 1 on its routed top: patched synthesis, cone swap, incremental route (four forms), sign-off of tsu_top_eco1 with the release bars: SIGNOFF PASS, 31 passed, record 21 of 21
     - +8.4 (ECO sign-off, SS)
     - 0
     - +9.1 (ECO sign-off, FF)
     - 0
     - 0
     - 3,192.6 (top)
     - release 1.0 rebuilt gives run 043's tile sign-off and top post-route figures; the ECO adds 167 gates, removes 152, reroutes 356 nets; flat timing SS func setup +0.5 ps, FF func hold +1.0 ps; see the record
   * - 046
     - tsu_tile, tsu_top
     - 7faae62
     - release 1.2 (ECO 1's rules in the RTL, upd_ready closed by the core reset): tile to GDS and sign-off with the release bars, SIGNOFF PASS, 28 passed; top detailed route with 0 violations, post-route stage stopped on DRT-1231
     - +9.8 (tile sign-off); +11.8 (top before the post-route stage)
     - 0
     - +0.9 (tile sign-off, FF); -12.7 (top before the post-route stage, FF)
     - 0
     - 0 (top detailed route)
     - n/a
     - tile DEFs equal release 1.0's; top route stage's first hold repair 45 min (4,323 endpoints); see the record
   * - 047
     - tsu_tile, tsu_top
     - 040df0f
     - release 1.2: the top's post-route stage starts again after a DRT-1231 and routes with 0 violations; sign-off with the release bars: tile SIGNOFF PASS, 28 passed; top SIGNOFF FAIL, 28 passed, crossings (upd_ready's copy of the synchronized reset loaded from the synchronizer's first stage) and record (cell area 2.2 % below release 1.0's, renewed by a --record run)
     - +9.8 (tile sign-off); +18.1 (top sign-off, SS func)
     - 0
     - +0.9 (tile sign-off, FF); +9.2 (top sign-off, FF)
     - 0
     - 0 (top post-route route)
     - 3,182.5 (top)
     - flat timing SS func setup -0.1 ps on scan_in[88] into tile 4, the rest pass; clock report and scan shift pass; 198,738 instances; see the record
   * - 048
     - tsu_tile, tsu_top
     - c4278a4
     - release 1.2 on the mended reset gate of upd_ready, with the post-route stage's repeater rule for paths into the tiles; sign-off with the release bars: tile SIGNOFF PASS, 28 passed; top SIGNOFF PASS, 30 passed
     - +9.8 (tile sign-off); +3.5 (top sign-off, SS func)
     - 0
     - +0.9 (tile sign-off, FF); +8.1 (top sign-off, FF)
     - 0
     - 0 (top post-route route)
     - 3,169.4 (top)
     - flat timing, clock report, scan shift, IR per tile instance (2.212 %) pass; 198,464 instances; see the record
   * - 049
     - tsu_tile, tsu_top
     - f9ab57f
     - release 1.2 rebuilt by one make signoff with the release bars from an empty build on a new machine: tile SIGNOFF PASS, 27 passed; top SIGNOFF PASS, 29 passed (lock not applicable in the clone)
     - +9.8 (tile sign-off); +3.5 (top sign-off, SS func)
     - 0
     - +0.9 (tile sign-off, FF); +8.1 (top sign-off, FF)
     - 0
     - 0 (top post-route route)
     - 3,169.4 (top)
     - run 048's figures; tile DEFs identical; ir-tiles failed on a missing xvfb-run and passed after its install (2.212 %); see the record
   * - 050
     - tsu_tile, tsu_top
     - b69410c
     - release 1.2 rebuilt by one make signoff with the release bars from an empty build on a machine without xvfb-run or an X server, the IR maps drawn offscreen: tile SIGNOFF PASS, 27 passed; top SIGNOFF PASS, 29 passed (lock not applicable in the clone); 13 of 13 steps
     - +9.8 (tile sign-off); +3.5 (top sign-off, SS func)
     - 0
     - +0.9 (tile sign-off, FF); +8.1 (top sign-off, FF)
     - 0
     - 0 (top post-route route)
     - 3,169.4 (top)
     - run 048's figures; DEFs of both levels identical to run 049's; IR per tile instance 2.212 %; see the record
