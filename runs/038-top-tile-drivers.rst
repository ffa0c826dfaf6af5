Top clock: insertion at the pin's slew, a driver for each tile, clock nets on the clock layers
=============================================================================================

Before: run 037
---------------

Run 037 is the top of scripts e2972a8 built by ``make top`` on the tile of
run 036 (views with the 320 ps input limit). Its detailed route took 65 min on
12 threads and 28 passes, and ended with no violation. Figures of the routed
top, with the tile of run 036:

============================================ ==========================================
Item                                         Run 037
============================================ ==========================================
flow, extracted: setup SS / hold FF          -6.6 ps / -6.8 ps
sign-off, setup SS                           -6.6 ps (1 endpoint, a scan path from
                                             ``u_resolver`` through 11 wire buffers)
sign-off, hold FF                            -6.8 ps (43 endpoints, scan inputs ``SI``)
sign-off, slews at SS                        2 pins, worst 0.340 ns
clock report (new), tiles to the top's mean  +13.3 to +37.8 ps (SS), -2.5 to +17.1 ps (FF)
flat timing, tiles to the top's mean         +12.8 to +36.2 ps (SS), -2.6 to +16.2 ps (FF)
flat timing, adjacent tiles                  19.7 ps (SS), 16.8 ps (FF)
flat timing, setup SS func                   -193.8 ps (``rst_n`` into ``u_tile0``'s first
                                             reset stage, 889 ps bound)
flat timing, read data into the tiles        -16.6 to +2.4 ps (SS)
flat timing, hold FF                         -6.8 ps
============================================ ==========================================

The sign-off run left out DRC, the SDC audits and the function groups
(``--only`` with structure, placement, macros, grid, routing, power, ir,
corners, parasitics, slack, clocks, electrical, crossings, equiv and lvs, in
``build/signoff_top037``). The clock report is the new one (below), with the
tile of run 036's views written by the new view stage. Tiles 0 and 1 stand
20 ps after the others, with 62 and 68 ps of slew at their pins. The reset
``rst_n`` reaches the tiles through a chain of eight repair buffers along the
row, sized down to BUFx2 with 199 ps of slew; the top's timer sees no miss on
it, since the tile view's setup arc on ``rst_n`` (-303 ps at SS) carries the
tile's clock latency, which the 889 ps bound ignores.

Cause
-----

Run 035 left the clock report and flat timing 10 to 15 ps apart, in the same
direction at every corner, and flat timing read the tiles' registers up to
28.2 ps after the top registers' mean at SS, against 15 ps. Two causes were
found, one in the measurement and one in the tree.

Measurement. The tile's view stage wrote one insertion delay a corner, taken
with an ideal edge at the tile's clock pin. The view stage now writes a table
of the tiles' mean register arrival against the slew at the clock pin (0 to
120 ps). For the tile of run 031 at SS (late arrivals, ps):

======== ===== ===== ===== ===== ===== ===== =====
Slew     0     20    40    60    80    100   120
======== ===== ===== ===== ===== ===== ===== =====
clk      354.1 361.6 369.7 376.9 384.2 389.5 394.8
ring_clk 110.5 118.0 126.1 133.4 140.6 145.8 151.1
======== ===== ===== ===== ===== ===== ===== =====

The top's tree brought 35 to 48 ps of slew to the tile pins in run 035, which
adds 11 to 16 ps to the ideal edge's figure. The clock report and the top's
balance (flow/top/tile_clock.tcl) now read the table at the slew of each tile
pin. Both keep late arrivals: the balance runs with both corners loaded,
where the early arrival is the fast corner's, and a difference of 20 ps
between late arrivals is about 1 ps larger than between mid arrivals.

The new clock report on the routed top of run 035, with views of the tile of
run 031 written by the new view stage, against flat timing of the same pair
(tiles' registers against the top registers' mean):

====== ======================= =======================
Corner Clock report            Flat timing
====== ======================= =======================
SS     +15.4 to +29.5 ps       +14.9 to +28.2 ps
FF     -3.2 to +9.4 ps         -3.1 to +8.8 ps
====== ======================= =======================

The two now agree within 1.3 ps, and both miss the 15 ps limit at SS.

Tree. The report also gives each tile pin's arrival and slew (SS, run 035):

========= ============ ==========
Tile      Pin arrival  Pin slew
========= ============ ==========
u_tile0   645.9 ps     40.9 ps
u_tile1   645.3 ps     39.9 ps
u_tile2   639.6 ps     40.9 ps
u_tile3   643.5 ps     48.0 ps
u_tile4   642.0 ps     42.8 ps
u_tile5   644.6 ps     47.4 ps
u_tile6   641.2 ps     44.9 ps
u_tile7   635.3 ps     34.8 ps
========= ============ ==========

The eight pins spread over 10.6 ps of arrival and 13 ps of slew, although
the tree is equal in length to each of them. One buffer drove each pair of
tile pins, and in the routed DEF those nets run on M3 to M5 by different
ways: to ``u_tile6`` up 16 um on M3, 47 um along M4 and down 16 um on M5; to
``u_tile7`` 8 um on M4 and 39 um on M6. The route stage ran its first global
route before reading the SDC, so the router found no clock net
(``[INFO GRT-0019] Found 0 clock nets``) and routed every clock net of the
designed trees as a signal on M2 to M7; the nets into the tile pins are leaf
nets, which the router keeps off the clock layers in any case.

Fix
---

- flow/scripts/views.tcl: the insertion table against the pin's slew.
- flow/top/tile_clock.tcl (new), balance.tcl, clock_report.tcl: the tiles'
  registers at the pin's arrival plus the table at the pin's slew; the report
  gives each pin's arrival and slew.
- flow/top/balance.tcl: the tiles are delayed only when a tap is later than
  them by more than the balance step, and then until no tap is later; before,
  the count aimed at leaving the latest tap 5 ps after the tiles.
- flow/top/cts.tcl: a driver for each tile pin on the clock row just above
  the pin, so that the net into each tile is the same short stub and the nets
  between the tree's buffers are not leaves.
- flow/top/route.tcl: the SDC is read (on the placement estimate, as in the
  clock tree stage) before the first global route, so that the router knows
  the clock nets and keeps the non-leaf ones on M6 and M7.

The lead of 7 ps and the balance step of 5 ps stay: from SS to FF the tiles'
registers move about 19 ps earlier against the top's (run 035: +22.5 ps to
+3.1 ps at the middle of the tiles' spread), so that at SS the tiles are to
stand 7 to 12 ps after the top's mean and at FF about as far before it.

The first attempts of run 038 stopped twice in the route stage: once on
ODB-0372 (the trim disconnected a tile pin from a net that the clock tree
stage had marked dont_touch; the trim now frees the net and its driver and
marks them again after), and once with EST-0104 (inconsistent parasitics
state) at the first repair after the trim's incremental routes, in the same
session, also after a fresh global route. The trim is therefore a stage of its
own (``flow/top/trim.tcl``, ``5_0_trim.odb``), and the route stage starts from
its database in a new session. A first route stage with a hold margin of 25 ps
found 8,137 endpoints to repair and had not ended its first hold pass after
35 minutes; the margin is 15 ps.

Trim stage
----------

``flow/top/trim.tcl`` on the clock tree stage's database (commit d2533a8,
12 threads). On its global route the taps read 5.3 to 26.2 ps later than the
clock tree stage had left them (weighted by registers, the tiles stood
-2.1 ps from the top registers' mean at SS):

================================================ ==============================
Trim step                                        Tiles against the top's mean
================================================ ==============================
global route, before the trim                    -2.1 ps
one BUFx12 in front of every tile pin            +20.5 ps (22.6 ps a buffer)
that buffer as BUFx2 / x3 / x4f / x6f            +18.3 / +15.4 / +14.6 / +13.0 ps
as BUFx8 / x10 / x12 / x16f / x24                +21.0 / +18.0 / +20.5 / +16.9 / +22.8 ps
kept: BUFx6f                                     +13.0 ps
the route stage's own global route, new session  +15.2 ps
================================================ ==============================

The eight buffers of each reset net were sized up to BUFx12 in the same
stage. The first repair round of the route stage found 3,327 endpoints under
the 15 ps hold margin and inserted 3,130 hold buffers (run 037: 568 under
10 ps).

Routed top
----------

``make top`` in a copy of the checkout at commit b6ec185 (the names stage
of bd0e8dc, below), from the clock tree stage on, detailed route on 12
threads: 69 min and 22 passes, no violation. The flow's extracted timing
(``6_final``) reads setup +19.9 ps at SS and hold -1.9 ps at FF, with
135,008 instances (run 037: 130,916).

Clock report (``flow/top/clock_report.tcl``, one corner a session, with the
tile views of run 036 written by the new view stage); each cell gives the tile
pin's arrival and the tiles' registers, in ps:

========= ================ ================ ================
Tile      SS               TT               FF
========= ================ ================ ================
u_tile0   670.9 / 1026.5   516.8 / 772.7    427.8 / 627.9
u_tile1   675.8 / 1031.4   522.0 / 777.9    432.8 / 632.9
u_tile2   674.2 / 1029.8   520.9 / 776.8    432.0 / 632.1
u_tile3   672.0 / 1027.6   518.8 / 774.7    430.0 / 630.1
u_tile4   673.4 / 1029.0   518.9 / 774.8    429.4 / 629.5
u_tile5   673.0 / 1028.5   518.5 / 774.4    429.0 / 629.1
u_tile6   671.8 / 1027.3   516.7 / 772.6    426.9 / 627.0
u_tile7   671.0 / 1026.6   515.9 / 771.8    426.1 / 626.2
top mean  994.1            751.4            610.5
========= ================ ================ ================

================================ ===================== =====================
Item                             Run 037               Run 038
================================ ===================== =====================
tile pin slews, SS               37.6 to 68.0 ps       7.3 to 7.5 ps
adjacent tiles, worst            20.8 ps (SS)          5.2 ps (TT)
tiles to the top's mean, SS      +13.3 to +37.8 ps     +32.4 to +37.4 ps
tiles to the top's mean, TT      +1.8 to +24.2 ps      +20.4 to +26.6 ps
tiles to the top's mean, FF      -2.5 to +17.1 ps      +15.7 to +22.4 ps
flat timing, tiles to the mean   +12.8 to +36.2 (SS)   +30.9 to +35.6 (SS),
                                                       +16.4 to +21.1 (FF)
flat timing, adjacent tiles      19.7 ps               4.7 ps
================================ ===================== =====================

The drivers did what they were for: the tiles now spread over 5 ps at every
corner, and the clock report and flat timing agree within 1.5 ps. The mean
did not: the route stage's first global route read the trimmed tiles +15.2 ps
after the top's mean, and the routed top reads them 20 ps later than that,
where run 037's routed tiles stood about 6 ps nearer the top than its global
routes. What moved the top's registers earlier, or the tiles later, between
the route stage's first global route and extraction is not found yet; the
candidates are the 3,130 hold buffers of the first repair round, which load
the top's leaf nets and the tiles' pins alike, and the leaf nets of the top's
trees, which the global router keeps on the signal layers. The 15 ps limit is
missed at every corner, and the next step is to read the tiles' offset after
each repair round of the route stage and against extraction of the routed
database, and to set the trim's target from that.

Flat timing (``make flat-timing``, the tile of run 036):

=============== ==================================== ====================================
Run             Run 037                              Run 038
=============== ==================================== ====================================
SS func setup   -193.8 ps (rst_n into u_tile0)       -68.5 ps (scan_in[85] into u_tile4's
                                                     scan input, func-mode budget 20 ps)
SS shift setup  -193.8 ps                            +55.0 ps
FF func hold    -6.8 ps                              -11.5 ps (u_tile7's results into
                                                     the resolver, 129 endpoints)
FF shift hold   -6.8 ps                              -11.5 ps (439 endpoints)
lookup keys     -19.2 ps (u_tile0)                   -31.9 ps (u_tile0)
read data       -16.6 to +2.4 ps                     -11.9 to -20.9 ps
=============== ==================================== ====================================

The reset's chain of BUFx12 meets its bound; the largest flat misses are now
paths whose tile part the top's timer reads through the view (scan inputs and
lookup keys into the tiles, read data) and tile 7's results into the
resolver's registers, whose clock stands later than the tiles' by more than
the hold window allows at FF.

Sign-off
--------

``signoff run signoff/tsu_top.toml --only`` structure, placement, macros,
grid, routing, power, ir, corners, parasitics, slack, electrical, crossings,
equiv and lvs, on 6 and then 8 cores, in ``build/signoff_top038``. The first
run failed grid (16 supply pins of the trim stage's eight buffers on no net:
the trim marked them dont_touch before ``global_connect``, which skips such a
cell) and could not run IR on them. The names stage now connects every cell's
supplies with the marks lifted (commit bd0e8dc); the names, extraction, view
and GDS stages were run again, and the sign-off run after it is reported below.

=================== ===================================== =====================================
Item                Run 037                               Run 038
=================== ===================================== =====================================
setup, SS           -6.6 ps (1 endpoint)                  +17.7 ps (scan_in[85] into u_tile4)
hold, FF            -6.8 ps (43 endpoints)                -1.9 ps (2 endpoints: the ring reset
                                                          synchronizer's first stage into
                                                          u_resolver/hop_phv[122]/SI)
slews over 0.32 ns  2 (worst 0.340 ns)                    0
IR, VDD / VSS       passed (tile power counted)           1.12 % / 1.44 % (limit 1.6 %)
grid, LVS, routing  pass                                  pass
=================== ===================================== =====================================

The electrical group's only failure in the second run is the pending row for
slews, under which nothing failed any more; the row is removed. DRC, the
clock and SDC audits (which had not ended after 3 h 30 min on run 037 and
were stopped), the function groups and IR per tile instance were not run on
this database. Hold at FF is the one sign-off miss left of this run; the top
has no post-route repair stage in the flow.
