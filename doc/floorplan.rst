Tile floorplan
==============

The tile is a rectangle about 1.5 times as wide as it is tall, placed R0 in
every site of the top. The memory port faces the stage memory on the south
edge, the key chain enters on the west and leaves on the east, and everything
else meets the top's north strip on the north edge. Signals route on M2 to M6,
and the supply pins are the M6 straps.

Outline
-------

The outline follows from the synthesized netlist at 58 % utilization. Every
flop is counted at the area of its scan twin (SDFHx1 for DFFHQNx1), because
the scan swap follows the floorplan. The die keeps a margin of 1.08 um (4 rows,
20 sites) around the core, and its width is 1.5 times its height. The core
height is rounded to whole rows of 0.27 um and the width to whole sites of
0.054 um. The figures below are those of run 002 (INDEX_BITS 128).

======================================== ==========================
Quantity                                 Value
======================================== ==========================
Synthesized cells                        14,774, of them 4,738 flops
Cell area as synthesized                 2,366.2 um2
Cell area with scan flops                2,711.6 um2
Core area at 58 %                        4,675.2 um2
Core                                     84.456 x 55.350 um (205 rows of 1,564 sites)
Die                                      86.616 x 57.510 um, aspect 1.506
Utilization of the core                  58.01 %
======================================== ==========================

``flow/tile/floorplan.tcl`` derives the outline afresh from each netlist and
records the cell area in the database (property ``synth_cell_area_um2``), which
the floorplan check reads. At RTL freeze the outline is fixed.

Pins
----

Pins are placed by name in a fixed order along each edge, at the widest even
pitch that fits, and each pin is then snapped to a track of its layer. The
layers alternate from pin to pin. No pin lies under a power strap of the same
or a crossing direction, and on the south edge no group of pins is split by
one, so the M5 straps fall between the memory-pin groups.

======= ======= ===================================================================
Edge    Layers  Order from west to east, or from south to north
======= ======= ===================================================================
south   M3, M5  per bucket bit b: mem_rd_data of ways 0 to 3 (bits b, 144 + b, 288 + b,
                432 + b), then mem_wr_data[b]. Bits 0 to 71, then mem_rd_en,
                mem_rd_addr, mem_wr_en and mem_wr_addr, then bits 72 to 143.
west    M4, M6  kin_key[0] to [127], kin_valid, kin_meta, kin_phv
east    M4, M6  kout_* in the order of kin_*, each level with its kin_* twin
north   M3, M5  ring_out_*, wr_data[0] to [71], clk, rst_n, scan_en, scan_in[20],
                scan_out[20], ring_clk, ring_rst_n, seg_id, wr_valid, wr_new,
                wr_clear, wr_parity, wr_way_en, wr_addr, wr_data[72] to [143],
                ring_in_data, ring_in_valid. The pair scan_in[c], scan_out[c]
                of each clk chain sits over the stripe that the chain serves.
======= ======= ===================================================================

The ring runs from tile 7 west to tile 0, so each tile takes it in at the east
end of its north edge and passes it on at the west end. The write data enters
on the north edge in the same bit order as it leaves on the south edge.

With the current outline the 747 memory pins span 79.6 um of the south edge.
Pins of one layer stand at least 0.144 um apart there (four M3 tracks or three
M5 tracks). The 305 key-chain pins on each side edge stand at least 0.24 um
apart on one layer.

Power grid and taps
-------------------

=========== ======================= ===================================================
Layer       Shape                   Role
=========== ======================= ===================================================
M1, M2      0.018 um rails          follow the rows
M5          0.12 um VDD and VSS     5.4 um pitch, 0.3 um offset, vertical straps
M6          0.288 um VDD and VSS    5.4 um pitch, 0.513 um offset, horizontal straps,
                                    which are the tile's supply pins
=========== ======================= ===================================================

The top drops its M7 straps onto the M6 pins. Well taps (TAPCELL_ASAP7_75t_L)
stand 25 um apart, and alternate rows take every other tap, so a row has a tap
every 50 um and an end cap at both ends. No cell is then more than 25 um from
a tap in its own row, inside the kit's 30 um.

Scan chains
-----------

Every DFFHQN flop is replaced by the SDFH of the same drive under the same
name after the floorplan, with SE on ``scan_en``, and the SE pin of every clock
gate is connected to ``scan_en`` as well. Chains are stitched by location after
global placement.

===================== ==========================================================
Item                  Rule
===================== ==========================================================
clk chains            20 (scan_in[0] to [19]), within one flop of each other
ring_clk chains       1 (scan_in[20])
Length                at most 250 flops
Order                 each clk chain takes an equal share of the clk flops in a
                      stripe from west to east, runs down the west half of its
                      stripe and back up the east half, so both ends are at the
                      north edge
Last flop             never a synchronizer first stage (a flop whose D comes from
                      the other clock domain or from rst_n or ring_rst_n)
Polarity              SDFH has only QN, so each flop inverts and a chain of n
                      flops inverts n times from scan_in to scan_out
===================== ==========================================================

The current netlist gives 18 clk chains of 214 flops, 2 of 215 and a ring_clk
chain of 104. The stitch replaces the tie that held ``scan_out`` low in the RTL.

The chain map ``build/flow_tile/scan_chains.txt`` has one header line per
chain, ``chain C clock CLOCK in scan_in[C] out scan_out[C] flops N inversions
N``, followed by one line per flop, ``C POSITION INSTANCE``, from scan_in
(position 1) to scan_out. Instance names are those of the netlist without
escapes.

Port buffers and repair
-----------------------

Once the chains are stitched, every port that meets logic gets a BUFx4 of its
own beside its pin (1,140 ports), so no port drives logic or is driven by it
directly. ``repair_design`` runs with a 30 % slew margin and a 20 %
capacitance margin after global placement, after the port buffers, in the
clock-tree stage and in each round of the global-route stage, where it comes
after the timing repairs. The placement and global-route estimates read a
many-load net's far slews short of extraction (241 ps against 406 ps in run
020), and the margin covers that. An incremental global route can send a net
far round the tile, and the detailed router follows its guides, so the
global-route stage ends with a fresh global route of the repaired placement.
The few slews left on it are repaired and routed incrementally (run 024).

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed and
stitched tile and exits non-zero on any miss. The top's floorplan is built in
CI on an abstract of the tile's floorplan and checked by
``make check-floorplan-top`` and ``make ci-placed-top`` (tiles, channels,
crook, pins and taps; the items are listed in :doc:`checks`). The table below
gives the tile's items.

================== ==============================================================
Item               Passes when
================== ==============================================================
utilization        the synthesized area with scan flops is 58 % of the core,
                   within 1 percentage point
aspect             the die is 1.5 times as wide as tall, within 0.05
pin_edges          mem_* are on the south edge, kin_* west, kout_* east, the
                   rest north
pin_layers         south and north pins are on M3 or M5, west and east on M4
                   or M6
key_chain_twins    every kout_* pin is level with its kin_* twin
routing_layer      the flow routes to the limits' top layer (M6), and no pin is
                   above it
supply_pins        the supply pins are on the limits' supply layer (M6)
chains_connected   every chain runs from its scan_in to its scan_out and holds
                   every scan flop once
chain_length       no chain is longer than 250 flops
chain_balance      the clk chains differ by at most one flop
chain_clocks       chains 0 to 19 hold only clk flops, chain 20 only ring_clk
taps               every row holds a tap
================== ==============================================================

Top floorplan
=============

The top is a rectangular die whose rows form an L. The arm runs along the
south edge and holds the eight tile sites. The leg stands at the east end,
over the full height of the die, and rises above the arm. The crook, above
the arm and west of the leg, has no rows, and a routing obstruction on every
layer from M1 to M9 keeps the top's wires and power grid out of it.
``flow/top/floorplan.tcl`` derives every size below from the tile's abstract
and the synthesized netlist, and writes them to
``build/flow_top/reports/floorplan.txt``.

Outline
-------

A tile origin stands on a multiple of 8.64 um in x and 0.192 um in y. 8.64 um
is the least common multiple of the site width (0.054 um) and the track
pitches of M1 to M9, and 0.192 um that of M4 and M6, so every tile pin lies on
a track of the top and each port can sit on the track of the pin it serves.
The die and core are in rows of 0.27 um. The core stands 0.54 um inside the
die on its outer edges, so that no rail or strap crosses the die edge.

============ ================================================ =====================
Quantity     Rule                                             Value
============ ================================================ =====================
Tile         from the tile's abstract                         86.616 x 57.510 um
Tile pitch   least multiple of 8.64 um that leaves a channel  95.040 um
             of at least 3.36 um
Channel      pitch less tile width, at most 12 um             8.424 um
West margin  one step of 8.64 um, for the lookup port buffers 8.640 um
Arm width    west margin plus eight pitches                   768.960 um
South strip  4 um rounded up to 0.192 um, the tiles' y        4.032 um
Arm height   south strip, tile and 24 um, rounded up to a row 85.590 um
North strip  arm height less tile top                         24.048 um
Die height   leg bump row (see Bumps) plus half a pad,        135.270 um
             rounded up to a row
Leg width    side of the square that holds the leg cells at   60.480 um
             50 %, rounded up to 8.64 um
Die          arm width plus leg width, by die height          829.440 x 135.270 um
Crook        arm width, by die height less arm height         768.960 x 49.680 um
============ ================================================ =====================

The leg cells are the top's own cells outside the write distribution, with
every flop counted at the area of its scan twin, 1,687.3 um2 for the current
netlist. At 50 % a block of them leaves room for the clock tree, the repair
and hold buffers and the port buffers of the east edge, which together add
about a fifth of the cell area. The leg is as wide as the square of that
block (58.1 um), because the sequencer's queue logic reaches every entry in
one cycle and must stay compact. A leg only as wide as the column needs at
50 % (25.92 um) stretched the sequencer over 130 um of height, and its queue
write paths missed by 180 ps after global placement. The leg column holds
20.6 % of cells, and its rise is set by the bump row that it must hold.

Placement regions
-----------------

The top's units are held in regions, because the placer otherwise spreads the
update sequencer along the east end of the north strip, where the strip's
wires are busiest, and leaves the leg above the arm empty. A gate that drives
only one member of a region joins that region. The legalizer keeps every
other cell out of a region, so the detailed placement stage first adds each
buffer that the repairs left inside a region to it.

=============== ===================================== ===============================
Region          Box                                   Members
=============== ===================================== ===============================
leg             the leg, full height                  ``u_update_seq``,
                                                      ``u_resolver``, ``u_ring_node``,
                                                      ``u_top_regs``, both reset
                                                      synchronizers
write_stage0..3 north strip, from 14 um west of the   ``u_write_dist/g_stage[k]``,
                east edge of tile 7 - 2k to half a    the stage that serves tiles
                channel east of it                    7 - 2k and 6 - 2k
west            west margin, 2 um either side of      ``u_top_regs/lookup_west``,
                kin_valid of tile 0                   which registers lkup_valid at
                                                      its port
middle          north strip, 14 um wide, 20 um east   ``u_top_regs/lookup_middle``,
                of the west edge of tile 4            the second stage of lkup_valid
                                                      on its way to the leg
=============== ===================================== ===============================

The tiles' placement halo (half a channel in x, 0.5 um in y) removes every
row from the channels, so the top places no cell there. The crook carries no
placement blockage, because the global placer adds a blockage's area to every
region and then diverges.

Pins
----

====================== ====== ====== ================================================
Ports                  Edge   Layers Place
====================== ====== ====== ================================================
mem_*                  south  M3, M5 under the tile pin on the same net, on its
                                     layer and track
lkup_*                 west   M4, M6 level with tile 0's kin_* pin on the same net
scan, tiles 0 to 3     west   M4, M6 north strip, from 1 um above the tiles
res_*; scan of tiles   east   M4, M6 from the south in that order, from 1 um above
4 to 7 and of the top,               the south strip, 2 um between groups
with scan_en; upd_*;
ring_*, rst_n,
ring_rst_n, ring_clk
clk                    north  M5     middle of the leg
====================== ====== ====== ================================================

On the west and east edges the layers alternate from pin to pin, and pins
of one layer stand 0.192 um apart. Scan ports are sorted by the tile that
their net reaches. No port faces the crook.

Power grid and bumps
--------------------

====== ============================== =============================================
Layer  Straps                         Role
====== ============================== =============================================
M1, M2 0.018 um rails                 the top's own rows
M7     0.544 um, pairs at 5.4 um      over the whole L, onto the tiles' M6 pins
M8     2.0 um, pairs at 6 um          along the arm to the bump columns
M9     4.0 um, three pairs a column   up to the bumps, the block's supply pins
====== ============================== =============================================

The rails join the M7 straps through via stacks, and the M7 straps join the
tiles' M6 pins directly. V6 cuts stand on a 0.08 um pitch and V8 cuts on a
0.114 um pitch, because the stock arrays break the spacing rules of the GDS
deck there.

Bumps stand on a 50 um checkerboard, VDD where column plus row is even. The
highest row over the arm has its 16 um pad 0.5 um inside the arm (y = 27.09
and 77.09 um), and the leg rises until the next row (127.09 um) has its whole
pad over the leg. A bump column is centred on the leg (x = 49.2 um plus
multiples of 50 um). Each column has a VDD strap 3.5 um west of its centre
and a VSS strap 3.5 um east, so every pad lies over a strap of its own net.
Two more straps of each net stand 11 and 21 um from the centre, VDD to the
west and VSS to the east. They keep clear of every pad, so each pad still has
exactly one strap of its own net under it. Bumps whose pad is not wholly over
the L belong to the neighbour and are not used, which leaves 16 VDD and 17 VSS
bumps. ``flow/top/bumps.tcl`` reads the grid origin from the floorplan
database and writes ``build/flow_top/bumps.toml``, which gives three feed
points for each bump on its strap, 6 um apart, as ``power.sources`` for the
sign-off configuration. It fails if a pad has no strap of its net under it.

The grid is strengthened on M8 and M9 only, because those layers carry power
alone and the top's signals keep every M7 track. M8 is at the widest strap
that the LEF allows (2.0 um), with the 1.0 um that the GDS deck wants between
long M8 shapes. An M9 strap is at most 4 um wide under the GDS deck, so M9
takes more straps rather than wider ones.

Every column carries a bump of each net, on the south row (y = 27.09 um) or
on the north row (77.09 um), so half of the bumps of a net stand above the
tiles in the north strip. The sign-off solver hangs each tile's current on the
middle of each of its M6 pins, and the middles of tiles 0 to 2 lie within
8 um of a column whose VSS bump is on the north row, 44 um above the middle of
the tile. Tile 0 also has no VSS bump to its west, and the nearest one on the
south row stands 47 um east of its middle. With one M9 pair a column and M8
pairs at 10 um, that current had to climb a single 4 um M9 strap or cross
50 um of arm on M8, and VSS dropped 1.85 % at tile 0 in run 017, over the
top's 1.6 % share of the specification's limit. The present grid gives
1.36 % on VSS at tile 0 and 1.06 % on VDD at tile 7 (run 022).

A tile's drop also depends on how far the middle of the tile lies from the
centre of the nearest M7 strap of each net, since the current runs that far
along the 0.288 um M6 pin. The tile pitch (95.04 um) is not a multiple of the
M7 pitch, so the distance is 0.35 to 2.55 um by tile and net. At tile 0 it is
1.81 um on VSS against 0.69 um on VDD.

Scan chains of the top
----------------------

The scan swap rebuilds every DFFHQN and DFFLQN flop of the top as the SDFH or
SDFL of the same drive and Vt under its name, with SE on ``scan_en``. The
tiles' chains pass from the top's scan ports straight to the tile pins.

========== ==================================================================
Item       Rule
========== ==================================================================
Ports      the scan outputs that a tie cell drives and the scan inputs that
           reach only buffers, in index order; the last pair (scan_in[180],
           scan_out[180]) takes ring_clk and the others clk
Clock      traced from each flop's clock pin back through buffers and clock
           gates to its port
Order      along bands 10 um tall, west to east and back, cut into equal
           shares, so the clk chains differ by at most one flop
Last flop  never a synchronizer's first stage (``first_stage``)
Check      each chain is traced back from its scan output to its scan input
           and must hold the flops it was given, at most 250
========== ==================================================================

Flow
----

Synthesis runs ORFS with the slang front end at the slow corner, with
DFFHQx4 barred, tsu_tile as a black box and the hierarchy kept. The stages
after it are the team's own scripts, each a fresh OpenROAD session that saves
a database under ``build/flow_top/``. A stage runs again only when the
content of its inputs or settings changes.

============= ============================= ===========================================
Target        Results                       Work
============= ============================= ===========================================
top-synth     1_synth.v                     ORFS synthesis
top-floorplan 2_1_floorplan.odb,            die, rows, tiles, regions, pins, taps,
              bumps.toml, 2_2_scan_swap.odb power grid and its connectivity check, bump
                                            list, scan flops
top-place     3_1_global_place.odb,         port buffers and tie cells, global
              3_2_scan_stitch.odb,          placement, design repair, chains, repair,
              3_place.odb                   legalization, setup repair
top-cts       4_1_cts_tree.odb, 4_cts.odb   the top's own trees, the designed trunks
                                            and tile trees, balance, repair at SS
                                            and FF
top-route     5_1_grt.odb, 6_final.odb      global route, repair, fill, detailed
                                            route with no violation
top-final     6_final.spef, 6_final.v,      extraction, routed timing, GDS with the
              6_final.gds                   tile's GDS merged, bump list compared
top-clocks    reports/6_final_clock_*.rpt   tile balance at SS, TT and FF on the
                                            extracted top
top-handoff   handoff/                      GDS, abstract, Liberty of each corner (one
                                            a session), netlist, SPEF and SDC
============= ============================= ===========================================

The top reads the tile's views from ``build/flow_tile/views``, which the
tile's own flow writes from its routed database, one corner a session.

The timing-driven placer runs with scan_en held at 0, because its repairs
stop with RSZ-2008 on the 3,000 loads of the free net. The repairs after it
run with scan_en free, so that its net is buffered for shift. Timing is
reported in mode func at the slow corner, with the SDC's 5 % derates and
uncertainty and ideal clocks, after global and after detailed placement.

Clock trees of the top
----------------------

Each clock has a designed part and a built part. The designed part is placed
by ``flow/top/cts.tcl`` from the positions of the ports and the tile pins: a
root buffer at the port, a trunk down the leg and west along the north strip
to the middle of the row, and from there an equal-length binary tree to the
eight tile pins, with a branch buffer over the middle of each pair, each
quad and each half of the row, and a driver on the row above each tile pin,
so that the net into every tile is the same short stub. Without the drivers
one buffer drove each pair of tile pins, those nets were routed as leaves on
M3 to M5 by unequal ways, and the tiles' pins spread over 10.6 ps of arrival
and 13 ps of slew (run 035). The clk tree runs 2 um above the tiles and the
ring_clk tree 4.5 um above them. Every wire of the designed part gets
repeaters at equal steps of at most 70 um, so mirrored branches hold the same
cells at the same distances. All of it is BUFx12 in LVT. The global router
keeps the clock nets between buffers on M6 and M7 once the timer knows the
clocks, so every routing stage reads the SDC before its first global route;
run 037 read it after, and the router routed every clock net as a signal.

The top's own registers take their clock from the branch buffer of the
nearest pair of tiles, by the x position of each register. Each write stage's
clock gate sits beside its pair of tiles, so its data registers are clocked
with the tiles they feed, and no branch of the built part spans the row. Every
pair node that has top registers carries one BUFx12 node tap beside its branch
buffer, so the nodes see equal loads and the two tile drivers of a pair equal
wires. Below the node tap, a BUFx12 tap drives the ungated registers and every
clock gate has a BUFx12 tap of its own. The tree builder then builds the trees
below the taps and the clock gates only (``-clk_nets``), so the designed part
is not buffered again. The gated nets are renamed for that list, since the
names that synthesis gives them hold brackets. The tree builder moves a tap
towards its sinks, or clones a tap with few, scattered sinks (the clone is a
tap of its own). Both stay on the node tap's net, so the pair node keeps its
load. In run 017 the taps hung on the node itself, and the tap of the leg's
registers was moved 129 um east, which put tile 7 43 ps behind tile 6 at the
pin. ring_clk has no top registers near tiles 0 and 1, so its node there has
no node tap. A register with no other sink of its clock within 40 um (the
``lkup_valid`` registers over tile 0 and over the middle of the row) gets a
BUFx12 tap of its own beside it, on the node tap's net, since the tree builder
otherwise hangs it on a far leaf (104 um and 96 ps of slew in run 029).

The tile registers sit the tile's insertion delay behind the tile pin, and
that delay grows with the slew at the pin (354 ps at an ideal edge and 377 ps
at 60 ps of slew, SS, tile of run 031). The tile's view stage writes, for
each corner, the tiles' mean late register arrival behind each clock pin at
slews from 0 to 120 ps (``tsu_tile_CORNER.insertion``), and the top reads it
at each tile pin's slew (``flow/top/tile_clock.tcl``). The balance step at the
start of ``flow/top/cts_repair.tcl`` measures at SS the mean arrival at the
registers of each tap and at the tile registers. A tap that is early gets
BUFx2 delay buffers at its input, placed beside it, until its registers lead
the tile registers by 7 to 12 ps. The first buffer's step, read with the tap's
wire still on the net, is short of the rest, so a far tap takes four fifths
of the count it gives and then a second round. If a tap is later than the
tiles by more than the 5 ps step, every tile gets a BUFx12 in front of its pin
first, until no tap is later, since the tile pins are too heavy a load for a
BUFx2. The step is then repeated with each tap's difference corrected by what
one global route adds to the placement estimate.

The lead is set by the corners: from SS to FF the tiles' registers move about
19 ps earlier against the top's (run 035), since the tiles' clock is mostly
cells and the top's partly wire, so the tiles are to stand about 10 ps after
the top's mean at SS and about as far before it at FF. The placement estimate
does not hold the balance through global routing: run 038's taps read 5 to
26 ps later on its global routes than the clock tree stage left them. The
trim stage (``flow/top/trim.tcl``) therefore routes the top globally,
measures the tiles' registers against the top registers' mean, and puts the
same chain in front of every tile pin, BUFx12 buffers for the coarse step
(22.6 ps each in run 038) and then the size of the buffer that drives the pin
(BUFx2 to BUFx24), whichever brings the tiles nearest 12 ps after the top's
mean on the global routes; run 037 read the routed tiles about 6 ps nearer the
top than its global routes. All of the balance procedures are in
``flow/top/balance.tcl``.

Neither estimate holds once the top is routed. Run 040's route stage read the
tiles +11.0 ps after the top's mean on its global routes, and extraction of
the routed top read them +13.6 to +33.7 ps after it, with the pairs of tiles
up to 20 ps apart because the long nets of the equal-length tree take routes
of different length. The post-route stage (``flow/top/eco.tcl``) therefore
sets the tiles on extracted parasitics, tile by tile. In front of each tile
pin stand the balance buffers of the clock tree and trim stages. The stage
reads, for every choice of how many of them to take out from the pin side
and which size the one left at the pin takes, each tile's registers against
the top registers' mean at SS, and keeps the choice nearest 7 ps after the
mean. A buffer that is taken out is read off the buffer that then drives the
pin: its arrival plus the tile's insertion delay at its slew. These
estimates came within 1 ps of extraction after the incremental route.

``flow/top/clock_report.tcl`` then writes, for each
corner in a session of its own, every tile's register arrival against the
top's mean and against its west neighbour, and fails on more than 15 ps or
20 ps.
