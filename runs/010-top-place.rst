Top placement
=============

The first top placement held the leg to a column 25.9 um wide, sized to hold the
leg's cells at 50 %. The sequencer was then stretched over 130 um of height, and
global placement missed setup by 180.7 ps. The leg was widened to a square of
the same cell area at 50 % (60.48 um), which leaves the column 20.6 % full
because the die height is set by the leg's bump row and its 539 east-edge ports.
The sequencer RTL also changed between the two runs (its queue became a head
register behind a circular buffer), so the gain is not due to the width alone.

Without placement regions the global placer spread the sequencer along the north
strip and left the leg above the arm empty. The leg units, each write-distribution
stage (at the east end of its tile pair) and the lookup counter's west register
are now held in regions. Gates that feed only one region member join its region,
and buffers left inside a region join it before legalization.

After detailed placement, at SS with 5 % OCV, uncertainty and ideal clocks::

  global_place: setup wns -28.5 ps, tns -65.1 ps, hold wns 42.9 ps, 24721 instances
  detail_place: setup wns 5.5 ps, tns 0.0 ps, hold wns 21.6 ps, 24815 instances

The worst path runs from ``scan_in[174]`` (func budget 200 ps) through four
BUFx16f wire repeaters to a scan input in write stage 3 at the west end of the
row. The worst register-to-register path is the core reset from the leg to the
lookup counter's west register, 820.8 ps through seven buffers.

================================ =============== ================
Figure                           global place    detailed place
================================ =============== ================
Setup WNS at SS (ps)             -28.5           +5.5
Setup TNS at SS (ps)             -65.1           0
Hold WNS (ps)                    +42.9           +21.6
Instances                        24,721          24,815
================================ =============== ================

The instances are the eight tiles, 3,510 taps, 6,815 port buffers, 176 tie
cells, 2,538 repair buffers, 3,061 scan flops and 8,707 other cells. The tile
views were written from the tile's placed database (run 002), before its clock
tree, so the tiles' clock-to-output and setup arcs are those of an ideal clock.
Shift-mode timing, the clock tree, routing and IR drop were not run.
