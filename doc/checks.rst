Checks of the project
=====================

Scripts of the project cover what the sign-off command does not: a scan shift
simulation of the stitched databases, a four-state simulation of the RTL
through reset, flat timing across the hierarchy and the IR drop of each tile
instance. These run outside CI from ``make signoff``, and the checks of the
top's floorplan run in CI. The scan shift and reset
scripts (targets in ``flow/checks.mk``) print one PASS or FAIL line per chain
or output and end with a verdict line, ``SCAN SHIFT PASS`` or ``XCHECK PASS``, and exit
non-zero on anything else. A missing tool or input, a netlist that cannot be
written or compiled, and a simulation that ends without its summary line are
failures.

============== ===================================== ==========================================
Target         Command                               Reads
============== ===================================== ==========================================
scan-sim-tile  ``scripts/scan_shift_sim tile``        tile ``6_final.odb``, tile chain map
scan-sim-top   ``scripts/scan_shift_sim top``         top ``6_final.odb``, top and tile chain
                                                      maps, tile ``6_final.odb``
xcheck-tile    ``scripts/xcheck tile``                RTL files of ``designs/tsu_tile.json``
xcheck-top     ``scripts/xcheck top``                 RTL files of ``design.json``
============== ===================================== ==========================================

Every run writes its netlists, models, logs and simulation under
``build/checks/``. ``--tag NAME`` names that folder, ``--odb FILE`` gives
the scan simulation another database, and ``--patch FILE`` applies a patch to
the copy of the RTL that the reset check elaborates.

Scan shift simulation
---------------------

The netlist is written from the database by OpenROAD and simulated in Icarus
with zero delay. Cell models are made by Yosys from the typical Liberty of the
LVT, RVT and SLVT libraries, read in place from the platform. Yosys cannot read
the statetable of ``ICGx1_ASAP7_75t_R``, so the project's own model
(``tests/cases/icg_model.v``) stands in for it. Tap, filler and decap cells
get empty modules.
At the top the tiles are simulated as the tile's own stitched netlist, so a
tile chain is checked from the top's ``scan_in`` port through the tile and
back to the top's ``scan_out`` port.

The testbench (``tests/cases/scan_shift_tb.v``) holds ``scan_en`` at 1 and
both resets inactive, and runs ``clk`` and ``ring_clk`` together at the shift
period of 10 ns. Other inputs are left undriven. Every chain is shifted at
once with a stream of its own: an 8-bit walking one, an 8-bit walking zero,
and then a per-chain xorshift sequence. The stream runs for twice the longest
chain plus 32 cycles, so the pseudo-random part that leaves every chain is
longer than the chain.

Every flop starts unknown and takes only ``SI`` while ``scan_en`` is 1, so the
first known value at a ``scan_out`` port marks the chain's length. A chain
passes when all of the following hold:

- the port is listed in the chain map;
- its first known value appears after exactly the number of edges that the map
  gives as its length;
- every later value equals the stream delayed by that length, inverted when
  the chain holds an odd number of inversions, and none is unknown.

The tile's map gives the inversions of each chain. The top's map gives only
the flop count, and its chains are expected to invert once per flop, because
every scan flop is an ``SDFHx1`` with only ``QN``. Top port ``21t + c``
takes the length and polarity of tile chain ``c``.

Reset check
-----------

Icarus cannot elaborate every construct of the RTL (a part select of a packed
array element in ``tsu_tile_regs``), so Yosys reads the design with
``read_slang`` and writes it back as behavioural Verilog after ``proc`` alone.
No optimisation runs, so a register without a reset stays unknown and every
multiplexer keeps its four-state behaviour. The script fails if the written
Verilog gives any register an initial value. The clock gate model is the same
as in the scan simulation.

The testbench (``tests/cases/xcheck_tb.v``) starts with every register
unknown, drives every input to a known value (all zero, ``seg_id`` 3 on the
tile, ``scan_en`` 0), runs ``clk`` at 889 ps and ``ring_clk`` at 5 ns, and
holds ``rst_n`` and ``ring_rst_n`` low for 16 ring cycles (80 ns). Both are
released together. Each control output is sampled at every falling edge of
either clock, from 8 ring cycles after the start of reset until 200 clk cycles
after the release, and fails if any bit is unknown in any sample.

===== ==============================================================
Level Control outputs
===== ==============================================================
top   res_valid, upd_ready, mem_rd_en, mem_wr_en, ring_out_valid,
      scan_out
tile  kout_valid, mem_rd_en, mem_wr_en, ring_out_valid, scan_out
===== ==============================================================

Data outputs are not judged, because they may stay unknown until first used.
The testbench prints whether each is known at the end (for example
``kout_key`` and ``mem_wr_data`` stay unknown, ``ring_out_data`` is known).

Results
-------

Both scripts were run on the placed tile database (``3_3_detail_place``), the
placed top database (``3_place``) and the RTL of both levels. Every chain and
every control output passed. Runtimes are for one thread.

============ ======================================================= ========= =======
Run          Chains or outputs                                       Result    Runtime
============ ======================================================= ========= =======
scan, tile   20 clk chains of 231 flops (6, inverting) and 232       21 PASS   28 s
             flops (14, non-inverting), ring_clk chain of 104 flops
             (non-inverting), 496 shift cycles
scan, top    168 tile chains as in the tile, top chains 168 to 171   181 PASS  318 s
             of 243 flops (inverting), 172 to 179 of 242 flops
             (non-inverting), 180 on ring_clk of 153 flops
             (inverting), 518 shift cycles
reset, tile  5 control outputs                                       5 PASS    1 s
reset, top   6 control outputs                                       6 PASS    5 s
============ ======================================================= ========= =======

Failing cases
-------------

Each script is shown to fail on one bad input, which the project keeps under
``tests/cases/``.

================================================ ======================================
Case                                             Expected result
================================================ ======================================
``scan_open_si.tcl`` writes the tile database    ``FAIL scan_out[5]``, no known value
with the ``SI`` of chain 5, flop 100 open        at the port, ``SCAN SHIFT FAIL``
``xcheck_queue_count_no_reset.patch`` removes    ``FAIL upd_ready`` and
the reset of the update queue count              ``FAIL mem_wr_en``, ``XCHECK FAIL``
================================================ ======================================

The commands are::

   openroad -no_init -no_splash -exit tests/cases/scan_open_si.tcl
   scripts/scan_shift_sim tile --odb build/checks/cases/tile_open_si.odb --tag tile_open_si
   scripts/xcheck top --patch tests/cases/xcheck_queue_count_no_reset.patch --tag top_no_reset

Limits
------

The scan simulation has no delays, so it shows connectivity, order and
polarity of the chains, not shift timing, which the shift mode's timing
sign-off covers. It does not capture, so the functional path through each
flop's ``D`` input is not exercised. It runs on the placed databases, before
clock tree synthesis and routing. The top uses the tile's placed netlist, not
the abstract from which the top was built, so a difference between the two
would show only in the top's own flow.

The reset check applies both resets together, once, with all inputs at zero.
A reset of one domain alone, traffic during reset and an access right after
release are tested by the bench. The RTL is checked as Yosys elaborates it,
not as Icarus would read the sources.

IR drop per tile instance
-------------------------

The static drops of the tile and of the top add, and the sign-off command
judges each level alone at the workload power (tile 0.8 %, top 1.6 %). The
requirement of 3 % per rail in every tile instance and the top, at 1.25 times
the power of the bench's workload run (``test=workload``, seed 1), is checked by
``scripts/ir_drop``. It solves the tile's grid and the top's grid with
OpenROAD's PDNSim at 1.25 times, and adds for each tile instance and rail the
top's drop at the instance's supply pins to the tile's own worst drop. A sum,
or the top's own worst drop, above 21 mV (3 % of the nominal 0.7 V) fails. The
script prints one row per instance and rail and ends with ``IR TILES PASS`` or
``IR TILES FAIL``, and exits non-zero on anything but a pass. A missing input,
a power or grid session that stops, an activity that covers less than 95 % of
the pins, a report without its figures, a load that differs by more than 1 %
from the power table, and a tile instance without a voltage are failures.

============== ============================================= =====================
Target         Reads                                         Writes
============== ============================================= =====================
ir-tiles       tile ``6_final.odb`` and ``6_final.spef``,     ``build/ir_tiles/``
               top ``6_final.odb`` and ``6_final.spef``,
               ``bumps.toml``, the activity of both levels
ir-tiles-dev   as above with the placed top ``3_place.odb``,  ``build/ir_tiles_dev/``
               which already holds the grid, and no
               activity of the top
============== ============================================= =====================

Neither target builds a database. ``IR_TILE_ACTIVITY`` and
``IR_TOP_ACTIVITY`` name the activity files, by default those that the
sign-off run of each level wrote (``build/signoff/tsu_tile/activity/activity.tcl``
and ``build/signoff/tsu_top/activity/activity.tcl``). ``--threads N`` sets
the thread count of every OpenROAD session (default 4). Each run writes the
power tables, the pins without workload activity (``LEVEL_unannotated.txt``),
the voltage of every cell pin (``LEVEL_NET.voltage.csv``), the IR maps
(``LEVEL_NET.png``, on M1 for the tile and on M7 for the top) and the table
``ir_tiles.rpt``.

Power and activity
~~~~~~~~~~~~~~~~~~

The power of each cell at 1.0 times is computed by OpenSTA in a session of its
own (``scripts/ir_power.tcl``) with the typical Liberty, the extracted
parasitics and the port loads and drivers of the functional constraints, and
written to a table. The grid session (``scripts/ir_tiles.tcl``) loads no
Liberty and gives every cell 1.25 times its table entry, because PDNSim adds a
power set by the user to the one that it computes itself.

Every pin takes its toggle rate and duty from the workload's simulation of the
final netlist of its level, which the sign-off run writes as its activity
file. No activity is estimated by propagation. OpenSTA applies an annotated
value only to the pins that its activity pass reaches from the ports and
registers, and that pass never starts at a clock source or crosses a
clock-to-output arc. The power session therefore removes the constraints'
clocks after reading them, so the clock trees carry their simulated, gated
rates, and the top reads a copy of the tile's model in which the output arcs
are combinational from ``clk``, so the cells behind the tiles' outputs are
reached. At least 95 % of the input and output pins of the level's own cells
must carry the simulated value, or the power session stops and the run fails.
At the top the tiles' own pins are not counted, because each tile instance
draws the tile's total.

Without ``IR_TOP_ACTIVITY`` (the development target) every net of the top's
own cells toggles 0.2 times per clk cycle, with every clock ungated. On the
routed tile of run 007 this estimate gave 18.8 mW against the 12.14 mW of the
tile's own activity, so such a load errs high.

========== ================================================ =========================================
Level      Load                                             Supply points
========== ================================================ =========================================
tsu_tile   each cell from its parasitics and the activity   the M6 supply pins, held ideal, since the
           of the tile's workload run                       top's M7 straps cross every pin at a
                                                            5.4 um pitch
tsu_top    its own cells from their parasitics and the      the bump feed points of ``bumps.toml``,
           activity of the top's workload run, each tile    each a 4 um square on the M9 strap under
           instance the tile's total                        the pad (the top's M9 pins are not used)
========== ================================================ =========================================

PDNSim hangs a tile instance's load on one node per net, tied to the middle of
each M6 pin, and the voltage of that node is taken as the top's drop at the
instance's pins. The current thus runs along half of each pin on M6, which it
does not do in the layout, so this figure errs high. Taps and edge cells draw
no current, so one that is open on a rail is left out of that rail's solve and
counted in a ``NOTE`` line of the log. An open cell that draws current fails
the run. Layer and via resistances are the technology LEF's, as held in the
database.

Results
~~~~~~~

The figures below come from run 050 (release 1.2's layout, rebuilt from an
empty build by ``make signoff SIGNOFF_FLAGS=--release`` at commit b69410c):
its routed top and tile and the activity files that both levels' sign-off
runs of the same run wrote, in 365 s on 4 threads (``make ir-tiles`` as a
step of ``make signoff``). Every pin of both levels carried the workload's
activity (67,984 of the tile, 74,389 of the top's own cells). The tile drew
12.76 mW at 1.0 times and the top's own cells 11.03 mW. The tile's own
worst drop was 3.77 mV on VDD and 3.84 mV on VSS. Every row passed.

========= ======== ======== ======== ======== ======== ========
Instance  VDD top  VDD sum  VDD sum  VSS top  VSS sum  VSS sum
          (mV)     (mV)     (%)      (mV)     (mV)     (%)
========= ======== ======== ======== ======== ======== ========
u_tile0   5.31     9.08     1.296    11.65    15.49    2.212
u_tile1   5.53     9.30     1.328    7.89     11.73    1.676
u_tile2   6.01     9.78     1.397    10.01    13.85    1.978
u_tile3   5.01     8.78     1.254    8.39     12.23    1.747
u_tile4   7.89     11.66    1.665    9.00     12.84    1.834
u_tile5   6.97     10.74    1.534    8.87     12.71    1.815
u_tile6   8.47     12.24    1.749    6.34     10.18    1.455
u_tile7   9.12     12.89    1.841    8.07     11.91    1.702
tsu_top   n/a      9.12     1.303    n/a      11.60    1.657
========= ======== ======== ======== ======== ======== ========

Run 043 (release 1.0's layout) gave a worst row of 2.212 % (u_tile0, VSS).
Run 041 (the same top with the post-route stage at 34 ps) gave a worst row
of 2.214 % (u_tile0, VSS). Run 040 (the same top with the post-route stage before c3e9606) gave a worst row
of 2.222 % (u_tile0, VSS). Run 035's top with run 036's tile gave a worst row of 2.191 % (u_tile0, VSS).
Run 021 (the routed top of run 017, before the grid of run 022) gave a worst
row of 2.728 % (u_tile0, VSS).

The worst node of the top's grid on each rail is a tile's pin node (u_tile7 on
VDD, u_tile0 on VSS). The tsu_top row gives the worst drop as PDNSim reports
it, rounded to three digits. The maps below were written by
``scripts/ir_drop`` on the routed top of run 050, release 1.2's layout
(PDNSim's IR heat map, saved by ``save_image`` in the grid session, which
``scripts/openroad_gui`` draws offscreen), and are committed as generated.
Each is drawn at 1.25 times the workload power on its own scale.

.. image:: images/ir/top_VDD.png
   :alt: IR drop of the top on VDD, M7

.. image:: images/ir/top_VSS.png
   :alt: IR drop of the top on VSS, M7

.. image:: images/ir/tile_VDD.png
   :alt: IR drop of the tile on VDD, M1

.. image:: images/ir/tile_VSS.png
   :alt: IR drop of the tile on VSS, M1

Failing cases
~~~~~~~~~~~~~

The case ``tests/cases/ir_bumps_west.toml`` keeps only the two west bump
columns of the top, so the east tiles are fed along the whole row. On the
placed top of run 011 every row failed (u_tile0 summed to 26.91 mV on VDD and
28.21 mV on VSS) and the run ended with ``IR TILES FAIL``::

   scripts/ir_drop --top-odb build/flow_top/3_place.odb --bumps tests/cases/ir_bumps_west.toml \
     --out build/ir_tiles_dev/bumps_west --tile-activity build/signoff/tsu_tile_record/activity/activity.tcl

A missing activity file fails before any session starts. An activity file of
the top cut after its first 40,000 entries stops the top's power session with
``gives the activity of 23821 of 67515 pins`` (run 021).

Limits of the method
~~~~~~~~~~~~~~~~~~~~

The sum adds two worst values that need not lie at one place, so it errs high
as well. Every tile instance is taken to draw the power of the one tile that the
workload run records. The drop is static, at the average power of the run, with
no bump or package resistance. The placed top of the development target has no
clock tree, whose power is then missing.

Flat timing
-----------

The sign-off command times each level alone, with the tile as its Liberty
model at the top, so no path inside a tile meets the top's clock tree there.
``scripts/flat_timing.tcl`` times ``tsu_top`` flat in OpenSTA (``sta``). The
top's routed netlist is linked with the tile's routed netlist in place of the
model, the top SPEF is read, and the tile SPEF is read once for each instance
with ``-path u_tileN``. One run covers one corner and one mode. It reads only
that corner's Liberty (LVT, RVT and SLVT), then the mode's top SDC, which sets
the uncertainty and the 5 % derates, and every clock is propagated.

``make flat-timing`` (``flow/flat_timing.mk``) runs ss and ff in func and
shift, four runs that can go in parallel with ``-j4``. Each takes two to six
minutes and 3 GB. The inputs are ``6_final.v`` and ``6_final.spef`` under
``TILE_BUILD`` (``build/flow_tile``) and ``TOP_BUILD`` (``build/flow_top``).
Every run repeats on each call. ``build/flat_timing/`` receives a log and a
report for each run (``ss_func.log``, ``ss_func.rpt`` and so on), the link
messages and the annotation report beside each report (``.rpt.link``,
``.rpt.parasitics``), and ``summary.txt``, which holds one line per run. The target fails unless all four
lines read ``FLAT TIMING PASS``. The script can also be run alone:

============= ================================================================
Variable      Value
============= ================================================================
CORNER        ``ss`` or ``ff``
MODE          ``func`` or ``shift``
TOP_SDC       ``constraints/tsu_top.MODE.sdc``
TOP_NETLIST   the top's netlist, with ``tsu_tile`` instances
TOP_SPEF      the top's parasitics
TILE_NETLIST  the tile's netlist
TILE_SPEF     the tile's parasitics
PLATFORM_DIR  ``$FLOW_HOME/platforms/asap7``
REPORT        the report file
============= ================================================================

::

   CORNER=ss MODE=func TOP_SDC=constraints/tsu_top.func.sdc ... \
     sta -no_init -no_splash -exit scripts/flat_timing.tcl

The report gives setup and hold for the whole design (worst slack, total
negative slack and violating endpoints) and the same figures for four groups
of paths that cross a tile boundary:

============ ======================================= ===========================
Group        Launched at                             Captured at
============ ======================================= ===========================
top_to_tile  top registers and input ports           tile registers
tile_to_top  tile registers                          top registers and output
                                                     ports
key_chain    registers of tile N                     registers of tile N+1
tile_ring    registers of tile N+1                   registers of tile N
============ ======================================= ===========================

The clock table gives the mean ``clk`` arrival, midway between early and late
as the port budgets count it, at three sets of registers: the key-chain
registers of each tile (those reached from ``kin_*`` through buffers alone,
304 per tile), all registers of each tile, and the top's own registers. It
holds the limits of the specification's Clocking section:

===================================================== =========
Limit                                                 Value
===================================================== =========
key-chain mean of a tile against its west neighbour   20 ps
mean of a tile against the mean of the top registers  15 ps
===================================================== =========

A run ends with one line, ``FLAT TIMING PASS``, ``FLAT TIMING FAIL`` or
``FLAT TIMING ERROR``, followed by corner, mode and figures, and exits
non-zero on anything but a pass. A run fails when:

- an input is missing, or the link leaves a black box other than a tap, filler
  or decap cell;
- a net with a load has no parasitics, or only part of them;
- any setup or hold slack is negative, or a boundary group has no path;
- a ``clk`` register has no rising clock edge;
- a clock limit is missed or cannot be measured.

The SDC's port budgets count from the register nearest the mean clock
arrival, which ``at_mean_arrival`` of the sign-off command's SDC helper picks
from every register that it finds. The top's sign-off, with the tiles as
macros, finds only the top's own registers. Flat, the tiles' registers would
outnumber them twelve to one and move the reference: in run 038 the helper
picked ``u_tile6/t3_key[20]`` at SS, whose late arrival stood 31 ps after
that of the top's choice (``u_write_dist/g_stage[3].data_q[81]``), so every
port budget counted 31 ps late. The script therefore limits the helper's
register list to the top's own registers while the SDC is read (an
execution trace on ``source`` replaces the helper's ``latencies`` procedure
each time the SDC sources it), and the run stops with ``FLAT TIMING ERROR``
when no reference was chosen or a chosen reference lies inside a tile. The
log names each reference (``port budgets of clk count from ...``); on run 038
they were, in func mode at SS and at FF, the registers that the top's sign-off
chose for ``clk`` and ``ring_clk``. Run without
the limit, the same run stopped with
``port budgets of clk count from u_tile6/t3_key[20]$_DFF_P_/CLK, inside a
tile``.

In shift mode a constant ``scan_en`` would disable the default ``CLK`` to
``GCLK`` arc of ``ICGx1_ASAP7_75t_R``, and the conditional arc that stays
enabled in the ASAP7 Liberty times only the falling edge, so every register
behind a clock gate would get no rising clock edge (37,452 of the 39,980
``clk`` registers in a development run). The shift runs therefore leave
``scan_en`` free. The 10 ns period then times the functional paths as well,
which adds hold checks and no setup risk.

The script was first run on development inputs under
``build/flat_timing_dev/``: the netlist written from the placed top
(``3_place.odb``), with no clock tree, and the parasitics that
``estimate_parasitics -placement`` writes, or none (``SKIP_TOP_SPEF=1``, which
always fails). Those figures only showed that the script runs; the figures of
routed runs are in ``runs/``.

The tile SPEF with one loaded net removed (``*D_NET *5000``) fails the run on
unannotated nets, and ``make flat-timing`` fails with ``FLAT TIMING ERROR``
lines while ``build/flow_top/6_final.v`` is missing.

Size, Vt share and scan chains
------------------------------

``make size-report`` runs ``scripts/size_report.tcl`` on both synthesized
netlists, both final databases and both chain maps. It prints the instances
of each level and in total (eight tiles and the top, fill cells apart), the
share of each Vt among the logic cells of each level and of the whole design,
the share of the rows that logic cells cover, and the length of every chain
by clock. It fails when an input is missing, when SLVT cells exceed 32 % of
the design's logic cells, or when a clock's chains exceed 250 flops or differ
by more than one flop. A tile chain map with its first chain set to 251 flops
fails it with ``size_report: over the limit: tile clk chains``.

Top floorplan in CI
-------------------

CI builds the top's floorplan on every landing and holds it to the targets
of the specification's Floorplan section and of the top floorplan in
:doc:`floorplan`. The routed tile's views come hours into the tile's flow,
so the top is floorplanned on an abstract of the tile's floorplan database
(``2_1_floorplan.odb``), which the tile's flow in CI builds anyway. No later
stage of the tile moves a pin, changes the outline or touches the M6 supply
straps. An abstract written from the global-routed database
(``5_1_grt.odb``) of the same netlist is the same file to the byte, with
every pin, supply pin, the size and the obstructions.

=================== ================================================== ==============================
Target              Work                                               Writes
=================== ================================================== ==============================
ci-floorplan-top    ``scripts/tile_abstract.tcl`` writes the tile's    ``build/ci/top_floorplan/``:
                    abstract (``write_abstract_lef``) and a Liberty    ``tsu_tile.lef``,
                    model without constraints, which serves only to    ``tsu_tile_ss.lib``,
                    link. The top's floorplan stage                    ``2_1_floorplan.odb``,
                    (``flow/top/floorplan.tcl`` with its power grid    ``reports/floorplan.txt``,
                    and grid check) then runs on them and on the       ``logs/``
                    top's synthesized netlist, as ``top-floorplan``
                    runs it
ci-placed-top       ``scripts/check_placed.tcl``, which also checks    nothing
                    the placed tile in ``ci-placed-tile``
check-floorplan-top ``scripts/check_floorplan.tcl``, which takes the   nothing
                    top's items from the block's name
=================== ================================================== ==============================

Each script prints one PASS or FAIL line per item, ends with ``check_placed:
all items passed`` or ``check_floorplan: all items passed``, and exits
non-zero on any miss. A missing database, limits file or setting stops the
script, which fails the step, and an item that finds nothing to count (no
tile, no port, no channel, no pin at a tile) fails.

============= ============================================================= ===============================
Item          Passes when                                                   Source of the limit
============= ============================================================= ===============================
supplies      every supply pin of every instance is on its net              :doc:`floorplan`, Power grid
                                                                            and bumps
macros        exactly 8 macros, each fixed, R0, at an x on the core's site  specification, Floorplan
              grid, inside the core, over no obstruction or blockage and
              apart from the others (the tile's run expects none)
tiles         8 ``tsu_tile`` instances in one row of the arm, west to       specification, Floorplan;
              east in name order, each origin on a multiple of 8.64 um in   :doc:`floorplan`, Outline
              x and 0.192 um in y
channels      each of the 7 channels is wider than 0 and at most 12 um,     specification, Floorplan and
              and no row lies in a channel or under a tile                  Channels
crook         the die above the arm and west of the leg holds no row, and   specification, Floorplan;
              an obstruction on every routing layer (M1 to M9 and Pad)      :doc:`floorplan`, Top floorplan
              covers it from half a row above the arm
pin_edges     ``mem_*`` south, ``lkup_*`` and the scan ports of tiles 0 to  :doc:`floorplan`, Pins of the
              3 west, ``clk`` north, every other port east                  top
pin_layers    south and north pins on M3 or M5, west and east pins on M4    :doc:`floorplan`, Pins of the
              or M6                                                         top
pin_places    each ``mem_*`` port under its tile pin on the same layer,     :doc:`floorplan`, Pins of the
              each ``lkup_*`` port level with tile 0's ``kin_*`` pin on     top; specification, Floorplan
              the same layer, the west scan ports in the north strip, and
              no port on the west edge above the arm or on the north edge
              west of the leg
routing_layer the flow routes the top to the limits' top layer (M7), and no the limits' routing table
              port lies above it
supply_pins   the supply pins are on the limits' supply layer (M9)          the limits' routing table
tile_chains   pin ``scan_in[c]`` and ``scan_out[c]`` of tile t is alone on  :doc:`floorplan`, Scan chains
              the net of the top's port of index 21t + c                    of the top
taps          every row holds a tap                                         the kit's tap rule
============= ============================================================= ===============================

The arm and the leg are found from the rows. The highest row lies in the leg,
whose west edge it gives, and the arm ends at the top of the highest row that
starts at the core's west edge, so rows over the crook make the crook vanish
and fail the item.

The floorplan leaves some targets unchecked. The top's own scan chains are
stitched at placement, which CI does not run for the top, so their count,
length and balance are not checked there. The tiles stand on the track grid
in y, not on the row grid, by design. The bump list, the placement regions,
the strap widths, the leg's width and the tiles' 0.5 um halo above and below
are not checked, and nothing is timed, because the tile's model in CI holds
no arcs.

The steps follow the top's synthesis in the flow stream of ``make ci``. In a
run of ``.ci/run`` on a copy of the working tree with 4 threads,
``ci-floorplan-top`` took 193 s, most of it the power grid and its check of
each net, ``ci-placed-top`` 10 s and ``check-floorplan-top`` 2 s. The flow
stream then took 653 s against 628 s for the function stream, and the whole
run 654 s.

Failing cases
~~~~~~~~~~~~~

``tests/cases/top_floorplan_fault.tcl`` writes a copy of the CI floorplan
with one fault, named by ``FAULT``. Each copy fails the item below, and
some fail others as well (a moved tile also takes its pins away from the
ports). The lines below came from the floorplan of the CI run above.

============== =================================== ==========================================================
Fault          Change                              Failing line
============== =================================== ==========================================================
rotated        ``u_tile3`` turned MX in place      ``FAIL macros: 8 macros of 8, 1 misplaced {u_tile3 MX}``
off_grid       ``u_tile1`` 0.027 um east           ``FAIL macros: ... {u_tile1 off the site grid}``,
                                                   ``FAIL tiles: ... {u_tile1 off the grid}``
overlap        ``u_tile5`` 8.64 um west            ``FAIL macros: ... {u_tile4 overlaps u_tile5}``,
                                                   ``FAIL channels: ... {u_tile4 to u_tile5 -0.216}``
wide_channel   ``u_tile7`` 8.64 um east            ``FAIL channels: ... {u_tile6 to u_tile7 17.064}``
in_crook       ``u_tile6`` 38.4 um north           ``FAIL macros: ... {u_tile6 over an obstruction}``
missing_tile   ``u_tile7`` removed                 ``FAIL macros: 7 macros of 8``, ``FAIL tiles: 7 tiles of 8``
open_crook     the M4 obstruction removed          ``FAIL crook: ... open on 1 routing layers M4``
row_in_channel a row between ``u_tile2`` and        ``FAIL channels: ... 1 rows in a channel or under a tile``
               ``u_tile3``
wrong_edge     ``upd_valid`` on the west edge      ``FAIL pin_edges: ... {upd_valid (west, not east)}``
wrong_layer    ``lkup_valid`` on M5                ``FAIL pin_layers: ... {lkup_valid (M5)}``
off_tile_pin   ``mem_rd_en[2]`` 2 um west          ``FAIL pin_places: ... {mem_rd_en[2] (off u_tile2/mem_rd_en)}``
facing_crook   ``scan_in[0]`` on the west edge at  ``FAIL pin_places: ... {scan_in[0] (facing the crook)}``
               100 um
open_scan      ``u_tile5/scan_in[3]`` off its net  ``FAIL tile_chains: 335 tile scan pins ... {u_tile5/scan_in[3]}``
supply_m8      a VDD pin on M8                     ``FAIL supply_pins: supply pins on M8 M9, the limits give M9``
no_tap         the taps of the highest row removed ``FAIL taps: 3506 taps, 714 rows, 1 rows without one``
============== =================================== ==========================================================

The commands are::

   for fault in rotated off_grid overlap wide_channel in_crook missing_tile open_crook row_in_channel \
       wrong_edge wrong_layer off_tile_pin facing_crook open_scan supply_m8 no_tap; do
     mkdir -p build/checks/cases
     CHECK_INPUT=build/ci/top_floorplan/2_1_floorplan.odb CHECK_ODB=build/checks/cases/top_$fault.odb \
       FAULT=$fault openroad -no_init -no_splash -exit tests/cases/top_floorplan_fault.tcl
     make -k ci-placed-top check-floorplan-top TOP_CHECK_ODB=build/checks/cases/top_$fault.odb
   done

A routing layer other than the limits' fails ``routing_layer`` (``make
check-floorplan-top TOP_MAX_ROUTING_LAYER=M8`` prints ``FAIL routing_layer:
flow routes to M8, the limits allow M7``), and ``tests/cases/open_supply.tcl``
on the top's floorplan fails ``supplies``.

Layout pictures
---------------

``scripts/layout_image ODB WIDTH PNG`` (``make layout-image``, the routed
top unless ``IMAGE_ODB`` says otherwise) draws a database with
``scripts/layout_image.tcl`` in OpenROAD's GUI and checks that the file it
wrote is a PNG of the asked width. The GUI runs on Qt's offscreen platform
(``scripts/openroad_gui``, which also draws the IR maps of ``scripts/ir_drop``),
so neither needs an X server or a display. In CI, ``make ci-image`` draws the
top's floorplan 1600 pixels wide with ``DISPLAY`` unset and ends with
``LAYOUT IMAGE PASS``.

Failing cases
~~~~~~~~~~~~~

Each case below ran on the CI floorplan of the top
(``build/ci/top_floorplan/2_1_floorplan.odb``, commit b69410c) and ended with
``LAYOUT IMAGE FAIL``. The last two ran a copy of the two scripts, outside
the repository, with the drawing script's ``save_image`` line changed.

=================================== ===================================================
Input                               Line printed
=================================== ===================================================
a database path that does not exist ``FAIL missing /tmp/cases/none.odb``
the database's first 100 bytes      ``FAIL the drawing session failed (see .../b.log)``
                                    (OpenROAD: ``ORD-0054 odb file ... is invalid``)
``save_image -width 800``           ``FAIL /tmp/cases/c.png is 800 pixels wide, not 1600``
a JPEG written under the PNG's name ``FAIL /tmp/cases/d.png is not a PNG``
=================================== ===================================================
