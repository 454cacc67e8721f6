B1: simulation time of the top bench
====================================

The top bench's twelve runs all pass in the simulator that sign-off uses, but they take far
longer than the 40 s that sign-off asks for (a note, not a failed check). The runs simulate
1,522,666 core cycles together at about 3,400 cycles a second. A profile of the runs shows
that nearly all of that time goes to tiles that are idle behind their clock gates, while the
hub builds the Gram. No change within the frozen RTL and the clock gate's netlist was found
that shortens it, so this record holds the measurement of B1 and its cause, and there is no
run after a fix.

Measurement
-----------

B1 was measured with ``signoff run signoff/kgre_top.toml --only bench -j 4`` at commit
b25e4cd, run folder ``/var/cache/kgre/h_bench/so_bench_b1``. The sign-off command reported::

   PASS  bench        16 of 16 items passed, 290 s
           note: the runs took 451 s in all; over 40 s makes gatesim and mutants slow

======================= ============== ======= ========== ============
Run                     Core cycles    Grams   Seconds    Cycles/s
======================= ============== ======= ========== ============
``directed``            140,726        2       43.5       3,233
``random``, seed 1      144,228        2       43.6       3,307
``random``, seed 2      144,127        2       44.9       3,207
``stalls``              79,631         1       23.9       3,337
``switch``              144,488        2       45.0       3,209
``core_reset``          145,321        2       43.0       3,376
``fab_reset``           75,535         1       21.5       3,506
``both_resets``         139,629        2       37.1       3,761
``frame``               141,975        2       41.1       3,452
``registers``           149,181        2       43.6       3,423
``corners``             139,403        2       39.6       3,520
``workload``            78,422         1       24.6       3,188
Total                   1,522,666      21      451.6      3,372
======================= ============== ======= ========== ============

Seconds are the simulator's own wall time of each run, four runs at a time. The earlier figure
of 557 s came from another run, which was not repeated.

Cause
-----

Each Gram build takes 67,210 core cycles from the build's start to ``STATUS.GRAM_VALID``, so
the 21 builds of the twelve runs hold 1.41 million of the 1.52 million cycles. The tiles have
no work during a build. A timed ``directed`` run spent 18.9 s in its first build, 1.1 s on
its 172 groups and 17.5 s in its second build, so the rate is the same (about 3,500 cycles a
second) whether the tiles are busy or not.

The sign-off bench does not use ``tb/models/ICGx1_ASAP7_75t_R.sv``. It writes its own model of
the clock gate from the cell's Liberty function into ``bench/models.sv`` of the run folder (a
level-sensitive latch of ``ENA | SE`` while ``CLK`` is low and ``GCLK = CLK & latch``), and it
builds with ``--x-initial unique --x-assign unique``, ``-O1`` and ``-Wno-UNOPTFLAT``. The
build reports no combinational loop when UNOPTFLAT is turned back on, and it has 1,918
gated-clock triggers and 1,925 sense triggers in its active region.

A sample profile of 40 s of the ``directed`` run (perf, 39,000 samples, nearly all of them
inside its two builds) splits as follows:

=========================================================== ============
Part                                                        Share
=========================================================== ============
Tiles' active-region logic (the clock gate latches          32.0%
and gated clocks of the 16 tiles)
Tiles' combinational logic after the clock edge             21.1%
Computing the active triggers (every gated clock's edge)    14.8%
Testing the trigger bits of the active region               12.4%
Testing the trigger bits of the NBA region                  5.4%
Hub and bench logic, all other                              14.3%
=========================================================== ============

Event counts in the same run give one pass of the NBA region and two passes of the active
region, with four computations of every trigger, per evaluation. An evaluation happens at
each edge of ``core_clk`` and ``fab_clk``. In every pass the simulator evaluates every clock
gate latch and gated clock of the design, because its active region runs that logic as one
block on any clock edge (both clocks, both directions). Every block of a tile's
combinational logic also runs at every rising edge of ``core_clk``, even with all of the
tile's gates shut. This is because the tiles' valid and control flops run on the free clock
and feed the same logic. So an idle tile costs about as much as a busy one. The tile bench
alone keeps its one tile busy at about 150,000 cycles a second, while 16 idle tiles with the
hub give 3,400.

Tried and not taken
-------------------

The following were built with the sign-off command's own options in
``/var/cache/kgre/h_bench/exp`` and timed alone on the ``fab_reset`` run. They took the bench
from the working tree while tests were being added to it, so their runs are 75,705 cycles
against 75,535 in B1. Both builds ran the same cycles and ended with ``BENCH PASS``.

================================================ ===============================================
Build                                            Result
================================================ ===============================================
Sign-off's clock gate model, as in B1            21.3 s, 3,558 cycles/s
The project's clock gate model in its place      9.0 s, 8,440 cycles/s (``stalls`` 11.9 s,
                                                 7,082 cycles/s)
``no_inline_module`` on the clock gate wrapper   Same scheduling sizes and 28 MB of C++ against
                                                 25.7 MB, so it was not built
Clock gates as a plain wire (bound only)         Bench fails, since gated flops then load in
                                                 every cycle, so it gives no bound
================================================ ===============================================

The project's model computes the same function (the latch holds ``ENA | SE`` while ``CLK`` is
low) as one guarded assignment, where sign-off's model is a chain of four conditions that the
simulator turns into a table lookup with a conditional write. With the project's model the
tiles' active-region logic falls from 32% to 12% of a shorter profile and their
combinational logic from 21% to 11%. What is left is mostly the gated-clock triggers (51%),
which the number of clock gates sets. The sign-off bench can only take that model as a cell
replacement in its configuration. That replacement is meant for delay lines, oscillators and
the project's own cells, and it would also replace the kit's cell in the gate-level runs.
It was therefore not made.

A change to the clock gate wrapper cannot remove this work. Each wrapper must instantiate the
cell for synthesis, and the sign-off bench simulates that cell with its own latch model
whatever the wrapper holds. The free-clock flops of the tiles are in frozen RTL.

What stays open
---------------

The bench stays far above 40 s. Even with each run limited to one Gram build, twelve builds
of 67,210 cycles are 806,520 cycles, which takes about 240 s at this rate. To reach 40 s, the
simulator would have to run about six times faster with all 16 tiles in place. Shorter runs
would need a change to the bench's structure (fewer Gram builds per run), not to the clock
gates. With the project's clock gate model the twelve runs would take about 190 s, which is
still far over. The four-state simulator runs the same twelve runs in about 10 s, and the
top's mutant and gate-level runs stay outside continuous integration.
