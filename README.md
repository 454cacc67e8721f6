# Kenema-GRE

Kenema-GRE is the group rate evaluator of a 64T64R massive-MIMO baseband SoC. It holds one
subband of channel estimates for 64 users by 32 beams in two SRAMs, forms the regularized Gram
matrix of all users into four SRAM banks, and gives every candidate group of eight users its
MMSE sum rate from one of 16 evaluator tiles. A tile factors the group's matrix by Cholesky,
inverts the factor, and sums the per-layer rates in Q7.9. The block runs at 1.06 GHz on ASAP7
and has an AHB-Lite register slave on a 400 MHz fabric clock.

![Placed top level: 16 tiles around the hub with its six SRAMs, keep-out at the northeast corner](doc/layout_top.png)

The picture is the placed top level of run P4 (commit 8b59ec3) in [runs/](runs/runs.rst),
drawn by `make picture`: cell and tile outlines in blue, pins and the SRAMs in yellow, the
60 x 60 um keep-out in red.

**Status: not signed off.** Both levels are synthesized and placed at full size. Routing,
clock trees and the sign-off run are not done yet.

## Targets and results

Figures come from the runs named in the last column (see [runs/runs.rst](runs/runs.rst));
P4 is the placement of both levels in the continuous integration build at commit 8b59ec3,
and B1 the benches through the sign-off command at the same commit.
Timing figures are at the SS corner with 5% OCV and 28 ps setup uncertainty, from placement
with estimated wires and the SRAMs' typical-only view, so they are estimates.

| Target | Required | Measured | Run |
|---|---|---|---|
| Core clock | 943 ps | 943 ps in every run | all |
| Tile setup slack after placement | within about 5% of the period (-47 ps) | 0 ps (worst +36.7 ps) | P2, P4 |
| Top setup slack after placement | within about 5% of the period (-47 ps) | 0 ps (worst +15.7 ps), from -159.4 ps in P3 | P4 |
| Group rate (interval x tiles) | at most 288 cycles | 15.90 x 16 = 254.4 cycles | B1 |
| Tile initiation interval | at most 270 cycles (schedule target) | 254 cycles | B1, schedule script |
| Worst gather | at most 18 cycles | 16 cycles over all 477,258 class multisets | model search |
| rsqrt loop | at most 11 cycles | 10 cycles from issue, 7 from the last accumulate | schedule script |
| Tile cells | about 26,000 | 24,326 at synthesis, 25,626 placed | P3 |
| Top cells | about 15,000 (planned ceiling 30,000) | 29,987 at synthesis (without the 22 macros), 42,899 placed | P4 |
| All levels | about 431,000 | 419,203 at synthesis (16 tiles) | P3, P4 |
| Tile utilization | 58% at the floorplan | 58.5% at the floorplan, 60.5% placed | P3 |
| Top utilization (cells and SRAMs over the hub) | 52% at the floorplan | 52.0% at the floorplan, 56.5% placed | P4 |
| SLVT share | at most 28% of cells | tile 4.8%, top 2.3% of placed cells | P3, P4 |
| Outline | about 2:1 | die 651.9 x 314.3 um (2.07:1), tile 114.9 x 64.3 um | P4 |
| Static IR drop, hold, routing, DRC, LVS, power | see the specification | not run yet | |

## What is closed and what is open

Closed:
- The specification ([doc/spec.rst](doc/spec.rst)), the interface ([doc/interface.rst](doc/interface.rst))
  and the review table ([doc/design_review.rst](doc/design_review.rst)).
- The bit-exact reference model in `model/`, its case generator and tests, and the gather
  search.
- The whole RTL at full size (16 tiles), bit-exact against the model in both testbenches.
- Both testbenches pass every run in the simulator that sign-off uses and in a four-state
  simulator.
- Both levels synthesize and place on designed floorplans with scan flops and clock gates in.

Open (each stands in [signoff/pending](signoff/pending) where it is a sign-off item):
- Open in [signoff/pending](signoff/pending): the tile's mutants catch 24 of 30 in the draw
  over all modules (bar 26), with six survivors that are equivalent or change no port value
  (record M2), and the channels beside the tile in the hub column's north slot are 16.4 um
  against 12 um (the hub column is wider than a tile column so that the hub starts at 52%).
- The top bench passes but takes about 435 s in the simulator that sign-off uses, against
  the 40 s aim, because of the 1,900 gated clocks of 16 tiles (record B1). The top's mutants
  and gate-level runs are therefore not in continuous integration. The same runs pass in
  four states in about 10 s, and that run is in continuous integration.
- The top's west-edge paths (`chan_tready`, and the channel inputs through `subband_complete`
  into `grp_tready`) have thin margin: other placements of the same design read -210 ps and
  -6 ps on them (record P4), so dispatch needs `subband_complete` moved to the last gate before
  the `grp_tready` flop.
- The top's own logic is 29,987 cells at synthesis against the requirement's estimate of
  15,000 (within the planned ceiling of 30,000); the gather and staging logic of dispatch
  takes about 14,000 of them.
- Not started: scan stitching, clock trees, routing, GDS, hand-off views, power, IR drop,
  flat timing, coverage and the sign-off run. The outline is not frozen yet.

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
| `signoff run signoff/kgre_top.toml` | Runs the sign-off command on the top |

The test command is `make check`. It runs the model tests and the gather search, checks that
the committed tile schedule is the one its script generates, runs both benches with the tile's
mutants through the sign-off command, runs every bench run again in four states, and takes the
tile through placement with its constraint, placement and supply checks, an equivalence proof
against the RTL, the early sign-off of both levels, and the floorplan check.
