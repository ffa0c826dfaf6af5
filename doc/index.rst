Dragonet-TSU
============

Dragonet-TSU is the wide-table spanning unit of a switch pipeline: eight
hardened tiles under one top level in ASAP7, searching an exact-match table
spread over eight stage memories at one lookup per 889 ps cycle.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   constraints
   protocol_model
   design_review
   integration
   checks

======================= ==============================================================
Document                Contents
======================= ==============================================================
Specification           The design: units, pipeline, update protocol, resets,
                        floorplan, clocking, power, scan and the derived sizes
Interface               Ports, field layouts, registers and the outcome wherever
                        requests meet, as seen at the ports
Floorplan               Tile outline, pin placement, power grid, taps and scan
                        chains
Constraints             Clocks, port budgets and exceptions of each mode and level
Protocol model          The Rumur models of the update protocol and what they cover
Design review           Findings of the plan's review, their fixes and the tests that
                        cover them
Integration notes       Views, port budgets, scan, clocks, bumps and what the
                        neighbour and the table manager provide
Project checks          The scan shift simulation and the four-state reset simulation
======================= ==============================================================
