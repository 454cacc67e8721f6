# Kenema-GRE

Kenema-GRE is the group rate evaluator of a 64T64R massive-MIMO baseband SoC. It holds one
subband of channel estimates for 64 users by 32 beams in two SRAMs, forms the regularized Gram
matrix of all users into four SRAM banks, and gives every candidate group of eight users its
MMSE sum rate from one of 16 evaluator tiles. A tile factors the group's matrix by Cholesky,
inverts the factor, and sums the per-layer rates in Q7.9. The block runs at 1.06 GHz on ASAP7
and has an AHB-Lite register slave on a 400 MHz fabric clock. One layout of each level also
serves a 1.10 GHz grade.

![Finished top level: 16 tiles around the hub with its six SRAMs, keep-out at the northeast corner](doc/layout_top.png)

The picture is the finished top level of the current layouts (run S10, commit 9091f01, in
[runs/](runs/runs.rst)), drawn by `flow/layout_picture.py`, the script of `make picture`, from
its final DEF: cell and tile outlines in blue (the hub and channels are filled), the tiles' M6
supply pins and the SRAMs in yellow, the 60 x 60 um keep-out in red. Earlier releases'
pictures are in the history of `doc/layout_top.png`.

**Status: nothing is signed off, and the last release is 1.1 (commit efe6b3b).** The layouts
of this repository are those of commit 9091f01, built and signed off at both grades in run S10
([runs/s10_gather_mend.rst](runs/s10_gather_mend.rst)). The dispatcher now gathers every
group within 18 cycles, so 16 tiles sustain one group every 18 cycles for any stream of
groups, where groups whose gather read in 19 cycles had held them to one group every 19. That
changed the RTL, so the top was built again from synthesis; the tile's layout is byte for
byte release 1.2's. The new top meets the block's power budget at both grades (140.39 and
145.14 mW against 140.5 and 145.2), which S9's top had missed at 909 ps by 0.01 mW. S10 is one
`make signoff THREADS=8 SIGNOFF_JOBS=7 SIGNOFF_ARGS=--record` at commit 9091f01. Its verdicts:
the tile's runs say SIGNOFF OPEN at both grades, on the tile's mutant bar (a `tool:` row of
[signoff/pending](signoff/pending)) and its power goal, missed by 0.016 and 0.015 mW; the
top's run at 943 ps says SIGNOFF OPEN, with every check passed but `levels`, which waits on the
tile's open rows; the top's run at 909 ps says SIGNOFF FAIL only because its goals check found
the pending row of the block's power goal no longer needed, and that row is removed since.
All 19 own checks passed. No release run was made of release 1.2 or of these layouts.

Release 1.1 (commit efe6b3b, run V2, [runs/v2_release_1_1.rst](runs/v2_release_1_1.rst)) adds
the 1.10 GHz grade to release 1.0 (commit 50ced88, run V1). Every check of its release run
passed at both levels and grades but the tile's mutant bar, which stands in a `tool:` row of
[signoff/pending](signoff/pending) (see below), so its verdicts are SIGNOFF FAIL under the
release bars and it is not signed off. Both releases stay buildable from their commits, and
their own README and integration notes are in them. The RTL was frozen at 8c4a0c6, and
changes since then only by the fabric-ready mend of 47004cf and the dispatcher's read-again
mend of 4c3be54.

Release 1.2 set a power budget (doc/spec.rst, Power budget) of 6.39 and 6.63 mW for the tile,
8.2 and 8.5 mW for the top's own cells and 140.5 and 145.2 mW for the block, at 943 and 909
ps, about 5% below release 1.1. The tile's and the block's budgets are goals of the four
sign-off configurations, and `make check-power` holds the top's own cells to theirs. Run W1
([runs/w1_power_of_release_1_1.rst](runs/w1_power_of_release_1_1.rst)) measured where
release 1.1's power goes, and the trials W2 (tile) and W3 (top) decided the changes: the
router's noise cures left out, hold repaired to 5 ps beyond the 8 ps uncertainty, the tile's
synthesis weighing power by the workload's port activity, the tile's clock tree from BUFx8
down with its leaves at the sign-off's slew and one root buffer at its clock pin, and the
top's designed core clock structure (doc/spec.rst, Core clock structure).

## Targets and results

Figures come from S10 at commit 9091f01 (report excerpts in
[runs/signoff_excerpts.rst](runs/signoff_excerpts.rst)). Release 1.1's figures are those of V2.
Timing is with extracted parasitics, 5% OCV and 28 ps setup and 8 ps hold uncertainty; setup
is at SS and hold at SS and FF, in both modes. Power and IR drop come from the workload run on
the final netlist at the typical corner, at the grade's period; each SRAM counts at the nominal
clock energy and leakage of its Liberty view and 2 mW more.

| Target | Required | 1.06 GHz grade (943 ps) | 1.10 GHz grade (909 ps) | Release 1.1 (V2), 943 / 909 ps |
|---|---|---|---|---|
| Tile setup / hold slack | not negative | +63.3 ps (SS) / +8.4 ps (FF) | +29.3 ps / +8.4 ps | +54.8 / +20.8 ps; +14.1 ps |
| Top setup / hold slack | not negative | +51.9 ps (SS) / +9.2 ps (FF) | +17.9 ps / +9.2 ps | +80.8 / +46.8 ps; +14.0 ps |
| Flat setup / hold, top with 16 tile netlists (own check) | not negative | +54.1 ps (SS) / +25.2 ps (SS), +9.0 ps (FF) | +20.1 ps / the same | +47.2 / +13.2 ps; +32.5, +14.5 ps |
| Accumulate loop, worst slack in the tile | reported | +62.9 ps (SS) | +28.9 ps | +47.2 / +13.2 ps |
| `scan_en` and `test_mode` in scan mode, top / tile | not negative | setup 5.74 / 6.13 ns (SS), hold 19.4 / 27.1 ps (FF) | the same | not timed |
| Port budgets: streams 470, 380, 425 ps; AHB-Lite 1.0 ns | met, read back from the views | setup: worst +117.3 ps (channel inputs, SS), AHB-Lite +823.1 ps; hold: worst +25.4 ps (AHB-Lite inputs, FF) | setup: worst +83.3 ps; hold the same | +160.0 / +126.0 ps; +29.7 ps |
| Tile port budget | 450 ps; 440 ps | met (SDC 450 ps) | met (SDC 440 ps) | met |
| Group rate (interval x tiles) | at most 288 cycles | workload 15.90 x 16 = 254.4 cycles; stream bench 16.000 x 16 = 256 cycles (G3) | the same | 254.4 cycles |
| Tile initiation interval | at most 270 cycles (schedule target) | 254 cycles | the same | 254 cycles |
| Tile cells | about 26,000 | 25,260 at synthesis, 28,794 placed | one layout | 24,702, 28,967 |
| Top cells | about 15,000 (planned ceiling 30,000) | 31,333 at synthesis (without the 22 macros), 42,418 placed; all levels 435,410 | one layout | 30,651, 61,014 |
| Utilization (own layout check) | tile 58%, top 52% at the floorplan | tile 64.6%, top 56.1% routed | one layout | 65.1%, 61.9% |
| SLVT share | at most 28% of cells | tile 3.5%, top 7.4% | one layout | 2.7%, 10.8% |
| Static IR drop, tile + top | 0.75% + 2.25%, 3% per rail | 0.288% + 0.748% = 1.036% | 0.299% + 0.775% = 1.073% | 1.088% / 1.129% |
| Tile power (workload, TT) | 6.39 / 6.63 mW | 6.406 mW, missed (pending) | 6.645 mW, missed (pending) | 6.733 / 6.984 mW |
| Top's own cells (own check) | 8.2 / 8.5 mW | 7.840 mW | 8.127 mW | 9.122 / 9.454 mW |
| Block power (tiles, SRAMs, own cells) | 140.5 / 145.2 mW | 140.39 mW (102.50, 30.05, 7.84) | 145.14 mW (106.32, 30.69, 8.13) | 146.84 / 151.84 mW |
| Insertion at the top's registers (SS), port registers from their mean | within 5% of the period of their mean (47.2 / 45.5 ps) | 407.7 ps; 20.1 ps (sign-off), spread 30.2 ps (own check) | the same; limit 45.5 ps | 428.7 ps; 15.5 ps, spread 27.2 ps |
| Channels between tiles | at most 12 um | 11.664 um side by side, 11.88 um between rows and to the hub | one layout | the same |
| Keep-out | nothing on any layer | no shape in the DEF or on any GDS layer; free in the abstract | one layout | the same |
| Coverage, lines and branches | 90% | 100% at both levels (seven unreachable lines excluded with reasons) | the same | 100% |
| Mutants | 26 of 30 and 14 of 20 | tile 24 of 30 (open, `tool:` row) and 17 of 20; top 26 of 30 and 19 of 20 | the same | the same |
| DRC, LVS, routing | clean | DRC 0 judged markers on the tile's 36 of 84 and the top's 423 of 2,112 windows, the top's again in D6 with seed 5 (markers of 10 and 14 stock rules not judged); LVS and routing pass | one layout | the same, top in three draws |
| Scan shift, every chain | passes | 2 tile chains of 2,639 flops; 16 top chains of 5,815 or 5,816 flops and one of 198 | one layout | the same |
| Outline | about 2:1, frozen | die 651.888 x 314.28 um (2.07:1), tile 114.912 x 64.26 um | frozen | frozen |

The power check runs the workload at each grade's own period: 943 ps (the bench's default)
and 909 ps (`+period_ns=0.909` in the grade's configuration). Against S9's top, built from the
RTL before the dispatcher's mend, this top's own cells take 0.053 and 0.055 mW less, its
registers see the clock 11.0 ps earlier (407.7 against 418.7 ps) with 94 fewer clock buffers,
and its drop is 0.748% against 0.852%. Its setup slack is 30.5 ps smaller at both grades, on a
path from the `chan_tvalid` port into the channel store, and the new logic that finds the
busiest bank keeps +64.4 ps at 909 ps. The block meets its budget by 0.11 and 0.06 mW, a
margin of this layout: the trials of run W3 saw the top's own cells move by a few tenths of a
milliwatt from one build to the next, and the tiles take 0.24 mW above their share at 909 ps.

## What is closed and what is open

Closed:
- The specification ([doc/spec.rst](doc/spec.rst)) with both speed grades and the tile's port
  budget at each, the interface ([doc/interface.rst](doc/interface.rst)), the review table
  ([doc/design_review.rst](doc/design_review.rst)) and the integration notes for the SoC
  ([doc/integration.rst](doc/integration.rst)) with S10's figures, which say for each figure
  the clock and grade it belongs to. The crossing's figures are bounds in cycles of both
  clocks, the build time and the latency of one group are derived, and the open cases of the
  registers, the channel store and the resets are stated.
- The bit-exact reference model in `model/` ([model/README.rst](model/README.rst)), its case
  generator and tests, the gather search, and the count of the gather's read time.
- The gather reads every group within 18 cycles, so 16 tiles sustain one group every 18
  cycles for any stream of groups (G3, commit 4c3be54). A bank whose entries found no capture
  port reads its word again at once, and the busiest bank takes the ports first. The gather
  search bounds the read time over every class multiset and every heavy group with repeated
  users (17 cycles for eight different users, 18 for any group) and fails in continuous
  integration above 18. The stream bench `kgre_top_stream_tb` measures the sustained interval
  and fails above `288 / NUM_TILES`: 16.000 cycles at 16 tiles and 21.104 at 12, where the
  dispatcher before the mend gave 19.000 at 16 tiles and failed.
- The whole RTL at full size (16 tiles), frozen as of 8c4a0c6 but for the fabric-ready mend
  of 47004cf and the dispatcher's read-again mend of 4c3be54, bit-exact against the model in
  both testbenches, with 100% line and branch coverage at both levels. `ahb_hreadyout` is low from the first synchronized fabric reset
  cycle, and the locked top bench checks it there (B3).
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
- The top's mutants: 26 of 30 and 19 of 20 with the bench of M4 (R2, R3, V1, S1, V2, S9, S10).
- Release 1.2's layouts (commit 392b73f) and their sign-off runs S7 and S8 with the figures
  recorded in `runs/signoff.csv`: the power budget in the specification and as goals of the
  four sign-off configurations, `make check-power` for the top's own cells (seen to fail on
  release 1.1's own reports and on a top run that counted its tiles at their Liberty views),
  the group-phase configurations, the measurement of release 1.1 (W1, `mk/measure.mk`), the pin
  comparison of the tile's views (`scripts/pin_caps.py`), the trials W2 and W3, and the repair
  stage's port buffers. On release 1.2's own top (S8) the top's own cells and the block met
  their budgets at both grades.
- The layouts of commit 1bd8e89 and their sign-off run S9: the top built again for the
  fabric-ready mend, and the scan mode timing `scan_en` and `test_mode` at the tester's rate at
  both levels (Q1), with `test_mode` a static crossing of that mode (Q2).
- The current layouts (commit 9091f01) and their sign-off run S10 with its figures recorded in
  `runs/signoff.csv`: the tile as in release 1.2, the top built again for the dispatcher's mend.
  Every target of release 1.1 still holds at both grades, the top's own cells meet their
  budget, and the block meets its budget at both grades (the table above), so the pending row
  of the block's power goal at 909 ps is removed.
- Continuous integration in under 20 minutes: 780 s in a fresh clone of the new schedule
  (fc8da4d, C4), 386 s at 3073026 (C5, 11 of 11 steps) and 380 s at 9091f01 (C6, 12 of 12
  steps with the stream bench).

Open (the tile's mutant item stands in [signoff/pending](signoff/pending)):
- No release run has been made of release 1.2 or of the current layouts. The current top's
  DRC has two draws of 423 windows each, S10's (both grade runs drew the same windows) and D6
  with another seed, at least 648 distinct windows together, with 0 judged markers in both.
  S10's run at 909 ps says SIGNOFF FAIL on its goals check only because the block's power row
  in signoff/pending no longer failed. Run Q5 ran that run's goals again with the row removed,
  and the power goal passed (145.14 mW), but not the layout checks that give the die area, so
  no whole run stands after the removal. The tile's power budget is missed by 0.016 and
  0.015 mW (`kgre_tile*:goals:power_mw` in signoff/pending), so the tiles take 0.24 mW above
  their share of the block's budget at 909 ps, and the block's margin of 0.06 mW there rests on
  this top's layout. 72 of the tile's inputs load more than release 1.1's. The hub branch's
  delay is fixed at two cells (review row C2; in S10 the top's registers and the tiles' registers meet within the flat
  timing's slack), review rows C3 and C9 are open, the long bus nets have no layer assignment
  and the bus stages of rows 3 and 4 no placement by column.
- The gather's read-time bound is proven on the model, by the argument in the specification
  and the gather search's enumeration. That the dispatcher reads as the model counts was
  checked by simulation only: 3,901 groups in a scratch bench of the dispatcher alone (G3, not
  kept), the top bench's four single-group latencies and the stream bench, not by a proof.
- The top's port registers spread over 30.2 ps at SS in S10 (own clock-tree check, 394.0 to
  424.2 ps), against 26.3 ps in S9. The sign-off's measure, the farthest register from their
  mean, is 20.1 ps against its limit of 5% of the period; the own check sets no limit.
- The crossing check takes `test_mode` in the scan mode as static on the configuration's
  reason and does not verify it. The sign-off notes that `scan_en` and `test_mode` are timed by
  `set_max_delay` alone, since the bound of the tester's period replaces their setup check at
  both clocks; their hold checks stay.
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
  time limit, leaves 5, 8, 9, 10 and 25. S9 and S10 found the same survivors at both grades. While the row
  stands, the tile's runs say SIGNOFF OPEN, its release runs SIGNOFF FAIL, and the top's
  `levels` check is open, under the release bars failed, at both grades.
- DRC covers only the drawn windows: the current top's 423 of 2,112 in each of S10 and D6, and
  the tile's 36 of 84 in S10. Markers of the rules that stock ASAP7 blocks break too are not judged.
- The top bench takes about 530 to 700 s in the simulator that sign-off uses (V2: 696 s and
  586 s) against the 40 s aim (B1: the 1,918 gated clocks of 16 idle tiles are evaluated at every clock edge during
  the Gram builds, and no change to the clock-gate wrapper reaches the sign-off command's own
  model of the cell).
- The IR split check and the read-back of the views have no planted fault in the sign-off
  configuration, because each reads a result that only exists after the sign-off run (the
  top's report and the clock tree figures). Both were seen to fail on bad inputs in scratch
  builds (the read-back at 909 ps with a period of 700 ps).
- The survivor proofs' wall time is not a hard bound (survivor 9 took 680 s against 600 s).
- The repair stage on the routed wires puts a buffer back at any input port that reaches logic
  (`flow/eco_repair.tcl`), since the timing repair after the clock tree can remove them. On
  release 1.2's top it put back three; on S9's and S10's tops it added none. The cause in the timing
  repair was not mended.
- The own clock-tree check's highest slew on a net that it follows from the clock is 154.9 ps
  at SS in S10, at `rebuffer7613/A` (S9: 158.5 ps at `_42488_/C`; S8: 163.0 ps at a repeater on a net that an OR3 drives; release
  1.1: 66.0 ps). The check's walk from the clock sources passes through every cell that is not a register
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
| `cd model && python3 gather_read_time.py --groups ../tests/cases/workload/groups.hex` | Counts the gather's read time of each group of a case (`--users`, `--search N` for one group or a search) |
| `make sim-top-stream` | Runs the stream bench at 16 and 12 tiles and fails where the sustained group interval is above `288 / NUM_TILES` |
| `make measure-power MEASURE_OUT=DIR` | Power by group from each sign-off run's table of instances; `measure-roles`, `measure-clock-nets` and `hold-margin-tile`/`-top` give cells by role, the clock trees and the hold margin (run W1) |

The test command is `make check`. It runs the model tests and the gather search, checks that
the committed tile schedule is the one its script generates, reads the four sign-off
configurations, runs both benches with the tile's
mutants and both levels' coverage through the sign-off command, runs every bench run again in
four states with the four-state reset check, runs the stream bench, and takes the tile through placement with its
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
