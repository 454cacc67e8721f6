V2: the release run of release 1.1
===================================

Release 1.1 is commit efe6b3b. V2 is its release run: one ``make signoff`` with the release
bars from a fresh clone at that commit with an empty build folder, which built both levels to
GDS, ran the sign-off command on the tile at both grades side by side, then on the top at both
grades side by side, then the own checks, and those that depend on the period again with
``GRADE=1g10``:

.. code-block:: text

   git clone MAIN REL && cd REL && ln -s REL_BUILD build      (REL_BUILD empty)
   make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release

It started at 11:45 (UTC) and built both levels to GDS and wrote the hand-off views by 12:01;
the tile's two runs took 1,900 s (1.06 GHz) and 1,624 s (1.10 GHz) side by side, the top's
two 11,801 s and 11,805 s side by side, and the own checks followed (until 15:55, 4 hours
10 minutes in all). The top's DRC draw with seed 4 (D5, below) ran beside it, so the machine
was loaded past its 15 cores.

A first attempt (V2-0), at the commit before (14612ca) and with ``SIGNOFF_ARGS="--release --record"``,
was stopped: the sign-off command refuses ``--record`` beside ``--release`` ("CI and releases
compare figures with the record; write it in a run of your own") and ended each run in 2 s.
Its build had already written the final DEF of both levels, byte for byte G1's. The release
then moved to efe6b3b, which also reads the views back at 909 ps in ``make signoff``, and V2
began again from an empty build folder.

Verdicts
--------

.. code-block:: text

   SIGNOFF FAIL kgre_tile (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF FAIL kgre_tile_1g10 (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels
   SIGNOFF FAIL kgre_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt
   SIGNOFF FAIL kgre_top_1g10 (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt

Release 1.1 is not signed off. Under the release bars an open item fails: the tile's mutants
(24 of 30 caught, bar 26) fail both tile runs under their ``tool:`` row, and each top's
``levels`` check, which waits on its grade's tile run, fails the top's run: it says
``fail kgre_tile: .../signoff/kgre_tile/report.json says FAIL`` at 1.06 GHz and
``fail kgre_tile: build/signoff/kgre_tile_1g10/report.json says FAIL`` at 1.10 GHz. Every
other check of both tops passed, 29 each, and every check of both tiles but the mutants, 27
each. Without the release bars, S6 found both tiles' runs
SIGNOFF OPEN and each top's ``levels`` check open on the same layouts.

Every own check passed, those of the period at both grades:

.. code-block:: text

   scan-sim-tile pass 3 s          check-ir pass 0 s            check-ir-1g10 pass 1 s
   scan-sim-top pass 12 s          flat-timing pass 62 s        flat-timing-1g10 pass 71 s
   reset-x pass 2 s                clock-tree-tile pass 24 s    clock-tree-tile-1g10 pass 21 s
   check-layout-tile pass 16 s     clock-tree-top pass 33 s     clock-tree-top-1g10 pass 37 s
   check-layout-top pass 49 s      read-views pass 2 s          read-views-1g10 pass 3 s
                                   accumulate-slack pass 7 s    accumulate-slack-1g10 pass 11 s

The lock check has nothing to compare in a clone outside the project's folder and says
so (not applicable). The ``record`` check compared each run's figures with
``runs/signoff.csv``, which holds S1's, and passed at all four runs.

The tile's mutant row, tried again
----------------------------------

The sign-off command is still version 1.6d. In both tile runs each of the 54 proofs of a
mutant ran under ``prlimit --cpu=20``. The draw over all modules left the six survivors of
every run before (5, 8, 9, 10, 18 and 25), the control draw left 90, 106 and 107, and 7 and
24 (all) and 100 and 101 (control) were proved equivalent. The proofs of the six survivors
did not end alike in the two runs, although the mutants are the same (the two runs'
``proof.aig`` files differ in their bytes; why was not looked into):

=========== ======================================= =======================================
Survivor    1.06 GHz grade's run                    1.10 GHz grade's run
=========== ======================================= =======================================
5           bound of eight timeframes, undecided    empty log
8           bound of eight timeframes, undecided    bound of eight timeframes, undecided
9           empty log                               bound of eight timeframes, undecided
10          bound of eight timeframes, undecided    empty log
18          empty log                               difference in frame 5
25          bound of eight timeframes, undecided    empty log
=========== ======================================= =======================================

An empty log is what a proof stopped by the processor limit leaves (M5). So the 20 s limit
still holds whatever ``patience`` says, which proofs reach it changes from run to run on a
loaded machine, and a proof that ends inside it stops at the prover's bound of eight
timeframes without a verdict. Neither moves with ``patience``, since M5 found the command
lines the same with and without it. The row's reason now adds what V2 saw; its verdict and
its own checks stand as they were.

Layouts
-------

V2's final DEF, netlist and parasitics of both levels, and every hand-off view (LEF, the
Liberty of each corner, netlists, SPEF, both modes' constraints, the 1.10 GHz grade's
functional constraints and the scan chain order), are byte for byte those of G1 in the
project's build folder. The GDS files of both levels differ from G1's in their bytes, but
compared cell by cell with KLayout's layout comparison both are identical (241 cells and 34
layers in the tile, 290 cells and 45 layers in the top). The DRC draws D4 (seed 3) and D5
(seed 4), both run on G1's layouts, are therefore draws on release 1.1's.

Figures
-------

All figures of the four sign-off runs equal those of S1 (``report.json`` compared figure by
figure), but for the benches' simulation times: the tile's 7.1 and 6.8 s, the top's 695.8 s
(1.06 GHz) and 585.9 s (1.10 GHz). Every figure of the own checks equals that of the same
check on G1's layouts in the project's build folder (files compared byte for byte, the
read-back's figures line by line).

=================================== ============================= =======================
Figure                              1.06 GHz (943 ps)             1.10 GHz (909 ps)
=================================== ============================= =======================
Tile setup / hold slack             +54.8 / +14.1 ps              +20.8 / +14.1 ps
Top setup / hold slack              +80.8 / +14.0 ps              +46.8 / +14.0 ps
Flat setup (SS) / hold (SS, FF)     +47.2 / +32.5, +14.5 ps       +13.2 / +32.5, +14.5 ps
Accumulate loop, worst slack        +47.2 ps                      +13.2 ps
Read-back, worst port setup (SS)    +160.0 ps                     +126.0 ps
Tile power (workload)               6.732 mW                      6.984 mW
Top power (workload)                146.84 mW                     151.84 mW
Static IR drop, tile / top / both   0.341 / 0.747 / 1.088%        0.354 / 0.775 / 1.129%
Clock insertion, top registers (SS) 428.7 ps mean, 34.8 ps spread the same
Port-register skew, tile / top (SS) 16.2 / 27.2 ps                the same
SLVT share, tile / top              2.7 / 10.8%                   one layout
Top DRC windows, judged markers     423, 0                        the same 423, 0
Tile DRC windows, judged markers    36 of 84, 0                   the same 36, 0
Top mutants, all / control          26 of 30, 19 of 20            26 of 30, 19 of 20
Tile mutants, all / control         24 of 30, 17 of 20            24 of 30, 17 of 20
Sign-off time, tile / top           1,900 / 11,801 s              1,624 / 11,805 s
=================================== ============================= =======================

Power is the workload's at the typical corner, at each grade's period (the 1.10 GHz
configuration passes ``+period_ns=0.909`` to the workload run).

DRC with seed 4 (D5)
--------------------

Beside V2, the top's DRC ran alone with seed 4 on G1's layouts, into a folder of its own:

.. code-block:: text

   signoff run signoff/kgre_top.toml --only drc --seed 4 -j 3 --out /var/cache/kgre/drc11/top_s4
   PASS  drc          3 of 3 items passed, 13945 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 243340 markers lie in 14 rules that stock blocks break too, and are not judged

Its report gives ``drc_violations`` 0: no window showed a judged marker, so nothing needed a
fix. Its GDS and database checks passed (no wire, via or pin of the database missing from the
GDS, no cell different). The layouts' hashes were the same before and after the draw.

Not checked here: how many windows the draws of V2, D4 and D5 share.
