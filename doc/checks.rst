Scan shift and reset checks
===========================

Two scripts of the project cover what the sign-off command does not: a scan
shift simulation of the stitched databases and a four-state simulation of the
RTL through reset. Both run outside CI from ``make signoff`` (targets in
``flow/checks.mk``). Each prints one PASS or FAIL line per chain or output and
ends with a verdict line, ``SCAN SHIFT PASS`` or ``XCHECK PASS``, and exits
non-zero on anything else. A missing tool or input, a netlist that cannot be
written or compiled, and a simulation that ends without its summary line are
failures.

============== ===================================== ==========================================
Target         Command                               Reads
============== ===================================== ==========================================
scan-sim-tile  ``scripts/scan_shift_sim tile``        tile ``3_3_detail_place.odb``, tile chain
                                                      map
scan-sim-top   ``scripts/scan_shift_sim top``         top ``3_place.odb``, top and tile chain
                                                      maps, tile ``3_3_detail_place.odb``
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
(``tests/cases/icg_model.v``) stands in for it. Tap cells get empty modules.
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
