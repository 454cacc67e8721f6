Sign-off report excerpts
========================

These lines come from run R2 (see "R2: one clean sign-off of both levels"), the sign-off
command on the routed layouts of both levels through ``make signoff`` in a fresh clone at
commit 7bc59dd with an empty build folder. Lines are cut at 110 characters, and the notes that
only list excluded coverage points are left out. The lock check has nothing to compare in a
fresh clone outside the project's folder; ``signoff lock`` in the project says LOCK PASS.
The release run V1 at commit 50ced88 gives the same figures; its verdicts and its runs with
the release bars are in the section V1 below.

Tile (``signoff run signoff/kgre_tile.toml -j 12 --record``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 27 s
   PASS  grid         7 of 7 items passed, 46 s
   PASS  size         2 of 2 items passed, 57 s
           note: the design has 24322 of the 52000 cells planned
   PASS  design       14 of 14 items passed, 63 s
   PASS  structure    7 of 7 items passed, 63 s
           note: constant outputs that are listed: 1
   PASS  bench        15 of 15 items passed, 110 s
   PASS  equiv        5 of 5 items passed, 158 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  crossings    2 of 2 items passed, 170 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names 
   PASS  parasitics   3 of 3 items passed, 187 s
   PASS  electrical   13 of 13 items passed, 187 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        30 of 30 items passed, 190 s
   PASS  corners      11 of 11 items passed, 191 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     10 of 10 items passed, 192 s
   PASS  routing      6 of 6 items passed, 229 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  lvs          7 of 7 items passed, 266 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  exceptions   3 of 3 items passed, 438 s
   PASS  clocks       10 of 10 items passed, 439 s
   PASS  constrained  19 of 19 items passed, 439 s
   PASS  sdc          20 of 20 items passed, 439 s
   PASS  gatesim      24 of 24 items passed, 693 s
   PASS  drc          3 of 3 items passed, 732 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 17423 markers lie in 10 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 790 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/kgre/r2_bui
           note: survivor 5 (all): rtl/kgre_rsqrt.sv:287: bit 4 of 's3_seed * s3_newton' stuck at 0, in the logic
           note: survivor 8 (all): rtl/kgre_rate.sv:232: u_rate.p3_product[40] inverted in '{p3_product, 7'd0} >>
           note: survivor 9 (all): rtl/kgre_tile_regs.sv:314: 'write_valid & ~write_to_w' stuck at 1 in 'write_va
           note: survivor 10 (all): rtl/kgre_rate.sv:74: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 18 (all): rtl/kgre_tile_regs.sv:138: bit 14 of a constant inverted in 'if (core_rst) be
           note: survivor 25 (all): rtl/kgre_cmac.sv:90: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 90 (control): rtl/kgre_tile_regs.sv:228: 'root_valid & root_next' stuck at 1 as the con
           note: survivor 106 (control): rtl/kgre_tile_regs.sv:314: '~write_to_w' stuck at 1 in 'write_valid & ~w
           note: survivor 107 (control): rtl/kgre_tile_regs.sv:314: u_cmac.write_valid stuck at 1 in 'write_valid
   PASS  power        3 of 3 items passed, 840 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 906 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   PASS  rtl          6 of 6 items passed, 1367 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
           note: not a full proof: 358 of 15863 compare points rest on 20000 random cycles (u_cmac.ac_product_im[
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 55 s
           note: the project is over 3 GB, so its copies lack 95 built files of over 1 MB; a fault's needs = [pat
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN kgre_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros, anten

Top (``signoff run signoff/kgre_top.toml -j 12 --record``)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 78 s
           note: cells inside kgre_tile are not counted
   PASS  structure    7 of 7 items passed, 100 s
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 3
   PASS  placement    4 of 4 items passed, 100 s
   PASS  design       14 of 14 items passed, 142 s
   PASS  grid         7 of 7 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 297 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 mor
   PASS  electrical   13 of 13 items passed, 313 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 322 s
   PASS  slack        36 of 36 items passed, 328 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  corners      11 of 11 items passed, 333 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  crossings    6 of 6 items passed, 365 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names 
           note: listed with a reason, and not verified: static/g_tile[*].u_tile.res_rate[15]
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     10 of 10 items passed, 1072 s
   PASS  clocks       16 of 16 items passed, 1080 s
   PASS  exceptions   3 of 3 items passed, 1081 s
   PASS  constrained  19 of 19 items passed, 1082 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fab_rst_n
   PASS  sdc          21 of 21 items passed, 1084 s
   PASS  macros       11 of 11 items passed, 1249 s
   PASS  rtl          7 of 7 items passed, 1287 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 mor
           note: not a full proof: 139 of 29384 compare points rest on 20000 random cycles (u_builder.u_mac.ii_hi
   PASS  lvs          7 of 7 items passed, 1322 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  bench        16 of 16 items passed, 1442 s
           note: the runs took 529 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        4 of 4 items passed, 2269 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each kgre_tile counts with the 6.761 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so powe
   PASS  gatesim      24 of 24 items passed, 2573 s
   PASS  routing      6 of 6 items passed, 2918 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 3168 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   FAIL  mutants      2 of 3 items passed, 6208 s
           fail pending/*: nothing fails under the pending row kgre_top:mutants: remove the row
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unu
           note: survivor 4 (all): rtl/kgre_corr_mac.sv:78: u_builder.u_mac.mac_reset stuck at 0 as the condition
           note: survivor 5 (all): rtl/kgre_tile_seq.sv:149: bit 0 of a constant inverted in 'if (core_rst | ~run
           note: survivor 9 (all): rtl/kgre_clock_gate.sv:15: g_tile[14].u_tile.u_cmac.u_acc_gate.open_gate stuck
           note: survivor 27 (all): rtl/kgre_rate.sv:517: bit 9 of a constant inverted in 'sum <= '0;', in the lo
           note: survivor 102 (control): rtl/kgre_clock_gate.sv:13: g_tile[8].u_tile.reset inverted in 'enable | 
   PASS  drc          3 of 3 items passed, 6371 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 238956 markers lie in 14 rules that stock blocks break too, and are not judged
   OPEN  levels       0 of 1 items passed, 0 s
           fail kgre_tile: /var/cache/kgre/r2_build/signoff/kgre_tile/report.json says OPEN [open: listed at the 
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       3 of 4 items passed, 93 s
           error tile_result_port_detour: the command fails without the fault: make[2]: *** [/var/tmp/signoff-9qh
           note: the project is over 3 GB, so its copies lack 92 built files of over 1 MB; a fault's needs = [pat
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kgre_top (not signed off): 26 passed; failed: mutants, faults; open: levels; not applicable: lock

The faults check of the top again on R2's layouts, at commit 47a8004, whose fault on flat
timing runs the two corners' sessions without the comparison with the sign-off report
(``signoff run signoff/kgre_top.toml --only faults -j 2``)::

   PASS  faults       4 of 4 items passed, 230 s
   SIGNOFF PARTIAL kgre_top (not signed off): 1 passed; not run: lock, design, bench, coverage, mutants, gatesim,

R3: the same command after the mends
------------------------------------

Verdict lines of ``make signoff`` in a fresh clone at commit be557f2 (lines cut at 110
characters)::

   SIGNOFF OPEN kgre_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros, anten
   PASS  mutants      2 of 2 items passed, 5312 s
   PASS  faults       4 of 4 items passed, 170 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN kgre_top (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuil

V1: the release run of release 1.0
----------------------------------

From a fresh clone at commit 50ced88 with an empty build folder (see "V1: the release run of
release 1.0"). Verdict lines of ``make signoff THREADS=8 SIGNOFF_JOBS=14`` (lines cut at 110
characters)::

   SIGNOFF OPEN kgre_tile (not signed off): 27 passed; open: mutants; not applicable: lock, frozen, macros, anten
   PASS  mutants      2 of 2 items passed, 7812 s
   PASS  faults       4 of 4 items passed, 197 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN kgre_top (not signed off): 29 passed; open: levels; not applicable: lock, frozen, antenna, rebuil

Tile with the release bars (``signoff run signoff/kgre_tile.toml --release -j 3 --out
RELEASE/kgre_tile``, with ``RELEASE`` a folder outside the clone; notes that only list
excluded coverage points are left out)::

   signoff 1.6d: kgre_tile (block, asap7); logs in RELEASE/kgre_tile
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   N/A   macros       the layout holds no macro
   PASS  placement    4 of 4 items passed, 33 s
   PASS  size         2 of 2 items passed, 55 s
           note: the design has 24322 of the 52000 cells planned
   PASS  structure    7 of 7 items passed, 60 s
           note: constant outputs that are listed: 1
   PASS  design       14 of 14 items passed, 62 s
   PASS  lvs          7 of 7 items passed, 207 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  equiv        5 of 5 items passed, 248 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
   PASS  crossings    2 of 2 items passed, 718 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names 
   PASS  routing      6 of 6 items passed, 843 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  grid         7 of 7 items passed, 874 s
   PASS  bench        15 of 15 items passed, 1530 s
   PASS  parasitics   3 of 3 items passed, 1868 s
   PASS  electrical   13 of 13 items passed, 1868 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 1870 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        30 of 30 items passed, 1870 s
   PASS  rtl          6 of 6 items passed, 2241 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1]
           note: not a full proof: 358 of 15863 compare points rest on 20000 random cycles (u_cmac.ac_product_im[
   PASS  coverage     10 of 10 items passed, 2351 s
           note: 1 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        3 of 3 items passed, 2355 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 2451 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   PASS  exceptions   3 of 3 items passed, 2707 s
   PASS  constrained  19 of 19 items passed, 2707 s
   PASS  clocks       10 of 10 items passed, 2708 s
   PASS  sdc          20 of 20 items passed, 2708 s
   PASS  drc          3 of 3 items passed, 2984 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 17423 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  gatesim      24 of 24 items passed, 3020 s
   FAIL  mutants      1 of 2 items passed, 3322 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/kgre/rel_re
           note: survivor 5 (all): rtl/kgre_rsqrt.sv:287: bit 4 of 's3_seed * s3_newton' stuck at 0, in the logic
           note: survivor 8 (all): rtl/kgre_rate.sv:232: u_rate.p3_product[40] inverted in '{p3_product, 7'd0} >>
           note: survivor 9 (all): rtl/kgre_tile_regs.sv:314: 'write_valid & ~write_to_w' stuck at 1 in 'write_va
           note: survivor 10 (all): rtl/kgre_rate.sv:74: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 18 (all): rtl/kgre_tile_regs.sv:138: bit 14 of a constant inverted in 'if (core_rst) be
           note: survivor 25 (all): rtl/kgre_cmac.sv:90: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 90 (control): rtl/kgre_tile_regs.sv:228: 'root_valid & root_next' stuck at 1 as the con
           note: survivor 106 (control): rtl/kgre_tile_regs.sv:314: '~write_to_w' stuck at 1 in 'write_valid & ~w
           note: survivor 107 (control): rtl/kgre_tile_regs.sv:314: u_cmac.write_valid stuck at 1 in 'write_valid
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 84 s
           note: the project is over 3 GB, so its copies lack 95 built files of over 1 MB; a fault's needs = [pat
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tile_initiation_interval=254 bench_cycles=1.6261e+05 bench_workload_start_ns=16 bench_workload_
   SIGNOFF FAIL kgre_tile (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, macros, ant

Top with the release bars (``signoff run signoff/kgre_top.toml --release -j 8 --out
RELEASE/kgre_top``)::

   signoff 1.6d: kgre_top (block, asap7); logs in RELEASE/kgre_top
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 93 s
           note: cells inside kgre_tile are not counted
   PASS  structure    7 of 7 items passed, 123 s
           note: constant outputs that are listed: 1
           note: unread inputs that are listed: 3
   PASS  placement    4 of 4 items passed, 141 s
   PASS  design       14 of 14 items passed, 146 s
   PASS  crossings    6 of 6 items passed, 264 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names 
           note: listed with a reason, and not verified: static/g_tile[*].u_tile.res_rate[15]
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 301 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 mor
   PASS  grid         7 of 7 items passed, 338 s
   PASS  bench        16 of 16 items passed, 2056 s
           note: the runs took 717 s in all; over 40 s makes gatesim and mutants slow
   PASS  lvs          7 of 7 items passed, 2080 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  electrical   13 of 13 items passed, 2103 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 2107 s
   PASS  slack        36 of 36 items passed, 2112 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  corners      11 of 11 items passed, 2114 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     10 of 10 items passed, 2362 s
           note: 4 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          7 of 7 items passed, 2546 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 12 mor
           note: not a full proof: 218 of 29384 compare points rest on 20000 random cycles (u_builder.u_mac.ii_hi
   PASS  power        4 of 4 items passed, 2824 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each kgre_tile counts with the 6.761 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so powe
   PASS  macros       11 of 11 items passed, 3402 s
   PASS  exceptions   3 of 3 items passed, 3781 s
   PASS  clocks       16 of 16 items passed, 3782 s
   PASS  constrained  19 of 19 items passed, 3782 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, fab_rst_n
   PASS  sdc          21 of 21 items passed, 3782 s
   PASS  routing      6 of 6 items passed, 4200 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 5336 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   PASS  gatesim      24 of 24 items passed, 5702 s
   PASS  mutants      2 of 2 items passed, 10980 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unu
           note: survivor 4 (all): rtl/kgre_corr_mac.sv:78: u_builder.u_mac.mac_reset stuck at 0 as the condition
           note: survivor 5 (all): rtl/kgre_tile_seq.sv:149: bit 0 of a constant inverted in 'if (core_rst | ~run
           note: survivor 9 (all): rtl/kgre_clock_gate.sv:15: g_tile[14].u_tile.u_cmac.u_acc_gate.open_gate stuck
           note: survivor 27 (all): rtl/kgre_rate.sv:517: bit 9 of a constant inverted in 'sum <= '0;', in the lo
           note: survivor 102 (control): rtl/kgre_clock_gate.sv:13: g_tile[8].u_tile.reset inverted in 'enable | 
   PASS  drc          3 of 3 items passed, 12008 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 238956 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail kgre_tile: RELEASE/kgre_tile/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 204 s
           note: the project is over 3 GB, so its copies lack 93 built files of over 1 MB; a fault's needs = [pat
   PASS  record       21 of 21 items passed, 0 s
   figures: bench_cycles=78422 bench_workload_start_ns=63950 bench_workload_end_ns=73851 bench_group_interval_cyc
   SIGNOFF FAIL kgre_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, antenna, rebu

S5: the top on P5's layout, partial run
---------------------------------------

From a fresh clone at commit 9579231 with an empty build folder, after ``make handoff``,
``signoff run signoff/kgre_top.toml --only slack,electrical,grid,routing,ir,lvs -j 10``
(lines cut at 110 characters)::

   PASS  grid         7 of 7 items passed, 555 s
   PASS  electrical   13 of 13 items passed, 593 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 595 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  lvs          7 of 7 items passed, 957 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  routing      6 of 6 items passed, 1040 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1678 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   SIGNOFF PARTIAL kgre_top (not signed off): 6 passed; not run: lock, design, bench, coverage, mutants, gatesim,


S1 and S6: both speed grades on the layouts of G1
-------------------------------------------------

The tops' lines come from run S1 (``make signoff SIGNOFF_ARGS=--record`` at commit 1c99045
in the project's build folder, see "S1: both grades signed off on the layouts of G1"), whose
``levels`` checks read the tile runs of S1 before the mends of 66c3710. The tiles' lines come
from run S6 at 66c3710, after those mends. Only the checks of timing, power, IR, layout,
mutants, levels, faults, goals and record are shown, and lines are cut at 110 characters.

Tile, 1.06 GHz grade, run S6 (``signoff run signoff/kgre_tile.toml -j 7``)::

   PASS  lvs          7 of 7 items passed, 229 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  slack        30 of 30 items passed, 248 s
   PASS  routing      6 of 6 items passed, 487 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        3 of 3 items passed, 1259 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  drc          3 of 3 items passed, 1310 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 17537 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  ir           2 of 2 items passed, 1337 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   OPEN  mutants      1 of 2 items passed, 1475 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/kgre/build/
           note: survivor 5 (all): rtl/kgre_rsqrt.sv:287: bit 4 of 's3_seed * s3_newton' stuck at 0, in the logic
           note: survivor 8 (all): rtl/kgre_rate.sv:232: u_rate.p3_product[40] inverted in '{p3_product, 7'd0} >>
           note: survivor 9 (all): rtl/kgre_tile_regs.sv:314: 'write_valid & ~write_to_w' stuck at 1 in 'write_va
           note: survivor 10 (all): rtl/kgre_rate.sv:74: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 18 (all): rtl/kgre_tile_regs.sv:138: bit 14 of a constant inverted in 'if (core_rst) be
           note: survivor 25 (all): rtl/kgre_cmac.sv:90: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 90 (control): rtl/kgre_tile_regs.sv:228: 'root_valid & root_next' stuck at 1 as the con
           note: survivor 106 (control): rtl/kgre_tile_regs.sv:314: '~write_to_w' stuck at 1 in 'write_valid & ~w
           note: survivor 107 (control): rtl/kgre_tile_regs.sv:314: u_cmac.write_valid stuck at 1 in 'write_valid
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 61 s
           note: the project is over 3 GB, so its copies lack 96 built files of over 1 MB; a fault's needs = [pat
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kgre_tile (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, antenna, re

Tile, 1.10 GHz grade, run S6 (``signoff run signoff/kgre_tile_1g10.toml -j 7``)::

   PASS  lvs          7 of 7 items passed, 214 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  slack        30 of 30 items passed, 264 s
   PASS  routing      6 of 6 items passed, 453 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        3 of 3 items passed, 1104 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 1202 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   PASS  drc          3 of 3 items passed, 1362 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 17537 markers lie in 10 rules that stock blocks break too, and are not judged
   OPEN  mutants      1 of 2 items passed, 1506 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/kgre/build/
           note: survivor 5 (all): rtl/kgre_rsqrt.sv:287: bit 4 of 's3_seed * s3_newton' stuck at 0, in the logic
           note: survivor 8 (all): rtl/kgre_rate.sv:232: u_rate.p3_product[40] inverted in '{p3_product, 7'd0} >>
           note: survivor 9 (all): rtl/kgre_tile_regs.sv:314: 'write_valid & ~write_to_w' stuck at 1 in 'write_va
           note: survivor 10 (all): rtl/kgre_rate.sv:74: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 18 (all): rtl/kgre_tile_regs.sv:138: bit 14 of a constant inverted in 'if (core_rst) be
           note: survivor 25 (all): rtl/kgre_cmac.sv:90: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 90 (control): rtl/kgre_tile_regs.sv:228: 'root_valid & root_next' stuck at 1 as the con
           note: survivor 106 (control): rtl/kgre_tile_regs.sv:314: '~write_to_w' stuck at 1 in 'write_valid & ~w
           note: survivor 107 (control): rtl/kgre_tile_regs.sv:314: u_cmac.write_valid stuck at 1 in 'write_valid
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 59 s
           note: the project is over 3 GB, so its copies lack 97 built files of over 1 MB; a fault's needs = [pat
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN kgre_tile_1g10 (not signed off): 28 passed; open: mutants; not applicable: frozen, macros, antenn

Top, 1.06 GHz grade, run S1 (``signoff run signoff/kgre_top.toml -j 7``)::

   PASS  slack        36 of 36 items passed, 934 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  lvs          7 of 7 items passed, 1801 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  power        4 of 4 items passed, 2119 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each kgre_tile counts with the 6.732 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so powe
   PASS  ir           2 of 2 items passed, 3109 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   PASS  routing      6 of 6 items passed, 3530 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 10954 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unu
           note: survivor 4 (all): rtl/kgre_corr_mac.sv:78: u_builder.u_mac.mac_reset stuck at 0 as the condition
           note: survivor 5 (all): rtl/kgre_tile_seq.sv:149: bit 0 of a constant inverted in 'if (core_rst | ~run
           note: survivor 9 (all): rtl/kgre_clock_gate.sv:15: g_tile[14].u_tile.u_cmac.u_acc_gate.open_gate stuck
           note: survivor 27 (all): rtl/kgre_rate.sv:517: bit 9 of a constant inverted in 'sum <= '0;', in the lo
           note: survivor 102 (control): rtl/kgre_clock_gate.sv:13: g_tile[8].u_tile.reset inverted in 'enable | 
   PASS  drc          3 of 3 items passed, 12434 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 236630 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail kgre_tile: build/signoff/kgre_tile/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 209 s
           note: the project is over 3 GB, so its copies lack 93 built files of over 1 MB; a fault's needs = [pat
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kgre_top (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, r

Top, 1.10 GHz grade, run S1 (``signoff run signoff/kgre_top_1g10.toml -j 7``)::

   PASS  slack        36 of 36 items passed, 841 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  lvs          7 of 7 items passed, 1800 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  power        4 of 4 items passed, 2915 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each kgre_tile counts with the 6.984 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so powe
   PASS  ir           2 of 2 items passed, 4654 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   PASS  routing      6 of 6 items passed, 4944 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 10976 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unu
           note: survivor 4 (all): rtl/kgre_corr_mac.sv:78: u_builder.u_mac.mac_reset stuck at 0 as the condition
           note: survivor 5 (all): rtl/kgre_tile_seq.sv:149: bit 0 of a constant inverted in 'if (core_rst | ~run
           note: survivor 9 (all): rtl/kgre_clock_gate.sv:15: g_tile[14].u_tile.u_cmac.u_acc_gate.open_gate stuck
           note: survivor 27 (all): rtl/kgre_rate.sv:517: bit 9 of a constant inverted in 'sum <= '0;', in the lo
           note: survivor 102 (control): rtl/kgre_clock_gate.sv:13: g_tile[8].u_tile.reset inverted in 'enable | 
   PASS  drc          3 of 3 items passed, 12326 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 236630 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail kgre_tile: build/signoff/kgre_tile_1g10/report.json says FAIL
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 224 s
           note: the project is over 3 GB, so its copies lack 93 built files of over 1 MB; a fault's needs = [pat
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kgre_top_1g10 (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebui

Each top's ``levels`` check alone in run S6 (``signoff run signoff/NAME.toml --only levels -j2``), after
the tile runs above::

   OPEN  levels       0 of 1 items passed, 23 s
   SIGNOFF PARTIAL kgre_top (not signed off): 0 passed; open: levels; not run: lock, design, bench, coverage, mut
   OPEN  levels       0 of 1 items passed, 17 s
   SIGNOFF PARTIAL kgre_top_1g10 (not signed off): 0 passed; open: levels; not run: lock, design, bench, coverage

V2: the release run of release 1.1
----------------------------------

From a fresh clone at commit efe6b3b with an empty build folder, ``make signoff THREADS=8
SIGNOFF_JOBS=7 SIGNOFF_ARGS=--release`` (see "V2: the release run of release 1.1"). Only the
checks of timing, LVS, routing, power, DRC, IR, macros, mutants, levels, goals, faults and
record are shown, and lines are cut at 110 characters.

Tile, 1.06 GHz grade (``signoff run signoff/kgre_tile.toml -j 7 --release``)::

   N/A   macros       the layout holds no macro
   PASS  slack        30 of 30 items passed, 259 s
   PASS  lvs          7 of 7 items passed, 268 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  routing      6 of 6 items passed, 568 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1373 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 17537 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 1400 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 1470 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   FAIL  mutants      1 of 2 items passed, 1532 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/kgre/rel11_
           note: survivor 5 (all): rtl/kgre_rsqrt.sv:287: bit 4 of 's3_seed * s3_newton' stuck at 0, in the logic
           note: survivor 8 (all): rtl/kgre_rate.sv:232: u_rate.p3_product[40] inverted in '{p3_product, 7'd0} >>
           note: survivor 9 (all): rtl/kgre_tile_regs.sv:314: 'write_valid & ~write_to_w' stuck at 1 in 'write_va
           note: survivor 10 (all): rtl/kgre_rate.sv:74: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 18 (all): rtl/kgre_tile_regs.sv:138: bit 14 of a constant inverted in 'if (core_rst) be
           note: survivor 25 (all): rtl/kgre_cmac.sv:90: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 90 (control): rtl/kgre_tile_regs.sv:228: 'root_valid & root_next' stuck at 1 as the con
           note: survivor 106 (control): rtl/kgre_tile_regs.sv:314: '~write_to_w' stuck at 1 in 'write_valid & ~w
           note: survivor 107 (control): rtl/kgre_tile_regs.sv:314: u_cmac.write_valid stuck at 1 in 'write_valid
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       5 of 5 items passed, 39 s
           note: the project is over 3 GB, so its copies lack 95 built files of over 1 MB; a fault's needs = [pat
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kgre_tile (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, macros, ant

Tile, 1.10 GHz grade (``signoff run signoff/kgre_tile_1g10.toml -j 7 --release``)::

   N/A   macros       the layout holds no macro
   PASS  lvs          7 of 7 items passed, 247 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
   PASS  slack        30 of 30 items passed, 250 s
   PASS  routing      6 of 6 items passed, 959 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  drc          3 of 3 items passed, 1422 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 17537 markers lie in 10 rules that stock blocks break too, and are not judged
   PASS  power        3 of 3 items passed, 1464 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 1522 s
           note: static, with ideal supplies: VDD over its 12 pin shapes on M6; VSS over its 12 pin shapes on M6
   FAIL  mutants      1 of 2 items passed, 1573 s
           fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent); see /var/cache/kgre/rel11_
           note: survivor 5 (all): rtl/kgre_rsqrt.sv:287: bit 4 of 's3_seed * s3_newton' stuck at 0, in the logic
           note: survivor 8 (all): rtl/kgre_rate.sv:232: u_rate.p3_product[40] inverted in '{p3_product, 7'd0} >>
           note: survivor 9 (all): rtl/kgre_tile_regs.sv:314: 'write_valid & ~write_to_w' stuck at 1 in 'write_va
           note: survivor 10 (all): rtl/kgre_rate.sv:74: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 18 (all): rtl/kgre_tile_regs.sv:138: bit 14 of a constant inverted in 'if (core_rst) be
           note: survivor 25 (all): rtl/kgre_cmac.sv:90: bit 0 of a constant inverted in 'if (core_rst) begin', i
           note: survivor 90 (control): rtl/kgre_tile_regs.sv:228: 'root_valid & root_next' stuck at 1 as the con
           note: survivor 106 (control): rtl/kgre_tile_regs.sv:314: '~write_to_w' stuck at 1 in 'write_valid & ~w
           note: survivor 107 (control): rtl/kgre_tile_regs.sv:314: u_cmac.write_valid stuck at 1 in 'write_valid
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       2 of 2 items passed, 42 s
           note: the project is over 3 GB, so its copies lack 96 built files of over 1 MB; a fault's needs = [pat
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL kgre_tile_1g10 (not signed off): 27 passed; failed: mutants; not applicable: lock, frozen, macros

Top, 1.06 GHz grade (``signoff run signoff/kgre_top.toml -j 7 --release``)::

   PASS  slack        36 of 36 items passed, 551 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  lvs          7 of 7 items passed, 1547 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  power        4 of 4 items passed, 2222 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each kgre_tile counts with the 6.732 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so powe
   PASS  macros       11 of 11 items passed, 2294 s
   PASS  ir           2 of 2 items passed, 2909 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   PASS  routing      6 of 6 items passed, 3018 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 10837 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unu
           note: survivor 4 (all): rtl/kgre_corr_mac.sv:78: u_builder.u_mac.mac_reset stuck at 0 as the condition
           note: survivor 5 (all): rtl/kgre_tile_seq.sv:149: bit 0 of a constant inverted in 'if (core_rst | ~run
           note: survivor 9 (all): rtl/kgre_clock_gate.sv:15: g_tile[14].u_tile.u_cmac.u_acc_gate.open_gate stuck
           note: survivor 27 (all): rtl/kgre_rate.sv:517: bit 9 of a constant inverted in 'sum <= '0;', in the lo
           note: survivor 102 (control): rtl/kgre_clock_gate.sv:13: g_tile[8].u_tile.reset inverted in 'enable | 
   PASS  drc          3 of 3 items passed, 11615 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 236630 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail kgre_tile: /var/cache/kgre/rel11_build/signoff/kgre_tile/report.json says FAIL
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       4 of 4 items passed, 174 s
           note: the project is over 3 GB, so its copies lack 92 built files of over 1 MB; a fault's needs = [pat
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kgre_top (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, antenna, rebu

Top, 1.10 GHz grade (``signoff run signoff/kgre_top_1g10.toml -j 7 --release``)::

   PASS  slack        36 of 36 items passed, 820 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
           note: timed by the project's Liberty views as given, not flat: kgre_tile
   PASS  macros       11 of 11 items passed, 1363 s
   PASS  lvs          7 of 7 items passed, 1570 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device wa
           note: traced to their pins, and not checked inside: kgre_tile
   PASS  power        4 of 4 items passed, 3499 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each kgre_tile counts with the 6.984 mW of its own run
           note: the power of fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so powe
   PASS  routing      6 of 6 items passed, 3852 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 4354 s
           note: static, with ideal supplies: VDD over its 30 pin shapes on M9; VSS over its 30 pin shapes on M9
   PASS  mutants      2 of 2 items passed, 10308 s
           note: all: set aside by rule, without proof, and redrawn: 11. Each changes only a RAM's idle pins, unu
           note: survivor 4 (all): rtl/kgre_corr_mac.sv:78: u_builder.u_mac.mac_reset stuck at 0 as the condition
           note: survivor 5 (all): rtl/kgre_tile_seq.sv:149: bit 0 of a constant inverted in 'if (core_rst | ~run
           note: survivor 9 (all): rtl/kgre_clock_gate.sv:15: g_tile[14].u_tile.u_cmac.u_acc_gate.open_gate stuck
           note: survivor 27 (all): rtl/kgre_rate.sv:517: bit 9 of a constant inverted in 'sum <= '0;', in the lo
           note: survivor 102 (control): rtl/kgre_clock_gate.sv:13: g_tile[8].u_tile.reset inverted in 'enable | 
   PASS  drc          3 of 3 items passed, 11624 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128
           note: the deck ran on 423 of the die's 2112 windows; --seed draws others
           note: 236630 markers lie in 14 rules that stock blocks break too, and are not judged
   FAIL  levels       0 of 1 items passed, 0 s
           fail kgre_tile: build/signoff/kgre_tile_1g10/report.json says FAIL
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 169 s
           note: the project is over 3 GB, so its copies lack 92 built files of over 1 MB; a fault's needs = [pat
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL kgre_top_1g10 (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, antenna,


Release 1.2 candidates K3 and K4 (W3)
-------------------------------------

Partial runs of the sign-off command on the layouts of K3 (a clean build of commit eecb6b1)
and K4 (commit 674bb40), each with ``--only`` and its own output folder. The top's power
checks counted the tiles at their Liberty views, so the top's ``power_mw`` here is its own
cells and SRAMs only.

.. code-block:: text

   K3, --only slack,clocks,electrical
   kgre_tile        PASS  electrical 13 of 13, slack 30 of 30, clocks 10 of 10
                    figures: period_ns=0.943 setup_slack_ns=0.058369 hold_slack_ns=0.006578
   kgre_tile_1g10   figures: period_ns=0.909 setup_slack_ns=0.024369 hold_slack_ns=0.006578
   kgre_top         PASS  electrical 13 of 13, slack 36 of 36, clocks 16 of 16
                    figures: period_ns=0.943 setup_slack_ns=0.11237 hold_slack_ns=0.009336
   kgre_top_1g10    figures: period_ns=0.909 setup_slack_ns=0.078367 hold_slack_ns=0.009336

   K3, --only power
   kgre_tile        PASS  power 3 of 3 items passed    figures: power_mw=6.3651
   kgre_tile_1g10   PASS  power 3 of 3 items passed    figures: power_mw=6.6023
   kgre_top         PASS  power 4 of 4 items passed    figures: power_mw=38.037
   kgre_top_1g10    PASS  power 4 of 4 items passed    figures: power_mw=38.976

   K4, --only slack,clocks,electrical and --only power
   kgre_top         PASS  electrical 13 of 13, slack 36 of 36, clocks 16 of 16
                    figures: period_ns=0.943 setup_slack_ns=0.084722 hold_slack_ns=0.008258
   kgre_top_1g10    figures: period_ns=0.909 setup_slack_ns=0.050722 hold_slack_ns=0.008258
   kgre_top         PASS  power 4 of 4 items passed    figures: power_mw=37.923
   kgre_top_1g10    PASS  power 4 of 4 items passed    figures: power_mw=38.858
