Top placement on the routed tile's views
========================================

The top now reads the views that the tile flow writes from the routed tile
(run 005), one corner per session and from the SDC without
``set_driving_cell``, in place of views it wrote itself from the placed tile.
The tile's clock-to-output arcs now carry its clock tree, while the top's own
clock is still ideal, so paths from tile outputs into the top start later than
in run 010.

At SS with 5 % OCV and uncertainty, with ideal clocks at the top::

  global_place: setup wns -102.6 ps, tns -6332.7 ps, hold wns 49.9 ps, 24600 instances
  detail_place: setup wns 3.7 ps, tns 0.0 ps, hold wns 18.0 ps, 24722 instances

Timing repair during detailed placement closed the gap. The worst path is
inside the update sequencer, from the queue head register through the group-rule
compare to the next head register, 823.9 ps against 862 ps required.

================================ =============== ================
Figure                           run 010         run 011
================================ =============== ================
Tile views from                  placed tile     routed tile
Setup WNS at SS (ps)             +5.5            +3.7
Setup TNS at SS (ps)             0               0
Hold WNS (ps)                    +21.6           +18.0
Instances                        24,815          24,722
================================ =============== ================

The top's clock tree, routing and its sign-off run were not run.
