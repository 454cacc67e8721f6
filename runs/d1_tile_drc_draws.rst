D1: DRC of the tile over more windows
=====================================

The sign-off command runs the kit's deck on 36 of the tile's 84 windows, and ``--seed`` draws
others. D1 ran the deck alone on the tile of R1 with four more seeds, each into a folder of its
own, at three jobs:

.. code-block:: text

   signoff run signoff/kgre_tile.toml --only drc --seed N -j 3 --out /var/cache/kgre/drc/tile_sN

The tile's layout is that of R1, and the fresh clone built at commit 9579231 gives the same
final DEF byte for byte, so the draws hold for the current tile.

==== ======= ============== ============================== =======
Seed Windows Judged markers Stock-rule markers, not judged Time
==== ======= ============== ============================== =======
R1   36      0              17,423                         1,031 s
2    36      0              16,157                         960 s
3    36      0              17,466                         917 s
4    36      0              17,900                         911 s
5    36      0              17,968                         1,179 s
==== ======= ============== ============================== =======

Each run passed its three items (``gds/wires``, ``gds/cells`` and the deck's 258 rules). The
five draws together cover 79 distinct windows of the 84, counted by the position of each
window's layout in the runs' ``drc`` folders. No window showed a judged marker, so nothing
needed a fix.

Not run: the top's windows with other seeds. A draw of the top's 2,112 windows is most of a
top sign-off run, and it was left for the layouts of the closing sign-off run.
