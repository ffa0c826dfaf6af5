Timing constraints
==================

Each level is constrained in two modes, func and shift, by one SDC per mode in
``constraints/``. Both modes of a level source a common file that holds the
uncertainty, derates, drivers, loads, port budgets and exceptions. Times are in
ps and capacitances in fF, the units of the ASAP7 Liberty files.

Clocks and modes
----------------

======== ========== ============ ============= ================================
Clock    Port       func (ps)    shift (ps)    Relation
======== ========== ============ ============= ================================
clk      clk        889          10000         asynchronous to ring_clk
ring_clk ring_clk   5000         10000         asynchronous to clk
======== ========== ============ ============= ================================

``scan_en`` is held at 0 by case analysis in func and at 1 in shift. Every
clock has 27 ps of setup and 8 ps of hold uncertainty in both modes. Cell and
net delays are derated by 0.95 early and 1.05 late. Every input is driven by
BUFx2_ASAP7_75t_R and every output carries 4 fF.

Port delays count from the mean clock arrival at the level's own registers
(``at_mean_arrival`` of the sign-off tool's SDC helper). Before the clock tree
is built this is the ideal clock edge. A negative minimum input delay means
that data may arrive that long before the mean edge, and a negative minimum
output delay of ``-d`` requires the data to leave at least ``d`` after it.

Exceptions
----------

Both resets are asynchronous at the pin and enter two-flop synchronizers
(``rst_n`` in both domains). Each reset port has an input delay of 0, a
``set_max_delay`` of 889 ps with ``-ignore_clock_latency`` and no hold check.
At the top the input delay counts from the ideal clock edge, not from the mean
register arrival, because no register launches a reset and the top's tree
(about 860 ps at SS) would otherwise eat the whole bound.

At the top the bound runs from the port through the top's reset buffers into
the tiles' first reset stages. The top's timer sees the tile's part through
the view's setup arc on the reset pin, which carries the tile's clock latency
(-303 ps at SS), so it reads the top's part with about 300 ps to spare where
flat timing, which ignores that latency as the bound says, missed it by
193.8 ps through a chain of eight repair buffers sized down to BUFx2 (run
037). The top's trim stage therefore gives every buffer in the fan-out of
``rst_n`` and ``ring_rst_n`` the strong size (BUFx12), and flat timing checks
the whole bound.

Register accesses cross between clk and ring_clk by a request and acknowledge
handshake through two-flop synchronizers, with the data held stable in the
sending domain. Every path between the two clocks is bounded by a
``set_max_delay`` of one core cycle (889 ps) with ``-ignore_clock_latency``,
and its hold check is removed. The bound applies in shift mode as well.

There is no multicycle path and no false path inside one clock.

Top budgets
-----------

The top budgets are the specification's and are locked in the sign-off
limits. The minimum delays are 0, so hold is counted against the mean arrival.

======================================== ====== ======== ========
Ports                                    Dir    Clock    Max (ps)
======================================== ====== ======== ========
lkup_*                                   in     clk      400
mem_rd_data                              in     clk      485
mem_rd_en, mem_rd_addr, mem_wr_*         out    clk      355
res_*                                    out    clk      445
upd_valid, upd_data                      in     clk      320
upd_ready                                out    clk      320
ring_in_*                                in     ring_clk 2500
ring_out_*                               out    ring_clk 2500
scan_in, scan_out, clk chains, func      in/out clk      20
scan_in, scan_out, ring_clk chains, func in/out ring_clk 1250
scan_in, scan_out, shift                 in/out both     2500
======================================== ====== ======== ========

Top chains ``21t + 20`` and 180 shift on ring_clk and the rest on clk. The scan
budgets are the project's. In shift a quarter of the 10 ns period is left to the
tester on each side, and half of the period remains for the route between the
top port and the tile pin. In func the scan ports are timed as well, because the
timer does not apply the Liberty conditions that disable the SI checks while
SE is low. The scan ports hold still in func and carry no data, so their
budget there is 20 ps, the least above zero that sign-off accepts, since the
top's clk chains run up to 650 um between port and flop. The tile budgets
below were derived from the earlier 200 ps, which left 385 ps for the route
into a tile and 385 ps for the route out.

Tile budgets
------------

The tile budgets are the project's own. They are derived from the top budgets
with the allowances below, which come from the floorplan and the clock plan.

========= ===== ==========================================================================
Allowance Value Basis
========= ===== ==========================================================================
A         30 ps Top port buffer in the 4 um port strip and the wire to the tile pin, at SS
S         15 ps Tile registers against the mean of the top registers, at every corner
K         20 ps Key-chain registers of adjacent tiles, at every corner
C         10 ps Wire across a channel of at most 12 um between tiles
========= ===== ==========================================================================

================================ ====== ======== ======== ======== ===============================
Ports                            Dir    Clock    Max (ps) Min (ps) Derivation
================================ ====== ======== ======== ======== ===============================
mem_rd_data                      in     clk      560      -22      measured at the top, see below
mem_rd_en, mem_rd_addr, mem_wr_* out    clk      400      -15      355 + A + S, and 0 - S
kin_*                            in     clk      445      -40      tile 0: 400 + A + S; hold below
kout_*                           out    clk      474      -30      889 - (445 - K - C); hold below
wr_*                             in     clk      445      -15      half a cycle, and 0 - S
seg_id                           in     clk      222      0        a quarter cycle
ring_in_*                        in     ring_clk 2500     -15      half the ring period
ring_out_*                       out    ring_clk 2500     -5       half the ring period
scan_in, scan_out [19:0], func   in/out clk      600      -15 / -5 see Scan below
scan_in, scan_out [20], func     in/out ring_clk 2500     -15 / -5 half the ring period
scan_in, scan_out, shift         in/out both     5000     -15 / -5 half the shift period
rst_n, ring_rst_n                in     own      0                 asynchronous, bounded to 889
================================ ====== ======== ======== ======== ===============================

Stage memory. Read data reaches the top port 485 ps after the top mean edge,
passes the top input buffer (A) and is captured by tile registers whose clock
may arrive up to S before that mean. This gives 530 ps and -15 ps, which the
tile used up to run 017. The input delay counts from a reference register
near the mean, and the timer credits no clock path that the reference shares
with the tile register that captures the data (clock reconvergence
pessimism 0.0 on these paths). The late arrival at the reference and the
early arrival at the tile register therefore differ by the 5 % derates on the
whole tree of the top, about 620 ps at SS, and not only on the tile's own
240 ps. Flat timing of the routed run 017 measured the cost at the tile pins:
with 530 ps, the read data missed setup at SS by 35.6 to 50.9 ps in tiles 0
to 6, and with -15 ps it held at FF by -4.3 to 19.2 ps (tile 7, whose clock
was 56 ps late, is left out). Flat timing then counted these ports from a
register near the mean of all registers, which the tiles' registers dominate,
while the top's sign-off counts them from the top's own registers, about 10
to 25 ps earlier in that run; since run 038 it counts them from the top's own
registers as well (checks document, Flat timing). A budget of 595 ps and -30 ps, the whole flat miss
with margin, left the tile 79 ps short of setup after its clock tree (run
024), since hold repair against -30 ps filled the window. The tile takes
560 ps and -22 ps (run 026), and the rest stays with the top's clock balance
and the flat check. The flat timing report lists the worst slack through
every port group of every tile (``tile pins``), from which the budgets are
checked after each routed run.

The outputs are derived as the inputs were before. Flat timing of run 017
gave them at least 134 ps of setup and 32 ps of hold slack.

Hold budgets from flat timing (run 039). With the port budgets counted from
the top's own registers, flat timing of the routed top of run 038 with the
tile of run 036 read three hold paths short of what the tile alone had read
against its budgets, at FF:

=========================== ================= ============ ============ ======
Paths                       Tile alone, worst Flat, worst  Difference   Budget
=========================== ================= ============ ============ ======
lkup_* into u_tile0's kin_* +15.1 ps at -15   -6.3 ps      21.4 ps      -40
mem_rd_data into the tiles  +9.6 ps at -22    -12.4 ps     22.0 ps      -22
u_tile7's kout_* into the   +10.8 ps at -5    -11.5 ps     22.3 ps      -30
resolver
=========================== ================= ============ ============ ======

The difference is the variation of the top's tree on the far side of each
path (the reference register or the resolver's registers), which the tile
alone does not see. Each ps of hold delay costs about three of setup at SS
in the kit's delay cells, so a bit's window is its setup slack at SS plus
three times its hold slack above the 10 ps margin at FF (tile of run 036,
sign-off's timing). ``kin_*`` and ``kout_*`` take the difference whole, with
a few ps to spare: every ``kin_*`` bit's window was at least 171 ps, and
``kout_*`` had at least 222 ps of setup. ``mem_rd_data`` keeps -22 ps: its narrowest bit (``mem_rd_data[283]``, 51 ps
of setup and 13 ps of hold) had about 60 ps of window, and at -35 ps the route
stage's setup and hold repairs undid each other's cells on the read-data inputs
and had not ended after 40 to 50 minutes in two attempts (run 039). The read
data's 22 ps are the top's to close: its tiles stood 16 to 21 ps after the top
registers' mean at FF in run 038, and a tile clocked earlier against the mean
gives its read-data inputs that much more hold. The tile's flow steps its hold
cells down to what each path needs (``flow/scripts/hold_trim.tcl``), since its
hold repair had given ``kin_key[35]`` 70 ps of hold at FF against a 10 ps
margin, at the cost of about 200 ps of setup at SS; a wider budget without
that step filled the read-data window in run 024.

Key chain. Tile 0 takes ``lkup_*`` at 400 ps through the top input buffers,
which gives 445 ps. Every other tile takes the previous tile's ``kout_*``
across a channel. For that hop to fit the same 445 ps, with the launching tile
up to K late and the channel wire C, ``kout_*`` must be valid 415 ps after its
own edge, so its output delay is 474 ps. For hold, ``kout_*`` must change no
earlier than 30 ps after its edge (see the hold budgets above), so the next
tile's ``kin_*`` sees it change no earlier than 10 ps after its own edge with
K, inside the -40 ps that ``kin_*`` carries for tile 0.

Write distribution. The top's write-distribution stage registers drive ``wr_*``
along the north strip into the tile's north-edge input registers. The cycle is
shared equally, so the tile takes half and the top's register-to-pin path the
other half.

Segment number. ``seg_id`` is tied at the top, so any budget holds there. It
also reaches the ring node, where its budget counts against the 889 ps crossing
bound, so it gets a quarter cycle.

Register ring. Each ring hop is a node-to-node register path on ring_clk, and
the ring period is shared equally between the two ends of a hop.

Scan. In func the tile keeps 262 ps for the path from ``scan_in`` to the first
flop and from the last flop to ``scan_out``, which leaves most of the cycle to
the top route (see Top budgets). In shift both sides get half of the period.

Use in the flow
---------------

The placement stages read the func SDC and then free ``scan_en`` of its case
analysis. Held at a constant, the net of about 4,400 scan-enable loads is left
alone by ``repair_design``. Freed, it is buffered like any other net, while its
paths stay unconstrained because the port has no input delay. The SI paths are
timed in either case, because the timer ignores the Liberty conditions on them.
