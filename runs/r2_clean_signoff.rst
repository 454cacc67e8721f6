R2: one clean sign-off of both levels
=====================================

R2 is one ``make signoff`` from a fresh clone at commit 7bc59dd, in a folder of its own with
an empty build folder, at eight layout threads and twelve sign-off jobs:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record

It built both levels to GDS and wrote the hand-off views (17 minutes), ran the sign-off
command on the tile (1,434 s) and then on the top (6,475 s), and then the project's own
checks (2 minutes): 2 hours 32 minutes in all. The machine also ran DRC draws of the top
(record D2) beside it.

The layouts are those of R1 (tile) and P5 (top): the final DEF and netlist of both levels are
byte for byte those of the fresh clone at commit 9579231 (run S5), whose tile equals R1's and
whose top equals P5's. ``make picture`` on R2's final DEF draws ``doc/layout_top.png`` byte
for byte as committed.

Verdicts
--------

.. code-block:: text

   SIGNOFF OPEN kgre_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros,
     antenna, rebuilt, levels, record
   SIGNOFF FAIL kgre_top (not signed off): 26 passed; failed: mutants, faults; open: levels; not applicable:
     lock, frozen, antenna, rebuilt, record

The lock check has nothing to compare in a clone outside the project's folder; ``signoff
lock`` in the project says LOCK PASS. ``runs/signoff_excerpts.rst`` holds the lines of both
runs.

Why the top failed, and what followed:

- ``mutants``: the bench of M4 catches 26 of 30 in the draw over all modules (86.7%, bar
  85%) and 19 of 20 in control logic, so both bars are met. The check failed because the
  pending row ``kgre_top:mutants`` was still listed ("nothing fails under the pending row:
  remove the row"). Commit 47a8004 removes the row.
- ``faults``: the fault on flat timing (``tile_result_port_detour``) failed on its clean copy.
  ``make flat-timing`` also compares the flat figures with the top's sign-off report, and in a
  sign-off run that report is not yet written. Commit 47a8004 adds ``make
  flat-timing-sessions``, which times both corners without the comparison, and the fault
  runs it. ``signoff run signoff/kgre_top.toml --only faults`` at that commit on R2's
  layouts: 4 of 4 faults pass. ``make flat-timing`` with the comparison still passes.
- ``levels``: open while the tile's run is open.

At commit 47a8004 the top's run would therefore say SIGNOFF OPEN, with only ``levels`` open
for the tile's mutants. No whole run has confirmed that yet.

Before and after
----------------

=================================== ======================== ======================== =========================
Figure                              R1                       R2                       Cause of the change
=================================== ======================== ======================== =========================
Tile setup / hold (SS / FF)         +15.2 / +13.6 ps         +15.2 / +13.6 ps         same layout
Tile hold at SS                     +35.2 ps                 +35.2 ps                 same layout
Tile power, TT workload             6.761 mW                 6.761 mW                 same layout
Tile IR drop                        0.352%                   0.352%                   same layout
Tile clock latency / skew           184.5 / 27.8 ps          184.5 / 27.8 ps          same layout
Tile mutants, all / control         24 of 30 / 17 of 20      24 of 30 / 17 of 20      same bench (M3)
Top setup (SS)                      +28.0 ps                 +48.6 ps                 north row of P5
Top hold (FF / SS)                  +14.3 / +30.1 ps         +14.4 / +36.2 ps         north row of P5
Top clock latency / skew            420.5 / 39.0 ps          404.6 / 41.8 ps          north row of P5
Top port skew, worst corner         20.9 ps                  14.4 ps                  north row of P5
Top power, TT workload              147.3 mW                 148.0 mW                 north row of P5
Top IR drop, VDD / VSS              0.750% / 0.695%          0.750% / 0.739%          north row of P5
Top cells placed / cell area        61,827 / 8,280 um2       61,909 / 8,245 um2       north row of P5
Top wire length                     741,914 um               754,424 um               north row of P5
Top DRC stock markers (not judged)  239,382                  238,956                  north row of P5
Top mutants, all / control          24 of 30 / 19 of 20      26 of 30 / 19 of 20      bench of M4
Top bench runs                      465 s                    529 s                    M4's run across the wrap
Top faults                          not run                  3 of 4 (4 of 4 at        flat timing fault needed
                                                             47a8004)                 the report
=================================== ======================== ======================== =========================

Every R2 slack is above R1's, so no margin was given away. Both levels' DRC passes on the
windows drawn (36 of 84 in the tile, 423 of 2,112 in the top), and LVS, routing, grid,
electrical, clocks, constraints, coverage (100% at both levels) and the gate-level runs pass
at both levels.

The top's IR drop of S5 (0.64%) is not comparable with R2's: S5 ran the IR check alone in a
build folder without the tile's sign-off report, so the tiles' own power was not counted, and
its worst point lay in the hub. R2's worst point is in tile 10, as in R1.

The top's power report counts 138.18 mW in its macros: the 16 tiles at their own run's
6.761 mW (108.18 mW), the six SRAMs at about 3.0 mW each from their Liberty view (its clock-pin
energy and leakage, 18.0 mW), and the 2 mW that the configuration states for each SRAM on top
of that (12.0 mW). The top's own cells take the other 9.8 mW.

Own checks
----------

================== =========================================================================
Check              Result
================== =========================================================================
scan-sim-tile      PASS, 2 chains of 2,638 flops, 2 s
scan-sim-top       PASS, 16 chains of 5,811 or 5,812 flops and one of 198, every tile as its
                   netlist, 10 s
reset-x            PASS, 5 runs
check-layout-tile  PASS, utilization 64.9%, SLVT 4.2%
check-layout-top   PASS, 7 of 7 and 3 of 3: utilization 62.1%, SLVT 12.6% of cells (8.7% of
                   area), channels 11.664 / 11.880 / 11.880 um, keep-out empty in the DEF and
                   on every GDS layer
check-ir           PASS, tile 0.352% + top 0.750% = 1.102% against 3%
flat-timing        PASS, setup +11.2 ps (SS), hold +35.2 ps (SS) and +14.2 ps (FF); flat minus
                   sign-off hold 0.6 ps (SS) and 0.5 ps (FF)
clock-tree-tile    PASS, core clock at the registers 170.9 to 199.0 ps (SS), skew 28.0 ps, at
                   port registers 6.6 ps
clock-tree-top     PASS, top registers 383.0 to 421.5 ps (SS), skew 38.5 ps, at port
                   registers 25.9 ps; tile clock pins 222.2 to 235.1 ps; SRAMs 393.6 to 402.5 ps
read-views         PASS at the slow, typical and fast views and in the layout database
accumulate-slack   PASS, +39.1 ps (SS) on the accumulator loop of the tile's multiply-accumulate
================== =========================================================================

The accumulate loop's worst slack in the signed-off tile is +39.1 ps at SS, from
``u_cmac.acc_re[0]`` to ``u_cmac.acc_re[31]``.

The tile's mutants
------------------

The six survivors of the tile are those of M3. What each changes, as read in the RTL:

- 5, ``kgre_rsqrt``: bit 4 of the product stuck at 0. The rounding constant sits at bit 13 - k
  (6 or above) and the shift drops 14 - k bits (7 or above), so clearing bit 4 borrows nothing
  and no kept bit moves. Equivalent.
- 8, ``kgre_rate``: bit 40 of P inverted before the shift. It reaches the fraction only when
  the leading one lies at bit 41 to 47, where (40 - e) 512 - LOG is below zero and the layer
  rate is clamped to 0 whatever the fraction. Equivalent.
- 10, ``kgre_rate``: ``p0_first`` set by reset. The set flag travels down the pipe beside a
  valid bit that reset cleared, and the sum register's clock gate opens only with a valid
  bit, so the sum never sees it. Equivalent with ``test_mode`` low.
- 25, ``kgre_cmac``: the accumulator's first-term flag set by reset; the same case.
- 9, ``kgre_tile_regs``: a T or W write also written into an L slot that has been read for
  the last time in that group; no port effect for a sender within the specification.
- 18, ``kgre_tile_regs``: bit 14 of the shadow tag's reset value, reached only by a data beat
  that comes without a header; no port effect for a sender within the specification.

The sign-off command gives each proof 20 s of processor time (``prlimit --cpu=20`` in each
``mutants/proofs/proofN.log.cmd``), and ``patience = 30`` did not raise it, so it decided none
of the six. They are argued, not proved, and each was missed by three runs aimed at it (M3).
The draw and the design stay as they are, so the tile's mutants stay open at 24 of 30, and
the top's ``levels`` check stays open with it.
