Sign-off report excerpts
========================

These lines come from run R1 (see ``r1_first_routed.rst``), the sign-off command on the
routed layouts of both levels. Notes that only list excluded coverage points are left out.

Tile (``signoff run signoff/kgre_tile.toml -j 8 --record``, through ``make signoff``)::

   PASS  placement    4 of 4 items passed, 30 s
   PASS  size         2 of 2 items passed, 54 s
   PASS  design       14 of 14 items passed, 56 s
   PASS  grid         7 of 7 items passed, 58 s
   PASS  structure    7 of 7 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 176 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        5 of 5 items passed, 182 s
   PASS  parasitics   3 of 3 items passed, 210 s
   PASS  electrical   13 of 13 items passed, 210 s
   PASS  slack        30 of 30 items passed, 213 s
   PASS  corners      11 of 11 items passed, 214 s
   PASS  routing      6 of 6 items passed, 277 s
   PASS  crossings    2 of 2 items passed, 349 s
   PASS  bench        11 of 11 items passed, 470 s
   PASS  coverage     10 of 10 items passed, 626 s
   PASS  exceptions   3 of 3 items passed, 700 s
   PASS  constrained  19 of 19 items passed, 701 s
   PASS  clocks       10 of 10 items passed, 701 s
   PASS  sdc          20 of 20 items passed, 701 s
   PASS  gatesim      16 of 16 items passed, 934 s
   PASS  rtl          6 of 6 items passed, 996 s
           note: not a full proof: 467 of 15863 compare points rest on 20000 random cycles
   PASS  drc          3 of 3 items passed, 1031 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 17423 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 1113 s
   OPEN  mutants      1 of 2 items passed, 1121 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   PASS  ir           2 of 2 items passed, 1174 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   SIGNOFF OPEN kgre_tile (not signed off): 25 passed; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top (``signoff run signoff/kgre_top.toml -j 10 --record``)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 90 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  grid         7 of 7 items passed, 256 s
   PASS  crossings    6 of 6 items passed, 390 s
   PASS  equiv        6 of 6 items passed, 647 s
   PASS  parasitics   3 of 3 items passed, 702 s
   PASS  electrical   13 of 13 items passed, 702 s
   PASS  slack        36 of 36 items passed, 709 s
   PASS  corners      11 of 11 items passed, 714 s
   PASS  bench        16 of 16 items passed, 717 s
   PASS  lvs          7 of 7 items passed, 1446 s
   PASS  exceptions   3 of 3 items passed, 1518 s
   PASS  clocks       16 of 16 items passed, 1518 s
   PASS  constrained  19 of 19 items passed, 1518 s
   PASS  sdc          21 of 21 items passed, 1519 s
   PASS  coverage     10 of 10 items passed, 1787 s
   PASS  power        4 of 4 items passed, 1802 s
   PASS  rtl          7 of 7 items passed, 1941 s
   PASS  macros       11 of 11 items passed, 2093 s
   PASS  gatesim      24 of 24 items passed, 2794 s
   PASS  routing      6 of 6 items passed, 2814 s
   PASS  ir           2 of 2 items passed, 2969 s
   FAIL  mutants      1 of 2 items passed, 6541 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside); see /var/cache/kgre/build/signoff/kgre_top/mutants/mutants.csv
   PASS  drc          3 of 3 items passed, 6949 s
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
   OPEN  levels       0 of 1 items passed, 0 s
           fail kgre_tile: build/signoff/kgre_tile/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL kgre_top (not signed off): 27 passed; failed: mutants; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

S5: the top on P5's layout, partial run
---------------------------------------

From a fresh clone at commit 9579231 with an empty build folder, after ``make handoff``,
``signoff run signoff/kgre_top.toml --only slack,electrical,grid,routing,ir,lvs -j 10``
(lines cut at 110 characters)::

   PASS  grid         7 of 7 items passed, 555 s
   PASS  electrical   13 of 13 items passed, 593 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 595 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  lvs          7 of 7 items passed, 957 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  routing      6 of 6 items passed, 1040 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1678 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   SIGNOFF PARTIAL kgre_top (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim,
