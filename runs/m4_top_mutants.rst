M4: mutants of the top
======================

The sign-off run of R1 left six survivors in the top's draw over all modules (24 of 30
caught, bar 26) and one in the control draw (19 of 20, bar 14). M4 adds two checks to the top
bench. Each survivor was then written by hand into a copy of the RTL, in the one instance that
the draw names, and every bench run was simulated against it in the four-state simulator. The
two survivors that the new checks catch were also run as the sign-off command runs them, from
its own mutated netlist of R1 in its simulator, with ``+signoff_mutant=N``.

New checks
----------

================================ ============================================================
Check                            What it requires
================================ ============================================================
ERROR read after each clear      A write of one to ERROR is followed by reads of ERROR in
(``fab_reset``, ``random``,      every fabric cycle, the first in the data phase of the write:
``frame``, ``corners``)          16 reads, or 32 where the clear follows a write of CTRL, so
                                 that it waits while that transfer is open. With the block
                                 idle, every read must show the cleared bits clear and the
                                 others unchanged.
RESULT_COUNT read along the      After the existing stalls traffic, groups are sent without a
results (``stalls``)             stall until 256 more results have come out (``+results=N``
                                 sets the total), and RESULT_COUNT is read in every fabric
                                 cycle. Each read must lie between the bench's own counts of
                                 four and one fabric cycles earlier and never go back.
================================ ============================================================

The clear check follows the specification, section "Configuration crossing": a read in the
data phase of a write sees that write, and once ERROR reads a bit as clear, only a new event
can set it again. The count window follows from the two-flop synchronizer and the registered
result handshake.

Run times
---------

The bench of M4 passes all twelve runs in the simulator of sign-off (``signoff run
signoff/kgre_top.toml --only bench -j 2``, folder ``/var/cache/kgre/h_pmut/so_bench2``), in
469 s for the runs together. The four-state runs pass as well, 4 to 7 s each.

============================ ============ ============ ===================== ================
Run                          Cycles, R1   Cycles, M4   Sign-off simulator    Four-state
============================ ============ ============ ===================== ================
``fab_reset``                75,535       75,705       25.7 s                4.7 s
``stalls``                   79,631       84,135       25.1 s                5.4 s
``frame``                    141,975      142,060      41.9 s                6.5 s
``corners``                  139,403      139,541      45.9 s                5.4 s
``random``, seeds 1 and 2    144,228,     144,383,     48.4 s, 43.9 s        5.2 s, 4.1 s
                             144,127      144,258
``stalls +results=32800``                 595,755      217 s                 14.0 to 21.4 s
============================ ============ ============ ===================== ================

The other runs keep their cycle counts. Times depend on the machine's load: the same twelve runs took
451.6 s in B1.

Survivors
---------

======================================= ============================================================
Survivor (R1 number)                    Fate
======================================= ============================================================
``kgre_cfg_cdc.sv:186`` ``idle`` stuck  Caught by ``fab_reset``: reads 2 and 3 after the clear of
at 1 in ``error_hidden`` (10)           REPEATED_USER give 6, expected 4, and reads 7 and 8 after
                                        the clear of PIVOT_CLAMP behind a CTRL write give 4,
                                        expected 0. The bench of R1 missed it.
``kgre_gray_counter.sv:25`` lowest-one  Caught only by ``stalls +results=32800``: after 32,770
term of bit 15 stuck at 1 (17)          results RESULT_COUNT reads 98,301. The term acts only
                                        once bit 15 of the Gray count is set, so no run shorter
                                        than 32,770 results can catch it. The default ``stalls``
                                        run passes on it.
``kgre_corr_mac.sv:78`` ``mac_reset``   Missed by every run, among them ``directed`` and
stuck at 0 for ``first_partial`` (4)    ``switch`` (a build that starts with the accumulator
                                        holding the last pair of the previous subband) and
                                        ``core_reset`` (a reset in mid-build, then a new build).
                                        The reset clears ``first_operand`` at the same edge, so
                                        the stale flag can reach the sum only while the sum and
                                        its product are still zero.
``kgre_tile_seq.sv:149`` ``b_conj``     Missed by every run, among them ``directed`` (single
reset value in tile 5 (5)               groups after reset), ``stalls`` (sparse groups) and
                                        ``core_reset`` (reset with tiles busy). ``b_conj`` is set
                                        only in steps without an operation, and the cell takes
                                        products only with a valid operation.
``kgre_clock_gate.sv:15`` tile 14       Missed by every run, among them ``stalls``, ``random``
accumulator gate stuck open (9)         and ``workload``. Every accumulation run of the schedule
                                        (254 steps) is a gapless run of valid steps that starts
                                        with its first term, and the accumulator is extracted in
                                        the cycle after its last term, before an extra load.
``kgre_rate.sv:517`` sum reset value    Missed by every run, among them ``directed``,
bit 9 in tile 11 (27)                   ``core_reset`` and ``both_resets``. The first layer of
                                        every group loads the sum, and the output register takes
                                        it only after the group's last layer.
``kgre_clock_gate.sv:13`` tile 8, reset Missed by every run, among them ``core_reset``,
inverted in the p4 gate, control draw   ``both_resets`` and ``fab_reset``. Out of reset the gate
(102)                                   stays open and the stage reloads its unchanged input, and
                                        in reset it misses its own reset but reloads the cleared
                                        input in the first cycle after.
======================================= ============================================================

The five survivors below the Gray counter are equivalent or change no port value by the
arguments given, but the prover of the sign-off command did not decide them in R1, so they
stay survivors. Each was missed by all thirteen runs above.

Open
----

The ``stalls`` run of the design's bench list now carries ``+results=32800``, so the bench
catches survivors 10 and 17, which with the 24 of R1 make 26 of the draw. The run takes
596,000 cycles (217 s in the sign-off simulator, against 25 s for ``stalls`` before), and every
gate-level start repeats it, so the top's bench and mutant checks take longer. No sign-off
mutant run had been made with the bench of M4 when this record was written; the closing
sign-off run gives the figures.
