W1: where the power of release 1.1 goes
=======================================

W1 measures release 1.1's final layouts (commit efe6b3b, layouts of release run V2) before
any change for release 1.2. Nothing was rebuilt: the layouts, their netlists and DEFs, and
the outputs of V2's sign-off runs were only read, and every result went into a folder of its
own. The scripts are those of commit 19e0e01.

Method
------

Power comes from the sign-off's power check of V2: its table of the power of every instance
at TT with the workload's activity, at both grades (943 ps and 909 ps). ``make
measure-power`` sorts each instance into a group by its master and by the name that its
origin gave it (the repair's ``rebuffer``, ``load_slew``, ``max_length``, port and ``hold``
cells, the tree builder's ``clkbuf_`` cells, synthesis's ``_NNNNN_`` cells, and the RTL's
names for registers and clock gates). Clock tree cells are also found by a walk of the
netlist from each clock port, and every one of them carries a tree builder's name. The top's
table counts each tile and SRAM at zero or at its Liberty view only, so the script adds each
tile at its own run's power at the same grade and each SRAM at the 2 mW of the sign-off
configuration. The groups then add up to the report's ``power_mw`` exactly at both levels and
grades (difference below 1 nW), and the script fails where they do not: given the 909 ps
tile figure for the 943 ps top, it reported a difference of +4.02 mW and exited 1.

Note that the internal power of a register's clock pin is part of the register's internal
power in the table and cannot be split from it. The switching power of the clock pins is part
of the clock tree cells' switching power. ``make measure-clock-nets`` estimates it from the
clock nets alone: for each net of each tree, half its capacitance times V squared (0.7 V)
times its toggle density in the sign-off's activity file, with the wire capacitance from the
sign-off's TT extraction and the pin capacitance from the TT Liberty files.

``make measure-roles`` counts cells and area by role (area from the LEF sizes) and follows
every chain of hold buffers, through the repair's repeaters on both sides, to the pins that it
ends at. ``make hold-margin-tile`` and ``hold-margin-top`` time each level at FF in both modes
with the sign-off's constraints, once with the layout's own extraction (``6_final.spef``) and
once with the sign-off's (``parasitics/FF.spef``), on the same netlist, and write the worst
hold path of every endpoint. ``make hold-margin-report`` compares them. Each session ran with
four threads, one at a time. Clock insertion delays are those that ``make clock-tree-tile``
and ``clock-tree-top`` wrote in release run V2.

Power by group
--------------

Power in mW at TT with the workload's activity. At the top, "added" is what the sign-off adds
outside its table: 16 tiles at their own run's power and six SRAMs at 2 mW each.

Tile (``kgre_tile``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total, 943 ps
     - Total, 909 ps
   * - Clock tree buffers
     - 395
     - 0.350
     - 0.560
     - 0.002
     - 0.912
     - 0.946
   * - Clock gates
     - 108
     - 0.046
     - 0.004
     - 0.000
     - 0.050
     - 0.051
   * - Registers
     - 5,278
     - 1.785
     - 0.286
     - 0.003
     - 2.074
     - 2.152
   * - Logic from synthesis
     - 18,760
     - 1.489
     - 1.370
     - 0.008
     - 2.867
     - 2.974
   * - Logic remapped by the repair
     - 529
     - 0.042
     - 0.051
     - 0.001
     - 0.094
     - 0.098
   * - Hold buffers
     - 2,645
     - 0.096
     - 0.027
     - 0.000
     - 0.124
     - 0.128
   * - Repeaters, rebuffer
     - 1,080
     - 0.075
     - 0.480
     - 0.006
     - 0.561
     - 0.582
   * - Repeaters, load_slew
     - 2
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - Repeaters, port buffers
     - 170
     - 0.036
     - 0.015
     - 0.000
     - 0.051
     - 0.053
   * - All (report ``power_mw``)
     - 28,967
     - 3.919
     - 2.793
     - 0.020
     - 6.733
     - 6.984

Top (``kgre_top``):

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Internal
     - Switching
     - Leakage
     - Total, 943 ps
     - Total, 909 ps
   * - Clock tree buffers
     - 636
     - 1.102
     - 1.391
     - 0.003
     - 2.495
     - 2.587
   * - Clock gates
     - 188
     - 0.072
     - 0.003
     - 0.000
     - 0.074
     - 0.077
   * - Registers
     - 8,763
     - 2.069
     - 0.138
     - 0.006
     - 2.212
     - 2.293
   * - Logic from synthesis
     - 21,329
     - 0.954
     - 0.829
     - 0.020
     - 1.804
     - 1.870
   * - Logic remapped by the repair
     - 434
     - 0.015
     - 0.015
     - 0.002
     - 0.031
     - 0.032
   * - Hold buffers
     - 7,807
     - 0.071
     - 0.025
     - 0.001
     - 0.097
     - 0.101
   * - Repeaters, rebuffer
     - 10,734
     - 0.370
     - 0.745
     - 0.066
     - 1.181
     - 1.222
   * - Repeaters, load_slew
     - 10,398
     - 0.349
     - 0.662
     - 0.018
     - 1.030
     - 1.067
   * - Repeaters, max_length
     - 522
     - 0.033
     - 0.051
     - 0.002
     - 0.086
     - 0.089
   * - Repeaters, port buffers
     - 203
     - 0.039
     - 0.072
     - 0.001
     - 0.112
     - 0.116
   * - Own cells
     - 61,014
     -
     -
     -
     - 9.122
     - 9.454
   * - SRAMs (Liberty view and 2 mW added)
     - 6
     - 17.123
     - 0.105
     - 0.773
     - 30.002
     - 30.646
   * - Tiles (own run's power added)
     - 16
     - 0
     - 0
     - 0
     - 107.719
     - 111.736
   * - All (report ``power_mw``)
     -
     - 22.196
     - 4.036
     - 0.891
     - 146.843
     - 151.837

The parts are those of 943 ps. At both levels the clock tree buffers and clock gates
together equal the report's ``clock_power_mw`` (0.961 and 2.569 mW). No cell of the
``split`` or ``wire`` origin is in either layout.

Clock nets, at 943 ps (TT, workload activity):

.. list-table::
   :header-rows: 1

   * - Load of the clock nets
     - Tile, pF
     - Tile, mW
     - Top core_clk, pF
     - Top core_clk, mW
     - Top fab_clk, mW
   * - Wire
     - 3.163
     - 0.173
     - 3.117
     - 0.560
     - 0.004
   * - Register clock pins
     - 2.525
     - 0.212
     - 4.088
     - 0.305
     - 0.009
   * - Tile clock pins
     -
     -
     - 0.070
     - 0.036
     -
   * - Clock gate pins
     - 0.237
     - 0.123
     - 0.405
     - 0.211
     - 0.001
   * - Tree buffer inputs
     - 0.560
     - 0.058
     - 0.790
     - 0.187
     - 0.005
   * - All
     - 6.484
     - 0.566
     - 8.470
     - 1.300
     - 0.018

The tile's estimate (0.566 mW) matches the switching power of its clock tree cells and gates
in the table (0.564 mW). The top's (1.318 mW for both clocks) is 0.075 mW below the table's
1.393 mW. The register clock pins take 0.21 mW at the tile and 0.31 mW at the top on top of
their share of the registers' internal power. The top's wire costs three times the tile's for
the same capacitance because most of it is ungated trunk, where the tile's is mostly behind
its clock gates.

Largest contributors
--------------------

The ten largest groups that the layout can change, at 943 ps (909 ps in parentheses). Groups
split the registers by the unit they belong to and the clock tree into its leaf buffers and
the buffers above them (trunk).

.. list-table::
   :header-rows: 1

   * - Tile
     - mW
     - Top
     - mW
   * - Logic from synthesis
     - 2.867 (2.974)
     - Logic from synthesis
     - 1.804 (1.870)
   * - Registers of ``u_cmac``
     - 1.254 (1.300)
     - core_clk tree, leaf buffers
     - 1.541 (1.599)
   * - core_clk tree, leaf buffers
     - 0.729 (0.756)
     - Repeaters, rebuffer
     - 1.181 (1.222)
   * - Registers of ``u_regs``
     - 0.607 (0.629)
     - Registers of ``u_builder``
     - 1.047 (1.086)
   * - Repeaters, rebuffer
     - 0.561 (0.582)
     - Repeaters, load_slew
     - 1.030 (1.067)
   * - core_clk tree, trunk buffers
     - 0.183 (0.190)
     - core_clk tree, trunk buffers
     - 0.913 (0.948)
   * - Hold buffers
     - 0.124 (0.128)
     - Registers of ``u_dispatch``
     - 0.553 (0.574)
   * - Logic remapped by the repair
     - 0.094 (0.098)
     - Registers of ``u_collect``
     - 0.325 (0.337)
   * - Registers of ``u_seq``
     - 0.091 (0.094)
     - Registers of the column bus stages
     - 0.156 (0.162)
   * - Registers of ``u_rsqrt``
     - 0.068 (0.071)
     - Repeaters, port buffers
     - 0.112 (0.116)

The single largest instances are clock tree buffers at both levels: the tile's root buffer
``clkbuf_0_core_clk`` (BUFx12f, 0.024 mW) and the top's ``clkbuf_leaf_17_core_clk`` (BUFx12f,
0.026 mW).

Group phase of the top
----------------------

The budget's window is the whole workload run, of which the group phase (from 63,949.8 to
73,850.8 ns of 73,952.3 ns) is the last 13%. A power-only run with the configuration
``kgre_top_group``, which sets that window and is otherwise ``kgre_top``'s, measured the same
layouts over the group phase alone:

.. code-block:: text

   signoff run signoff/kgre_top_group.toml --only power -j 4 --out OUT    (13 minutes)

The block takes 147.95 mW there (146.84 mW over the whole run) and its own cells 10.04 mW
(9.12 mW). In mW at 943 ps:

=============================== ======== =========== ============
Group                           Cells    Whole run   Group phase
=============================== ======== =========== ============
Clock tree buffers              636      2.495       2.523
Clock gates                     188      0.074       0.080
Registers                       8,763    2.212       2.147
Logic from synthesis            21,329   1.804       1.215
Hold buffers                    7,807    0.097       0.179
Repeaters, rebuffer             10,734   1.181       1.883
Repeaters, load_slew            10,398   1.030       1.702
Repeaters, max_length           522      0.086       0.162
Repeaters, port buffers         203      0.112       0.107
=============================== ======== =========== ============

In the group phase the repeaters lead: rebuffer and load_slew cells take 3.59 mW, ahead of the
leaf buffers of the core clock tree (1.55 mW), the registers of ``u_dispatch`` (1.27 mW), the
logic (1.21 mW), the trunk of the clock tree (0.94 mW), the registers of the column bus stages
(0.38 mW) and of ``u_collect`` (0.32 mW). The gather and result nets that these repeaters
drive are busiest while groups flow, so the whole-run figure counts them at about 60% of what
they take in the group phase.

Cells and area by role
----------------------

.. list-table::
   :header-rows: 1

   * - Role
     - Tile cells
     - Tile area (um2)
     - Top cells
     - Top area (um2)
   * - Clock tree buffers
     - 395
     - 77.1
     - 636
     - 116.4
   * - Clock gates
     - 108
     - 28.3
     - 188
     - 49.3
   * - Registers
     - 5,278
     - 1,930.4
     - 8,763
     - 3,209.5
   * - Logic from synthesis
     - 18,760
     - 2,102.6
     - 21,329
     - 2,282.5
   * - Logic remapped by the repair
     - 529
     - 61.5
     - 434
     - 44.2
   * - Hold buffers
     - 2,645
     - 206.5
     - 7,807
     - 642.9
   * - Repeaters, rebuffer
     - 1,080
     - 101.5
     - 10,734
     - 917.4
   * - Repeaters, load_slew
     - 2
     - 0.2
     - 10,398
     - 861.3
   * - Repeaters, max_length
     - 0
     - 0
     - 522
     - 49.7
   * - Repeaters, port buffers
     - 170
     - 13.4
     - 203
     - 17.0
   * - Standard cells
     - 28,967
     - 4,521.6
     - 61,014
     - 8,190.3

The standard cell totals match V2's ``placed_cells`` and ``cell_area_um2``.

Hold buffers by the paths they serve, counted in buffers (a chain is one or more hold
buffers in a row; the tile's longest has 4, the top's 10):

.. list-table::
   :header-rows: 1

   * - Path
     - Tile
     - Top
   * - All hold buffers
     - 2,645 in 2,367 chains
     - 7,807 in 4,568 chains
   * - Scan shift only (ending at SI pins alone)
     - 2,289
     - 4,949
   * - Functional only
     - 303
     - 2,440
   * - Both
     - 53
     - 418
   * - Ending at an SRAM input
     - none
     - 919
   * - At a bus stage register of the columns
     - none
     - 663
   * - Into tile inputs
     - none
     - 6
   * - From tile outputs, or on the scan links between tiles
     - none
     - 0

Most hold buffers sit on scan shift paths: 87% at the tile and 63% at the top. They are
many cells and 849 um2 in all, but 0.22 mW.

Clock trees
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile core_clk
     - Top core_clk
     - Top fab_clk
   * - Buffers
     - 395 (173 BUFx8, 151 BUFx12f, 71 BUFx4)
     - 614 (244 BUFx8, 196 BUFx12f, 174 BUFx4)
     - 22 (13 BUFx12f, 3 BUFx8, 6 BUFx4)
   * - Clock gates
     - 108
     - 185
     - 3
   * - Buffer levels from the root to the registers
     - 4 to 6 (1,705, 3,293, 280)
     - 11 to 14 (1,533, 3,392, 2,131, 1,509)
     - 3 to 4 (107, 91)
   * - Levels to the tiles' clock pins
     -
     - 6 (all 16)
     -
   * - Routed clock wire (um)
     - 21,629
     - 22,850
     - 290
   * - Insertion at the registers, SS, mean (min to max)
     - 195.1 (180.2 to 208.4)
     - 428.7 (410.9 to 445.6)
     - 113.7 (112.6 to 114.7)
   * - Insertion at the registers, TT
     - 140.7 (129.8 to 150.2)
     - 319.2 (308.1 to 332.1)
     - 82.1 (81.0 to 83.6)
   * - Insertion at the tiles' clock pins, SS
     -
     - 230.4 (223.3 to 235.2)
     -
   * - Insertion at the tiles' clock pins, TT
     -
     - 176.4 (172.2 to 181.5)
     -

The top's tree reaches the tiles' clock pins at 230.4 ps, and the tile's own tree adds
195.1 ps, so the tiles' registers see about 425 ps, in line with the hub's 428.7 ps. The
tile's wire runs mostly on M4 to M6 (6,276, 6,019 and 5,946 um), and the top's on every layer
from M2 to M7. The skew at the top's registers is 34.8 ps at SS, and 11.8 ps among the tiles'
clock pins.

Hold margin
-----------

Hold slack at FF on the sign-off's extraction less that on the flow's, for every endpoint. The
shift mode gave the same slacks as the functional mode within 0.01 ps, so one table serves
both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - Endpoints
     - 10,700
     - 20,765
   * - Mean and standard deviation (ps)
     - -0.74, 0.69
     - -1.23, 1.71
   * - Minimum, 1%, median, 99%, maximum (ps)
     - -5.83, -3.03, -0.66, +0.57, +1.37
     - -19.68, -7.47, -0.83, +2.28, +24.60
   * - Endpoints under 25 ps on the flow: count, mean, minimum, 1% (ps)
     - 3,010, -0.50, -3.54, -1.81
     - 3,337, -0.56, -4.38, -1.48
   * - Endpoints under 15 ps, flow and sign-off extraction
     - 0 and 5
     - 1 and 2
   * - Endpoints under 10 ps, flow and sign-off extraction
     - 0 and 0
     - 0 and 0
   * - Worst hold slack, flow and sign-off extraction (ps)
     - 15.2 and 13.8
     - 14.6 and 14.0

The sign-off's own reports give 14.1 and 14.0 ps at FF. The largest differences are on paths
that have plenty of slack. At the top they are the output paths to ``scan_out[14]`` and
``scan_out[2]`` (-19.7 and -17.5 ps at 182 and 134 ps of slack), the stream inputs
``grp_tdata`` and ``chan_tdata`` into their first registers (-13.2 and -11.6 ps, the data
arriving 7 ps earlier on the long input wires and the clock 5 to 6 ps later), and the tiles'
``in_data`` from ``column_data`` (-12.3 ps at 240 to 263 ps of slack, the tiles' clock pins
8.8 ps later). At the tile, one net from ``u_regs.beat_data[79]`` to eight shadow entries
arrives 6 ps earlier (-5.8 ps at about 100 ps of slack). Near the margin the worst losses are
-4.38 ps at the top (``g_tile[9].credit_pipe[1]/SI``, the capture clock 5.6 ps later) and
-3.54 ps at the tile (``u_regs.beat_data[85]/D`` from ``in_data[85]``).

So the flow's extraction is optimistic for hold by about half a picosecond at the endpoints
that the repair works on, and by 4.4 ps at most. A repair margin of about 5 ps over the
specification's 8 ps uncertainty covers every difference measured here. The flow repairs to
15 ps and then to 10 ps on routed wires, which is three and two times that.

Where power can be saved
------------------------

The top's own cells (9.12 mW at 943 ps, budget 8.2 mW) are led by the clock tree and the
repeaters, each about a quarter. The core clock tree spends 2.50 mW in 614 buffers on 11 to
14 levels. Its trunk alone takes 0.91 mW, and its ungated wire 0.56 mW, so a designed tree
with fewer levels and shorter trunk wire is the largest single lever. The rebuffer and
load_slew repeaters (21,132 cells, 2.21 mW, two thirds of it switching of the nets they
drive) follow the long bus nets, which layer assignment and the placement of the bus stages
can shorten.

The tile's own power (6.73 mW, budget 6.39 mW) is mostly its datapath: logic 2.87 mW and the
registers of ``u_cmac`` 1.25 mW. Sizing (downsizing and RVT where LVT is not needed) on paths
with slack is the main lever there, with the clock tree's leaf buffers (0.73 mW, mostly
BUFx12f and BUFx8) and the 1,080 rebuffer repeaters (0.56 mW) next.

Hold buffers are many cells (2,645 and 7,807) but little power (0.12 and 0.10 mW). A smaller
hold margin and scan chains that stay within one clock branch remove cells and area, which
eases placement and the repeaters, but saves at most about 0.2 mW directly. Note that a
repeater's switching power is that of the net it drives, so removing a repeater saves its
internal power and only part of its switching power.

What was not measured
---------------------

- The internal power of the registers' clock pins, which the table holds inside each
  register's internal power.
- The gap of 0.075 mW between the top's clock-net estimate and the table's switching power of
  its clock tree cells, whose cause was not found.
- Glitch power, which the activity leaves out, since it comes from a run without cell delays.
- Hold at SS, and hold at 909 ps. The hold comparison used the 943 ps constraints. The top
  was timed with the tile's fast timing view, so paths inside the tiles are covered by the
  tile's own comparison only.
- Insertion delays were not timed again. They are V2's figures from the same layouts.
