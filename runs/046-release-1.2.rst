Release 1.2 layout: both levels from an empty build with the update port closed by the core reset
================================================================================================

What changed
------------

Two changes to the top's RTL (commit 0ea59ea):

- ECO 1's rules (release 1.1) are in the RTL, the bench and the model:
  ``eco/eco1/rtl.patch`` and ``eco/eco1/bench.patch`` applied to ``rtl/``,
  ``tb/``, ``model/`` and ``design.json``.
- ``upd_ready`` was a plain register that only the synchronous reset cleared,
  at edge 3 of a core reset's assertion, and ``push`` was
  ``upd_valid && upd_ready``. A message offered at edge 3 completed its
  handshake at the edge at which the queue's pointers and count took the
  reset, and was lost. ``upd_ready`` is now the queue's room register ANDed
  with ``port_rst_n``, a copy of the synchronized reset's second stage in
  ``u_update_seq``, loaded from the first stage of ``u_rst_sync``
  (``tsu_reset_sync`` has that stage as an output, which the tiles leave
  open). The port closes at edge 2 with the synchronized reset, and the
  release edges stay. A copy beside the second stage in the same module is
  merged with it by Yosys (``opt_merge``, also with ``keep`` on the wire,
  tried on a small case), so it sits in the sequencer, whose hierarchy the
  top's synthesis keeps.

The block's other ports with a transfer (lookups, results, memory, the tiles'
write and key-chain ports, the register ring) have no ready signal, and the
ring's ``clk``-side toggle handshake refuses a request whose toggle reaches it
in reset (interface, Requests that meet; the reset probe's ring results), so
the update port was the only handshake that could complete at the edge of a
reset.

The tile's synthesized netlist is byte-identical with the new
``tsu_reset_sync`` (a separate synthesis compared with ``cmp``), so the tile's
later stages are those of release 1.0.

Tests
-----

New bench run ``reset_handshake`` (seed 13): a fresh single insert offered at
every edge around a core reset's assertion and release, for ``rst_n`` low 6, 3
and 10 cycles. On a copy of the sources with the four files of the reset path
as before the change::

  BENCH FAIL [202.1 ns, edge 227] rst_n low for 6 cycles: upd_ready before
  edges 1 to 12 was 111000000111, expected 110000000111

and on the changed RTL ``BENCH PASS`` with messages ``taken at assertion edges
1 2 and release edges 4 5 6`` in all three trials. The sign-off holds the bench
to 12 runs, so ``+test=updates +seed=9`` left the list (``+seed=8`` stays).
Bench 16 of 16, mutants 30 of 30 and 19 of 20 control (the survivor is the
ring node's acknowledged flag, as before).

The reset probe expects the new edges: ``RESET PROBE MATCH, 0 mismatches`` at
all four ring phases on the changed RTL, and 16 mismatches at each phase on
the copy before the change. Its shift with both resets low on the final tile
netlist passed (21 chains, 496 shift cycles).

The scan shift simulation now reads the final routed databases
(``6_final.odb``) of the tile and of the top with the final tile.

CI adds the top's floorplan on an abstract of the tile's floorplan
(``make ci-floorplan-top``, ``ci-placed-top``, ``check-floorplan-top``).
Each item failed once on a fault of ``tests/cases/top_floorplan_fault.tcl``.
``.ci/run`` on a clean clone of d4ed446 passed 10 of 10 (four threads a step).

Run
---

``make tile-handoff`` ran first (18:51 to 20:42, beside the checks above),
then ``make signoff SIGNOFF_FLAGS=--release`` from 20:43 in the same tree,
with the files of commit 7faae62 (later commits change documents only).

Tile. Its routed DEFs equal release 1.0's (digests without date lines,
``grep -v '^#' FILE | sha256sum``: ``5_2_route.def`` 4157ee261c935354,
``6_final.def`` a2d8d9fa5bae766e, as recorded in run 045). The phase
``tile`` took 59 s (synthesis again for the changed file, same netlist).

::

  PASS tile (59 s)
  PASS signoff-tile (1103 s), SIGNOFF PASS
  PASS scan-sim-tile (34 s)
  PASS xcheck-tile (1 s)
  PASS xcheck-top (6 s)
  PASS formal (19 s)

The tile's sign-off with the release bars: ``SIGNOFF PASS tsu_tile: 28
passed``, record 21 of 21, setup 9.817 ps, hold 0.871 ps, as in release 1.0.

Top. The flow's stage lines (SS setup, FF hold)::

  cts: setup wns 0.6 ps, tns 0.0 ps, hold wns 8.6 ps, 26893 instances
  5_0_trim_global_route: slow setup wns -2.6 ps ... fast ... hold wns 0.1 ps
  5_1_global_route: slow setup wns -17.7 ps, tns -108.2 ps
  5_1_global_route: fast ... hold wns -7.0 ps, tns -1298.2 ps
  5_2_repair: slow setup wns 15.1 ps ... fast ... hold wns 15.0 ps

The first hold repair of the route stage found 4,323 endpoints under its
15 ps margin (the memory read data into the tiles) and took 45 minutes on one
thread for 87 buffers; the three later rounds took minutes. The detailed route
reached 171 violations after its eighth pass at 23:44.

The detailed route ended with 0 violations (74 minutes on 12 threads, 449,801
um of wire). The post-route stage (``flow/top/eco.tcl``) then read::

  6_3_eco_before: slow setup wns 11.8 ps, tns 0.0 ps, hold wns 5.9 ps
  6_3_eco_before: fast setup wns 183.8 ps, ... hold wns -12.7 ps, tns -1358.9 ps
  6_3_eco_before: u_tile0/clk registers +27.1 ps ... u_tile5/clk +49.4 ps
  6_3_eco: 3049 of 5031 hold buffers in front of tile input pins taken out
  6_3_eco: 833 cells changed, 5435 nets rerouted, 970 of them for the metal over changed cells

and stopped in its incremental detailed route, 4 minutes in::

  [ERROR DRT-1231] Pin u_write_dist/g_stage\[3\].data_q\[49\]$_DFF_P_/SE does not have access point
  Error: eco.tcl, 373 6_3_eco: pin u_write_dist/g_stage\[3\].data_q\[49\]$_DFF_P_/SE has no access point,
  and its net is not one that keeps a guide copy

so ``scripts/signoff_all.sh`` ended after its second phase::

  FAIL top (12662 s)
  6 of 7 steps passed; later phases not run, since top failed

Release 1.0's stage took out 1,382 of 3,326 hold buffers in front of the tile
pins (run 043); here there were 5,031, and the stage rerouted 5,435 nets. The stage's guard stops on a pin
without an access point unless its net keeps a guide copy; the scan-enable net
of this write-stage register does not. Not yet diagnosed: whether the fill put
back or a moved neighbour blocks the pin, and whether the net's wires should
be destroyed and routed again, as for the nets that keep a guide copy.

What failed or went unchecked
-----------------------------

- The top has no ``6_final.odb`` of release 1.2, so its whole sign-off run,
  the top's scan shift simulation on the final databases, flat timing, the
  clock report, IR per tile instance and the size report have not run on
  the new RTL. ``signoff/pending`` lists it (``top_layout``).
- The route stage's first hold repair took 45 minutes (above); the whole
  top phase ran 3 h 31 min up to its stop, against 1 h 34 min for the whole
  phase in run 043.
- ``make signoff`` was not one invocation from an empty build: the tile's
  flow ran first as ``make tile-handoff``, and ``make signoff`` reused it.
- ``updates`` seed 9 left the bench to make room for ``reset_handshake``.
- The flat timing of shift mode reads the kit's clock-gate Liberty, in which
  OpenSTA passes no clock edge through a gate whose SE is held at 1, so the
  registers behind the top's and tiles' gates are not timed there; the
  sign-off command times them.
