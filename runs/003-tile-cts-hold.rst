Tile clock tree and hold repair
===============================

The first clock tree of the tile (BUFx12 only, clock wires at M5's RC) left
about 1,100 input ports short of hold by 50 to 75 ps. Their minimum input delay
of -15 ps counts from the mean register arrival, and with about 280 ps of
insertion at SS the 5 % derates open a further 28 ps between the reference
register and the capturing one::

  [INFO RSZ-0046] Found 2662 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% | -78.163 | -67304.758 | t3_data[557]$_DFF_P_/D

Tree settings were compared on the placed tile before any repair. Larger sink
clusters (30 sinks within 40 um) gave the lowest insertion and the fewest
clock buffers, and a mixed buffer list changed nothing.

=============================== ========= ============ =========
Tree (SS, before repair)        clusters  latency (ps) buffers
=============================== ========= ============ =========
BUFx12, default clusters        auto      281 to 330   626
BUFx4/x8/x12, default clusters  auto      281 to 332   691
BUFx12, 30 sinks, 40 um         30        252 to 311   495
=============================== ========= ============ =========

With BUFx2 alone, hold repair stopped at its ceiling of 20 % new buffers
(RSZ-0060, 3,249 inserted). The kit's hold buffers were then freed for the
hold pass. That repaired hold with
3,476 cells, mostly HB4xp67, but left setup failing at SS::

  4_cts: slow: setup -15.6 ps, tns -97.9 ps, hold 12.4 ps, tns 0.0 ps
  4_cts: fast: setup 151.2 ps, tns 0.0 ps, hold -9.2 ps, tns -102.8 ps

HB4xp67 takes 134 to 140 ps at SS and 43 ps at FF. On the narrow windows of
``mem_rd_data`` (530 ps to -15 ps) and of ``scan_in`` in func (600 ps to -15 ps)
two of them meet hold at FF but overrun setup at SS once the legalizer has
spread the new cells. The resizer also finds no HB chain for the scan inputs
that meets both corners. The stage now legalizes after the first hold pass,
repairs setup again, and finishes hold with plain buffers, whose delay
differs less between the corners.

============================ ================= ================
Figure (placement RC)        one hold pass     two hold passes
============================ ================= ================
Setup SS                     -15.6 ps          +22.3 ps
Setup TNS SS                 -97.9 ps          0
Hold SS                      +12.4 ps          +22.1 ps
Hold FF                      -9.2 ps           +7.9 ps
Hold TNS FF                  -102.8 ps         0
Cells, taps aside            18,865            18,943
Hold cells                   3,476             3,553
============================ ================= ================

The hold margin is 10 ps and the setup margin 20 ps. FF hold closes at 7.9 ps,
short of the margin but positive, and is repaired again against global-route
parasitics. The insertion delay was not reduced further. It is set by the
tile's 64 clock gates, under which the deepest branch (``t3_clk``, 1,013
registers) needs four buffer levels.
