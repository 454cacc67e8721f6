P1 and P2: first placements of the tile
=======================================

The tile was synthesized at the slow corner with LVT, RVT and SLVT cells, an empty adder
map and DFFHQx4 barred, then floorplanned at 58% and placed with scan flops swapped in.

============================== ============= =============
Figure                         P1 (1d22554)  P2 (2303de9)
============================== ============= =============
Cells at synthesis             24,224        24,326
Flops                          5,170         5,276
Cells after placement          25,626        25,626
Outline                        about 2:1     114.9 x 64.3 um (1.8:1)
Utilization, floorplan/placed  58% / 60.5%   58.0% / 60.5%
SLVT share                     8.6% synth    4.8% placed
Worst slack                    +9.5 ps       +36.7 ps
============================== ============= =============

P2 changed the outline to 1.8:1 so that the die, built from four tile rows and five slot
columns, comes to 2.1:1 rather than 2.23:1. The latest tile paths use 830 to 850 ps of the
915 ps available: ``u_rate.p0_value`` to ``p1_high``, ``u_rsqrt.s1_mantissa`` to
``s2_high`` and the cell's multiply stages.

The cell count decided the tile count. The first synthesis gave 29,846 top cells and 24,224
per tile, 417,430 at 16 tiles (97% of the required 431,000) and 321,877 at 12, so
``NUM_TILES`` stays at 16.

Not run: clock tree, routing, hold, sign-off.
