# Kenema-GRE

Kenema-GRE is the group rate evaluator of a 64T64R massive-MIMO baseband SoC. It holds one
subband of channel estimates for 64 users by 32 beams in two SRAMs, forms the regularized Gram
matrix of all users into four SRAM banks, and gives every candidate group of eight users its
MMSE sum rate from one of 16 evaluator tiles. A tile factors the group's matrix by Cholesky,
inverts the factor, and sums the per-layer rates in Q7.9. The block runs at 1.06 GHz on ASAP7
and has an AHB-Lite register slave on a 400 MHz fabric clock.

![Finished top level: 16 tiles around the hub with its six SRAMs, keep-out at the northeast corner](doc/layout_top.png)

The picture is the finished top level of run R2 in [runs/](runs/runs.rst), drawn by
`make picture` from its final DEF (the same layout as run P5 and as release 1.0): cell and
tile outlines in blue (the hub and channels are filled), the tiles' M6 supply pins and the
SRAMs in yellow, the 60 x 60 um keep-out in red.

**Status: release 1.0, not signed off.** Release 1.0 is commit 50ced88. Its release run V1
([runs/v1_release_1_0.rst](runs/v1_release_1_0.rst)) is one `make signoff` from a fresh
clone at that commit with an empty build folder (3 hours on a loaded machine), then the
sign-off command with the release bars on each level. In `make signoff` the tile says
SIGNOFF OPEN, with every check passing but its mutants (24 of 30 against 26), and the top says
SIGNOFF OPEN, with 29 checks passing and only its `levels` check open, because the tile's run
is; every own check passes. The release bars let nothing stay open, so the release runs say
SIGNOFF FAIL: the tile on its mutants, the top on `levels`. Release 1.0 is therefore not
signed off, for one miss: the tile's mutant bar, whose six survivors are four argued equivalent
and two without port effect for a sender within the specification (each argued in the
run record, one shown by enumeration, none proved by the sign-off command), on the pending
list. V1's layouts and views are those of R2 and R3 (byte for byte, the GDS in geometry),
and so are its figures. The RTL is frozen as of commit 8c4a0c6, with the outline below.

## Targets and results

Figures come from the release run V1 at commit 50ced88 (see
[runs/v1_release_1_0.rst](runs/v1_release_1_0.rst)): the sign-off command and the own checks
through `make signoff`, whose figures repeat those of R2 at 7bc59dd and R3 at be557f2 one for
one. Timing is at 943 ps with extracted parasitics, 5% OCV and 28 ps setup and 8 ps hold
uncertainty; setup is at SS and hold at SS and FF, in both modes. Power and IR drop come from
the workload run on the final netlist at the typical corner; each SRAM counts at the nominal
clock energy and leakage of its Liberty view (about 3.0 mW) and 2 mW more. Where the Run
column names another run, the figure is that run's.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps at SS | met at both levels | V1 |
| Tile setup / hold slack | not negative | +15.2 ps (SS) / +13.6 ps (FF) | V1 |
| Top setup / hold slack | not negative | +48.6 ps (SS) / +14.4 ps (FF) | V1 |
| Flat setup / hold, top with 16 tile netlists | not negative | +11.2 ps (SS) / +35.2 ps (SS), +14.2 ps (FF) | V1 |
| Accumulate loop, worst slack in the tile | reported | +39.1 ps (SS) | V1 |
| Group rate (interval x tiles) | at most 288 cycles | 15.90 x 16 = 254.4 cycles | V1 (workload run) |
| Tile initiation interval | at most 270 cycles (schedule target) | 254 cycles | V1 |
| Tile cells | about 26,000 | 24,326 at synthesis, 28,876 placed | V1 |
| Top cells | about 15,000 (planned ceiling 30,000) | 29,951 at synthesis (without the 22 macros), 61,909 placed; all levels 419,084 | V1 |
| Tile utilization | 58% at the floorplan | 58.5% at the floorplan, 64.9% routed | V1 |
| Top utilization (cells and SRAMs over the hub) | 52% at the floorplan | 51.9% at the floorplan, 62.1% routed | V1 |
| SLVT share | at most 28% of cells | tile 4.2%, top 12.6% | V1 |
| Static IR drop, tile + top | 0.75% + 2.25%, 3% per rail | tile 0.352%, top 0.750% (VDD) and 0.739% (VSS); 1.102% together | V1 |
| Workload power at 943 ps (TT) | within budget | tile 6.76 mW; top 148.0 mW: tiles 108.2, SRAMs 30.0, own cells 9.8 | V1 |
| Clock skew at port registers | 5% of the period or 30 ps | tile 6.6 ps, top 25.9 ps (SS, own check); sign-off 14.4 ps | V1 |
| Channels between tiles | at most 12 um | 11.664 um side by side, 11.88 um between rows and to the hub | V1 (own layout check) |
| Keep-out | nothing on any layer | no shape in the DEF or on any GDS layer; free in the abstract | V1 |
| Coverage, lines and branches | 90% | 100% at both levels (seven unreachable lines excluded with reasons) | V1, CI |
| Mutants | 26 of 30 and 14 of 20 | tile 24 of 30 (open) and 17 of 20; top 26 of 30 and 19 of 20 | V1 |
| DRC, LVS, routing | clean | tile DRC 0 on 79 of 84 windows over five draws (markers of ten stock rules not judged); top DRC 0 on at least 647 of 2,112 windows over two draws (markers of 14 stock rules not judged); LVS and routing pass | V1, D1, D2 |
| Scan shift, every chain | passes | 2 tile chains of 2,638 flops; 16 top chains of 5,811 or 5,812 flops and one of 198 | V1 |
| Outline | about 2:1, frozen | die 651.888 x 314.28 um (2.07:1), tile 114.912 x 64.26 um | frozen |

## What is closed and what is open

Closed:
- The specification ([doc/spec.rst](doc/spec.rst)), the interface ([doc/interface.rst](doc/interface.rst)),
  the review table ([doc/design_review.rst](doc/design_review.rst)) and the integration notes
  for the SoC ([doc/integration.rst](doc/integration.rst)), with R2's figures, which V1
  repeats.
- The bit-exact reference model in `model/` ([model/README.rst](model/README.rst)), its case
  generator and tests, and the gather search.
- The whole RTL at full size (16 tiles), frozen as of 8c4a0c6, bit-exact against the model in
  both testbenches, with 100% line and branch coverage at both levels.
- Scan stitching by location, clock trees, routing, a scripted repair on the routed wires,
  fill and GDS at both levels, with the tiles' GDS merged into the top's, and the hand-off
  views (`make handoff`: GDS, LEF, Liberty of each corner, netlist, SPEF, both modes'
  constraints and the scan chain order of each level). The top's abstract leaves the keep-out
  free, and `make read-views` reads the top's views back as an integrator would.
- The floorplan: every channel between facing tiles and between a tile and the hub is under
  12 um since the north row steps at the tile pitch (P5, review R20).
- The release run of release 1.0 (V1 at 50ced88, after R2 and R3): `make signoff` from a
  fresh clone rebuilds the release; every check of both levels passes but the tile's
  mutants and the top's `levels` check that waits on them, and every own check passes: scan
  shift through every chain, four-state reset, flat timing, clock insertion and skew at every corner and mode
  (with registers that no clock reaches counted), the accumulate loop's slack, utilization,
  SLVT share, channels, keep-out, the IR drop of both levels together and the read-back of
  the views. Each own check but the IR split and the read-back has a planted fault in the
  level's sign-off configuration (`tests/faults/`): tile 5 of 5 and top 4 of 4 in V1.
- The top's mutants: 26 of 30 and 19 of 20 with the bench of M4 (R2, R3, V1).

Open (the tile's mutant item stands in [signoff/pending](signoff/pending)):
- Release 1.0 is not signed off: its release run V1 says SIGNOFF FAIL at both levels, the tile
  on its mutants and the top on `levels`, which waits on the tile.
- `kgre_tile:mutants`: 24 of 30 caught in the draw over all modules (bar 26), in M3, R2, R3
  and V1. Four survivors are argued equivalent (a product bit below the rounding of R, which
  `tests/mutants/rsqrt_product_bit.py` shows changes R at none of the 130,816 clamped pivots;
  a rate bit that only moves clamped negative rates; two first-term flags set by reset that
  travel only beside a cleared valid bit) and two without port effect for a sender within the
  specification. The prover decides none: each proof gets 20 s of processor time, which
  `patience = 30` did not raise. Each was missed by three runs aimed at it (M3). The top's
  `levels` check is open while the tile is.
- The top bench takes about 530 s in the simulator that sign-off uses against the 40 s aim
  (R2; 618 s in R3 and 651 s in V1 on a loaded machine). Record B1 gives the cause: the 1,918 gated clocks of
  16 idle tiles are evaluated at every clock edge during the 21 Gram builds of 67,210 cycles, and no change to the
  clock-gate wrapper can reach the sign-off command's own model of the cell. A whole top
  sign-off run takes about 110 minutes at twelve jobs, most of it mutants.
- DRC runs on windows that the sign-off command draws: 79 of the tile's 84 over five draws
  (D1), and at least 647 of the top's 2,112 over two draws (R2 and D2, 0 judged markers in
  each; V1's layouts are R2's). Two more draws of the top, each about 17 processor hours,
  have not run: a third (D3) was started beside V1 and stopped for it. Markers of
  the rules that stock ASAP7 blocks break too are not judged.
- The IR split check and the read-back of the views have no planted fault in the sign-off
  configuration, because each reads a result that only exists after the sign-off run (the
  top's report and the clock tree figures). Both were seen to fail on bad inputs in scratch
  builds.
- The column bus registers stand far from some of their columns (tiles in rows 3 and 4 are fed
  over 200 to 280 um with up to 13 buffers). Timing is met, so the placement was left as it is.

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
| `make signoff` | Builds both levels to GDS, runs the sign-off command on the tile and then the top, and runs the project's own checks |
| `make picture` | Draws `doc/layout_top.png` from the finished top |

The test command is `make check`. It runs the model tests and the gather search, checks that
the committed tile schedule is the one its script generates, runs both benches with the tile's
mutants and both levels' coverage through the sign-off command, runs every bench run again in
four states with the four-state reset check, and takes the tile through placement with its
constraint, placement and supply checks, an equivalence proof against the RTL, the early
sign-off of both levels, and the floorplan and scan chain check. In a fresh clone with an
empty home folder it passed 7 of 7 steps in 26 minutes at commit 04b7223, with a sign-off run on the same machine beside it (the top bench step took 695 s and the flow 1,558 s).

`make signoff` runs outside continuous integration. Its own checks are `scan-sim-tile`,
`scan-sim-top` and `reset-x` (in `mk/scan.mk`), `check-layout-tile`, `check-layout-top` and
`check-ir` (in `mk/checks.mk`), `flat-timing`, `clock-tree-tile`, `clock-tree-top` and
`accumulate-slack` (in `mk/timing.mk`, with `flat-timing-sessions` for the two flat sessions
alone), and `read-views` (in `mk/handoff.mk`). Each can also
run alone on the layouts in `build/`. `SIGNOFF_JOBS` sets the sign-off command's jobs apart
from the layout's `THREADS`.
Only SIGNOFF PASS at both levels, with these checks passing, is signed off.
