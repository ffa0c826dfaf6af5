ECO 1 on release 1.0: error bit 4 counted, lookup count gated by the enable
=========================================================================

What was run
------------

The change of two rules of ``tsu_top_regs`` (the update error count takes in
error bit 4, by two when a message's error meets it at one edge; the lookup
count takes a lookup only while the lookup enable reads 1 at the count's
edge) was made as an ECO on the routed top of release 1.0. ``rtl/``, ``tb/``,
``model/``, the constraints, the flow's scripts and ``signoff/tsu_top.toml``
are unchanged from bb4ff01 (``git diff bb4ff01`` over them is empty). The
patches are ``eco/eco1/rtl.patch`` (16 lines of ``tsu_top_regs.sv``) and
``eco/eco1/bench.patch`` (reference model, bench and a new run
``test=count_rules``).

On a newly installed machine (15 cores, 47 GB) with an empty ``build/``,
the release databases were built first by the release's own rules
(``make tile``, then ``make top`` beside ``make signoff-tile
SIGNOFF_FLAGS=--release``), and the ECO's targets then ran on them:
``eco1-synth``, ``eco1-route`` (``flow/eco1/apply.tcl``), ``eco1-final``,
the sign-off runs of ``signoff/tsu_top_eco1.toml`` and the own checks.

Release 1.0 rebuilt
-------------------

The rebuilt release gives run 043's figures. The tile's sign-off run with
the release bars: SIGNOFF PASS, 28 passed (the lock check included), setup
9.817 ps and hold 0.871 ps, record 21 of 21. The top's post-route stage
gave run 043's lines exactly::

  6_3_eco_after: slow setup wns 8.3 ps, tns 0.0 ps, hold wns 24.3 ps, tns 0.0 ps
  6_3_eco_after: fast setup wns 185.6 ps, tns 0.0 ps, hold wns 9.3 ps, tns 0.0 ps
  6_3_eco_after: u_tile0/clk registers +5.7 ps ... u_tile2/clk +13.2 ps ... u_tile3/clk +0.0 ps

Run 043's build is gone with its machine, so the DEFs could not be compared
byte for byte. Their digests without date lines are recorded here for the
next comparison (``grep -v '^#' FILE | sha256sum``, first 16 digits): tile
``5_2_route.def`` 4157ee261c935354, tile ``6_final.def`` a2d8d9fa5bae766e,
top ``6_final.def`` dd05c5e5f9e578d4.

The change
----------

Synthesis of the patched RTL with release 1.0's settings changed only the
module ``tsu_top_regs`` of the hierarchical netlist; the other 17 modules are
identical. ``flow/eco1/cones.tcl`` takes the fan-in of the D pins of the 48
changed registers (``u_top_regs/error_count*``, ``u_top_regs/lookup_count*``)
back to registers, tile pins and ports: 179 gates in the new netlist, 181 in
release 1.0's.

The stage (``flow/eco1/apply.tcl``) reads the released routed top, opens the
48 D pins, puts the new cones in, removes the old cones' gates that then
drive nothing, places the new gates at the mean of their pins, repairs only
the new cones (every other cell and net is held), legalizes with every
unchanged cell locked, puts back the fill and decap that no new gate
overlaps, routes incrementally and fills the freed sites again.

Four forms of the stage were routed; the last is the one signed off. The
figures are the stage's own timing on its extraction (SS setup, SS and FF
hold, ps).

===== ========================================= ============= ==========================
Form  Change                                    Timing        Result
===== ========================================= ============= ==========================
1     new cones wired to the registers' outputs -4.0 / -7.2 / setup missed on the reset
      as cut; nets over new gates rerouted,     -7.6          path to lookup_west (the
      clock nets too                                          reset synchronizer's output
                                                              took the new cones' wire);
                                                              hold missed on paths whose
                                                              clock leaf was rerouted
2     shared signals (reset, enables, register  +8.8 / +3.4 / 98 nets left without wires,
      outputs through buffers and inverters)    +5.1          found by the sign-off's
      taken from the old cones' nets; clock                   routing check (opens)
      nets keep their wires
3     the release's dont-touch marks back       not reached   the stage's new check
      before the route                                        stopped on the same 98
                                                              nets
4     nets without guides get guides over       +8.4 / +24.3  0 violations, no net
      their pins' box on M1 to M4               / +9.1        without wires; signed off
===== ========================================= ============= ==========================

The 98 nets were nets taken for their metal over a new gate. The release's
post-route stage had cleared their guides, and the incremental global router
routes only nets whose pins changed, so the detailed router had nothing to
route them from. Forms 1 and 2 reported no routing violation, since an
unrouted net is an open, not a spacing error; the stage now fails on any net
left without wires. Form 2's hold figures were read with those nets open.
The stage's timing before and after (form 4)::

  eco1_before: slow setup wns 8.3 ps, tns 0.0 ps, hold wns 24.3 ps, tns 0.0 ps
  eco1_before: fast setup wns 185.6 ps, tns 0.0 ps, hold wns 9.3 ps, tns 0.0 ps
  eco1: 199 gate inputs take a shared signal from the old cones' nets, 12 buffers and inverters of the new cones left out
  eco1: 9 gates of the old cones stay, since they drive other logic or the new cones
  eco1: 152 gates removed, 167 added
  eco1: 167 cells changed, 356 nets rerouted, 130 of them for the metal over changed cells
  [INFO DRT-0199]   Number of violations = 0.
  eco1_after: slow setup wns 8.4 ps, tns 0.0 ps, hold wns 24.3 ps, tns 0.0 ps
  eco1_after: fast setup wns 185.5 ps, tns 0.0 ps, hold wns 9.1 ps, tns 0.0 ps

Bench
-----

The patched bench (``eco/eco1/bench.patch``) adds the run
``test=count_rules`` (seed 12). It checks error bit 4 alone (one), bit 4 and
an own-location insert's error at one edge (two; write of C at edge 14459,
insert taken at 14457, both set at 14460), saturation from 0xFFFE by two
errors at one edge and holding at 0xFFFF (65,524 own-location inserts at one
a cycle reach 0xFFFE), the lookup count holding with the enable at 0, and
lookups at w - 3 and w - 2 for an enable write 1 to 0 (w = 7959) and 0 to 1
(w = 8959). ``make eco1-bench-release`` runs the patched bench on release
1.0's RTL::

  fail run/test=ring,seed=7
  fail run/test=count_rules,seed=12
  ECO1 BENCH ON RELEASE 1.0 PASS: count_rules ring fail there, every other run passes

``count_rules`` fails there first with ``enable 0 written at edge 7959:
lookup count went from 556 to 923, expected 283 more``, and ``ring`` with
``node 8 address 04 reads 00000000, expected 00000001 after a write of C
while busy`` (its model now counts bit 4). On the patched RTL all 12 runs
pass (bench 16 of 16 items), and the same target run on the patched copy
fails, as a check must on a bad input. Mutants and coverage on the patched
RTL, in a scratch copy: 30 of 30 mutants and 19 of 20 control mutants
caught (the survivor is run 019's, in ``tsu_ring_node``), coverage 99.5 % of
lines and 99.3 % of branches; five hand-written wrong forms of the new rules
each fail ``count_rules``.

Cells and nets
--------------

=================================== ======= ==============================================
Figure                              Count   Note
=================================== ======= ==============================================
gates added                         167     the new cones (179 gates less 12 buffers and
                                            inverters whose signal the old cones' nets
                                            carry); the repairs added none
gates removed                       152     listed under [frozen] except
gates of the old cones kept         9       drive other logic or now the new cones
cells resized or moved              0       every unchanged cell was locked
fill and decap removed / added      157 /   under the new gates / in the freed sites,
                                    360     widest cell first
nets rerouted (stage)               356     226 with changed pins, 130 for their first
                                            metal over a new gate
=================================== ======= ==============================================

The stage's change list is ``build/eco1/reports/eco1_changes.txt``. The nets
that are routed again for their metal over a new gate have no changed pin;
the requirement that only nets with changed pins be rerouted is therefore
met for 226 of the 356. Without them the router finds no access to the new
gates' pins under those wires (the post-route stage of release 1.0 met the
same, DRT-1231). Clock nets are never among them.


Results
-------

========================== ==================== ==================================
Figure                     Release 1.0          ECO 1 (this run)
                           (run 043)
========================== ==================== ==================================
top setup, SS (sign-off)   +8.3 ps              +8.4 ps
top hold, FF (sign-off)    +9.3 ps              +9.1 ps
top power, workload        113.6 mW (record)    113.2 mW
flat SS func setup         +0.6 ps              +0.5 ps
flat SS shift setup        +91.0 ps             +92.3 ps
flat FF func hold          +0.9 ps              +1.0 ps
flat FF shift hold         +2.1 ps              +2.1 ps
tiles from the top's mean  +0.0 to +13.2 ps     -0.1 to +13.1 ps (SS), 0 limits
                           (SS)                 missed at SS, TT and FF
IR per tile instance,      2.212 % (u_tile0     2.212 % (u_tile0 VSS), top's own
1.25 times                 VSS)                 rails 1.301 % / 1.657 %
scan shift, four-state     pass                 pass (scan: every chain, 183 s)
top cells                  30,327               30,342 (167 in, 152 out)
========================== ==================== ==================================

Sign-off of ``signoff/tsu_top_eco1.toml``. A run of the figure checks with
``--record`` (bench, size, placement, routing, power, slack, constrained,
exceptions, SDC audit) passed all nine and wrote the ECO's 19 rows of
``runs/signoff.csv`` (its SDC audits took 87 minutes). The whole run with
the release bars, started beside it (``--out
build/signoff/tsu_top_eco1_release``, 86 minutes, most of it the SDC
audits), gave::

  PASS  frozen       7 of 7 items passed, 84 s
  PASS  equiv        6 of 6 items passed, 168 s
  PASS  drc          3 of 3 items passed, 1030 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS tsu_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

with setup 8.409 ps (SS func), 234.3 ps (SS shift), hold 9.080 ps (FF), IR
1.44 %, mutants 30 of 30 and 19 of 20 control, and the [frozen] figures
cells_added 167, cells_removed 152, cells_resized 0, cells_moved 0,
nets_rerouted 506 (the command counts every net whose wires differ from the
start's, the stage 356 that it took out).

What failed or went unchecked
-----------------------------

- ``make eco1`` was not run as one invocation from an empty build: its
  steps ran as their own make targets on the release databases built just
  before, the stage four times, and the whole sign-off run with ``--out``
  in a folder of its own beside the ``--record`` run of the figure checks
  (the command takes ``--release`` and ``--record`` only in runs of their
  own).
- The DEFs of the rebuilt release could not be compared with run 043's
  byte for byte (that machine's build is gone); the post-route stage's
  lines and the tile's sign-off figures are equal to run 043's, and the
  digests above are for the next comparison.
- 130 rerouted nets have no changed pin (above).
- Bits 0, 1 and 3 meeting bit 4 at one edge are not tested; only bit 2
  (an own-location insert) is made to meet it. The access edges in the
  meeting cases are inferred from measurements at the same ring phase.
- The ECO stage reads a cone's shared signal from the first register's old
  cone, by name, that the new gate feeds; a gate feeding several counters
  takes that one register's net.
- ``flow/eco1/fill.tcl`` repeats ten lines of the post-route stage's fill
  restore (``flow/top/eco.tcl``), and the ECO's GDS rule repeats the top's,
  since release 1.0's scripts stay as they are.
- The ECO's make rules follow file dates, not the content stamps of the
  release's stages, so a fresh checkout beside an old ``build/eco1`` reruns
  the ECO stage.

