G2: the gather's read time and the latency of one group
========================================================

The interface description gave the latency of one group as "about 300 cycles". The top
bench's directed run sends four single groups into an idle block and prints their latency,
from the cycle that accepts the group beat to the cycle that accepts its result beat, with
``res_tready`` high. In the four-state runs of the top bench at commit 47004cf (run B3,
``make sim-top-four-state``) they are:

.. code-block:: text

   [68135] group 0 latency 314 cycles
   [68445] group 1 latency 308 cycles
   [68755] group 2 latency 307 cycles
   [69065] group 3 latency 305 cycles

Only the dispatcher's read stage depends on the group. It reads the group's 28 Gram words
through four banks, one word a bank and cycle, serving every pending entry of the word read,
and gives at most four served entries a capture port in the next cycle. Entries served beyond
the four ports are pending again a cycle later and their words are read again. The stage ends
in the cycle in which nothing is pending or returned and the eighth diagonal is read.
``model/gather_read_time.py`` counts that stage cycle by cycle. For the four groups it gives
17, 11, 10 and 8 cycles, so each latency above is 297 cycles plus the group's read time.

Read times
----------

.. code-block:: text

   $ cd model && python3 gather_read_time.py --groups ../tests/cases/workload/groups.hex \
       --groups ../tests/cases/directed/groups.hex --search 40
   ../tests/cases/workload/groups.hex: 640 groups, read time histogram 8: 16, 9: 210, 10: 223, 11: 111, 12: 57, 13: 21, 14: 2
   ../tests/cases/directed/groups.hex: 40 groups, read time histogram 8: 1, 9: 15, 10: 14, 11: 9, 17: 1
   search of 40 restarts, seed 1: worst read time 19 cycles, users [18, 62, 34, 26, 19, 48, 50, 2]

The same search with seeds 2, 3 and 4 (60 restarts each) also ended at 19 cycles, and none
found a longer read. The groups of 19 cycles have a bank with 15 or 16 words, such as users
8, 56, 39, 60, 40, 59, 25 and 24 (bank words 2, 2, 15 and 0).
The search over class multisets (``model/gather_search.py``) bounds the words of one bank to
16, but the four capture ports add cycles where more than four entries are served at once.
A scratch bench of the dispatcher alone in the simulator, not kept, sent the groups with read
times 17, 8 and 19 (three of them) and counted 23, 14 and 25 cycles from the group beat to
the dispatcher's launch, the read time plus six in each case, as the model says.

Consequence
-----------

The reads of successive groups do not overlap, so a stream of groups whose reads take 19
cycles is gathered at one group every 19 cycles, against the 18 cycles that ``288 /
NUM_TILES`` asks at 16 tiles. The workload's groups read in 8 to 14 cycles and its group rate
meets the goal (``group_interval_x_tiles``). The specification and the interface description
now give the latency as 297 cycles plus the read time, and the sustained rate for groups that
read within ``288 / NUM_TILES`` cycles.

Not done: no proof bounds the read time over every group. A bounded model check of the
dispatcher RTL from reset, with the group free and its launch required by the cycle that a read
of 18 or of 19 cycles gives, ran 50 minutes in each case without an answer, and an unbounded
check of the second ran 100 minutes without one; their harnesses were scratch files and are
not kept. The 19 cycles are the most that the searches found. The miss stands in
``signoff/pending`` as ``kgre_gather_read_time``.
