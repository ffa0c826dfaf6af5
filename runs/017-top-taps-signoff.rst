Top clock taps at the pair nodes and make signoff
=================================================

Run 016 left the top 109.5 ps short of setup and 73.7 ps short of hold. Its
worst paths began in the write stages, whose clock gates the tree builder had
hung at the far ends of one tree over the whole row, so the top's own
registers spread over 300 ps. In this run every register of the top and
every clock gate takes its clock from the designed tree's node of the nearest
pair of tiles, through a BUFx12 tap of its own, and each tap is balanced to
the tiles' insertion delay on its own (``flow/top/cts.tcl``,
``flow/top/cts_repair.tcl``). repair_design after global routing keeps a
20 % slew margin, and the top's detailed route runs on 12 threads.

The top was rebuilt from global placement (the func-mode scan budgets had
changed since run 015) by ``make signoff`` at ff15dfc.

Taps and balance
----------------

========= ===================================== ======== ================
Clock     Tap                                   Sinks    After balance
========= ===================================== ======== ================
clk       pairs 0-1, 2-3, 4-5 (ungated)         3 to 8   -3.4 to +4.0 ps
clk       one clock gate per write stage        161 each -8.9 to +5.7 ps
clk       pair 6-7, leg (ungated)               2,024    -11.2 ps
clk       pair 6-7, resolver gates              176, 48  -1.5 and +5.5 ps
ring_clk  pairs 2-3, 4-5, 6-7                   22 to 105 -6.6 to +2.6 ps
========= ===================================== ======== ================

The figure is the tile registers' mean arrival less the tap's registers'
mean, less the 12 ps lead, at SS on placement parasitics (``top cts:`` lines
of the stage's log). The ring_clk taps came out up to 103 ps later than the
tiles, so every pair of tiles first got BUFx12 delay on ring_clk. The first
BUFx2 on a tap reads 14 to 19 ps against 18.6 ps for the rest, and the stage
takes four fifths of the count on a far tap before a second round; in a trial
on the placed top of run 015 the full count had overshot by up to 132 ps.

Flow timing
-----------

========================== ======================== ==================
Stage                      Setup WNS / TNS (ps)     Hold WNS (ps)
========================== ======================== ==================
clock trees and repair     +14.5 / 0                +8.3
global route               -116.4 / -15,392         -13.6 (FF)
repair after global route  -106.2 / -14,894         +7.5 (FF)
extracted (6_final)        -19.6 / -868             -56.1 (SS)
========================== ======================== ==================

Against run 015 the TNS after global routing fell from -180,451 ps to
-14,894 ps and the FF hold from -44.8 ps to +7.5 ps. The worst path after
global routing is a scan path from the resolver to the lkup_valid register
over tile 0 (``u_top_regs/lookup_west`` SI, 800 um of wire buffers), which
the flow times at the func clock with scan_en free; shift runs at 100 MHz.
Detailed routing ended with no violation after 26 passes in 66 minutes on
12 threads (run 015: 46 passes, about two hours on 8).

Names
-----

The first sign-off run of ``make signoff`` (at ff15dfc) stopped in rtl,
equiv, structure, crossings, power, ir and gatesim: Yosys refused the
netlist, because each clock balance buffer's output net had the buffer's own
name (``clk_balance_1``). Its parasitics check lost 79 nets around the scan
port buffers, whose names hold unescaped brackets (``scan_in[174]_buffer``),
which the SPEF reader takes for a bus. The same names, not the DEF round
trip, had stopped parasitics, power and IR in run 016. A stage after
detailed routing (``flow/top/names.tcl``) now renames such cells and nets
(80 in this run) and writes ``6_final.odb``; ``make signoff`` was started
again at fa99a92 from the routed database.

The partial sign-off run at ff15dfc read, before it was stopped::

  OPEN  slack  setup/func/SS: -0.015559 ns, mem_rd_data[1519] to u_tile2/mem_rd_data[367];
               75 of 14914 endpoints miss
               hold/func/SS: -0.065251 ns, scan_in[176] to u_write_dist/g_stage[0].data_q[12]/SI;
               3 of 14892 endpoints miss
               hold/func/FF: -0.035164 ns, scan_in[170] to u_resolver/hop_phv[1]/SI;
               884 of 14892 endpoints miss
  OPEN  electrical  slew/func/SS: 8 pins over; worst place12591/A 0.3646 ns

Clock report
------------

``make top-clocks`` on the routed top (tile registers against the top
registers' mean, clk):

====== ======================= ==========================
Corner Tile 0 to tile 7        Worst between neighbours
====== ======================= ==========================
SS     -25.2 to -7.2 ps        9.2 ps
TT     -33.6 to -17.5 ps       7.6 ps
FF     -37.0 to -22.5 ps       6.5 ps
====== ======================= ==========================

The top's registers now arrive after the tiles', and tiles 6 and 7 after
tiles 0 and 1 by 18 ps at SS. The balance is read on placement parasitics
before repair, and the taps load the pair nodes unequally (pair 6-7 carries
the leg's tap and three clock gates, pair 0-1 one gate and two taps), so the
H-tree's branches are no longer equal. A single buffer on each pair node for
all of its taps would keep the node loads equal.

Sign-off
--------

``make signoff`` at fa99a92 (``scripts/signoff_all.sh``, log lines)::

  PASS tile (1 s)
  PASS top (289 s)
  PASS signoff-tile (930 s), SIGNOFF OPEN
  PASS scan-sim-tile (25 s)
  PASS xcheck-tile (1 s)
  PASS xcheck-top (6 s)
  FAIL signoff-top (4188 s)
  PASS scan-sim-top (294 s)
  FAIL top-clocks (139 s)
  FAIL flat-timing (1078 s)
  FAIL ir-tiles (94 s)
  PASS size-report (6 s)

The top's run ended ``SIGNOFF FAIL tsu_top (not signed off): 24 passed;
failed: ir, clocks, record; open: slack, electrical, levels``. DRC passed in
35 minutes on 14 cores; the SDC audit took 69 minutes.

- slack (open): setup -16.0 ps at SS, mem_rd_data[1519] into u_tile2's
  write port, 83 of 14,914 endpoints; hold -20.7 ps (SS), -22.4 ps (TT) and
  -24.9 ps (FF), scan_in[170] into u_resolver/hop_phv[1] SI, 827 endpoints
  at FF.
- electrical (open): 8 slews over 0.32 ns at SS, worst 0.365 ns at
  place12591/A.
- ir (failed, now a pending row): VSS 1.85 % at u_tile0 against 1.6 %; VDD
  passes.
- clocks (failed, now pending rows): u_top_regs/lookup_west is clocked
  57.0 ps before the port registers' mean at SS (limit 44.45 ps), and
  u_top_regs/lookup_middle's clock pin has a 104.2 ps slew at TT (limit
  60 ps).
- record (failed, now a pending row): runs/signoff.csv has no row of the
  top; the targets do not pass ``--record``.
- levels (open): the tile's run is OPEN.

The ir-tiles step stopped on its own rule: it counted the tiles' pins,
which take their activity from the tile's file, among the top's pins
(66,852 of 80,859 annotated). With the tiles' pins left out
(``scripts/ir_power.tcl`` after fa99a92), 60,370 of the top cells' 67,515
pins carry the sign-off activity, 89 % against the script's 95 %, so no drop
figure came out of this run.
