R1: first routed pass of both levels
====================================

R1 takes both levels from synthesis to GDS and through the sign-off command. The layouts in
``build/`` were made by ``make handoff THREADS=8`` with the flow scripts of commit 43e0662.
Commit e538a56 changed the scan stitching script (supply connection of the two scan output
buffers at placement) and was rebuilt from clean in a second build folder: its final DEF,
netlist and SPEF of both levels are byte for byte those of R1, and its GDS of both levels
has the same geometry (KLayout's layout comparison), so R1's sign-off holds for it. The
tile's sign-off ran through ``make signoff`` at commit b63a7cd (RTL of 8c4a0c6). The top's sign-off ran by hand with the same command (``signoff run
signoff/kgre_top.toml -j 10 --record``) after the bench change of 7b25344, and the project's
own checks ran with their make targets.

Each level reaches GDS in about five (tile) and twelve (top) minutes at eight threads.

Sign-off
--------

================================ =================================== ===================================
Figure                           Tile                                Top
================================ =================================== ===================================
Verdict                          SIGNOFF OPEN, 25 checks pass        SIGNOFF FAIL, 27 checks pass
Not passing                      mutants (open, listed)              mutants (fail, listed), levels (open)
Setup slack, SS                  +15.2 ps                            +28.0 ps
Hold slack, FF / SS              +13.6 / +35.2 ps                    +14.3 / +30.1 ps
Clock latency, skew              184.5 ps, 27.8 ps                   skew 39.0 ps, port skew 20.9 ps
Power, TT workload               6.76 mW                             147.3 mW (138.2 in the macros)
IR drop                          0.35%                               0.75%
DRC                              0 on 36 of 84 windows               0 on 423 of 2,112 windows
Coverage, lines and branches     100%                                100%
Mutants, all / control           24 of 30 / 17 of 20                 24 of 30 / 19 of 20
Gate-level runs                  16 of 16 items                      24 of 24 items
Cells, synthesis / placed        24,326 / 28,876                     29,951 / 61,827
================================ =================================== ===================================

The top's power counts each tile at its own run's 6.76 mW and each SRAM at 2 mW. The top's
levels check stays open while the tile's run is open. The top's mutant survivors (pending row
``kgre_top:mutants``) are the mac reset of the builder, a sequencer's reset value, a tile's
accumulator clock gate stuck open, the crossing's ``idle`` in the error mask, the Gray
counter's lowest-one term and a rate sum's reset value; none has a better test yet.

Own checks
----------

================================ ==============================================================
Check                            Result
================================ ==============================================================
scan-sim-tile                    PASS, 2 chains of 2,638 flops, 3 s
scan-sim-top                     PASS, 16 chains of 5,811 or 5,812 flops and one of 198, with
                                 every tile as its netlist, 11 s
reset-x                          PASS, 5 runs
check-layout-tile                PASS, utilization 64.9%, SLVT 4.2%
check-layout-top                 PASS but the listed channel (16.416 um), utilization 62.2%,
                                 SLVT 10.4%, keep-out empty in the DEF and on every GDS layer
check-ir                         PASS, tile 0.352% + top 0.750% = 1.103% against 3%
flat-timing                      PASS, setup +11.2 ps (SS), hold +31.4 ps (SS) and +14.2 ps (FF)
clock-tree-tile                  PASS, skew 28.0 ps over all registers and 6.6 ps at port
                                 registers (SS)
clock-tree-top                   PASS, skew 36.9 ps and 25.5 ps at port registers (SS); tile
                                 clock pins at 233 to 251 ps, top registers at 400 to 437 ps
accumulate-slack                 PASS, +39.1 ps (SS)
================================ ==============================================================

No constraint limits clock slew, so clock slew is reported and not judged (worst at a clock
pin 45.8 ps in the tile, 47.0 ps at the top, SS).

What the pass changed
---------------------

The first full tile sign-off failed the gate-level runs, power and IR because both benches
asserted that the scan outputs stay low in functional mode, which only the RTL does. After
stitching each scan output follows the last flop of its chain, so the benches now check only
that ``scan_en`` and ``test_mode`` stay low, and the specification says that a scan output has
no defined value in functional mode.

The first top placement missed by 384 ps at ``scan_out[0]`` and by up to 220 ps at the tiles'
scan inputs, which cross the die from the south edge and had the tiles' 450 ps bus budget in
functional mode. No scan output is read in functional mode, so the core chains now have 100 ps
outside there, and each top chain segment ends at the flop nearest its scan output.

The routed stage's own report had shown a hold miss of 5.5 ps on the tile, which came from
timing without wires: the layout tool's extraction reaches its timer only through a written
and read SPEF. With the wires, the tile held 8.4 ps of hold. A scripted repair on the routed
wires (``flow/eco_repair.tcl``) now runs after detailed routing at each level, with a 10 ps
hold margin, and the router updates only the nets it touched:

===================== ================== ==================
Worst slack (ps)      Before the repair  After the repair
===================== ================== ==================
Tile setup            +11.2              +11.2
Tile hold             +8.4               +14.2
Top setup             +23.6              +23.4
Top hold              +12.5              +14.8
===================== ================== ==================

These are the flow's own extraction with both corners loaded. The top's first sign-off (on a
layout without the repair) also failed structure and crossings until the unused AHB-Lite pins
and the 97 crossings were listed with their schemes, and the top's gate-level runs from random
starts failed at core cycle 2, before reset had acted, on a result beat of the random state.
The bench now takes no transfer before its checks are on.

The change to ``grp_tready`` in dispatch (commit 8c4a0c6, before the freeze) took the gather
start out of its cone. ``chan_tready`` keeps the gate after its flop that the specification
states, since a plain flop would move its reset edges by a cycle. On R1 its output path has
+119 ps and the channel inputs to ``grp_tready`` +80 ps (first top sign-off, SS).

Runs on the way
---------------

S1, the first tile sign-off (commit 7aed878's layout), failed its gate-level runs, power and
IR on the scan output assertion described above, and the record check, since
``runs/signoff.csv`` had no row. S2 was the first top layout with the new scan budgets
missing. E1 tried the routed repair on a copy of the routed tile before it became a stage.
S3 was the first top sign-off without the benches. C1, the continuous integration run at
61c280b, failed its tile supply check on two scan output buffers that stitching had added
without supply connections, and its top scan chain check, which did not follow a chain
through its tile. S4, the first top run through ``make signoff``, was stopped once its
gate-level runs had failed from random starts at core cycle 2 (``result e3fffef6 with no
group outstanding``).

Not run or not met
------------------

- The mutant bars at both levels (pending rows). The top's six survivors need better tests.
- The channels beside the hub column's north tile (pending row ``top_floorplan_channels``).
- DRC covers the windows that the sign-off command draws, not the whole die.
- R1 was not one ``make signoff`` from a clean checkout: its layouts and the tile's run came
  from ``make signoff`` at b63a7cd, and the top's run and the own checks were started by hand
  with the same commands after the bench changes.
