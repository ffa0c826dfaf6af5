Top routed with node taps, the denser grid and the SDC read after the parasitics
===============================================================================

The top was built by ``make top-route`` from global placement on 6 threads
(7 for the detailed route), with the scripts of commit 0154860 and the tile
views of run 031 (``TILE_VIEWS=build/tile031/views``), beside the tile's run
036. It is the first routed top with one node tap on each pair node of the
tile tree (run 025), the M8 and M9 grid of run 022, and stages that read their
SDC after their parasitics (run 033). The database was kept as
``build/top035`` and signed off from there.

Flow figures
------------

====================== =========== ===========
Stage                  Setup, SS   Hold, FF
====================== =========== ===========
clock tree (placement) -21.1 ps    +8.9 ps
global route           -37.9 ps    +0.8 ps
after its repairs      -68.3 ps    +3.7 ps
extracted              -38.6 ps    -3.8 ps
====================== =========== ===========

The detailed route took 1 h 48 min and 29 passes (12,439 markers after the
first, 140 to 212 from the fifth to the twentieth, then 7, 4 and 0). The worst
setup path after the repairs is a read pointer of the update queue whose
fan-out ends on an AOI21x1 with 23 fF of wire (292 ps of slew), a net that the
fresh global route at the end of the stage had sent round after the last
repair. The route stage now repairs in three rounds after that fresh route
(commit 828f9df).

Clock balance
-------------

``make top-clocks`` on the routed top, with the tile views of run 031:

=========== ============================== ====================
Corner      Tiles against the top's mean   Adjacent tiles, worst
=========== ============================== ====================
SS          +2.0 to +12.5 ps               5.9 ps
TT          -7.4 to +1.7 ps                5.7 ps
FF          -10.3 to -1.8 ps               5.6 ps
=========== ============================== ====================

Every figure is within its limit (15 ps and 20 ps), against -37.0 to -7.2 ps
in run 017. Flat timing of the same top with the tile of run 031 reads the
tiles' own registers at +14.9 to +28.2 ps (SS) and -3.1 to +8.8 ps (FF) from
the top registers' mean, and adjacent tiles within 9.2 ps. The two disagree
by 10 to 15 ps at each corner in the same direction, and the 15 ps limit is
missed at SS by flat timing. A session with the top, its SPEF and the tile
view at SS gives the parts for ``u_tile0``:

============================== ========== ========== ==========
Arrival (ps)                   early      late       mid
============================== ========== ========== ==========
top registers' mean            870.8      987.5      929.1
``u_tile0/clk``                575.0      645.9      610.4
============================== ========== ========== ==========

The clock report and the top's balance both add the view's insertion delay
(354.1 ps, the late arrival in the tile's own session) to the pin's late
arrival and compare with the top registers' late mean, +12.5 ps. Flat timing
and the port budgets count the mid of early and late, and flat timing reads
the tile's registers 346.0 ps behind the pin (mid), where the view gives
about 337 ps as a mid, since the view is written with an ideal edge at the
clock pin. The late derates account for about 6 ps and the pin's slew for
about 9 ps of the 14.8 ps between the two figures. The balance and the
report are therefore to count mid arrivals, and the view's insertion is to be
taken at the slew that the top gives the pin; neither is done yet.

Sign-off
--------

``signoff run signoff/tsu_top.toml -D top=build/top035 -D tile=build/tile031
--only`` with every layout, timing and logic group but drc, on 6 cores:

====================== ================================= ===============================
Item                   run 017                           run 035
====================== ================================= ===============================
setup, SS              -16.0 ps (83 endpoints)           -38.6 ps (7 endpoints)
hold, FF               -24.9 ps (827 endpoints)          -4.7 ps (58 endpoints)
slews over 0.32 ns     8 at SS                           30 at SS, worst 0.397 ns
clocks                 two items open                    not finished (1)
IR, VDD and VSS        1.59 % and 1.85 %                 0.42 % and 0.39 %
LVS, routing, grid     pass                              pass
====================== ================================= ===============================

(1) The clock, constraint, exception and SDC checks of this run had not
ended 90 minutes in, when this record was written.

The worst setup path is the update queue's read pointer above. The hold
misses are ``scan_in`` ports into the leg's first scan flops, which the flow
read within 1 ps of sign-off (-3.8 ps against -4.7 ps, against 13 ps apart
before run 033). The slews are the loads of repair buffers that the fresh
global route sent round. The sign-off's drop counts the top's own cells only,
since the tile views carry no power (its note says so); the drop per tile
instance with the tiles' own current is ``scripts/ir_drop``'s.

Flat timing
-----------

``scripts/flat_timing.tcl`` on this top with the tile of run 031:

============ ============ =============
Run          Setup (ps)   Hold (ps)
============ ============ =============
SS, func     -187.1       +13.7
SS, shift    -73.0        +11.9
FF, func     +131.6       -5.0
FF, shift    +261.2       -4.8
============ ============ =============

The worst setup path is ``scan_in[71]`` into ``u_tile3``: a BUFx6f drives
61 fF of wire to the tile pin, which reaches it at 954 ps of slew, and the
tile's first hold buffer then takes 726 ps. Neither the top's repair nor its
sign-off saw the slew, because the tile's Liberty view gave its inputs no
limit. The views now carry the kit's 320 ps on every input (run 036). The
read data into every tile misses setup by 29.8 to 53.1 ps in flat timing, as
in run 017, and ``kin_*`` into ``u_tile0`` by 76.2 ps, where the tile of run
031 had its own -38.6 ps.

IR per tile instance
--------------------

``scripts/ir_drop`` on this top with the routed tile of run 036 and the
activity of both sign-off runs, at 1.25 times the workload power, passed every
row. The worst is u_tile0 on VSS, 11.54 mV of the top and 3.80 mV of the
tile's own, 2.191 % against 3 % (run 021, on the grid of run 017: 2.728 %).
The table and the maps are in the checks document.

Not done
--------

DRC, the function checks, the record and the hand-off views of this top were
not run, because it is built on the views of run 031 and not on the tile that
signs off. The top on the tile of run 036 is run 037.
