Tile placed with INDEX_BITS = 96
================================

The tile was synthesized with the planned index width of 96 key bits and taken
through floorplan, scan swap, global placement, stitching and detailed
placement. Timing is at SS with OCV and ideal clocks.

Synthesis gave 13,308 cells (2,131.8 um2), and the floorplan sized the core
from the area with scan flops (2,451.6 um2) at 58 %::

  core 80.298 x 52.650 um, 195 rows of 1487 sites, utilization 57.99 %
  3_3_detail_place: worst setup slack 147.2 ps, tns 0.0 ps
  3_3_detail_place: cells 13322, flops 4386, LVT 40.4 %, RVT 46.6 %, SLVT 13.0 %

With the 685 taps the placed tile holds 14,007 instances. The worst hold
slack with ideal clocks was -25.6 ps, on the memory read-data inputs, which
carry a minimum input delay of -15 ps.

========================== ==========
Figure                     Value
========================== ==========
Synthesized cells          13,308
Placed instances           14,007
Flops                      4,386
WNS (SS, ideal clocks)     +147.2 ps
Hold (SS, ideal clocks)    -25.6 ps
Cell area                  2,541 um2
========================== ==========

The tile came out at 70 % of the planned 20,000 instances, so the index width
was raised within the accepted range (run 002). Clock tree, routing and hold
repair were not run on this netlist.
