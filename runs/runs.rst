Runs
====

Every run up to D3 is at 943 ps; from G0 on, runs are at the 1.10 GHz grade's 909 ps, at
943 ps, or at both, as each says. Timing is at the SS corner with 5% OCV derates and 28 ps of
setup uncertainty. Up to P4 it is from placement with estimated wires and the SRAMs'
typical-only view, so each slack is an estimate, and hold, overflow and DRC are not measured.
R1 and R2 are timed by the sign-off command on the routed layouts with extracted wires, hold at FF. Area is
standard-cell area without macros. The records after the table give the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - 1d22554
     - tile
     - placement
     - 0 (+9.5 worst)
     - 0
     - not run
     - not run
     - not run
     - 4,199
   * - P2
     - 2303de9
     - tile
     - placement
     - 0 (+36.7 worst)
     - 0
     - not run
     - not run
     - not run
     - 4,199
   * - P3
     - a092498
     - top
     - placement
     - -159.4
     - -1,371
     - not run
     - not run
     - not run
     - 6,876
   * - P4
     - 8b59ec3
     - tile and top
     - placement (continuous integration build)
     - tile 0 (+36.7 worst), top 0 (+15.7 worst)
     - 0
     - not run
     - not run
     - not run
     - tile 4,199, top 6,743
   * - R1
     - 43e0662 (e538a56 rebuilds it unchanged)
     - tile and top
     - GDS and sign-off in both modes
     - tile 0 (+15.2 worst), top 0 (+28.0 worst), extracted
     - 0
     - tile +13.6, top +14.3 (FF)
     - none
     - tile 0; top 0 (windows drawn by sign-off)
     - tile 4,505, top 8,280
   * - P5
     - f1d7214
     - top
     - GDS, timed by the flow's extraction (no sign-off run)
     - placed -205.7, final 0 (+33.9 worst)
     - 0 (final)
     - +14.9
     - none
     - 0 router violations
     - not read

Runs of the first routed pass that changed something before R1 (record
``r1_first_routed.rst``, section "Runs on the way"):

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - S1
     - 7aed878
     - Tile sign-off on the first routed tile
     - FAIL: gate-level runs, power and IR (bench asserted scan_out low), record (no row yet);
       timing, DRC, LVS and the rest passed
   * - S2
     - 7aed878
     - Top placement and routing, first pass
     - Placement -384.2 ps at scan_out[0], up to -219.7 ps at the tiles' scan inputs; routed
       -0.3 ps setup by the flow's extraction
   * - E1
     - 8d69641
     - Repair on the routed tile wires, trial copy
     - Hold +8.4 to +14.2 ps, setup +11.2 ps kept, 38 s
   * - S3
     - 8d69641
     - Top sign-off without benches, on S2's layout
     - FAIL: structure (unlisted pins), crossings (97 unlisted), power and IR (bench), levels;
       setup +13.75 ps, hold +8.8 ps
   * - C1
     - 61c280b
     - Continuous integration in a fresh clone
     - 6 of 7: the placed tile's two scan output buffers had open supply pins, and the top's
       chain check stopped at the tiles; fixed in e538a56
   * - S4
     - b63a7cd
     - Top sign-off through make signoff, stopped after gate-level runs
     - Gate-level runs failed from random starts at core cycle 2, before reset acted; bench
       fixed in 7b25344

After R1:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - S5
     - 9579231
     - Both levels rebuilt in a fresh clone with an empty build folder, then the sign-off
       command on the top with ``--only slack,electrical,grid,routing,ir,lvs``
     - Tile final DEF byte for byte R1's, top final DEF byte for byte P5's; grid 7 of 7,
       electrical 13 of 13, slack 36 of 36 (worst setup +48.6 ps at SS, worst hold +14.4 ps at
       FF), LVS 7 of 7, routing 6 of 6, IR 2 of 2 (0.64% of VDD, static); SIGNOFF PARTIAL
       in 28 minutes
   * - F1
     - 606c423 (faults), on R1's layouts
     - The sign-off command's faults check alone on each level, with a planted fault for each
       own check
     - Tile 5 of 5; top 4 of 5: the keep-out fault's clean copy failed on R1's 16.4 um
       channel, which P5 removes; not yet run on P5's layout
   * - D1
     - 9579231 (the tile of R1)
     - The tile's DRC with seeds 2 to 5
     - 0 judged markers in every draw, 79 of 84 windows over five draws
   * - C2
     - 04b7223
     - Continuous integration in a fresh clone with an empty home folder
     - 7 of 7 steps in 26 minutes, beside S5 on the same machine
   * - R2
     - 7bc59dd
     - One ``make signoff`` in a fresh clone with an empty build folder: both levels to GDS,
       the sign-off command on the tile and the top, and the own checks
     - Tile SIGNOFF OPEN (mutants 24 of 30); top SIGNOFF FAIL on a stale pending row (its
       mutants 26 of 30 and 19 of 20 meet both bars) and on the flat timing fault's clean copy,
       both mended in 47a8004 (faults 4 of 4 on R2's layouts); every own check passes; top
       setup +48.6 ps (SS), hold +14.4 ps (FF); 2 hours 32 minutes
   * - R3
     - be557f2
     - ``make signoff`` again in a fresh clone with an empty build folder, after the mends
       of 47a8004
     - Tile SIGNOFF OPEN (mutants 24 of 30, listed); top SIGNOFF OPEN, 28 checks pass and only
       ``levels`` is open while the tile is; faults 4 of 4; every own check passes; figures equal
       R2's; 2 hours 21 minutes
   * - D2
     - 7bc59dd (the layouts of R2)
     - The top's DRC with seed 2
     - 0 judged markers, 246,082 stock-rule markers not judged; at least 647 of 2,112 windows
       over R2's draw and this one
   * - V1
     - 50ced88 (release 1.0)
     - The release run: ``make signoff`` in a fresh clone with an empty build folder, then the
       sign-off command with ``--release`` on each level
     - ``make signoff``: tile SIGNOFF OPEN (mutants 24 of 30, listed), top SIGNOFF OPEN (29
       checks pass, only ``levels`` open); every own check passes; layouts, views and figures
       those of R2. Release bars: tile SIGNOFF FAIL on mutants, top SIGNOFF FAIL on
       ``levels`` alone; 1.0 not signed off
   * - D3
     - 7bc59dd (the layouts of R2 and V1)
     - The top's DRC with seed 3, beside V1
     - Stopped after about an hour, 27 windows in, so that V1 had the machine; no report, no
       result kept
   * - G0
     - cae4f1c, on V1's layouts
     - Release 1.0's layouts timed at 909 ps with the 1.10 GHz grade's constraints
     - Tile setup -18.8 ps at sign-off (33 endpoints; 73 in 20 classes on the flow's
       extraction, all in the tile's datapath); top +14.6 ps; flat -22.8 ps, paths through the
       tile ports +47.4 ps; accumulate loop +5.1 ps
   * - G1
     - 1c99045
     - Both levels rebuilt with synthesis and layout at 909 ps and the 440 ps tile budget
     - Tile +20.8 ps at 909 ps and +54.8 ps at 943 ps, top +46.8 and +80.8 ps (sign-off,
       ``--only slack,electrical``), hold +14.0 ps; flat +13.2 and +47.2 ps; SLVT tile 2.7%,
       top 10.8%
   * - S1
     - 1c99045 (the layouts of G1)
     - ``make signoff`` with ``--record`` in the project's build folder: both grades of the
       tile side by side, then both grades of the top, then the own checks at both grades
     - Every timing, layout, power and bench check passes at both grades; the tile fails its
       scan fault (a chain one flop longer) and, at 1.10 GHz, its mutants under a row of the
       1.06 GHz name only, and the tops fail ``levels`` on those runs; all mended in 66c3710.
       Power: tile 6.73 and 6.98 mW, top 146.8 and 151.8 mW
   * - S6
     - 66c3710 (the layouts of G1)
     - ``make signoff-kgre_tile`` and ``signoff-kgre_tile_1g10`` side by side, then each
       top's ``levels`` check alone (``--only levels``), after the mends of S1's failures
     - Both tile grades SIGNOFF OPEN, 28 checks pass, the record included, and only the
       listed mutants open; both tops' ``levels`` OPEN, not failed
   * - C3
     - 66c3710
     - The continuous integration steps ``configurations`` and ``flow`` in a fresh clone
       with an empty build folder, beside S1
     - Both pass; the flow, with synthesis and placement at 909 ps, in 1,690 s
   * - D4
     - 1c99045 (the layouts of G1)
     - The top's DRC with seed 3, beside S1
     - 0 judged markers on 423 windows, 240,998 stock-rule markers not judged; 14,419 s at
       three jobs
   * - V2-0
     - 14612ca
     - A first release run: ``make signoff SIGNOFF_ARGS="--release --record"`` in a fresh
       clone with an empty build folder
     - Stopped: the sign-off command refuses ``--record`` beside ``--release`` and ended each
       of the four runs in 2 s; the build's final DEF of both levels was byte for byte G1's.
       The release moved to efe6b3b without ``--record`` (V2)
   * - V2
     - efe6b3b (release 1.1)
     - The release run: ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone with an
       empty build folder, both grades of each level side by side, own checks at both grades
     - Tile SIGNOFF FAIL at both grades on mutants alone (24 of 30, the ``tool:`` row; 27
       checks pass), top SIGNOFF FAIL at both grades on ``levels`` alone (29 pass); every own
       check passes at both grades; layouts, views and figures those of G1 and S1; 14,060 s.
       1.1 not signed off
   * - D5
     - 1c99045 (the layouts of G1, equal to V2's)
     - The top's DRC with seed 4, beside V2
     - 0 judged markers on 423 windows, 243,340 stock-rule markers not judged; 13,945 s at
       three jobs
   * - W1
     - efe6b3b (the layouts of V2), scripts of 19e0e01
     - Release 1.1 measured for power recovery: power by group, cells by role, hold paths,
       clock trees, hold margin; the top's group phase in a power-only run
     - Own cells 9.122 mW (clock tree 2.50, noise-cure buffers 1.03, rebuffers 1.18); tile
       clock tree 0.91 mW, 0.50 of it ungated; flow and sign-off hold within 4.4 ps near the
       margin; group phase 147.95 mW, own cells 10.04 mW
   * - W2
     - 6bacbb3 to 58634d7; T17 on 0cc6579 with an uncommitted stitching script
     - Seventeen tile trials, each to GDS and a power-only run at 943 ps
     - 6.733 to 6.406 mW on main (T16); 6.298 mW with synthesis's heavier weight (T10) broke
       the starting utilization (60.6%); nine trials rejected with their figures, the last T17
       (scan chains by clock branch, 6.482 mW)
   * - W3
     - 34d5345 to 674bb40
     - Top trials and the candidates K1 to K4, each to GDS and power-only runs; K1, K3 and K4
       also with ``--only slack,clocks,electrical`` at both grades, K1 and K3 with flat timing
     - Own cells 9.122 to 7.599 (K1), 7.982 (K3) and 7.866 mW (K4) at 943 ps; every item of
       the timing checks run passes; K3 met every power budget at both grades
   * - C4
     - fc8da4d (as 3fb397a on 83fd334), 324f2b3, 67fbea4, c5d750d, c8b2c11, 98467e3
     - ``.ci/run`` in fresh clones with an empty home, after the CI schedule's change
     - 780 s, 458 s, 561 s, 534 s, 437 s (c8b2c11, beside two gate-level sign-off runs) and
       418 s (98467e3), 11 of 11 steps pass; runs in between failed the placed top's
       floorplan check on scan enables behind clock inverter cells, which the check then
       learned to follow (a2f5de8), and the tile's utilization at synthesis's heavier weight
   * - S7
     - 0cc6579 (release 1.2's tile)
     - ``make signoff`` with ``--record`` in the emptied build folder: both levels built with
       eight threads, both tile grades, then both top grades; the tops stopped after 27 checks
     - Tile SIGNOFF OPEN at 943 ps (mutants, power goal 6.406 mW) and FAIL at 909 ps (power goal
       6.645 mW under a row of the 1.06 GHz name only); every other tile check passes. The tops
       fail ``electrical`` at both grades (three stream inputs without a port buffer), every
       other check run passes; the 943 ps top counted its tiles at the 909 ps run's power
   * - S8
     - 392b73f (release 1.2's layouts)
     - The build again with the port buffers put back on the routed wires (the tile byte for
       byte S7's), both tile grades again, each top grade with ``--record`` and every check
       but bench, coverage, mutants, gatesim and DRC, then bench, power, IR, levels and
       goals again; the own checks at both grades; the group phase
     - Tiles SIGNOFF OPEN (mutants, power goal); tops: every check run passes but ``levels``,
       open on the tile; block 140.21 / 144.96 mW, own cells 7.662 / 7.943 mW, setup +87.8 /
       +53.8 ps, hold +8.2 ps; 19 own checks pass; group phase 140.79 / 145.56 mW; the top's
       gate-level runs afterwards, alone: 24 of 24 at both grades. The top's DRC and mutants
       not run
   * - Q1
     - 47004cf with the scan mode's new constraints (a4171ff)
     - The build of S9, then ``--only timing`` of the tile and the top at 943 ps, each in a
       folder of its own; the top twice, the second time after its constraints changed
     - Tile: every item passes; scan_en 6.13 ns setup (SS) and 27.1 ps hold (FF) in the shift
       mode. Top, first: ``constrained`` and ``exceptions`` fail (the false paths through the
       scan controls matched no path, and the scan enable's paths between the clocks had no
       bound); second, with a bound of the tester's period: every item passes, scan_en and
       test_mode 5.83 ns setup (SS) and 18.6 ps hold (FF). The early sign-off of both placed
       levels with the new constraints passes
   * - S9
     - a4171ff (1bd8e89 has the same flow inputs)
     - ``make signoff`` with ``--record`` in the project's build folder after ``make handoff``
       had built both levels afresh with eight threads: the fabric-ready mend, the shift mode
       timing scan_en and test_mode; both tile grades, both top grades, the own checks
     - Tiles SIGNOFF OPEN (mutants, power goal; the layout byte for byte release 1.2's). Tops
       SIGNOFF FAIL: crossings at both grades (test_mode, before its static entry), the
       block's power goal at 909 ps (145.21 against 145.2 mW), levels open; every other check
       passes, DRC, gate-level runs and mutants (26 of 30, 19 of 20) among them. Top setup
       +82.4 / +48.4 ps, hold +8.3 ps; block 140.45 / 145.21 mW, own cells 7.893 / 8.182 mW;
       19 own checks pass
   * - Q2
     - 1bd8e89 (S9's layouts)
     - ``--only crossings`` of both top grades, after the shift mode's static test_mode entry
     - 9 of 9 items pass at both grades; test_mode and the tiles' sum rate bit 15 listed as
       static and not verified by the check
   * - Q3
     - 26158db (S9's layouts)
     - The group-phase configurations at both grades, ``--only power``, with S9's tile runs
     - 141.11 / 145.90 mW, own cells 8.30 / 8.60 mW (S8 on release 1.2's top: 140.79 /
       145.56 mW, 8.03 / 8.33 mW)
   * - C5
     - 3073026
     - ``.ci/run`` in a fresh clone with an empty home, beside the group-phase runs of Q3
     - 11 of 11 steps pass in 386 s
   * - G2
     - 1bd8e89
     - The gather's read time: ``model/gather_read_time.py`` on the directed and workload
       cases and four searches, against the top bench's single-group latencies
     - Latency into an idle block is 297 cycles plus the read time; the workload reads in 8 to
       14 cycles, the searches found 19 at most, above the 18 cycles of ``288 / NUM_TILES`` at
       16 tiles
   * - G3
     - 4c3be54, 9091f01
     - The read-again mend: the gather search's read-time bound, a scratch unit bench of the
       dispatcher against the model on 3,901 groups, the top bench in four states, and the
       stream bench at 16 and 12 tiles on the RTL before and after the mend
     - A first version with the re-read alone read one order of a heavy multiset in 19
       cycles (all 1,995,840 orders of the 49 heaviest multisets counted), so the busiest bank
       was given the ports first. Bound 17 cycles for eight different users and 18 for any
       group (fails with ``--read-limit 17``); 3,901 of 3,901 read times equal; 12 of 12 top runs pass;
       stream 19.000 cycles at 16 tiles before (FAIL), 16.000 after, 21.104 at 12 tiles
   * - Q4
     - 9091f01 (S10's layouts)
     - ``--only power`` of both top grades on the new top, with S9's tile runs
     - Block 140.386 / 145.139 mW, own cells 7.840 / 8.127 mW; a first attempt without a tile
       report in the build folder failed its power check at once (no tile figure to count)
   * - S10
     - 9091f01
     - ``make signoff`` with ``--record`` after ``make handoff`` had built the top afresh (the
       tile byte for byte S9's): both tile grades, both top grades, the own checks
     - Tiles SIGNOFF OPEN (mutants, power goal). Top 943 ps SIGNOFF OPEN (levels only); top
       909 ps SIGNOFF FAIL on its goals check only because the pending power row no longer
       failed (145.14 mW meets 145.2). Top setup +51.9 / +17.9 ps, hold +9.2 ps; block 140.39 /
       145.14 mW, own cells 7.840 / 8.127 mW; mutants 26 of 30, 19 of 20; DRC 0 judged on 423
       windows; 19 own checks pass. A start a minute earlier stopped at once, since the tile
       runs' folders held Q4's file
   * - Q5
     - 9091f01 (S10's layouts), the pending power row removed
     - ``--only design,size,bench,slack,power,goals`` of the 909 ps top
     - Goals: 5 of 6 items pass, ``power_mw`` 145.14 (at most 145.2) among them; the die area
       item has no figure without the layout checks left out (error, not a pass)
   * - D6
     - 9091f01 (S10's layouts)
     - A second DRC draw of the top: ``--only drc --seed 5 -j 14`` into a folder of its own
     - PASS, 3 of 3 items, 0 judged markers on 423 windows (237,368 markers in the 14 stock
       rules, not judged), 1,876 s; with S10's draw at least 648 distinct windows, 173 in both
   * - C6
     - 9091f01
     - ``.ci/run`` in a fresh clone with an empty home, beside Q5
     - 12 of 12 steps pass in 380 s, the stream bench among them

Benches and mutants:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - B1
     - 8b59ec3
     - Both benches through the sign-off command (continuous integration build)
     - Tile 7 of 7 and top 12 of 12 pass, the top's runs 435 s in all;
       ``FIGURE group_interval_cycles 15.901``, ``FIGURE tiles 16``,
       ``FIGURE tile_initiation_interval 254``
   * - B2
     - efb99b2
     - Both benches in four states
     - Top 12 of 12 in 10 s, tile 7 of 7 in 0.6 s
   * - M1
     - 95b6618
     - Tile mutants
     - 22 of 30 (all) and 15 of 20 (control): fail
   * - M2
     - b42694e
     - Tile mutants after the stress and phases runs
     - 24 of 30 (all, fail) and 17 of 20 (control, pass)
   * - R1
     - 7b25344
     - Both benches, coverage, mutants and gate-level runs through the sign-off command
     - Tile 8 of 8 runs, 100% of lines and branches, mutants 24 of 30 (all, open) and 17 of 20,
       gate-level 16 of 16 items; top 12 of 12 runs (466 s), 100% of lines and branches,
       mutants 24 of 30 (all, fail, listed) and 19 of 20, gate-level 24 of 24 items
   * - B1 again
     - b25e4cd
     - The top bench through the sign-off command, timed per run and profiled
     - 12 of 12 pass in 451.6 s, about 3,370 core cycles a second; most time goes to idle tiles
       during Gram builds, and no fix inside the frozen RTL was found
   * - M3
     - 4743ade
     - Tile bench with every result output checked in every cycle and runs quiet, mixed,
       reset_steps and tables, through the sign-off command's mutant check with patience 30
     - 24 of 30 (all, open) and 17 of 20 (control, pass); the prover decides none of the nine
       survivors, and each was missed by three runs aimed at it
   * - M4
     - 7f98d34
     - Top bench with ERROR read after every clear and RESULT_COUNT across its wrap, each
       surviving mutant of R1 planted by hand
     - Catches the crossing's idle in error_hidden and the Gray counter's lowest-one term;
       five survivors missed by every run
   * - M5
     - 731e258 without ``patience``, beside V1's tile release run
     - The tile's release run without ``patience = 30``, its command lines set beside V1's;
       then the own proofs of survivors 8, 9, 10 and 25
     - Every time-out the same (54 proofs at ``prlimit --cpu=20``), verdicts the same; own
       proofs: 8, 10 and 25 equivalent, 9 undecided
   * - M6
     - 0cc6579
     - The tile's mutant check alone (``--only mutants -j 4``, 1.06 GHz configuration), to try
       its ``tool:`` row again with the sign-off command as installed (1.6d)
     - 24 of 30 (all, open under the row) and 17 of 20 (control, pass) in 241 s, the same six
       and three survivors; all 54 proof commands still run under ``prlimit --cpu=20``; each
       survivor's proof stopped at the prover's bound of eight timeframes within a second, and
       survivor 18's found its difference in frame 5
   * - B3
     - 47004cf, and 9b97ad9's RTL with 47004cf's testbench
     - The top bench's twelve runs in four states (``make sim-top-four-state``) with the locked
       bench that checks the fabric ports from the first synchronized reset cycle and the
       crossing checker whose result-count step follows the clock ratio, on the mended RTL and
       on the RTL before it; ``make reset-x``
     - Mended RTL: 12 of 12 pass in 11.0 s, reset-x 4 of 4. RTL before: 10 of 12, fab_reset
       and both_resets fail with "ahb_hreadyout 1 during the fabric reset"

Records
-------

.. toctree::
   :maxdepth: 1

   r1_first_routed
   r2_clean_signoff
   r3_clean_signoff
   v1_release_1_0
   g1_grade_1g10
   s1_grades_signoff
   v2_release_1_1
   s7_release_1_2_signoff
   s10_gather_mend
   s9_reset_and_scan_mends
   g2_gather_read_time
   w1_power_of_release_1_1
   w2_tile_power_trials
   w3_top_power_trials
   d2_top_drc_draws
   p1_tile_first_placement
   p3_top_first_placement
   p4_top_placement
   p5_top_row_one
   b1_top_bench_time
   m2_tile_mutants
   m3_tile_mutants
   m4_top_mutants
   m5_tile_mutant_time_outs
   d1_tile_drc_draws
   signoff_excerpts
