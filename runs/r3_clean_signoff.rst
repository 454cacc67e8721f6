R3: the clean sign-off after R2's mends
=======================================

R3 is one ``make signoff`` from a fresh clone at commit be557f2, which holds the two mends
of 47a8004 (the flat timing fault runs ``make flat-timing-sessions``, and the top's mutant row
is off the pending list), in a folder of its own with an empty build folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record

It started at 18:47 and ended at 21:08 (UTC): the flow to the hand-off views, the tile's
sign-off run (1,336 s), the top's (6,043 s) and the own checks.

.. code-block:: text

   SIGNOFF OPEN kgre_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros,
     antenna, rebuilt, levels, record
   SIGNOFF OPEN kgre_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna,
     rebuilt, record

Every figure of both reports equals R2's but the benches' run times (tile 6.6 s, top 618 s
against 8.1 s and 529 s, with a different load on the machine), and ``--record`` left
``runs/signoff.csv`` unchanged. The top's mutants pass (26 of 30 and 19 of 20, with the same
survivors as R2), and its faults pass 4 of 4. The only open items are the tile's mutants
(24 of 30, on the pending list with the cause of each survivor) and the top's ``levels``
check, which is open while the tile's run is. Every own check passes, as listed below.

The figures of the README and the integration notes are R2's, which R3 repeats.

================== =========================================================================
Own check          Result
================== =========================================================================
scan-sim-tile      PASS, 3 s
scan-sim-top       PASS, 11 s
reset-x            PASS, 2 s
check-layout-tile  PASS, 16 s
check-layout-top   PASS, 49 s
check-ir           PASS, 1 s
flat-timing        PASS, setup +11.2 ps (SS), hold +14.2 ps (FF), 69 s
clock-tree-tile    PASS, 21 s
clock-tree-top     PASS, 33 s
read-views         PASS, 2 s
accumulate-slack   PASS, +39.1 ps (SS), 8 s
================== =========================================================================

The accumulate loop's worst slack in the tile is +39.1 ps at SS, as in R2.
