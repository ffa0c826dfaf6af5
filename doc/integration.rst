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
SDC          The constraints of each mode (func, shift) of each level as
             committed, and a stand-alone copy of each for each corner
============ ==================================================================

The Liberty views are written from the func constraints without their
driving cells, because the clock port's driving cell would be counted into
every arc and make the view's hold times optimistic at the level above. The tile's LEF blocks
M1 to M6 over the whole tile, so the top crosses a tile on M7 only.
``make tile-handoff`` collects the tile's views.

The committed SDCs take their port budgets from the sign-off command's
helper (``source /opt/signoff/sdc.tcl`` in ``tsu_tile.common.sdc`` and
``tsu_top.common.sdc``), which a timer without that command cannot read.
``make handoff-sdc`` therefore writes each mode's SDC again with
``write_sdc`` from a session on the routed level, with the clocks propagated
and each port budget bound to its reference register by ``-reference_pin``
(``tsu_top.func.ss.sdc`` and so on in ``build/flow_top/handoff_sdc`` and
``build/flow_tile/handoff_sdc``, the committed SDCs beside them in
``source/``). The helper picks the register nearest the mean clock arrival
at the corner that the session loads, and no register sits at the mean of
all three, so there is one SDC for each corner, and each must be read at its
own corner. The rule reads every written SDC back, on the database and on the
netlist alone in ``sta``, and fails unless each endpoint's setup and hold
slack in each path group is within 0.05 ps of what the committed SDC gives.

In mode shift, a timer must read the CLK to GCLK arc of the kit's clock gates
(ICGx*) without its condition ``(ENA) + (!ENA * SE)``. With the condition,
OpenSTA passes no rising clock edge through a gate while ``scan_en`` is 1, and
4,573 of the tile's 4,738 registers go untimed. The sign-off and
``make handoff-sdc`` read the kit's SEQ libraries without it.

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

``clk`` enters at the north end of the east leg and ``ring_clk`` on the leg's
east edge. In mode func they run at 1.125 GHz and 200 MHz, and other periods
are not supported (:doc:`specification`, Levels, clocks and modes). In mode
shift both run at 100 MHz from the tester with ``scan_en`` at 1. ``rst_n`` and
``ring_rst_n`` are asynchronous at the port and are synchronized inside each
level on their own clock, at assertion as well as release, so each clock must
run for at least three of its cycles while its reset is asserted.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Late arrivals from an ideal edge at the ``clk`` port, on the routed top of
the release run (run 043), from ``flow/top/clock_report.tcl`` (one
corner a session): the top registers' mean, and for each tile its clock pin
and its registers' mean (the pin plus the tile's insertion delay at that
pin's slew, from the tile's view). Each cell gives pin / registers, in ps.

========= ================ ================ ================
Tile      SS               TT               FF
========= ================ ================ ================
u_tile0   661.9 / 1019.3   508.5 / 765.7    420.0 / 621.0
u_tile1   663.2 / 1020.2   510.6 / 767.5    422.3 / 623.1
u_tile2   670.7 / 1026.9   514.7 / 771.0    424.8 / 625.2
u_tile3   656.3 / 1013.7   504.5 / 761.7    416.8 / 618.0
u_tile4   666.9 / 1023.2   515.9 / 772.3    427.8 / 628.2
u_tile5   667.3 / 1023.6   516.3 / 772.6    428.2 / 628.6
u_tile6   664.4 / 1020.9   512.8 / 769.3    424.7 / 625.3
u_tile7   660.5 / 1018.0   508.4 / 765.6    420.0 / 621.0
top mean  1013.6           768.3            625.6
========= ================ ================ ================

The port budgets count from the top registers' mean. The tiles' registers
stand -7.6 to +13.2 ps from it in this run, within the 15 ps that the plan
allows, and adjacent tiles within 13.2 ps.

Clock path
~~~~~~~~~~

The stages from the ``clk`` port to a register of ``u_tile3``, whose
registers stand nearest the top's mean, are given below as late arrivals at
SS with the 5 % derate of the SDC, on the routed top and tile of the release
run. ``make clock-stages`` lists them with ``flow/scripts/clock_stages.tcl``,
one level a session: the top on its SPEF with the tile's view, and the tile
on its own routed database and SPEF, with the view's SDC and the 10.3 ps
slew that the top's tree brings to the tile pin. The top itself counts the tile's share as the
view's insertion delay at that slew (357.4 ps), which the tile's register
nearest its mean (``t3_data[237]``, 357.3 ps) confirms. Wire is the delay
from the previous cell's output to the cell's input, and cell the delay from
input to output, in ps.

======================================================== ====================== ==== ===== =======
Stage                                                    Cell                   Wire Cell  Arrival
======================================================== ====================== ==== ===== =======
``clk_root``, beside the port                            BUFx12_ASAP7_75t_L     4.8  27.0  31.8
``clk_trunk_0`` to ``clk_trunk_5``                       6 x BUFx12_ASAP7_75t_L 56.5 218.2 306.3
``clk_tiles``, middle of the row                         BUFx12_ASAP7_75t_L     10.5 43.1  360.0
``clk_tree0_repeater_0`` and ``_1``                      2 x BUFx12_ASAP7_75t_L 16.8 72.2  449.0
``clk_tree0``                                            BUFx12_ASAP7_75t_L     8.8  40.7  498.6
``clk_tree01_repeater_0``                                BUFx12_ASAP7_75t_L     8.6  36.8  544.1
``clk_tree01``                                           BUFx12_ASAP7_75t_L     7.0  38.1  589.2
``clk_tree011_driver``                                   BUFx12_ASAP7_75t_L     8.5  33.4  631.1
``clk_balance_153``                                      BUFx24_ASAP7_75t_L     0.2  24.9  656.2
``u_tile3/clk``                                          tile pin               0.1  \-    656.3
tile: ``port_buffer_01375``                              BUFx4_ASAP7_75t_R      0.0  42.9  699.3
tile: ``clkbuf_0_net1375`` to ``clkbuf_leaf_6_net1375``  3 x BUFx12_ASAP7_75t_L 5.0  86.4  790.6
tile: ``u_t3_gate.u_icg``                                ICGx1_ASAP7_75t_R      0.2  65.6  856.5
tile: ``clkbuf_0_t3_clk`` to ``clkbuf_leaf_17_t3_clk``   3 x BUFx12_ASAP7_75t_L 15.2 135.8 1007.5
tile: ``t3_data[237]`` clock pin                         register               6.1  \-    1013.6
======================================================== ====================== ==== ===== =======

Cells take 865.2 ps of the 1,013.6 ps and wires 148.4 ps. The top's share
to the tile pin is 656.3 ps and the tile's 357.3 ps.

The figures count from an ideal edge at the ``clk`` port, so the chip's own
delay from its clock source to that port adds to them and is the chip's to
budget. The port budgets count from the top registers' mean arrival, which
is 1,013.6 ps after the edge at the port at SS, 768.3 ps at TT and 625.6 ps
at FF, and not from the edge at the port. The chip's clock tree must
therefore treat ``clk`` as a sink with that delay behind it (as the top's
Liberty view does in its arcs) and balance the neighbours' registers against
the block's registers, not against its port. The delay is longer than the
889 ps period at SS, so a tree that balances to the port leaves the block's
registers more than a full cycle after the neighbours' registers, which no
port budget can absorb: a neighbour would capture ``res_*`` and the memory
outputs before they are launched, and ``lkup_*``, ``upd_*`` and
``mem_rd_data`` would change before the block's registers have taken the
previous value.

The delay falls by 388 ps from SS to FF, and a neighbour's tree will not
scale alike. What the two clocks differ by at a boundary register comes out
of the port budget, since the block's sign-off counts each budget from its
mean with only the 27 ps setup and 8 ps hold uncertainty of the SDC. A chip
timing run derates the block's insertion delay as well. At the SDC's 5 %,
the 1,013.6 ps at SS moves by about 51 ps early and late, and a boundary
path whose far end shares no clock path with the block after the ``clk``
port sees that spread in full. In mode shift the
delay is about a tenth of the 10 ns period, and the scan budgets count from
the same mean.

Resets and the first transfer
-----------------------------

Either domain can be reset while the other runs. Edges below are rising edges
of the reset's own clock. Edge 1 is the first edge at which the reset port is
sampled at its new level, low for an assertion and high for a release. The
figures are those of the RTL, in which the first synchronizer stage takes the
port at edge 1. In silicon a first stage that resolves late moves every later
edge by one, so a controller should allow one edge more than the tables give.
The synchronized reset changes at edge 2, and the registers behind it take the
new level at edge 3.

Core reset
~~~~~~~~~~

A core reset (``rst_n``) clears the state of the ``clk`` domain: C (to 0), the
batch state, the update queue, the pending lists, the lookups and commands in
flight, the counters and every configuration register, ``select``,
``key_mask`` and the lookup enable included. The stage memory keeps its
contents. The ring nodes keep running on ``ring_clk`` and pass packets on, but
every request for a node is refused with the error bit and changes nothing.
After the release every result is a miss until the table manager has recovered
the table as described under "What the table manager does".

The registers of the ``clk`` domain take the reset at edge 3 of the
assertion and run normally before it. ``upd_ready`` falls with the
synchronized reset and is 0 after edge 2, so a message is accepted at edges 1
and 2 only, when the queue has room, and one offered at edge 3 or later is not
accepted and stays with the table manager. A message accepted at edge 1 or 2
is lost with the queue. It is never written, and the sequencer keeps no trace
of it. The recovery counts such an update as incomplete, deletes its
locations and inserts it again. The lookups in flight at edge 3, those taken
at edges 1 and 2 included, are dropped, and the last result leaves after
edge 2.

================================= ======================== =============================
Output                            During the core reset    After the release
================================= ======================== =============================
res_valid                         0 after edge 3           1 first after edge 52, for the
                                                           lookup taken at edge 3
res_hit, res_action, res_segment  0 after edge 3           0 until the first result
res_meta                          kept (no reset)          defined only with res_valid
upd_ready                         0 after edge 2           1 after edge 3
mem_rd_en[t]                      0 after edge 3           1 first after edge 6t + 4
mem_rd_addr                       kept                     defined only with mem_rd_en
mem_wr_en                         0 after edge 3           first write after edge
                                                           8 + s_t
mem_wr_addr, mem_wr_data          kept                     defined only with mem_wr_en
ring_out_valid, ring_out_data     running                  running
================================= ======================== =============================

``s_t`` is the number of write distribution stages between the sequencer and
tile ``t``. It is 1 for tiles 6 and 7, 2 for tiles 4 and 5, 3 for tiles 2 and
3, and 4 for tiles 0 and 1. The memory takes the first write at the edge after
``mem_wr_en`` rises.

=============================== =============================================================
Input                           First transfer after the release of the core reset
=============================== =============================================================
lkup_valid, lkup_key, lkup_meta Taken at edge 3. Lookups offered at edges 1 and 2 are dropped.
upd_valid, upd_data             Taken at edge 4, because ``upd_ready`` rises after edge 3.
mem_rd_data[t]                  Taken at edge 6t + 6 (tile 0 at edge 6, tile 7 at edge 48),
                                for the read of the lookup taken at edge 3. The port carries
                                no read before then.
ring_in_valid, ring_in_data     Packets are taken and passed on throughout the reset. A
                                request is performed when it reaches its node at the third
                                ``ring_clk`` edge after ``clk`` edge 2 or later. One that
                                arrives earlier is refused with the error bit.
scan_in                         Not affected. The chains shift at every edge with
                                ``scan_en`` at 1, whatever the level of either reset.
=============================== =============================================================

The edges at which a ring access already in progress at the assertion
completes or is refused are given under "Resets" in :doc:`interface`.

Ring reset
~~~~~~~~~~

A ring reset (``ring_rst_n``) clears the ring nodes of the top and of every
tile and the ring's return register, and loses every packet on the ring,
including a request of the table manager, which then gets no response.
Nothing on ``clk`` changes. The registers, C, the lookup enable, the update
queue and the table keep their contents, and lookups, updates and memory
accesses go on at full rate. A request whose toggle had reached the ``clk``
side before the reset may still be performed, so the table manager reads that
register back.

=============================== ======================== =============================
Output                          During the ring reset    After the release
=============================== ======================== =============================
ring_out_valid                  0 after ring edge 3      1 first after ring edge 12,
                                                         for the packet taken at ring
                                                         edge 3
ring_out_data                   no reset                 defined only with
                                                         ring_out_valid
res_*, upd_ready, mem_*         running                  running
=============================== ======================== =============================

=============================== =============================================================
Input                           First transfer after the release of the ring reset
=============================== =============================================================
ring_in_valid, ring_in_data     Packet taken at ring edge 3 and passed on. Packets offered at
                                ring edges 1 and 2 are dropped.
Request for a node              Performed when it reaches its node at ring edge 10 or later,
                                refused with the error bit before. A request taken at ring
                                edge e reaches the top node at edge e and tile ``t`` at edge
                                e + 8 - t, so the first request performed is one offered at
                                ring edge 10 for the top node, and at ring edge t + 2, but
                                not before edge 3, for tile ``t`` (edge 9 for tile 7, edge 3
                                for tiles 0 and 1).
lkup_*, upd_*, mem_rd_data      Not interrupted.
scan_in                         Not affected.
=============================== =============================================================

Simulation
~~~~~~~~~~

The edge numbers in the tables were confirmed by simulation with the probe
testbench ``tests/probe/reset_probe_tb.sv`` of the top's RTL, which
``scripts/reset_probe.sh`` (``make reset-probe``) builds with Verilator 5.046 and the
clock gate model of the project's checks, and runs it four times with
``ring_clk`` starting 137, 1999, 3333 and 4871 ps after ``clk``. Each run
asserts the core reset eight times and the ring reset six times, with a lookup
on every cycle, update messages offered at each edge around the assertion and
the release, and a ring request offered on every ring cycle. The probe samples
the ports and reads the update queue, the read-data register of every tile and
the request decision of the top node and of tiles 0 and 7. All four runs ended
``RESET PROBE MATCH`` (``run_phase*.log``). On a copy of the RTL whose
``upd_ready`` stays 1 up to edge 3, each run printed 16 mismatches and the
script's check failed. The results:

- the messages offered at edges 1 to 5 of a core reset assertion were taken at
  edges 1 and 2, ``upd_ready`` was 0 after edge 2, the queue was empty during
  the reset, and none of them reached ``mem_wr_en``;
- after every core release, the first lookup was taken at edge 3 and its
  result was valid after edge 52, the first message was taken at edge 4, its
  write raised ``mem_wr_en`` after edge 8 + ``s_t``, and tile ``t`` raised
  ``mem_rd_en`` after edge 6t + 4 and took its first read data at edge
  6t + 6;
- every ring answer seen during a core reset carried the error bit, and the
  first request performed after the release was taken at the third ring edge
  after ``clk`` edge 2, in all 16 trials at the top node and all 16 at tile 0;
- after every ring release, the first packet passed on was the one offered at
  ring edge 3, and the top node, tile 7 and tile 0 took their first request at
  their ring edges 10, 10 and 11, offered at ring edges 10, 9 and 3;
- during every ring reset, 40 results came out in 40 ``clk`` cycles, two
  messages offered then were taken and written, and the lookup enable written
  before the reset stayed 1.

Shift with both resets held low was simulated on the final tile netlist that
``scripts/scan_shift_sim tile`` writes, with its testbench's parameter
``RESET_LEVEL`` at 0, which holds ``rst_n`` and ``ring_rst_n`` low (run by the
same script). All 21 chains passed in 496 shift cycles. The simulation
has no delays and cannot show a late synchronizer, and the top's netlist was
not simulated through reset.

Modes and scan
--------------

In functional operation ``scan_en`` must be 0, because it also opens every
clock gate. This is the only case value of mode func
(``set_case_analysis 0`` in ``constraints/tsu_top.func.sdc``). Mode shift has
``scan_en`` at 1 as its only case value (``constraints/tsu_top.shift.sdc``).
The tile's constraints of each mode hold the same value.

There are 181 chains, 363 scan ports with ``scan_en``, and at most 250 flops
in a chain.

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
The size report of run 017 gives these lengths:

========= ========== ======= =====================
Level     Clock      Chains  Flops in a chain
========= ========== ======= =====================
tile      clk        20      231 or 232
tile      ring_clk   1       104
top       clk        12      242 or 243
top       ring_clk   1       153
========= ========== ======= =====================

Which chain has which length is given by the chain maps that the flow writes
with the databases (``build/flow_tile/scan_chains.txt`` and
``build/flow_top/reports/scan_chains.txt``). ASAP7's scan flop (SDFHx1) has
only an inverted output, so a chain with an odd number of flops inverts and
one with an even number does not. A pattern for an inverting chain is loaded inverted
and checked against its inverse at ``scan_out``.

To shift, the tester holds ``scan_en`` at 1 and runs ``clk`` and ``ring_clk``
at 100 MHz. At each rising edge of its own clock every chain takes one bit
from its ``scan_in`` and moves one bit to its ``scan_out``. The shift
constraints leave the tester a quarter of the 10 ns period on each side:
``scan_in`` may change from a rising edge until 2.5 ns after it, and
``scan_out`` is valid from 2.5 ns before each rising edge until that edge. A
full load takes 243 shift cycles, the length of the longest chain, and the
previous pattern is unloaded in the same cycles. Shift does not depend on
either reset.

There is no capture mode of its own. A capture cycle is a functional cycle
with ``scan_en`` at 0. The reset synchronizers are on the chains, so in a
capture cycle the logic sees the reset level that the pattern loaded into
them, not the level at ``rst_n`` or ``ring_rst_n``. Only the shift of every
chain is simulated (``scripts/scan_shift_sim``).

Power and bumps
---------------

The block assumes a checkerboard of VDD and VSS bumps at a 50 um pitch over
the whole L, with 16 um pads, feeding its M9 straps and the M8 mesh below
them. The grid is aligned to the block: one bump column is centred on the leg,
and the highest bump row over the arm has its pad 0.5 um inside the arm. The
chip's bump plan must match this grid. The bumps over the crook belong to the
neighbour and are not connected to the block. Static IR drop is signed off at
3 % per rail at 1.25 times the power of the power-virus workload, divided into
1.0 % in each tile and 2.0 % in the top. On the routed top and tile of the
release run (run 043), with the workload's activity from both levels'
sign-off runs on every pin, the worst drop of a tile instance is 2.212 %
(u_tile0, VSS), and the top's sign-off reads 1.12 % (VDD) and 1.44 % (VSS) at 1.0 times
(limit 1.6 %). A bump pattern with a larger pitch,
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

An update is complete when a read performed after the update was accepted
returns the sequencer idle bit (top register 0x02, bit 6) at 1, and a later
read confirms that no core reset came between (:doc:`specification`,
Recovery after a core reset). After a core reset the table manager recovers
the table with lookups disabled:

1. write ``select`` and ``key_mask`` to every tile again;
2. wait for a confirmed idle read, because C is written only while the
   sequencer is idle, and write C;
3. delete the old and the new location of every update that it did not see
   complete;
4. insert each of those keys again;
5. wait for a confirmed idle read, then set the lookup enable.

Until step 5 every result is a miss. A reset of the ring domain alone needs
no recovery: registers and the table keep their contents.

What is open
------------

The figures of release 1.2 (run 048, commit c4278a4) and what is not yet
checked; the README carries the same list, and ``signoff/pending`` is empty.

- Sign-off: SIGNOFF PASS at tsu_tile and tsu_top with the release bars
  (top setup +3.5 ps at SS, hold +8.1 ps at FF, DRC, LVS, SDC and clock
  audits included). The run reused the stages of an earlier tree whose
  inputs were unchanged; release 1.0 (run 043, commit b636af9) was one
  ``make signoff`` from an empty build.
- Flat timing passes at SS and FF in func and shift, with thin margins:
  setup +3.5 ps at SS func and hold +1.3 ps at FF func, where the top's own
  sign-off, which times the tiles by their views, reads +3.5 ps and +8.1 ps.
  A chip-level timing run that reads the tiles flat should expect the
  smaller figures.
- Each level's SPEF for the three corners is one extraction: ASAP7 has one
  set of extraction rules.
- Not checked: timing with the chip's own clock source, bump plan and
  neighbours' real pin loads; the block's ports are timed against the
  budgets of the port tables above.
