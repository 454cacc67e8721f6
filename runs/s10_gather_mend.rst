S10: the gather's read time bounded, and a new top
===================================================

Two faults were mended, one in the RTL and one in the layout, and both levels were signed off
again at both grades.

The gather's read time
----------------------

The dispatcher's read stage reads the group's Gram words, one a bank and cycle, and four
capture ports take the served entries into the staging buffer. Before commit 4c3be54
the ports went to the four lowest served entries, and an entry beyond them went back to
pending, to be read again two cycles later at the earliest. Its bank could sit idle in between,
and the next group's reads waited for it. Run G2 found groups that read in 19 cycles, and the
stream bench (below) showed what that costs: a stream of users 8, 56, 39, 60, 40, 59, 25 and
24 ran at one group every 19 cycles at 16 tiles, above the 18 of ``288 / NUM_TILES``.

Two changes to ``rtl/kgre_dispatch.sv`` (commit 4c3be54) mend it at that cause.

- A bank whose entries found no port reads the same word again in the next cycle, in place of
  a new word, so every bank reads a word in every cycle until its entries are captured.
- The ports go first to the served entries of the bank that holds the most of the group's 28
  pairs. That bank then reads each of its words once, and every other bank holds at most 14
  pairs.

With both, the specification (Group stream and dispatch) bounds the read time: every bank
other than the busiest reads its ``W`` words by cycle ``W + (28 - W) / 4``, at most 17. The
gather search now counts that bound over all 477,258 class multisets and over the groups with
repeated users whose busiest bank reads 15 words or more, checks it against the model's read
time of 6,000 random groups, and fails above 18 cycles:

.. code-block:: text

   $ python3 model/gather_search.py
     read time bound over the multisets 17 cycles, other banks hold at most 14 pairs
     repeated users: 1 groups with 15 words or more in a bank, the others at most 18 cycles
     bound checked on 6000 random groups: holds
   FIGURE gather_read_time_bound 18
   $ python3 model/gather_search.py --read-limit 17
   FAIL read time bound 18 cycles is above the limit of 17

A first version with the re-read alone, and the ports still to the lowest entries, was counted
over every order of the 49 class multisets with a bank of 15 or 16 words (1,995,840 orders):
it read users 18, 11, 50, 14, 2, 0, 3 and 34 in 19 cycles, since a busy bank could lose its
port to other banks' larger words in several cycles. Giving the busiest bank the ports first
brought that group to 17 cycles and made the bound independent of the order.

The model's read time (``gather.read_time``) follows the RTL cycle by cycle. A scratch bench
of the dispatcher alone in the simulator, not kept, sent 3,901 groups one at a time (random
groups, groups with repeated users, and the class multisets with 14 words or more in a bank,
in shuffled orders) and counted the same read time as the model for every one. The top bench's
four single-group latencies are 297 cycles plus the read time (314, 308, 306 and 305 cycles
for 17, 11, 9 and 8). The workload's groups now read in 8 to 13 cycles and the example group
in 16.

The stream bench ``kgre_top_stream_tb`` (commit 9091f01, ``make sim-top-stream``, run in
continuous integration) sends 480 of the example group back to back after a build and fails
where the mean interval over groups 49 to 480 is above ``288 / NUM_TILES``:

=================================== ================= ================= ================
RTL                                 Tiles (limit)     Groups every      Results every
=================================== ================= ================= ================
Before the mend (781cc36)           16 (18)           19.000, FAIL      19.032
Before the mend                     12 (24)           21.151            21.084
Mended (4c3be54)                    16 (18)           16.000            16.053
Mended                              12 (24)           21.104            21.114
=================================== ================= ================= ================

At 12 tiles the tiles set the rate (254 cycles a group each). Every result matched the model.

The new top
-----------

The RTL change reaches only the top, so ``make handoff THREADS=8`` built the top again from
synthesis (17:10 to 17:19 UTC) from the flow inputs of commit 9091f01. It also took the tile
through its stages again, and the tile's final DEF came out with the same MD5 as S9's
(``957f394a…``), so the tile is byte for byte release 1.2's. Before the sign-off run, run Q4
measured the new top by the sign-off command's power check alone at both grades, each into a
folder of its own, with S9's tile runs standing for the tile: block 140.386 and 145.139 mW,
own cells 7.840 and 8.127 mW, the figures that S10 then gave.

S9's top had taken the block to 145.21 mW at 909 ps, 0.01 mW over its budget, with its own
cells at 8.182 mW. The new top's own cells take 0.055 mW less at 909 ps, and by group they
differ from S9's as follows (TT, workload, 943 ps, the power check's table of instances
grouped by ``make measure-power`` on each run's own table, in mW):

====================== ================= =================
Group                  S9                S10
====================== ================= =================
Clock tree             664 cells, 2.253  570 cells, 2.243
Clock gates            0.075             0.074
Registers              2.331             2.283
Logic                  2.040 + 0.034     1.920 + 0.036
Repeaters              1.008 + 0.026     1.146 + 0.017
Port buffers           0.097             0.082
Hold buffers           0.029             0.041
Own cells              7.893             7.840
====================== ================= =================

The top's registers see the clock 11.0 ps earlier than in S9 (407.7 against 418.7 ps at SS),
with 94 fewer clock buffers, and logic and registers take 0.17 mW less, while the repeaters
take 0.13 mW more. The synthesized netlist differs from S9's in the dispatcher (31,333 against
30,869 cells), and placement, tree and repair follow from it. No setting of the flow changed.
The block now meets its budget by 0.11 mW at 943 ps and by 0.06 mW at 909 ps. The trials of
run W3 saw the top's own cells move by a few tenths of a milliwatt from one build to the next,
so these margins belong to this layout; the tiles, at 0.24 mW above their share at 909 ps,
leave the block little room (``kgre_tile*:goals:power_mw`` in ``signoff/pending``).

Run
---

S10 is one ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` at commit 9091f01
in the project's build folder, started at 17:30 UTC after the build above. Both tile grades
ran side by side, then both top grades (7,371 and 7,329 s, the DRC draw 7,285 s of it), then
the own checks at both grades, which ended at 19:52 UTC. A first start a minute earlier had
stopped at once, because the tile runs' folders held a file that Q4 had put there.

Verdicts
--------

.. code-block:: text

   S10  SIGNOFF OPEN kgre_tile (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
   S10  SIGNOFF OPEN kgre_tile_1g10 (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
   S10  SIGNOFF OPEN kgre_top (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, record
   S10  SIGNOFF FAIL kgre_top_1g10 (not signed off): 28 passed; failed: goals; open: levels; not applicable: frozen, antenna, rebuilt, record
   own checks: 19 of 19 pass (five once, seven at each grade)

The 909 ps top failed its goals check only on ``nothing fails under the pending row
kgre_top_1g10:goals:power_mw: remove the row``: its power, 145.14 mW, meets the budget, and
the row is removed. Run Q5 ran the 909 ps top's design, size, bench, slack, power and goals
checks again without the row: the power goal passed at 145.14 mW, and the die area goal had no
figure, since the checks that measure it were left out. The tile's runs are open on the mutant bar, tried again here with the same
outcome (every proof under ``prlimit --cpu=20``, the same six survivors), and on the tile's
power goal (6.406 and 6.645 mW); ``levels`` is open on those rows.

Figures
-------

=============================================== ================= ================= ================
Figure                                          S9, 943 / 909 ps  S10, 943 ps       S10, 909 ps
=============================================== ================= ================= ================
Top setup (SS) / hold (FF)                      +82.4, +48.4 /    +51.9 / +9.2 ps   +17.9 / +9.2 ps
                                                +8.3 ps
Flat setup (SS) / hold (SS, FF)                 +54.1, +20.1 /    +54.1 / +25.2,    +20.1 / the same
                                                +12.9, +8.9 ps    +9.0 ps
Top cells at synthesis / placed                 30,869 / 41,180   31,333 / 42,418   one layout
Top wire                                        709,340 um        709,556 um        one layout
Block power                                     140.45 / 145.21   140.39 mW         145.14 mW
Top's own cells                                 7.893 / 8.182     7.840 mW          8.127 mW
Top IR drop, worst rail                         0.852 / 0.882%    0.748%            0.775%
Insertion at the top's registers (SS), mean     418.7 ps          407.7 ps          the same
Port registers, spread (own check) / farthest   26.3 / 12.3 ps    30.2 / 20.1 ps    the same
from their mean (sign-off, at most 5%)
Group interval x tiles (workload)               254.4 cycles      15.901 x 16 =     the same
                                                                  254.4 cycles
Top mutants, all / control                      26 of 30, 19 of   26 of 30, 19 of   the same
                                                20                20
Top DRC, judged markers                         0 on 423 windows  0 on 423 windows  the same windows
Repair stage's port buffers                     0 added           0 added           one layout
=============================================== ================= ================= ================

The tile's figures are S9's: setup +63.3 and +29.3 ps, hold +8.4 ps, power 6.406 and 6.645 mW,
IR drop 0.288 and 0.299%.

Run D6 drew the top's DRC windows again with ``--seed 5`` (``--only drc -j 14``, 1,876 s):
3 of 3 items pass, with 0 judged markers on 423 windows. A scratch count, which names each window
by the centre of its clipped shapes under 60 um, rounded to 3 um, finds at least 648 distinct
windows in the two draws together, 173 of them in both; it may merge neighbouring windows, so
the figure is a lower bound.

Not run: a release run.
