G0 and G1: closing at the 1.10 GHz grade
========================================

The 1.10 GHz grade times the same layouts at 909 ps, with the tile's port budget at 440 ps
(Kenema-GRE specification, Speed grades). G0 timed release 1.0's layouts (V1, commit 50ced88)
at 909 ps with the grade's constraints of commit cae4f1c, before any change. G1 rebuilt both
levels at commit 1c99045, whose synthesis and layout constraints take 909 ps and 440 ps, in
the project's build folder at eight threads: the tile in 341 s and the top in about 20
minutes. Sign-off figures come from ``signoff run ... --only slack,electrical`` (G1) or
``--only timing`` (G0), each into a folder of its own; the class lists and flat figures come
from ``make failing-paths-tile``, ``failing-paths-top`` and ``flat-timing-sessions`` with
``GRADE=1g10``, on the flow's own extraction.

Failing paths of release 1.0 at 909 ps
--------------------------------------

At sign-off the tile missed by 18.8 ps at SS, 33 of its 10,660 endpoints; hold was met. On
the flow's extraction, 73 endpoints missed in 20 classes, all inside the tile's datapath:

.. code-block:: text

   setup_slow.txt: 73 failing endpoints in 20 classes
     -22.8 ps      2  u_rate.p1_high[*] -> u_rate.p2_product[*]
     -21.5 ps      5  u_regs.b_re[*] -> u_cmac.m2_rr[*][*]
     -19.6 ps      3  u_regs.b_im[*] -> u_cmac.m2_ri[*][*]
     -19.2 ps      8  u_cmac.m2_ir[*][*] -> u_cmac.ac_product_im[*]
     -15.9 ps     20  u_regs.init_im[*] -> u_cmac.acc_im[*]
     -15.9 ps      1  u_cmac.ac_product_im[*] -> u_cmac.acc_im[*]
     -14.3 ps      2  u_rsqrt.s3_newton[*] -> u_rsqrt.s4_refined[*]
     -14.1 ps      1  u_cmac.ex_kind[*] -> u_cmac.pivot_low
     -13.6 ps      4  u_cmac.m1_negate_imag -> u_cmac.m2_ii[*][*]
     ...  11 more classes of the multipliers and rsqrt stages, down to -3.1 ps

The worst is the rate's product stage: from ``p1_high[0]`` through a ripple of 14 majority
gates and an OR tree of the normalizing shift into ``p2_product[49]``, most of it in LVT
cells. The top met at sign-off with +14.6 ps (V1: +48.6 ps at 943 ps). On its own
extraction one top endpoint missed by 0.1 ps (``u_builder.u_mac.mac_reset`` to
``plain_operand``). Flat, 1,153 endpoints missed: the tile's 72 in each of the 16 copies and
that top endpoint. The paths through the tile ports kept +47.4 ps and the outputs +59.3 ps,
so none of the other candidates missed at 909 ps: not the west-edge stream paths, the column
bus stages of rows 3 and 4, nor the top's clock. The accumulate loop kept +5.1 ps, and the
other paths into the accumulator missed by 15.9 ps.

Cause and fix
-------------

Every failing class is a register-to-register path inside one tile unit, and each had been
synthesized, placed and repaired for 943 ps, so the tools had stopped at the first structure
that met it. No path crosses a port or a channel, and none depends on the floorplan. G1
therefore hands the 909 ps clock and the 440 ps budgets to synthesis and to every repair of
the flow (``constraints/*.flow.sdc``), and leaves floorplan, placement, clock and repair
scripts as they are. Synthesis then picks faster adder structures and more SLVT cells for the
tile (11.0% of its cells against 8.6%), and the repairs after placement, after the clock tree
and on the routed wires end with fewer SLVT cells than in 1.0, because less of the datapath
starts near the limit. The bus stages were left where they are, since their paths keep over
100 ps at 909 ps.

Results
-------

========================================= ==================== ====================
Figure                                    V1 / G0 (1.0)        G1
========================================= ==================== ====================
Tile setup, sign-off, 909 ps / 943 ps     -18.8 / +15.2 ps     +20.8 / +54.8 ps
Tile hold, sign-off (FF)                  +13.6 ps             +14.1 ps
Top setup, sign-off, 909 ps / 943 ps      +14.6 / +48.6 ps     +46.8 / +80.8 ps
Top hold, sign-off (FF)                   +14.4 ps             +14.0 ps
Flat setup, 909 ps / 943 ps               -22.8 / +11.2 ps     +13.2 / +47.2 ps
Flat paths through the tile ports, 909 ps +47.4 ps             +104.0 ps
Flat hold, SS / FF                        +35.2 / +14.2 ps     +32.5 / +14.5 ps
Accumulate loop, 909 ps / 943 ps          +5.1 / +39.1 ps      +13.2 / +47.2 ps
Tile cells, synthesis / final             24,326 / 28,876      24,702 / 28,967
Tile SLVT cells, final                    1,184 (4.2%)         762 (2.7%)
Tile buffers / clock buffers / hold cells 3,964 / 386 / 2,715  3,896 / 395 / 2,645
Top cells, synthesis / final              29,951 / 61,909      30,651 / 61,014
Top SLVT cells, final                     7,698 (12.6%)        6,528 (10.8%)
Top buffers / clock buffers / hold cells  31,754 / 687 / 7,425 30,300 / 636 / 7,807
Tile / top cell area                      4,505 / 8,245 um2    4,522 / 8,190 um2
========================================= ==================== ====================

The flat setup and accumulate figures are on the flow's extraction, the rest at sign-off.
Buffers count every BUF cell of the final netlist, clock buffers the tree's and hold cells
the repairs' hold buffers. The 1.10 GHz grade costs the tile 376 cells at synthesis and 91
placed, and 17 um2 of cell area. The top, synthesized against the new tile views at 909 ps,
came out 895 cells smaller than 1.0's, with fewer buffers, clock buffers and SLVT cells and
382 more hold cells. The tile's clock skew at its port registers rose from 6.6 to 16.2 ps
(own check at SS), within the 30 ps limit. Power is measured by the sign-off runs of both
grades in run S1.

Not run here: DRC, LVS, the benches and every other sign-off check, which the full sign-off
runs of both grades cover, and the top's clock tree checks.
