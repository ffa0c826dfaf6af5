Tile post-route repair, second attempt
======================================

The post-route stage of run 013 (``flow/scripts/eco.tcl``, target
``tile-eco``) was taken up again on the routed tile of run 014, by hand on
4 threads, to clear the tile's two open electrical items (47 slews and 73
unbuffered ports). The edits are the same as in run 013: 74 port buffers, 34
buffers and 3 resized cells for 31 slews, 10 cells swapped to a faster Vt
(setup estimate +11.6 to +20.1 ps) and 57 hold buffers.

Causes found
------------

``extract_parasitics`` at the start of the stage rewrites every routed wire
as one ordered path tree. The detailed router reads a path that chains
several vias with every second segment on the wrong layer. ``check_drc`` on a
12 x 12 um box of the routed tile read 21 markers as loaded and 20,518 after
extraction, 7,456 of them shorts. This was the cause of the 737,767 markers
of run 013. The stage now copies each wire before extraction and puts it back
once the SPEF is written; the tile's DEF written after that is byte-identical
to the routed one.

The router also assigns tracks to every guide it reads, so with the global
route's 217,662 guides it took every net again. The guides of nets that keep
their wires are now cleared, which leaves 4,339. Unchanged cells are locked
during legalization (178 cells moved, at most 8.1 um), 349 nets lose their
wires instead of 770, supplies are connected before routing, and fill goes in
after it.

Result
------

============================ =========== =========== ===========
Figure                       trial 1     trial 2     trial 3
============================ =========== =========== ===========
Wires kept through extraction no          yes         yes
Supplies connected first     no          no          yes
Markers after pass 1         344,638 at  1,857       1,856
                             30 %
Markers after pass 3         stopped     465         stopped
Minutes a pass (4 threads)   n/a         30 to 40    33
============================ =========== =========== ===========

No trial ended. In trial 2, 152 markers on M1 and 258 on M2 (metal spacing)
stayed from pass to pass. The saved database before the route checks at 310
markers, about what the routed tile reads when loaded (315, mostly end-of-line
keep-outs), so the extra markers come from routing the 349 nets, most likely
where new cells sit in former fill gaps under existing M2 wires. The next
trial should also take the wires of every net whose M1 or M2 crosses a new
cell, and read the DRC report that the stage now writes after each pass. The
stage stays out of the flow, and both electrical items stay open.
