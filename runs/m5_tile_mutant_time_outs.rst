M5: the tile's mutant proofs with and without patience
======================================================

The tile's configuration sets ``patience = 30``, which the sign-off command's help says
multiplies every tool's time-out for a large design. The mutant check still gives each
proof of a survivor 20 s of processor time. M5 compares the command lines of two whole tile
runs with the release bars, on the same layouts and sources:

- with patience: the tile's release run of V1 (``signoff run signoff/kgre_tile.toml
  --release -j3``, fresh clone at 50ced88);
- without it: a fresh clone at commit 731e258 whose ``signoff/kgre_tile.toml`` had only its
  ``patience = 30`` line removed, run with ``--release -j4`` on V1's build folder, into a
  folder of its own (2,153 s for the mutant check).

Both runs wrote 370 command files (``*.cmd``) at the same places. With the output and
temporary folders taken out, the command lines are the same but for the job count that
``-j`` passes to the compile steps (3 against 4). The time limits in them are the same:

.. code-block:: text

   with patience 30      54 x prlimit --cpu=20 (mutants/proofs/proof*.log.cmd)
                         13 x prlimit --cpu=13 (mutants/proofs/spread*.log.cmd)
   without patience      54 x prlimit --cpu=20
                         13 x prlimit --cpu=13

No other command line holds a time-out. Both runs gave the same verdict to every one of the
54 mutants in ``mutants.csv`` (in the all draw 24 caught, 2 proved equivalent and the same
six survivors; in the control draw 17, 2 and 3), and the same SIGNOFF FAIL on ``mutants``
alone. Patience moved none of the time-outs that the command
lines show; time-outs that the command keeps inside itself cannot be seen this way, and no
check of either run timed out.

The proofs' limit is therefore a fault of the command for this design: a proof of a tile
mutant that needs more than 20 s of processor time stays a survivor whatever the
configuration says. The tile's mutant row in ``signoff/pending`` now gives that as a
``tool:`` reason, and own checks stand in for the survivors where they decide.

Own proofs of the survivors
---------------------------

``tests/mutants/prove_survivors.py`` proves each survivor's mutated unit against the original
from reset, with every input free after two reset cycles (later resets too) and the scan
controls held low. Each mutation is a patch in ``tests/mutants/survivors/``. Multipliers with
two variable operands are cut: their product becomes an input that both copies share and
their operands are compared as outputs, which can only widen what the proof must cover. The
team's equivalence tool runs first in its reset mode (``tools/sequential_equiv.py``); where it
gives no answer, a bounded search and PDR in the open tools take the rest of the time. Run on
the RTL of commit 1c99045 with four threads and the default wall time of 600 s a survivor,
it printed:

.. code-block:: text

   survivor 8: PROVED equivalent (team check from 2 reset cycles with free inputs, 15 s)
   survivor 9: UNDECIDED (team check gave no answer in 300 s, PDR stopped at its wall limit, none in 19 frames, 680 s)
   survivor 10: PROVED equivalent (team check from 2 reset cycles with free inputs, 16 s)
   survivor 25: PROVED equivalent (team check from 2 reset cycles with free inputs, 37 s)

and exited 1, because survivor 9 is undecided. Its unit is the tile with the rsqrt and rate
units as boxes, since the order of the slot reads comes from the sequencer. The equivalence
tool finds no relation between the registers: the two copies of slot 21 do differ between the
T write and the next swap, which a relation of equal registers cannot express. By the schedule
table, slot 21 is last read at step 209, T and W write index 21 at steps 212 and 222, and the
next swap reloads the slot, so survivor 9 stays argued.

The check was seen to fail on a bad input: with ``--only 10 --patch
tests/mutants/rate_output_bit.patch``, which inverts bit 0 of the held rate, it reports
``survivor 10: DIFFERS at cycle 11 (output res_rate[0] ...)`` and exits 1. Cycle 11 is
the six pipeline stages from a valid last layer at cycle 2 and the output register.

Weaknesses: survivor 9's run took 680 s against the 600 s wall, so the wall is not a hard
bound. The candidate's x values are set to 0 before the proof, which picks one of the values
that the RTL leaves free. The proofs of 8, 10 and 25 rest on the team's tool alone; PDR in
the open tools did not settle them within 180 s.
