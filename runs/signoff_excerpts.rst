Sign-off report excerpts
========================

These lines come from the continuous integration build at commit 8b59ec3 (``make check``
in a fresh clone with an empty home folder). That clone had no specification lock beside
it, so the lock check printed N/A there. Only the checks named are run at this stage; every
other check of the sign-off command is not run yet.

Tile, benches and mutants (``signoff run signoff/kgre_tile.toml --only lock,design,bench,mutants``)::

   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        10 of 10 items passed, 37 s
   OPEN  mutants      1 of 2 items passed, 297 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
   figures: bench_tile_initiation_interval=254

Top, benches (``signoff run signoff/kgre_top.toml --only lock,design,bench``)::

   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        16 of 16 items passed, 242 s
           note: the runs took 435 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_group_interval_cycles=15.901 bench_tiles=16

Tile, early run on the placed DEF::

   PASS  placement    2 of 2 items passed, 8 s
   PASS  exceptions   3 of 3 items passed, 187 s
   PASS  constrained  19 of 19 items passed, 187 s
   PASS  sdc          20 of 20 items passed, 187 s
   SIGNOFF PARTIAL kgre_tile (not signed off): 4 passed

Top, early run on the placed DEF::

   PASS  placement    2 of 2 items passed, 16 s
   PASS  constrained  19 of 19 items passed, 201 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fab_rst_n
   PASS  exceptions   3 of 3 items passed, 201 s
   PASS  sdc          21 of 21 items passed, 201 s
   SIGNOFF PARTIAL kgre_top (not signed off): 4 passed

Top floorplan check (``flow/check_floorplan.py``)::

   FAIL  channels: widest between tiles side by side 16.416 um (east of the tile at
         (268.3, 239.2)) ...; limit 12 um (listed as top_floorplan_channels in signoff/pending)
   check_floorplan: 7 of 7 checks pass, 1 listed misses
