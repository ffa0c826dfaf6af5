The flow's reference register for the port budgets
===================================================

Both levels' SDCs count the port budgets from the register nearest the mean
clock arrival (``at_mean_arrival`` of the sign-off command's ``sdc.tcl``).
That register is picked once, when the SDC is read, from the clock arrivals
of that moment. Every stage after the clock tree read its SDC before it
loaded or estimated any parasitics, so the register was picked on a tree
without wires, and kept for the rest of the session.

The cause was found on the routed tile of run 031 and the routed top of run
017 with one script each (openroad, one thread), which read the database,
the slow and fast corners and the flow's extraction, once with the SDC read
before the SPEF as the flow did, and once after it. The same constraints
(``constraints/tsu_tile.func.sdc``, ``constraints/tsu_top.func.sdc``) were
read both times.

Tile (run 031)
--------------

Mean register arrival of ``clk``: 337.5 ps (slow), 189.8 ps (fast), each the
mid of early and late.

========================================= ===================== ===================== ==========
Figure                                    SDC before parasitics SDC after parasitics  sign-off
========================================= ===================== ===================== ==========
reference register                        ``t4_key[0]``         ``word[28]`` (1)      one a corner
its arrival against the mean, slow        -18.6 ps              +1.0 ps               n/a
its arrival against the mean, fast        -8.7 ps               -1.1 ps               n/a
``kin_key[58]`` to ``t0_key[58]``, setup  -20.3 ps              -40.0 ps              -38.6 ps
worst hold, FF                            +1.7 ps               +1.7 ps               +1.7 ps
========================================= ===================== ===================== ==========

(1) ``u_regs.g_select[4].g_word[2].word[28]``.

So the flow read the tile's input setup 18.3 ps better than sign-off, and the
route stage repaired against a miss that it could not see. A trial that
picked one register at each corner (nearest the slow mean for ``-max``,
nearest the fast mean for ``-min``) read -41.6 ps, no closer to sign-off than
the single register picked after the parasitics; the SDCs therefore stay as
they are.

Top (run 017)
-------------

Mean register arrival of ``clk`` over the top's own registers: 820.1 ps
(slow), 531.7 ps (fast).

========================================= ======================== ======================== ==========
Figure                                    SDC before parasitics    SDC after parasitics     sign-off
========================================= ======================== ======================== ==========
reference register                        ``u_resolver/res_valid`` ``u_top_regs/lookup_middle`` one a corner
worst setup, SS                           -19.6 ps                 -17.5 ps                 -16.0 ps
worst hold, FF                            -12.0 ps                 -24.1 ps                 -24.9 ps
``scan_in[170]`` into ``hop_phv[1]/SI``   -11.0 ps                 -24.1 ps                 -24.9 ps
========================================= ======================== ======================== ==========

The 13.9 ps by which the top's post-route stage read port hold better than
sign-off (run 023) is this effect, not the two corners in one session.

Fix
---

Each stage after the clock tree now loads its parasitics first and reads its
SDC after them: the tile's tree stage after its placement estimate, its route
stage after the first global route, its repair and final stages after the
extraction (``read_constraints`` in ``flow/scripts/corner_setup.tcl``); the
top's tree repair after a placement estimate, its route stage after the first
global route, and its final stage, post-route stage and clock report after
the SPEF. The views of both levels read the SPEF first as well. Runs 034 (the
tile) and 035 (the top) are the first built this way.
