Post-route stage with 38 ps: flat timing met on the release run's database
=========================================================================

Before: run 041
---------------

The release run (commit c3e9606, ``TOP_ECO_FLAT_SETUP`` 34 ps) left flat
timing with one miss: setup -1.0 ps at SS func, ``lkup_valid`` into
``u_tile0/t0_valid``. Its top hold buffer ``hold15126`` (BUFx2, 28.4 ps at
SS) stayed: the post-route stage reads the slack at the buffer, which is the
worse of its two loads (``u_tile0``'s pin and the register halfway to the
leg), and read 34 ps or more there before its repairs.

Run
---

The post-route stage (``flow/top/eco.tcl`` of c3e9606) with
``TOP_ECO_FLAT_SETUP=38`` and every other setting of ``flow/top/top.mk``, on
4 threads instead of the flow's 12, on the names stage's database of run 040,
which is byte-identical to run 041's (sha256 compared); then
``flow/top/final.tcl`` (extraction, netlist) and ``scripts/flat_timing.tcl``
at SS and FF in func and shift, with the tile of run 041 (byte-identical to
run 039's)::

  6_3_eco: 1382 of 3326 hold buffers in front of tile input pins taken out
  6_3_eco: 46 hold buffers in front of tile input pins on the low Vt
  6_3_eco: 115 input buffers in front of tile input pins resized
  6_3_eco: 226 top registers behind tile outputs, hold uncertainty 8 + 15 ps
  6_3_eco: 689 cells changed, 3386 nets rerouted, 783 of them for the metal over changed cells
  [INFO DRT-0199]   Number of violations = 0.
  6_3_eco_after: slow setup wns 8.3 ps, tns 0.0 ps, hold wns 24.3 ps, tns 0.0 ps
  6_3_eco_after: fast setup wns 185.6 ps, tns 0.0 ps, hold wns 9.3 ps, tns 0.0 ps

``hold15126`` is among the buffers taken out.

Result
------

=============== ======================= =======================
Flat timing     Run 041 (34 ps)         Run 042 (38 ps)
=============== ======================= =======================
SS func setup   -1.0 ps, 1 endpoint     +0.6 ps, PASS
SS shift setup  +91.0 ps                +91.0 ps, PASS
FF func hold    +1.6 ps                 +0.9 ps, PASS
FF shift hold   +2.7 ps                 +2.1 ps, PASS
=============== ======================= =======================

The flow's own extraction after the stage reads the top's setup and hold as
run 041's did (+8.3 ps and +9.3 ps against +8.3 ps and +9.2 ps). Not run on
this database: the top's whole sign-off run, the clock report, IR and the
hand-off views; nor a whole ``make signoff`` at the commit that sets 38 ps,
which also reruns this stage on 12 threads, whose incremental route can
differ from this one on 4. Main carries the setting from that commit on;
release 1.0 stays at c3e9606.
