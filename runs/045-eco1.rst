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

Three forms of the stage were routed before the one signed off:

RESULTS_TABLE

Cells and nets
--------------

CELLS_TABLE

What failed or went unchecked
-----------------------------

UNCHECKED
