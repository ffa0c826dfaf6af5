Tile placed with INDEX_BITS = 128
=================================

INDEX_BITS was raised from 96 to 128, the top of the accepted range of 64 to
128, because it brings the tile nearest the planned 20,000 instances. The
index function then selects from every key bit. The rest of the flow was
unchanged.

::

  core 84.456 x 55.350 um, 205 rows of 1564 sites, utilization 58.01 %
  3_3_detail_place: worst setup slack 140.1 ps, tns 0.0 ps
  3_3_detail_place: cells 14894, flops 4738, LVT 41.0 %, RVT 43.6 %, SLVT 15.4 %

The worst setup endpoint at SS is ``scan_out[16]`` against its 600 ps func
budget. The worst register path is the ring node's crossing into the clk side
(``u_ring_node.read_data_clk[29]``, 202.4 ps of slack against the 889 ps bound).

========================== =========== ===========
Figure                     096 (001)   128 (002)
========================== =========== ===========
Synthesized cells          13,308      14,774
Placed cells, taps aside   13,322      14,894
Flops                      4,386       4,738
WNS (SS, ideal clocks)     +147.2 ps   +140.1 ps
Hold (SS, ideal clocks)    -25.6 ps    -25.3 ps
Cell area                  2,541 um2   2,823 um2
========================== =========== ===========

The wider index costs 7 ps of setup slack and 11 % of area. Hold with ideal
clocks stays at the input-port figure and is left to the repair after the
clock tree.
