D2: DRC of the top over more windows
====================================

The sign-off command runs the kit's deck on 423 of the top's 2,112 windows, and ``--seed``
draws others. D2 ran the deck alone on the top of R2, in the fresh clone of R2 at commit
7bc59dd, with one more seed, into a folder of its own:

.. code-block:: text

   signoff run signoff/kgre_top.toml --only drc --seed 2 -j 3 --out /var/cache/kgre/drc/top_s2

It ran beside R2 and took 12,247 s. Each window takes the deck two to three minutes of one
processor, so a draw of the top costs about 17 processor hours.

==== ======= ============== ============================== ========
Seed Windows Judged markers Stock-rule markers, not judged Time
==== ======= ============== ============================== ========
R2   423     0              238,956 in 14 rules            6,371 s
2    423     0              246,082 in 14 rules            12,247 s
==== ======= ============== ============================== ========

Both passed their three items (``gds/wires``, ``gds/cells`` and the deck's 258 rules). A
scratch count, which names each window by the centre of its clipped shapes rounded to 3 um,
finds 647 distinct windows in the two draws together; it may merge neighbouring windows, so
the figure is a lower bound. No window showed a judged marker, so nothing needed a fix.

Not run: seeds 3 and 4. Both were started beside R2 at fewer jobs and stopped, since at that
rate they would have taken five hours or more; seed 3 was started again at twelve jobs and
stopped to give the machine to run R3. Of the three further draws wanted at the top, one has
run.
