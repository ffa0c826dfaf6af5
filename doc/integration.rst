Integration notes
=================

Dragonet-TSU is delivered as one hardened top level, ``tsu_top``, which
contains eight copies of the hardened tile ``tsu_tile`` (``u_tile0`` to
``u_tile7``). The chip sees only the top. The tile views are delivered as
well, because the top's netlist and parasitics refer to them and flat timing
needs them.

Views
-----

Every view is built by the Makefile from a clean checkout and the installed
tools. None is committed.

============ ==================================================================
View         Contents
============ ==================================================================
GDS          Final layout of each level. The top's GDS contains the tiles.
LEF          Abstract of each level, with pins, blockages and the power pins
             (tile on M6, top on M9)
Liberty      Timing views of each level at the slow, typical and fast corners,
             each written in a session of its own with one corner loaded
Netlist      Verilog of each level after routing, the tiles as instances in the
             top's netlist
SPEF         Extracted parasitics of each level (ASAP7 has one set of
             extraction rules)
SDC          The constraints of each mode (func, shift) of each level
============ ==================================================================

The Liberty views are written from the func constraints without their
driving cells, because the clock port's driving cell would be counted into
every arc and make the view's hold times optimistic at the level above. The tile's LEF blocks
M1 to M6 over the whole tile, so the top crosses a tile on M7 only.
``make tile-handoff`` collects the tile's views.

Outline and layers
------------------

The top is an L of 829.44 um by 135.27 um. The arm holds the eight tiles in a
row along the south edge, and the leg at the east end rises to the full
height. The crook, the rectangle above the arm and west of the leg, carries an
obstruction on every routing layer and has no rows. The abstract of the top
(``tsu_top.lef``) blocks every layer from M1 to M9 over the rest of the L.

=========== ===================================================================
Layers      Use
=========== ===================================================================
M1, M2      Cell pins and rails, local routing
M3 to M6    Signal routing. The tiles use M1 to M6 only, and the top crosses a
            tile on M7.
M7          Signal routing over the tiles, clock trunks (M6 and M7), power
            straps joining M6 to M8
M8          Power mesh, 2.0 um straps at a 6.0 um pitch
M9          Power straps under the bumps, with the two power pins
Pad         Not used
=========== ===================================================================

Signal pins lie on M3 and M5 under each tile (the memory ports) and on M4 and
M6 along the west edge of the arm and the east edge of the leg. ``clk``
enters on M5 at the north edge of the leg. No pin faces the crook.

Ports and budgets of the top
----------------------------

The ports are listed in :doc:`interface`. In mode func the budgets below
count from the mean clock arrival at the top's own registers. Every input is
assumed driven by a BUFx2_ASAP7_75t_R and every output loaded with 4 fF.

============================================== ===== ======= ================
Ports                                          Dir   Side    Budget
============================================== ===== ======= ================
lkup_valid, lkup_key, lkup_meta                in    west    input 400 ps
res_*                                          out   east    output 445 ps
upd_valid, upd_data                            in    east    input 320 ps
upd_ready                                      out   east    output 320 ps
mem_rd_en, mem_rd_addr                         out   south   output 355 ps
mem_rd_data                                    in    south   input 485 ps
mem_wr_en, mem_wr_addr, mem_wr_data            out   south   output 355 ps
ring_in_valid, ring_in_data                    in    leg     input 2.5 ns on
                                                             ring_clk
ring_out_valid, ring_out_data                  out   leg     output 2.5 ns on
                                                             ring_clk
============================================== ===== ======= ================

The memory ports of tile ``t`` lie on the south edge directly under that
tile. Memory read data carries the SRAM access, which is why its input
budget is the largest.

Clocks and resets
-----------------

``clk`` enters at the north end of the east leg and ``ring_clk`` on the
leg's east edge. In mode shift both run at 100 MHz from the tester with
``scan_en`` at 1. ``rst_n`` and ``ring_rst_n`` are asynchronous at the port
and are synchronized inside each level on their own clock, at assertion as
well as release, so each clock must run for at least three of its cycles
while its reset is asserted.

Modes and scan
--------------

In functional operation ``scan_en`` must be 0, because it also opens every
clock gate. This is the only case value of mode func. In mode shift
``scan_en`` is 1, both clocks run at 100 MHz, and a chain shifts one flop a
cycle of its own clock. The chains invert, so a pattern is loaded inverted or
checked against its inverse at ``scan_out``. There is no capture mode of its
own. A capture cycle is a functional cycle with ``scan_en`` at 0, and only the
shift of every chain is simulated (``scripts/scan_shift_sim``).

There are 181 chains, 363 scan ports with ``scan_en``, and at most 250 flops
in a chain. ASAP7's scan flop has only an inverted output, so every chain
inverts.

====================== ========================= ==============================
Chains                 Ports                     Edge
====================== ========================= ==============================
tiles 0 to 3           scan_in[83:0],            west edge of the arm
                       scan_out[83:0]
tiles 4 to 7           scan_in[167:84],          east edge of the leg
                       scan_out[167:84]
top, clk               scan_in[179:168],         east edge of the leg
                       scan_out[179:168]
top, ring_clk          scan_in[180],             east edge of the leg
                       scan_out[180]
====================== ========================= ==============================

Chain ``21t + c`` is chain ``c`` of tile ``t``, where chain 20 of each tile
is on ``ring_clk`` and the others on ``clk``. No scan port faces the crook.

Power and bumps
---------------

The block assumes a checkerboard of VDD and VSS bumps at a 50 um pitch over
the whole L, with 16 um pads, feeding its M9 straps and the M8 mesh below
them. The grid is aligned to the block: one bump column is centred on the leg,
and the highest bump row over the arm has its pad 0.5 um inside the arm. The
chip's bump plan must match this grid. The bumps over the crook belong to the
neighbour and are not connected to the block. Static IR drop is signed off at
3 % per rail at 1.25 times the power of the power-virus workload, divided into
1.0 % in each tile and 2.0 % in the top. A bump pattern with a larger pitch,
or without the bumps over the leg, invalidates that result.

The crook
---------

The stage's header-vector crossbar sits in the crook. The block places no
rows, cells or routing there, so the neighbour may use every layer in it.

What the stage-memory neighbour provides
----------------------------------------

- A memory for each tile that takes ``mem_rd_addr`` with ``mem_rd_en`` at a
  rising edge of ``clk``, within the 355 ps output budget, and returns the
  576-bit bucket on ``mem_rd_data`` at most 485 ps after that edge, measured
  from the same mean clock arrival.
- A write of ``mem_wr_data`` to every way enabled by ``mem_wr_en``, at
  ``mem_wr_addr``, at the edge that ends the cycle in which they are
  presented. Ways not enabled keep their contents.
- Read-first on collision: a read and a write of one bucket at one edge
  return the bucket as it was before the write. The block gives the
  specified results with either order, and the testbench's memory is
  read-first.
- Contents kept through a reset of the block, which the recovery procedure
  relies on.
- ``mem_rd_data`` may take any value in a cycle with no read.

What the table manager does
---------------------------

Updates are sent on ``upd_valid`` and ``upd_ready`` in groups that follow the
group rules of :doc:`interface`. Each group takes exactly the next version,
C + 1, which the table manager can read on the ring. It writes new copies
only to free ways, keeps at most one committed copy of a key outside an
update, writes the same ``key_mask`` to all eight tiles, and keeps at most
one ring request outstanding. A ring request lost to a ring reset gets no
response, so the table manager needs a time-out on the ring.

An update is complete when the sequencer idle bit (top register 0x02,
bit 6) reads 1 in a read sent after the update was accepted. After a core
reset the table manager recovers the table with lookups disabled:

1. write ``select`` and ``key_mask`` to every tile again;
2. wait for the idle bit, because C is written only while the sequencer is
   idle, and write C;
3. delete the old and the new location of every update that it did not see
   complete;
4. insert each of those keys again;
5. wait for the idle bit, then set the lookup enable.

Until step 5 every result is a miss. A reset of the ring domain alone needs
no recovery: registers and the table keep their contents.
