# Kenema-GRE

Kenema-GRE is the group rate evaluator of a 64T64R massive-MIMO baseband SoC. It holds one
subband of channel estimates for 64 users by 32 beams in two SRAMs, forms the regularized Gram
matrix of all users into four SRAM banks, and gives every candidate group of eight users its
MMSE sum rate from one of 16 evaluator tiles. A tile factors the group's matrix by Cholesky,
inverts the factor, and sums the per-layer rates in Q7.9. The block runs at 1.06 GHz on ASAP7
and has an AHB-Lite register slave on a 400 MHz fabric clock. Release 1.1 adds a 1.10 GHz
grade of the same layout.

![Finished top level: 16 tiles around the hub with its six SRAMs, keep-out at the northeast corner](doc/layout_top.png)

The picture is the finished top level of release 1.2's layouts (run S8, commit 392b73f, in
[runs/](runs/runs.rst)), drawn by `flow/layout_picture.py`, the script of `make picture`, from
its final DEF: cell and tile outlines in blue (the hub and channels are filled), the tiles' M6
supply pins and the SRAMs in yellow, the 60 x 60 um keep-out in red. Release 1.1's picture,
from the final DEF of run G1 (commit 1c99045), is in the history of `doc/layout_top.png`.

**Status: release 1.1 is commit efe6b3b and is not signed off.** Release 1.1 adds a
1.10 GHz grade (909 ps) to the specification's 1.06 GHz grade (943 ps), from the same RTL,
outline and floorplan: one layout of each level, closed at 909 ps, goes through the sign-off
command at both clocks (doc/spec.rst, Speed grades). Its release run V2
([runs/v2_release_1_1.rst](runs/v2_release_1_1.rst)) is one `make signoff` with the release
bars from a fresh clone at efe6b3b with an empty build folder. Every timing, layout, power,
DRC, LVS, bench and coverage check of the sign-off command passed at both levels and both
grades, and so did every own check, the period's at both clocks. The verdicts are still
SIGNOFF FAIL: the tile's mutant bar (24 of 30 caught, bar 26) is open in a `tool:` row of
[signoff/pending](signoff/pending), which the release bars fail, and the top's `levels` check
waits on the tile's run. 1.1 is therefore not signed off, and will not be while that row
stands (see below). Release 1.0, commit 50ced88, at 943 ps only, is not signed off for the
same reason (run V1, [runs/v1_release_1_0.rst](runs/v1_release_1_0.rst)) and stays buildable
from its commit. The RTL is frozen as of commit 8c4a0c6, with the outline below. After the
release run, the commit that records it gave the integration notes
([doc/integration.rst](doc/integration.rst)) release 1.1's figures and added what V2 saw to
the tile's pending row; no layout, constraint, configuration setting or check changed.

**Release 1.2, a power recovery at both grades, has its layouts but no release run yet.** Its
budget (doc/spec.rst, Power budget) is 6.39 and 6.63 mW for the tile, 8.2 and 8.5 mW for the
top's own cells and 140.5 and 145.2 mW for the block, at 943 and 909 ps, about 5% below
release 1.1. The tile's and the block's budgets are goals of the four sign-off
configurations, and `make check-power` holds the top's own cells to theirs. Run W1
([runs/w1_power_of_release_1_1.rst](runs/w1_power_of_release_1_1.rst)) measured where
release 1.1's power goes, and the trials W2 (tile) and W3 (top) decided the changes: the
router's noise cures left out, hold repaired to 5 ps beyond the 8 ps uncertainty, the tile's
synthesis weighing power by the workload's port activity, the tile's clock tree from BUFx8
down with its leaves at the sign-off's slew and one root buffer at its clock pin, and the
top's designed core clock structure (doc/spec.rst, Core clock structure). Release 1.2's
layouts are those of commit 392b73f, whose repair stage on the routed wires also puts back
the input buffers that the timing repair had taken from three stream ports. Runs S7 and S8
([runs/s7_release_1_2_signoff.rst](runs/s7_release_1_2_signoff.rst)) built them afresh with
eight threads, ran every sign-off check on the tile at both grades, every check on the top at
both grades but its DRC and mutants (its gate-level runs passed in runs of their own), and
the own checks, and recorded the figures in `runs/signoff.csv`:

| Figure | Budget or bar, 943 / 909 ps | Release 1.1 (V2) | Release 1.2 (S7, S8) |
|---|---|---|---|
| `kgre_tile` power | 6.39 / 6.63 mW | 6.733 / 6.984 mW | 6.406 / 6.645 mW: missed by 0.016 / 0.015 mW, in [signoff/pending](signoff/pending) |
| Top's own cells | 8.2 / 8.5 mW | 9.122 / 9.454 mW | 7.662 / 7.943 mW |
| `kgre_top`, the block | 140.5 / 145.2 mW | 146.84 / 151.84 mW | 140.21 / 144.96 mW |
| Group phase alone: block, own cells (943 ps) | reported | 147.95, 10.04 mW (W1) | 140.79, 8.03 mW |
| Tile setup / hold slack | not negative | +54.8 / +20.8; +14.1 ps | +63.3 / +29.3; +8.4 ps |
| Top setup / hold slack | not negative | +80.8 / +46.8; +14.0 ps | +87.8 / +53.8; +8.2 ps |
| Flat setup / hold (SS, FF) | not negative | +47.2 / +13.2; +32.5, +14.5 ps | +54.1 / +20.1; +18.6, +8.2 ps |
| Insertion at the top's registers (SS), port-register skew | skew 30 ps | 428.7 ps, 27.2 ps | 398.1 ps, 17.5 ps |
| Static IR drop, tile + top (943 ps) | 0.75% + 2.25% | 0.341 + 0.747% | 0.288 + 0.731% |
| Cells, tile / top placed | | 28,967 / 61,014 | 28,794 / 42,042 |
| Hold cells, tile / top | | 2,645 / 7,807 | 1,695 / 4,388 |
| Tile clock pin, inputs of the tile's view | at most 1.1's | 4.362 fF, 486.5 fF | 2.649 fF, 506.5 fF: 72 of 136 inputs above 1.1's |

Release 1.2 is not yet released and nothing of it is signed off. What stands between its
layouts and the release:
- The release run at one commit from a clean checkout, and a second DRC draw of the top. S7's
  top runs were stopped before their DRC ended and S8 left DRC and the top's mutants out, so
  release 1.2's top has no DRC result yet. Its gate-level runs passed at both grades after S8
  (24 of 24 items each).
- The tile's power budget, missed at both grades after three attempts (W2: the clock tree and
  hold repair; synthesis weighing power at the heaviest weight within the starting
  utilization; scan chains ordered by clock branch, T17, which cost 0.076 mW). It stands in
  `signoff/pending` at 6.406 and 6.645 mW; the tile's runs say SIGNOFF OPEN on it and on the
  mutant row.
- The tile's inputs: 72 of them load more than in release 1.1 (506.5 fF together against
  486.5 fF; `kgre_tile_view_input_caps` in `signoff/pending`); at the workload's toggles that
  moves 0.002 mW a tile into the top's own cells, which count it (S7 record, "The tile's
  pins").
- The hand-off views and the integration notes are still release 1.1's; the views of S8's build
  are not committed.

## Targets and results of release 1.1

Figures of both grades come from the release run V2 at commit efe6b3b (see
[runs/v2_release_1_1.rst](runs/v2_release_1_1.rst), and the report excerpts in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst)), unless the Run column names another
run. V2's layouts and figures equal those of G1 and S1 at commit 1c99045; G1's own figures
are the flow's final reports. Timing is with extracted parasitics, 5% OCV and 28 ps setup
and 8 ps hold uncertainty; setup is at SS and hold at SS and FF, in both modes. Power and IR
drop come from the workload run on the final netlist at the typical corner, at the grade's
period; each SRAM counts at the nominal clock energy and leakage of its Liberty view and 2 mW
more. Release 1.0's figures are in its run record V1.

| Target | Required | 1.06 GHz grade (943 ps) | 1.10 GHz grade (909 ps) | Run |
|---|---|---|---|---|
| Core clock at SS | 943 ps; 909 ps for the faster grade | met at both levels | met at both levels | V2 |
| Tile setup / hold slack | not negative | +54.8 ps (SS) / +14.1 ps (FF) | +20.8 ps (SS) / +14.1 ps (FF) | V2 |
| Top setup / hold slack | not negative | +80.8 ps (SS) / +14.0 ps (FF) | +46.8 ps (SS) / +14.0 ps (FF) | V2 |
| Flat setup / hold, top with 16 tile netlists | not negative | +47.2 ps (SS) / +32.5 ps (SS), +14.5 ps (FF) | +13.2 ps (SS) / +32.5 ps (SS), +14.5 ps (FF) | V2 |
| Accumulate loop, worst slack in the tile | reported | +47.2 ps (SS) | +13.2 ps (SS) | V2 |
| Port budgets: streams 470, 380, 425 ps; AHB-Lite 1.0 ns | met, read back from the views | setup: worst +160.0 ps (`res_tready`, SS), AHB-Lite +858.0 ps; hold: worst +29.7 ps (AHB-Lite inputs, FF) | setup: worst +126.0 ps (`res_tready`, SS), AHB-Lite +858.0 ps; hold the same | V2 |
| Tile port budget | 450 ps; 440 ps | met (SDC 450 ps) | met (SDC 440 ps) | V2 |
| Group rate (interval x tiles) | at most 288 cycles | 15.90 x 16 = 254.4 cycles | the same | V2 (workload run) |
| Tile initiation interval | at most 270 cycles (schedule target) | 254 cycles | the same | V2 |
| Tile cells | about 26,000 | 24,702 at synthesis, 28,967 placed | one layout | G1 |
| Top cells | about 15,000 (planned ceiling 30,000) | 30,651 at synthesis (without the 22 macros), 61,014 placed; all levels 425,800 | one layout | G1, V2 |
| Tile utilization | 58% at the floorplan | 58.5% at the floorplan, 65.1% routed | one layout | G1 |
| Top utilization (cells and SRAMs over the hub) | 52% at the floorplan | 51.9% at the floorplan, 61.9% routed | one layout | G1 |
| SLVT share | at most 28% of cells | tile 2.7%, top 10.8% | one layout | V2 (own layout check) |
| Static IR drop, tile + top | 0.75% + 2.25%, 3% per rail | tile 0.341%, top 0.747%; 1.09% together | tile 0.354%, top 0.775%; 1.13% together | V2 |
| Workload power (TT) | reported; the specification sets no budget | tile 6.73 mW; top 146.8 mW: tiles 107.7, SRAMs 30.0, own cells 9.1 | tile 6.98 mW; top 151.8 mW: tiles 111.7, SRAMs 30.6, own cells 9.5 | V2 |
| Clock skew at port registers | 5% of the period or 30 ps | tile 16.2 ps, top 27.2 ps (SS, own check); sign-off 12.0 ps tile, 15.5 ps top | the same skew | V2 |
| Channels between tiles | at most 12 um | 11.664 um side by side, 11.88 um between rows and to the hub | one layout | V2 (own layout check) |
| Keep-out | nothing on any layer | no shape in the DEF or on any GDS layer; free in the abstract | one layout | V2 |
| Coverage, lines and branches | 90% | 100% at both levels (seven unreachable lines excluded with reasons) | the same | V2 |
| Mutants | 26 of 30 and 14 of 20 | tile 24 of 30 (open, `tool:` row) and 17 of 20; top 26 of 30 and 19 of 20 | the same | V2 |
| DRC, LVS, routing | clean | tile DRC 0 on 36 of 84 windows (markers of ten stock rules not judged); top DRC 0 judged markers on each of three draws of 423 of 2,112 windows, V2's, seed 3 and seed 4 (markers of 14 stock rules not judged); LVS and routing pass | one layout | V2, D4, D5 |
| Scan shift, every chain | passes | 2 tile chains of 2,639 flops; 16 top chains of 5,813 or 5,814 flops and one of 198 | one layout | V2 |
| Outline | about 2:1, frozen | die 651.888 x 314.28 um (2.07:1), tile 114.912 x 64.26 um | frozen | frozen |

The power check runs the workload at each grade's own period: 943 ps (the bench's default)
and 909 ps (`+period_ns=0.909` in the grade's configuration). The work is the same, so the
1.10 GHz grade takes 3.6% less time and 3.4% (top) to 3.7% (tile) more power.

What the faster grade costs against release 1.0 (V1, which closed at 943 ps only; G1 and V2):
the tile has 376 more cells at synthesis and 91 more placed (+17 um2 of cell area), and the
top, synthesized against the new tile views, 895 fewer placed cells than 1.0's. The SLVT share
fell (tile 4.2% to 2.7%, top 12.6% to 10.8%), as did the buffers (tile 3,964 to 3,896, top
31,754 to 30,300), the top's clock buffers (687 to 636) and the tile's hold cells (2,715 to
2,645); the tile's clock buffers rose from 386 to 395 and the top's hold cells from 7,425 to
7,807. At 943 ps the power fell by less than 1% (top 147.99 to
146.84 mW); the 1.10 GHz grade's 151.84 mW is 2.6% above release 1.0's at 943 ps. The tile's
skew at its port registers rose from 6.6 to 16.2 ps, within the 30 ps limit.

## What is closed and what is open

Closed:
- The specification ([doc/spec.rst](doc/spec.rst)) with both speed grades and the tile's port
  budget at each, the interface ([doc/interface.rst](doc/interface.rst)), the review table
  ([doc/design_review.rst](doc/design_review.rst)) and the integration notes for the SoC
  ([doc/integration.rst](doc/integration.rst)) with release 1.1's figures, which say for each
  figure the clock and grade it belongs to.
- The bit-exact reference model in `model/` ([model/README.rst](model/README.rst)), its case
  generator and tests, and the gather search.
- The whole RTL at full size (16 tiles), frozen as of 8c4a0c6, bit-exact against the model in
  both testbenches, with 100% line and branch coverage at both levels.
- Scan stitching by location, clock trees, routing, a scripted repair on the routed wires,
  fill and GDS at both levels, with the tiles' GDS merged into the top's, and the hand-off
  views (`make handoff`: GDS, LEF, Liberty of each corner, netlist, SPEF, both modes'
  constraints, the functional constraints of the 1.10 GHz grade, and the scan chain order of
  each level). The top's abstract leaves the keep-out free, and `make read-views` reads the
  top's views back as an integrator would, at 943 ps and with `GRADE=1g10` at 909 ps.
- The floorplan: every channel between facing tiles and between a tile and the hub is under
  12 um since the north row steps at the tile pitch (P5, review R20).
- The 1.10 GHz grade's sign-off: a configuration of each level at 909 ps
  (`signoff/kgre_tile_1g10.toml`, `signoff/kgre_top_1g10.toml`) shares everything but the
  period, the tile's port budget, the workload's period and its faults with the 1.06 GHz
  grade's, and a goal fails it if its clock is left slower than 909 ps. `make signoff` runs
  both grades of a level side by side and the period's own checks (flat timing, the clock
  trees and port-register skew, the accumulate loop, the IR split and the read-back of the
  views) at both clocks.
- Closing at 909 ps (G0, G1): at 909 ps release 1.0's layouts missed only inside the tile's
  datapath (-18.8 ps); with synthesis and layout at 909 ps both levels meet both grades.
- The release runs of release 1.0 (V1) and release 1.1 (V2) and their records. V2's layouts
  and hand-off views equal G1's (DEF, netlists, parasitics, Liberty, LEF and constraints byte
  for byte, the GDS in geometry), so the DRC draws D4 and D5 on G1's layouts stand for 1.1's.
- The top's DRC on 1.1's layouts: 0 judged markers in V2's draws and with seeds 3 (D4) and
  4 (D5), 423 of 2,112 windows each.
- The top's mutants: 26 of 30 and 19 of 20 with the bench of M4 (R2, R3, V1, S1, V2).
- Release 1.2's layouts (commit 392b73f) and their sign-off runs S7 and S8 with the figures
  recorded in `runs/signoff.csv`: the power budget in the specification and as goals of the
  four sign-off configurations, `make check-power` for the top's own cells (seen to fail on
  release 1.1's own reports and on a top run that counted its tiles at their Liberty views),
  the group-phase configurations, the measurement of release 1.1 (W1, `mk/measure.mk`), the pin
  comparison of the tile's views (`scripts/pin_caps.py`), the trials W2 and W3, and the repair
  stage's port buffers. The top's own cells and the block meet their budgets at both grades,
  and every target of release 1.1 that S7 and S8 measured still holds (the table above).
- Continuous integration in under 20 minutes: 780 s in a fresh clone of the new schedule.

Open (the tile's mutant item stands in [signoff/pending](signoff/pending)):
- Release 1.2 is not released (see its section above): the release run, the top's DRC on
  release 1.2's layouts (twice, the release run's draw and one more seed), the top's mutants
  on them, and the hand-off views, integration notes and release record
  with the configurations' diff against efe6b3b. The tile's power budget is missed by 0.016 and
  0.015 mW (`kgre_tile*:goals:power_mw` in signoff/pending) and 72 of the tile's inputs load
  more than release 1.1's. The hub branch's delay is fixed at two cells (review row C2; in S8
  the top's registers and the tiles' registers meet within the flat timing's slack), review
  rows C3 and C9 are open, the long bus nets have no layer assignment and the bus stages of
  rows 3 and 4 no placement by column.
- `kgre_tile*:mutants`, a `tool:` row: 24 of 30 caught in the draw over all modules (bar 26)
  at both grades. The sign-off command gives each proof 20 s of processor time whatever
  `patience` says (M5: the command lines of a run with `patience = 30` and of one without it
  are the same). Own checks decide four of the six survivors: survivor 5 by enumeration of all
  130,816 clamped pivots (`tests/mutants/rsqrt_product_bit.py`), and 8, 10 and 25 proved
  equivalent in their units from reset (`tests/mutants/prove_survivors.py`, M5). Survivor 9
  stays argued, since its own proof is undecided after 600 s, and survivor 18 is a real
  difference that only data beats without a header reach, which the specification does not
  allow. V2 tried the row again: every proof still ran under `prlimit --cpu=20`, the same
  survivors stood at both grades, and which survivors' proofs left empty logs changed between
  the two grades' runs (9 and 18 at 943 ps; 5, 10 and 25 at 909 ps), while the others stopped
  undecided at the prover's bound of eight timeframes or, for 18 at 909 ps, found its
  difference. M6 and S7 tried it once more on release 1.2: all 54 proofs still under the same
  limit, and each survivor's proof ended within a second at that bound of eight timeframes,
  undecided, but 18's, which found its difference; so the command's bounded proof, not its
  time limit, leaves 5, 8, 9, 10 and 25. While the row
  stands, the tile's runs say SIGNOFF OPEN, its release runs SIGNOFF FAIL, and the top's
  `levels` check is open, under the release bars failed, at both grades.
- DRC covers only the drawn windows: the top's three draws of 423 windows (how many they
  share was not counted) and the tile's 36 of 84 in V2. Markers of the rules that stock ASAP7
  blocks break too are not judged.
- The top bench takes about 530 to 700 s in the simulator that sign-off uses (V2: 696 s and
  586 s) against the 40 s aim (B1: the 1,918 gated clocks of 16 idle tiles are evaluated at every clock edge during
  the Gram builds, and no change to the clock-gate wrapper reaches the sign-off command's own
  model of the cell).
- The IR split check and the read-back of the views have no planted fault in the sign-off
  configuration, because each reads a result that only exists after the sign-off run (the
  top's report and the clock tree figures). Both were seen to fail on bad inputs in scratch
  builds (the read-back at 909 ps with a period of 700 ps).
- The survivor proofs' wall time is not a hard bound (survivor 9 took 680 s against 600 s).
- The port buffers of three stream inputs are put back on the routed wires
  (`flow/eco_repair.tcl`), not kept from the timing repair after the clock tree that removes
  them; keeping them there would change the whole top layout, so it waits for a later layout.
- The own clock-tree check's highest slew on a net that it follows from the clock is 163.0 ps
  at SS in S8, at `rebuffer5447/A`, a repeater on a net that an OR3 drives (release 1.1: 66.0
  ps). The check's walk from the clock sources passes through every cell that is not a register
  or macro, where its comment says buffers, inverters, clock gates and muxes, so a clock that
  reaches a logic input leads it into data nets; which clock input that is was not looked
  into. The figure has no limit and the sign-off's clock check passes.
- The column bus registers stand far from some of their columns (tiles in rows 3 and 4 are fed
  over 200 to 280 um with up to 13 buffers). Their paths keep over 100 ps at 909 ps, so the
  placement was left as it is.

## Using the repository

You need the installed `signoff` command (the project's sign-off), OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, Python 3 with NumPy, and the team's own synthesis, place-and-route,
simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with their
versions and the steps they run.

| Command | What it does |
|---|---|
| `make check` | The continuous integration checks (also run by `.ci/run`) |
| `python3 model/make_cases.py` | Rewrites the test cases in `tests/cases/` |
| `make place` | Synthesizes and places both levels under `build/` |
| `make finish` | Takes both levels on to GDS (clock tree, routing, repair, fill, final report) |
| `make handoff` | Writes the hand-off views of both levels into `build/handoff/` |
| `make signoff` | Builds both levels to GDS, runs the sign-off command on the tile and then the top, each at both speed grades side by side, and runs the project's own checks |
| `make failing-paths-tile GRADE=1g10` | Lists every failing endpoint of the finished tile by class (`failing-paths-top` for the top) |
| `python3 tests/mutants/prove_survivors.py` | Proves the tile's surviving mutants 8, 9, 10 and 25 against the RTL from reset |
| `make picture` | Draws `doc/layout_top.png` from the finished top |
| `make measure-power MEASURE_OUT=DIR` | Power by group from each sign-off run's table of instances; `measure-roles`, `measure-clock-nets` and `hold-margin-tile`/`-top` give cells by role, the clock trees and the hold margin (run W1) |

The test command is `make check`. It runs the model tests and the gather search, checks that
the committed tile schedule is the one its script generates, reads the four sign-off
configurations, runs both benches with the tile's
mutants and both levels' coverage through the sign-off command, runs every bench run again in
four states with the four-state reset check, and takes the tile through placement with its
constraint, placement and supply checks, an equivalence proof against the RTL, the early
sign-off of both levels, and the floorplan and scan chain check. A step starts once the
steps it follows have finished and its threads fit in the machine's 15 cores. The flow builds
the tile through placement and its views, and then checks the tile beside the top's synthesis,
placement and checks, so the longest path is the tile's build, the top's placement and the
top's early sign-off. In a fresh clone of this schedule (commit fc8da4d, measured as the same change on
top of 83fd334) with empty home and build folders it
passed 11 of 11 steps in 13 minutes (780 s), with other layout runs on the same machine
beside it. The one-minute load average, the run's own threads included, went from 6 to 28
and averaged 16. The top's lane took 603 s after the tile's build of 177 s, the tile's lane
took 393 s once the tile bench had freed its threads at 357 s, and the top bench took 665 s.
A fresh clone of commit 324f2b3, with synthesis weighing the tile's power, passed 11 of 11 steps
in 458 s on the same machine, with other layout runs beside it.
Just before the new schedule, a fresh clone of 83fd334, whose flow ran its steps one after another, took
19.5 minutes on the same machine (1,169 s, of which the flow took 1,144 s, at a load average
of 9).

`make signoff` runs outside continuous integration. Its own checks are `scan-sim-tile`,
`scan-sim-top` and `reset-x` (in `mk/scan.mk`), `check-layout-tile`, `check-layout-top`,
`check-ir` and `check-power` (in `mk/checks.mk`), `flat-timing`, `clock-tree-tile`, `clock-tree-top` and
`accumulate-slack` (in `mk/timing.mk`, with `flat-timing-sessions` for the two flat sessions
alone), and `read-views` (in `mk/handoff.mk`). Each can also
run alone on the layouts in `build/`. `check-ir`, `check-power`, `flat-timing`, `clock-tree-tile`,
`clock-tree-top`, `read-views` and `accumulate-slack` run again with `GRADE=1g10`, which reads
the 1.10 GHz grade's settings before the functional constraints and writes into folders of its
own. `SIGNOFF_JOBS` sets the jobs of each sign-off run apart from the layout's `THREADS`; two
runs go side by side. `SIGNOFF_ARGS` passes options to every sign-off run: `--release` for the
release bars (as in V2: `make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`), or
`--record` to write a run's figures into `runs/signoff.csv`, which the command refuses beside
`--release`.
Only SIGNOFF PASS at both levels, with these checks passing, is signed off.
