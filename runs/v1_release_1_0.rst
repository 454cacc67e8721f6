V1: the release run of release 1.0
===================================

Release 1.0 is commit 50ced88. V1 is its release run: one ``make signoff`` from a fresh clone
at that commit with an empty build folder, and then the sign-off command with the release
bars on each level, on the layouts that ``make signoff`` had just built:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=14
   signoff run signoff/kgre_tile.toml --release -j 3 --out RELEASE/kgre_tile
   signoff run signoff/kgre_top.toml --release -j 8 --out RELEASE/kgre_top

``RELEASE`` is a folder outside the clone. ``make signoff`` started at 21:33 (UTC) and built
both levels to GDS and wrote the hand-off views by 21:47; the tile's sign-off run took 1,579 s
and the top's 8,054 s, and the own checks followed (until 00:33, 3 hours in all). The tile's release run
started once the tile's sign-off run had ended (22:14 to 23:10, beside the top's sign-off
run), and the top's at 23:11, beside the rest of it (until 02:34). The machine was loaded
past its 15 cores for most of the time, so the run times are longer than R3's.

Release 1.0 is not signed off. With the release bars an open item fails: the tile's mutants
(24 of 30, bar 26 of 30) fail the tile's run, and the top's ``levels`` check, which waits on
the tile's, fails the top's, whose every other check passes.

What release 1.0 holds
----------------------

- The RTL of the top and the tile at full size (16 tiles), frozen as of 8c4a0c6, with both
  benches, the reference model and its cases.
- The layout flow, its constraints and scripts, and the sign-off configurations of both
  levels, with their planted faults and own checks.
- The documents: specification, interface, review table and integration notes.

A clean ``make signoff`` at 50ced88 rebuilds the release, as V1 did. Its layouts are those of
R2 and R3: the final DEF and netlist of both levels are byte for byte R2's, the hand-off
views (LEF, Liberty of each corner, netlists, SPEF and constraints) are byte for byte R2's,
and the GDS of both levels equals R2's in geometry (compared cell by cell; the files differ
only in their time stamps). The DRC draws D1 and D2, made on R2's layouts, therefore stand
for release 1.0's.

Verdicts
--------

``make signoff`` (long lines wrapped):

.. code-block:: text

   SIGNOFF OPEN kgre_tile (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, macros,
     antenna, rebuilt, levels
   SIGNOFF OPEN kgre_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen,
     antenna, rebuilt

The release runs:

.. code-block:: text

   SIGNOFF FAIL kgre_tile (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, macros,
     antenna, rebuilt, levels
   SIGNOFF FAIL kgre_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen,
     antenna, rebuilt

The lock check has nothing to compare in a clone outside the project's folder; ``signoff
lock`` in the project says LOCK PASS. The record check passes at both levels: every main
figure lies within 2% of ``runs/signoff.csv``, which R2 wrote.

Figures
-------

Every figure of the four sign-off reports (the tile's and the top's, in ``make signoff`` and
with the release bars) equals R2's, the benches' run times aside (the top's bench runs took
651 s in ``make signoff``, against 529 s in R2). The output of every own check equals R2's line for line
but its run times. The table of targets in the README is therefore V1's:

=================================== ===================================================
Figure                              V1
=================================== ===================================================
Tile setup / hold                   +15.2 ps (SS) / +13.6 ps (FF)
Top setup / hold                    +48.6 ps (SS) / +14.4 ps (FF), +36.2 ps (SS)
Flat setup / hold                   +11.2 ps (SS) / +35.2 ps (SS), +14.2 ps (FF)
Accumulate loop, worst slack        +39.1 ps (SS), ``u_cmac.acc_re[0]`` to ``u_cmac.acc_re[31]``
Group rate                          15.901 x 16 = 254.4 cycles
Tile cells                          24,326 at synthesis, 28,876 placed
Top cells                           29,951 at synthesis, 61,909 placed, 8,245 um2
Utilization, routed                 tile 64.9%, top 62.1%
SLVT share of cells                 tile 4.2%, top 12.6%
Static IR drop                      tile 0.352% + top 0.750% = 1.102% of 3%
Workload power (TT)                 tile 6.761 mW, top 147.99 mW
Channels                            11.664 / 11.880 / 11.880 um
Mutants, all / control              tile 24 of 30 / 17 of 20; top 26 of 30 / 19 of 20
Faults                              tile 5 of 5, top 4 of 4
DRC (drawn windows)                 tile 36 of 84, top 423 of 2,112, 0 judged markers
=================================== ===================================================

Own checks
----------

================== ========================================================================
Check              Result (time in V1)
================== ========================================================================
scan-sim-tile      PASS, 2 chains of 2,638 flops (4 s)
scan-sim-top       PASS, 16 chains of 5,811 or 5,812 flops and one of 198, every tile as its
                   netlist (16 s)
reset-x            PASS, 5 runs (5 s)
check-layout-tile  PASS (21 s)
check-layout-top   PASS, channels 11.664 / 11.880 / 11.880 um, keep-out empty in the DEF and
                   on every GDS layer (76 s)
check-ir           PASS, 1.102% against 3% (1 s)
flat-timing        PASS (105 s)
clock-tree-tile    PASS (28 s)
clock-tree-top     PASS (45 s)
read-views         PASS at the slow, typical and fast views and in the layout database (3 s)
accumulate-slack   PASS, +39.1 ps (SS) (10 s)
================== ========================================================================

The tile's mutants
------------------

The six survivors are those of M3, R2 and R3 (5, 8, 9, 10, 18 and 25), and the record of R2
gives what each changes. Since then, ``tests/mutants/rsqrt_product_bit.py`` follows the rsqrt
unit's steps with the RTL's widths and seed table for all 130,816 clamped pivots, checks them
against the reference model, and holds one bit of the seed-times-Newton product at 0. Bit 4,
the survivor, changes R at none of them. Bit 9 changes 390 roots and bit 12 32,601, so the
script exits 1 for them, and a seed table with one entry changed or missing stops it with
exit 2. This enumerates the unit's own input range; it is not a proof over the RTL, and the
sign-off command still counts survivor 5 as missed. It also replaces the argument in R2's
record, which reasoned from the bit positions alone (a rounding bit "at 6 or above"): k is at
most 4, so the rounding bit is at 9 or above, and the enumeration shows that bit 9 itself does
reach R while bits 4 to 8 do not. The release bars leave no open item, so the
tile's release run fails on this check alone.

The top's release run
---------------------

The top's release run passes 29 checks, among them mutants (26 of 30 and 19 of 20, the same
survivors as R2), faults (4 of 4), record and DRC on the same 423 windows, and its figures
equal those of its ``make signoff`` run. Its bench runs took 717 s on the loaded machine. Its
only failed check is ``levels``: the tile's release report, which it read, says FAIL.
