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
0.054 um.

======================================== ==========================
Quantity                                 Value
======================================== ==========================
Synthesized cells                        13,308, of them 4,386 flops
Cell area as synthesized                 2,131.8 um2
Cell area with scan flops                2,451.6 um2
Core area at 58 %                        4,226.8 um2
Core                                     80.298 x 52.650 um (195 rows of 1,487 sites)
Die                                      82.458 x 54.810 um, aspect 1.504
Utilization of the core                  57.99 %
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

Checks
------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed and
stitched tile and exits non-zero on any miss.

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
