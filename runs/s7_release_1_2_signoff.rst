S7 and S8: sign-off of release 1.2's layouts, with their figures recorded
==========================================================================

S7 is one ``make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record`` at commit 0cc6579
in the project's build folder, emptied first. It built both levels from synthesis to GDS and
wrote the hand-off views in 18 minutes (22:29 to 22:47 UTC; release 1.1 took 16 in V2), ran
the tile at both grades side by side, and then the top at both grades side by side. The top's
runs failed the electrical check at both grades and were stopped after 27 of their checks
(below), and S8 signed off the top again after the repair stage on the routed wires had been
mended. The tile's layout, netlist and views of S8's build are byte for byte S7's, so S7's
tile runs stand for release 1.2's tile.

S8 is, at commit 392b73f, the same build folder rebuilt with ``make handoff THREADS=8``
(the tile again from routing, the top from synthesis, since the tile's stage records changed
with the repair script), then ``signoff run`` of each top grade with ``--record`` and
``--only`` every check but five: bench, coverage and mutants, which read the RTL alone and of
which S7's top runs had passed the first two, and gatesim and drc, which take hours at the top
and are left to the release run, side by side with six jobs each, beside a second run of the tile's 1.10 GHz
configuration (below). The own checks of ``make signoff`` then ran at both grades.
S8's build took 10 minutes (00:15 to 00:25 UTC), its sign-off runs, own checks and the
group-phase runs until 01:50.

Verdicts
--------

.. code-block:: text

   S7  SIGNOFF OPEN kgre_tile (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, macros, antenna, rebuilt, levels, record
   S7  SIGNOFF FAIL kgre_tile_1g10 (not signed off): 26 passed; failed: goals; open: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, record
   S7  kgre_top, kgre_top_1g10: stopped after 27 checks; electrical failed (port_buffers), the other 26 run passed
   S8  SIGNOFF OPEN kgre_tile (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, macros, antenna, rebuilt, levels
   S8  SIGNOFF OPEN kgre_tile_1g10 (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, macros, antenna, rebuilt, levels
   S8  SIGNOFF FAIL kgre_top (not signed off): 23 passed; failed: levels, goals; not run: bench, coverage, mutants, gatesim, drc
   S8  SIGNOFF FAIL kgre_top_1g10 (not signed off): 21 passed; failed: power, ir, levels, goals; not run: bench, coverage, mutants, gatesim, drc
   S8  kgre_top and kgre_top_1g10 again, --only bench,power,ir,levels,goals: 3 passed each; open: levels; goals: only figures of the first run missing
   own checks: 19 of 19 pass (five once, seven at each grade)

S8's first top runs had every check pass that reads the layout but for three, which failed on
how S8 was run, not on the layout. The rebuild had written the tile's GDS again (the same
layout, other bytes), so the tile's S7 run no longer judged it: ``levels`` said "no run of its
own has judged this GDS", and the 1.06 GHz top counted its tiles at nothing (37.7 mW). The
1.10 GHz top read the tile's report while the tile's second 1.10 GHz run was rewriting it
(``power``, ``ir`` and ``levels``: "there is no file"). The tile then ran again at both grades
on the new GDS (both SIGNOFF OPEN), and each top ran ``bench``, ``power``, ``ir``, ``levels``
and ``goals`` again with ``--record``: power, IR and bench passed, ``levels`` is open (the
tile's open rows), and the goals passed but for the figures that only the first run measured
(die area, period), whose goals passed there. The own checks' flat timing compared with a
run of ``--only slack,electrical,clocks`` at 943 ps (all pass) and with the first 1.10 GHz run,
since the second runs hold no slack.

The tile's power goal is missed at both grades (6.406 mW against 6.39 at 943 ps, 6.645 mW
against 6.63 at 909 ps). Its pending row named the 1.06 GHz configuration only, so the
1.10 GHz run failed where the 1.06 GHz run was open; the row is now ``kgre_tile*``, and the
tile's 1.10 GHz configuration ran again in S8 on the same layout. Every other check of both
tile runs passed but the mutants, which are open under their ``tool:`` row.

S7's top runs failed ``electrical`` at both grades with ``port_buffers: 3 ports meet logic with
no buffer or pad between: chan_tdata[2], chan_tdata[32], chan_tvalid``: the timing repair after
the clock tree had removed the three ports' input buffers and folded them into AND gates
(``remap`` cells). Every other check that had ended passed at both grades (lock, size,
structure, design, placement, equiv, crossings, parasitics, grid, slack, corners, lvs, macros,
clocks, exceptions, constrained, sdc, bench, rtl, coverage, power, routing and ir), and DRC,
mutants, gatesim, faults, levels, goals and record were still running or waiting when they were
stopped. The repair stage on the routed wires (``flow/eco_repair.tcl``) now puts a buffer back
at any input port whose net reaches logic, keeps it from the later repairs and lets the router
update the touched nets; on S8's top it added exactly those three and reported 0 routing
violations.

S7's 1.06 GHz top also counted each tile at 6.645 mW, the 1.10 GHz tile run's figure, since
its configuration did not name its tile's report and both grades' reports stood under
``build/signoff``; the 1.06 GHz top now names ``build/signoff/kgre_tile/report.json``
(commit 5d428a9), as the 1.10 GHz top names its own grade's run.

Figures
-------

Power is the workload's at the typical corner over the whole workload run, at each grade's
period, with each SRAM at its Liberty view and 2 mW, as in release 1.1. Timing is the sign-off
command's, with extracted parasitics, 5% OCV, 28 ps of setup and 8 ps of hold uncertainty.
The budgets are the specification's ("Power budget"). The tile's figures are S7's, the top's
and the own checks' S8's.

=========================================== ======================= ======================= =======================
Figure                                      Budget or bar           Release 1.2, 943 / 909  Release 1.1 (V2)
=========================================== ======================= ======================= =======================
Tile power (workload)                       6.39 / 6.63 mW          6.406 / 6.645 mW        6.733 / 6.984 mW
Top's own cells (``make check-power``)      8.2 / 8.5 mW            7.662 / 7.943 mW        9.122 / 9.454 mW
Block (``kgre_top``)                        140.5 / 145.2 mW        140.21 / 144.96 mW      146.84 / 151.84 mW
Tile setup / hold slack (SS / FF)           not negative            +63.3, +29.3 / +8.4 ps  +54.8, +20.8 / +14.1 ps
Top setup / hold slack (SS / FF)            not negative            +87.8, +53.8 / +8.2 ps  +80.8, +46.8 / +14.0 ps
Flat setup (SS) / hold (SS, FF)             not negative            +54.1, +20.1 / +18.6,   +47.2, +13.2 / +32.5,
                                                                    +8.2 ps                 +14.5 ps
Accumulate loop, worst slack (SS)           reported                +62.9 / +28.9 ps        +47.2 / +13.2 ps
Read-back, worst port setup (SS) / hold     not negative            +151.7 / +117.7;        +160.0 / +126.0;
(FF)                                                                +22.4 ps                +29.7 ps
Static IR drop, tile / top / together       0.75 / 2.25 / 3%        0.288 / 0.731 / 1.018%  0.341 / 0.747 / 1.088%
                                                                    (909 ps: 1.055%)        (909 ps: 1.129%)
Insertion at the top's registers (SS)       balanced                398.1 ps mean, 32.1 ps  428.7 ps mean, 34.8 ps
                                                                    spread                  spread
Insertion at the tiles' clock pins (SS)     reported                192.2 to 210.4 ps       223.3 to 235.2 ps
Port-register skew, tile / top (SS)         30 ps                   15.7 / 17.5 ps          16.2 / 27.2 ps
Cells, tile: synthesis / placed             about 26,000            25,260 / 28,794         24,702 / 28,967
Cells, top: synthesis / placed              planned ceiling 30,000  30,805 / 42,042         30,651 / 61,014
SLVT share, tile / top                      28%                     3.5 / 7.6%              2.7 / 10.8%
Wire, tile / top                            reported                155,369 / 705,128 um    154,444 / 726,809 um
Channels (widest)                           12 um                   11.664 / 11.88 um       11.664 / 11.88 um
Tile DRC windows, judged markers            0                       36 of 84, 0             36 of 84, 0
Tile mutants, all / control                 26 of 30, 14 of 20      24 of 30, 17 of 20      24 of 30, 17 of 20
Tile sign-off time, 943 / 909 ps (S7)       reported                1,090 / 1,225 s         1,900 / 1,624 s
=========================================== ======================= ======================= =======================

The top's own cells are its figure less its 16 tiles and six SRAMs (``make check-power``,
which reconciles them with the sign-off's macro power). The insertion and skew figures are the
own clock-tree checks' (``clock-tree-top``, ``clock-tree-tile``), the read-back's the own check
``read-views``, at both grades. The top's DRC and mutants were not run on release 1.2's top,
and its gate-level runs only after S8 (below).

What the recovery cost
----------------------

- Slack: setup grew at both levels and both grades (tile +8.5 ps, top +7.0 ps, flat +6.9 ps).
  Hold slack fell to +8.4 ps (tile) and +8.2 ps (top) at FF, from +14.1 and +14.0 ps, since
  hold is repaired to 5 ps beyond the 8 ps uncertainty in place of 15; flat hold at FF is
  +8.2 ps against +14.5 ps.
- Clocks: the top's registers see the clock 30.6 ps sooner at SS, the port registers' skew fell
  from 27.2 to 17.5 ps, and the tiles' clock pins are reached 25 to 31 ps sooner. The own
  clock-tree check's highest slew on a net that it follows from the clock, 163.0 ps at SS, is at
  ``rebuffer5447/A``, a repeater on a net that an OR3 drives; it has no limit there, and the
  sign-off's clock check (31.5 ps at the clock pins) passes. Release 1.1's figure was 66.0 ps.
  The check's walk passes through every cell that is not a register or macro, not only the
  buffers, inverters, clock gates and muxes that its comment names, so it follows a clock into
  data nets where one reaches a logic input; which one was not looked into.
- IR drop fell at both levels (the top's worst rail 0.731% against 0.747%).
- Routing: the top has 3% less wire and 18,972 fewer placed cells, the tile 0.6% more wire.
- The tile's inputs: 72 pins load more than in release 1.1 (below).
- Runtime: the build of both levels to the views took 18 minutes against 16; the tile's sign-off
  runs took less time than V2's on a less loaded machine.

The tile's pins
---------------

The tile's clock pin loads its driver with 2.649 fF in the typical view, against release
1.1's 4.362 fF, since the clock port drives one placed root buffer. Of the other 136 inputs, 72
load more than in release 1.1 (61 of them by over 0.1 fF), and together they take 506.5 fF
against 486.5 fF (``scripts/pin_caps.py`` on the typical, slow and fast views, which agree on
the count). Each input drives one input buffer, and the ones that grew most have theirs placed
away from the pin: ``in_data[81]`` drives a BUFx4 through 8.79 fF against 2.04 fF. With the
workload's toggles at each tile input (the port activity that synthesis reads) and 0.7 V, the
inputs' pin loads switch 0.0608 mW a tile against 0.0586 mW in release 1.1: 0.002 mW more a
tile, 0.035 mW for the 16 tiles, which the top's own cells carry and its figure counts. The
rule that no input loads more than in release 1.1 is therefore not met on 72 pins. Run W2
found that keeping each input's buffer at its pin (T12, T14) left 14 pins above release 1.1's
and cost the tile 0.05 to 0.19 mW, more than the 0.002 mW that the pins moved.

Group phase
-----------

The top's power over the group phase alone (``signoff/kgre_top_group.toml`` and
``kgre_top_1g10_group.toml``, power check only, each into a folder of its own) on S8's
layouts, with S8's tile runs. The top's own cells are from ``scripts/power_groups.py``, whose
groups add up to each run's figure:

=================================== ========================= =========================
Group phase                         1.06 GHz (943 ps)         1.10 GHz (909 ps)
=================================== ========================= =========================
Window (ns)                         63,949.8 to 73,850.8      61,652.3 to 71,196.3
Block                               140.79 mW                 145.56 mW
Tiles (16 x the tile's own run)     102.50 mW                 106.32 mW
SRAMs (Liberty view and 2 mW each)  30.26 mW                  30.92 mW
Top's own cells                     8.03 mW                   8.32 mW
Release 1.1 (W1): block, own cells  147.95 mW, 10.04 mW       not measured
=================================== ========================= =========================

In the group phase the top's own cells are led by the logic (1.70 mW), the leaf buffers of
the core clock's register tree (1.43 mW), the rebuffers (1.41 mW), the dispatch registers
(1.35 mW) and the structure's trunk buffers (0.71 mW) at 943 ps. A first 943 ps run on S7's
layouts counted each tile at 6.645 mW, as S7's top did, and its groups added up 3.82 mW below
its figure; on S7's layouts, with the tile's report named, the same run gave the same 140.79 mW
as on S8's.

The tile's mutant row
---------------------

The sign-off command is still version 1.6d. In both of S7's tile runs, as in M6 before them,
each of the 54 proofs of a mutant ran under ``prlimit --cpu=20``, and the survivors were those
of every run before: 5, 8, 9, 10, 18 and 25 of the draw over all modules, and 90, 106 and 107
of the control draw. Unlike V2, no survivor's proof ran into the time limit: each ended within
a second at the prover's bound of eight timeframes without a verdict, but 18's, which found its
difference in frame 5. The row's reason adds this; its verdict and its own checks stand.

Not run
-------

- The top's DRC: S7's runs were stopped before their DRC ended, and S8 left it out, so release
  1.2's top has no DRC result yet; a draw with seed 5 (D6) began beside S7 on S7's top and was
  stopped with it. The release run and a second draw on release 1.2's final top are still to
  be made.
- The top's mutants (S7's were stopped unfinished). They read only the RTL and the bench, both
  unchanged since release 1.1, whose runs caught 26 of 30 and 19 of 20.

After the own checks, the top's gate-level runs ran alone at both grades on S8's layouts
(``signoff run signoff/kgre_top.toml --only gatesim -j 4`` and the same for
``kgre_top_1g10.toml``, each into a folder of its own, side by side): ``PASS gatesim 24 of 24
items passed`` at both, in 2,343 and 2,357 s.
