Tile detailed route and global-route adjustments
================================================

The first detailed route of the tile ran on guides from a global route with
the platform's adjustment of 0.25 on every layer. Global routing itself was
clean, but it left M2 at 61 % of its tracks::

  M2              107015         65105           60.84%             0 /  0 /  0
  M3              169710         84391           49.73%             0 /  0 /  0
  M5              125357         29987           23.92%             0 /  0 /  0

The router's first pass took 22 minutes on 8 threads and ended with 10,504
markers, most of them end-of-line, short and spacing markers on M2 next to
the cell pins::

  [INFO DRT-0199]   Number of violations = 10504.
  Short                0   1033     64    402      6    247     12     36      3     35
  eolKeepOut           0   2460      0    567      0    644      0     60      0      3

Halfway through the second pass 8,085 markers were left, and the run was
stopped. The tile holds about 3,550 hold cells, mostly HB4xp67, and fill in
every gap, at 71 % utilization before fill (3,322 um2 of cells).

The global route now keeps half of M2 and 40 % of M3 free (adjustments 0.5,
0.4 and 0.2 from M2 to M6), which moves wiring up to M4 and M5 and leaves M2 to
pin access. Global and detailed routing are separate stages, so a new detailed
route starts from the saved guides.

====================================== ============== ==============
Figure                                 0.25 on all    0.5, 0.4, 0.2
====================================== ============== ==============
M2 usage of the tracks it offers       60.8 %         66.6 %
M2 demand (tracks)                     65,105         47,298
M5 demand (tracks)                     29,987         44,367
Global-route overflow                  0              0
Markers after the first pass           10,504         7,546
Markers after the second pass          stopped        1,382
Markers after the third pass           stopped        1,321
====================================== ============== ==============

The second setting also needed passes of 20 minutes or more while over a
thousand markers remained.
