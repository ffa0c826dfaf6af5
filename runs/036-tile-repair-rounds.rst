Tile with repair rounds and the post-route stage in the flow
============================================================

The tile was built by ``make tile-handoff`` from its placed database (the
placement stages were unchanged since run 031), 8 threads, beside the top's
run 035 on 6 and 7 threads. The stages up to the detailed route ran with the
scripts of commit 03bca49, in which the detailed route still wrote the final
database. When the post-route stage joined the flow (commit 22efc10), that
database was renamed ``5_2_route.odb``, the new stage's name, and the flow
went on from the post-route stage. It is the first tile whose stages read their SDC
after their parasitics (run 033).

Route stage
-----------

Run 034 went through the route stage with the old ending, one round of
design repair and an incremental route after the fresh global route, and was
stopped before detailed routing. That round and its legalization cost 27 ps
of setup on the key-chain inputs (``kin_key[66]`` behind two HB4xp67 hold
buffers of the tree stage, 151 ps and 127 ps at SS) and 13 ps of hold on scan
inputs. The stage now ends with three rounds, each repairing slew, setup and
hold before its incremental route. An endpoint that the hold repair gives up
on (RSZ-0064), here ``u_write_port.mem_wr_data[137]/SI`` behind
``scan_in[16]`` with 53 ps of setup left, gets one BUFx2 at its pin::

  5_5: 1 hold cells at endpoint pins
  5_5: setup -8.7 ps, hold 2.9 ps
  5_6: setup 20.6 ps, hold 2.9 ps
  5_7: setup 20.6 ps, hold 2.9 ps

========================== ============ ============ ============
Global-route estimate      run 031      run 034      run 036
========================== ============ ============ ============
Setup, SS (ps)             n/a          -22.6        +20.6
Hold, FF (ps)              n/a          -14.4        +2.9
Pins over the slew limit   22           0            0
========================== ============ ============ ============

The dev trial of the stage (``build/dev_tile036``) and the production stage
gave the same figures.

Detailed route and post-route stage
-----------------------------------

The detailed route took 2 h 26 min under the load of the top's run and ended
clean after eight passes (8,085, 1,696, 1,449, 55, 10, 2, 2, 0 markers).
The post-route stage, now in the flow, read setup +7.2 ps and hold +0.2 ps
on the extraction, repaired the three hold endpoints under its 2 ps margin
with three buffers, and rerouted 16 nets (10 of them for their metal over
the new cells) in 14 minutes; its route went from 18 markers to none::

  6_1_eco_before: slow: setup 7.2 ps, tns 0.0 ps, hold 26.1 ps, tns 0.0 ps
  6_1_eco_before: fast: setup 148.3 ps, tns 0.0 ps, hold 0.2 ps, tns 0.0 ps
  6_1_eco: 3 cells changed, 16 nets rerouted, 10 of them for the metal over changed cells
  6_final: slow: setup 7.4 ps, tns 0.0 ps, hold 25.9 ps, tns 0.0 ps
  6_final: fast: setup 145.3 ps, tns 0.0 ps, hold 2.7 ps, tns 0.0 ps

Sign-off
--------

The first whole run (6 cores) failed only because the pending rows of the
tile's slack and slews named misses that no longer exist. With those rows
removed, ``signoff run signoff/tsu_tile.toml -j 6 --record`` ended::

  PASS  electrical   13 of 13 items passed, 197 s
  PASS  slack        30 of 30 items passed, 202 s
  PASS  drc          3 of 3 items passed, 1421 s
  SIGNOFF PASS tsu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

=============================== ============ ============
Sign-off figure                 run 031      run 036
=============================== ============ ============
Setup, SS (ps)                  -38.6        +7.4
Hold, FF (ps)                   +1.7         +2.4
Pins over the slew limit (SS)   17           0
Cell area (um2)                 3,409.8      3,379.1
Power at the virus load (mW)    12.88        12.68
Verdict                         FAIL         PASS
=============================== ============ ============

The figures are recorded in ``runs/signoff.csv``.

Views
-----

The Liberty views that ``write_timing_model`` writes give the tile's inputs no
slew limit. The top's run 035, built on the views of run 031, drove
``u_tile3/scan_in[8]`` through 61 fF of wire at 954 ps, which neither its
repair nor its sign-off saw, and which flat timing read as 187 ps of setup
lost in the tile's first hold buffer. The views now give every input pin the
kit's limit of 320 ps (``flow/scripts/views.tcl``); with them OpenSTA lists
68 tile pins of run 035's top over the limit. The views of this tile were
written again with the limit, and the top's run 037 is built on them.
