Kenema-GRE integration notes
============================

You place Kenema-GRE as one hard block, ``kgre_top``, of 651.888 x 314.28 um on ASAP7. It
holds its 16 evaluator tiles, its six SRAMs, its clock trees and its power grid, and it meets
your design at its pins, its M9 supply straps and its clock insertion delay. It runs on a core
clock of 943 ps and an AHB-Lite fabric clock of 2.5 ns, and it is scanned at 100 MHz. The
ports, formats and registers are in the specification, and what is seen at the ports is in
the interface description.

This is release 1.0, commit 50ced88, and it is not signed off: the tile's mutant bar is open
(see the last section). Every figure in these notes is release 1.0's and belongs to its
1.06 GHz grade (943 ps), unless a figure says otherwise. Release 1.0 has no 1.10 GHz grade.
The layouts that the project builds after release 1.0 are closed at 909 ps for release 1.1,
whose figures are not in these notes yet. Every figure below names the run that made it. Run R2 is one ``make
signoff`` from a clean checkout at commit 7bc59dd (see the run record "R2: one clean sign-off
of both levels"); run R1 is the first routed pass, whose top had an earlier north row of
tiles. The release run V1 (see "V1: the release run of release 1.0") rebuilt the release from
a clean checkout: its layouts and hand-off views are R2's (byte for byte, the GDS in
geometry), and every figure of its sign-off runs and own checks equals R2's, so R2's figures
are release 1.0's.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff/kgre_top`` and
``build/handoff/kgre_tile``. You need only the top's. The tile's views are there because the
top's GDS and netlist contain the tile, and for a flat analysis.

============================== ==============================================================
File                           Contents
============================== ==============================================================
``6_final.gds``                Layout with the tiles merged in, and an empty cell for each
                               SRAM (below)
``kgre_top.lef``               Abstract: outline, pins, M9 supply straps and obstructions
``kgre_top_slow.lib``          Timing view at SS, 0.63 V, 100 C
``kgre_top_typical.lib``       Timing view at TT, 0.70 V, 25 C
``kgre_top_fast.lib``          Timing view at FF, 0.77 V, 0 C
``6_final.v``                  Routed netlist, with the tiles and SRAMs as instances
``6_final.spef``               Extracted parasitics (ASAP7 has one set of rules for every
                               corner)
``kgre_top.func.sdc``          Constraints of the functional mode, 1.06 GHz grade
``kgre_top.func_1g10.sdc``     Constraints of the functional mode, 1.10 GHz grade
``kgre_top.shift.sdc``         Constraints of the scan shift mode
============================== ==============================================================

The functional constraints come in two speed grades (Kenema-GRE specification, Speed
grades). ``kgre_top.func.sdc`` is the 1.06 GHz grade, with ``core_clk`` at 943 ps.
``kgre_top.func_1g10.sdc`` is the 1.10 GHz grade: the grade's settings, which set the period
to 909 ps, followed by the same functional constraints. The port budgets are the same in both.
The scan shift constraints serve both grades. The timing views, the abstract, the netlist and
the parasitics do not depend on the grade, so you time either grade with the same views and
your own constraints at its period.

Each timing view is written in a session of its own corner from the finished layout, with the
functional clocks, no clock relation between them and no driver on the clock ports. There is
no view per mode: the views keep every arc, those of the scan paths included, and you select
the mode with your own constraints, as the two SDC files do.

Some figures rest on a model that is not characterized, and are estimates:

- The SRAMs (``fakeram_256x128``) have a typical timing view only. The slow and fast corners
  read it too, with twice the derate of the cells, so every figure of a path through an SRAM
  at SS or FF is an estimate. The SRAMs have no layout, so their cells in the GDS are empty
  and must be filled by the memories that you use, which must match their abstract. They
  have no characterized power: sign-off counts the nominal clock energy and leakage of their
  Liberty view (about 3.0 mW each in the workload) and 2 mW more for each, so power and IR
  drop are estimates, and high ones.
- At the top, every tile is its own abstract and timing view. Flat timing, with every tile
  as its routed netlist, checks the top's timing against it (own check ``flat-timing``).
- The top's own timing view is an abstract of its routed layout. The figures of the read-back
  below come from it.

Instantiating the block
-----------------------

Instantiate ``kgre_top`` once and connect every port. ``scripts/kgre_top_wrapper.v`` is such
an instance, with the port names and widths of the specification. The streams and the scan
chains of the tiles are on ``core_clk``, and only the AHB-Lite slave and chain 16 are on
``fab_clk``. No stream passes a synchronizer, so the channel estimator, the scheduler and the
result sink must run on the core clock of the same tree. Hold ``scan_en`` and ``test_mode``
low in functional mode.

Clocks
------

The port budgets count from the mean clock arrival at the block's registers, so your
registers at the ports must see the clock at that time. Balance your tree so that the clock
reaches them that long after it reaches the ``core_clk`` pin (and likewise for ``fab_clk``).
The table gives the insertion delays that the clock tree checks measured. They are the same
in both modes.

.. list-table:: Clock insertion delay from the block's clock pin (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - core_clk at the top's registers, mean (the balance point)
     - 400.6
     - 298.7
     - 241.5
     - R2
   * - core_clk at the top's registers, min to max
     - 383.0 to 421.5
     - 283.3 to 315.9
     - 228.0 to 256.8
     - R2
   * - core_clk at the top's port registers, mean and skew
     - 408.1, 25.9
     - 305.4, 22.8
     - 247.6, 21.0
     - R2
   * - core_clk at the tiles' clock pins, min to max
     - 222.2 to 235.1
     - 170.8 to 181.9
     - 140.3 to 152.8
     - R2
   * - core_clk inside a tile, mean
     - 186.2
     - 133.3
     - 104.5
     - R2
   * - core_clk at the tiles' registers, mean (flat timing)
     - 396.6
     - not run
     - 243.1
     - R2
   * - core_clk at the SRAMs, min to max
     - 393.6 to 402.5
     - 294.9 to 300.8
     - 240.1 to 243.9
     - R2
   * - fab_clk at the fabric registers, mean and skew
     - 105.3, 5.6
     - 75.1, 2.9
     - 58.7, 4.0
     - R2
   * - core_clk clock tree path of the timing view, min to max at 0 ps slew
     - 354.3 to 418.6
     - 270.0 to 314.5
     - 219.1 to 258.7
     - R2

The timing views carry the same insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, which a tree builder can read. Time the block
with propagated clocks. With an ideal clock, OpenSTA 3.1 takes the view's clock tree path out
of every arc of the block, so your own registers must then have no latency either.

The fabric clock serves only the AHB-Lite slave, the fabric side of the crossings and scan
chain 16. It is asynchronous to the core clock, and the two may run at any ratio, which the
minimum length of the core reset below allows for.

Crossings
~~~~~~~~~

Only the crossings in the table pass between the clocks, each through its own two flops or
under a handshake. Nothing else crosses.

=================== =============================================================================
Scheme              Signals
=================== =============================================================================
Synchronizer        Request and acknowledge of the configuration handshake, the status levels
                    (GRAM_VALID, BUILD_BUSY), the sticky error flags and the Gray-coded result
                    count
Qualified           Held CTRL.GRP_EN, SCALE, NOISE, RATE_CAP and the error clear mask, stable
                    while a request is open
Reset               ``core_rst_n`` and ``fab_rst_n``, each into its own reset synchronizer, and
                    the core's running flag into the fabric's copy of the core reset
=================== =============================================================================

Across them you may not assume a fixed latency or a cycle relation. A register write reaches
the core after a handshake of about 9 fab_clk cycles, while STATUS.CFG_BUSY is set. A NOISE or
SCALE write acts at the next build, and which groups near a RATE_CAP write get the new cap is
free. STATUS, ERROR and RESULT_COUNT reach the fabric a few fab_clk cycles after the event,
and RESULT_COUNT may lag the result stream by as much.

Resets
------

Both resets are active low and may change at any time. Each domain enters and leaves reset on
its own clock edges, and both clocks must run while a reset is asserted.

=============== ======================================== ===============================================
Reset           Minimum assertion                        Alone, it does this
=============== ======================================== ===============================================
``core_rst_n``  16 core_clk cycles, and at least 4       Drops every group in the block without a
                fab_clk cycles plus 4 core_clk cycles    result and invalidates the Gram, so you must
                                                         load a subband before groups are taken. The
                                                         AHB-Lite registers keep their values and are
                                                         sent to the core again after the reset.
``fab_rst_n``   4 fab_clk cycles                         Returns the AHB-Lite registers to their reset
                                                         values and clears the error flags. Work in the
                                                         core goes on, and the reset values reach it in
                                                         the next configuration transfer.
=============== ======================================== ===============================================

While a domain is in reset its ports accept nothing. ``chan_tready`` and ``ahb_hreadyout`` are
low from the first synchronized reset cycle, and ``grp_tready`` and ``res_tvalid`` from the
second. ``chan_tready`` is high again in the first core_clk cycle after release, and
``ahb_hreadyout`` one fab_clk cycle after release. The interface description, section "Where
requests meet", gives the cases of each reset in mid-traffic.

Ports and pins
--------------

Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and every output to drive
4 fF, clocks included. The budgets are the time outside the block, counted from the balance
point above, with a minimum of 0 ps outside in every case.

.. list-table:: Port budgets outside the block
   :header-rows: 1

   * - Ports
     - Clock
     - Functional
     - Scan shift
   * - Channel stream (``chan_*``), in and out
     - core_clk
     - 470 ps
     - 3 ns
   * - Group stream (``grp_*``), in and out
     - core_clk
     - 380 ps
     - 3 ns
   * - Result stream (``res_*``), in and out
     - core_clk
     - 425 ps
     - 3 ns
   * - AHB-Lite (``ahb_*``), in and out
     - fab_clk
     - 1.0 ns
     - 3 ns
   * - ``scan_in[15:0]`` and ``scan_out[15:0]``
     - core_clk
     - 100 ps
     - 3 ns
   * - ``scan_in[16]`` and ``scan_out[16]``
     - fab_clk
     - 1.0 ns
     - 3 ns
   * - ``core_rst_n`` and ``fab_rst_n``
     - own clock
     - one period of the clock, no hold check
     - as in functional mode

The scan budgets in the functional mode are the core chains' 100 ps, because no scan output is
read there. ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not read, and ``ahb_hresp`` is tied
low.

The pins are 0.024 x 0.084 um shapes at the die edge, on the kit's tracks.

.. list-table:: Pin placement
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
     - Pins
     - Run
   * - West
     - Channel and group streams, from ``chan_tvalid`` to ``grp_tdata[63]``
     - M4
     - y 128.928 to 185.376, pitch 0.288
     - 197
     - R2
   * - East
     - Result stream, from ``res_tvalid`` to ``res_tdata[31]``
     - M4
     - y 152.352 to 161.856, pitch 0.288
     - 34
     - R2
   * - South
     - ``scan_in``, ``scan_en``, ``test_mode``, resets, clocks, AHB-Lite, ``scan_out``
     - M5
     - x 301.92 to 349.92, pitch 0.384 (``core_clk`` at 309.6)
     - 126
     - R2

The west and east pins sit on the channel between tile rows 2 and 3, and the south pins under
the middle of the hub.

Keep-out
--------

A square of 60 x 60 um at the northeast corner (x from 591.888 to 651.888 um, y from 254.28 to
314.28 um) is left for the die's process and thermal monitor and its analog supply. The block
has no shape in it on any layer, in its DEF and on every GDS layer (own check
``check-layout-top``, R2), and its M9 straps over that column end 1 um below it.

The abstract shows the keep-out as free. The router writes an obstruction over the whole
outline on every layer, so the flow cuts the keep-out, taken from the placement blockage of the
final DEF, out of each obstruction before the abstract is handed off.

Power
-----

The top's grid joins the tiles' M6 supply pins and the SRAMs' M4 pins to a mesh on M8 and M9.
Your supply connects to the M9 straps, which are the block's supply pins. No layer has metal
in the keep-out.

======== ============================================= ====================================
Layer    Shapes                                        Where
======== ============================================= ====================================
M1, M2   Rails, 0.018 um at 0.54 um                    Hub and channels
M5, M6   Straps at 5.4 um                              Hub and channels
M7       Straps of 0.544 um at 10.8 um                 Everywhere, over the tiles' M6 pins
M8       Straps of 1.6 um at 21.6 um, VDD and VSS      Everywhere
         10.8 um apart
M9       Straps of 1.6 um at 21.6 um, VDD and VSS      Everywhere, as the supply pins
         10.8 um apart, running north to south
======== ============================================= ====================================

Connect every M9 strap along its length. The drop was computed with ideal supplies over the
whole of every M9 pin shape, 30 for VDD and 30 for VSS, so the drop from your bumps to the
straps, and along the straps between them, is not in it. The static drop of 3% per rail is
shared as 0.75% inside a tile and 2.25% at the top.

.. list-table:: Static drop and power at TT
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - Drop inside a tile, worst rail
     - 0.75%
     - 0.352%
     - R2
   * - Drop at the top, VDD
     - 2.25%
     - 0.750% (5.25 mV, at tile 10)
     - R2
   * - Drop at the top, VSS
     - 2.25%
     - 0.739% (5.17 mV, at tile 0)
     - R2
   * - Drop of both levels (own check ``check-ir``)
     - 3%
     - 1.102%
     - R2
   * - Power of the workload at 943 ps, estimate
     - none
     - 148.0 mW: tiles 108.2 mW (16 x 6.76), SRAMs 30.0 mW (18.0 from
       their Liberty view and 6 x 2 stated), the top's own cells 9.8 mW
     - R2

Scan
----

Every flop is a scan flop, and there are 17 chains. In shift mode you run both clocks at
10 ns (100 MHz) with ``scan_en`` and ``test_mode`` high, and ``test_mode`` opens every clock
gate. Chain k (0 to 15) enters at ``scan_in[k]``, runs through both chains of tile k and then
through a share of the top's core flops to ``scan_out[k]``. Chain 16 holds the fabric flops.
No chain mixes the clocks or ends on a synchronizer's first stage. Every flop inverts (the
kit's scan flop has only an inverted output), and the order of each chain, from its scan input
to its scan output, is in the layout's report ``scan_chains.txt`` of each level.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Run
   * - 2, 5, 11, 12, 15
     - core_clk
     - 5,812 (two tile chains of 2,638 and 536 top flops)
     - R2
   * - 0, 1, 3, 4, 6 to 10, 13, 14
     - core_clk
     - 5,811 (two tile chains of 2,638 and 535 top flops)
     - R2
   * - 16
     - fab_clk
     - 198
     - R2

A pattern was shifted through every chain of the routed netlists, with each tile as its own
netlist (own check ``scan-sim-top``, R2, pass). In functional mode a scan output follows the
last flop of its chain and has no defined value.

Reading the views back
----------------------

``make read-views`` reads the top's views as you would. It links
``scripts/kgre_top_wrapper.v`` to the timing view of each corner in OpenSTA, constrains it with
the budgets above from virtual clocks at the balance point of that corner, and reports the
worst setup and hold path of each port group with propagated clocks. It then reads the kit's
technology and cells and the abstract in OpenROAD, links the wrapper, places the block in a
die of its own and checks its outline, the edge of every pin, the supply pins and the
obstructions over the keep-out. It fails on a pin that the wrapper and a view do not share, on
a port that no constraint reaches, on a negative slack, on a pin off its edge or in the
keep-out, and on any shape over the keep-out. By default it reads ``build/handoff/kgre_top``
and the figures of ``make clock-tree-top``.

.. list-table:: Worst port slack of the read-back, setup / hold (ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
     - Run
   * - Channel inputs
     - 119.9 / 137.1
     - 215.7 / 98.0
     - 265.6 / 71.6
     - R2
   * - ``chan_tready``
     - 146.6 / 243.1
     - 214.6 / 186.9
     - 253.4 / 156.1
     - R2
   * - Group inputs
     - 147.8 / 180.9
     - 267.1 / 126.1
     - 328.6 / 93.2
     - R2
   * - ``grp_tready``
     - 224.0 / 280.9
     - 305.6 / 201.8
     - 351.8 / 158.7
     - R2
   * - ``res_tready``
     - 146.1 / 147.6
     - 244.2 / 104.6
     - 296.9 / 80.7
     - R2
   * - Result outputs
     - 166.5 / 225.0
     - 264.7 / 161.4
     - 315.0 / 123.2
     - R2
   * - AHB-Lite inputs
     - 807.6 / 68.4
     - 1,036.7 / 44.1
     - 1,162.2 / 29.1
     - R2
   * - AHB-Lite outputs
     - 1,235.4 / 130.7
     - 1,319.1 / 84.8
     - 1,365.2 / 58.1
     - R2
   * - Core scan inputs / outputs
     - 248.0 / 257.7, 299.3 / 137.8
     - 414.3 / 165.5, 469.5 / 90.3
     - 506.5 / 113.0, 564.6 / 62.2
     - R2
   * - Fabric scan input / output
     - 1,348.2 / 80.6, 1,290.1 / 151.6
     - 1,391.3 / 46.8, 1,351.9 / 99.7
     - 1,413.1 / 28.8, 1,386.2 / 70.1
     - R2

The read-back of R2 found the following:

- Every view has the 357 pin bits of the wrapper, and every port but the clocks, the resets,
  the scan controls and the four unused AHB-Lite pins reaches a check. Every group meets its
  budget at every corner.
- The balance point matters. With your registers clocked when the clock reaches ``core_clk``,
  the read-back of R1's views misses hold by up to 286 ps at SS and 178 ps at FF at the
  stream inputs, and setup by up to 258 ps at the outputs.
- The abstract has the frozen outline, class BLOCK, 197 pins on the west edge and 34 on the
  east on M4, 126 on the south edge on M5, and 30 VDD and 30 VSS straps on M9, none in the
  keep-out.
- The abstract obstructs the whole outline on all 16 of its layers, from the threshold layers
  through M1 to M9 and the Pad layer, except the keep-out, which is free on every layer. Over
  the rest of the block the obstructions also cover M9 and the Pad layer above the supply
  pins, so your tools will see the straps only at their pin shapes.

What was not checked
--------------------

- DRC ran on the windows that the sign-off command draws: 79 of the tile's 84 over five
  draws (record D1), and at least 647 of the top's 2,112 over two draws (R2, record D2), on
  the layouts of release 1.0. Markers of the rules that stock ASAP7 blocks break too were not
  judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and extracted
  no device.
- The SRAMs have no layout, no characterized power and a typical timing view only (above).
- The IR drop is static, with ideal supplies on every M9 strap, and no bump or package was
  modelled. No electromigration check was made.
- The workload power comes from a simulation without cell delays, so glitch power is left
  out.
- The tile's mutant bar is open: 24 of 30 caught against 26, with six survivors argued
  equivalent or without port effect and none proved by the sign-off command's prover. The
  top's run of R2 needed two mends after it (a stale pending row and the flat timing fault's
  clean copy); run R3 at commit be557f2 then said SIGNOFF OPEN at both levels, with only the
  tile's mutants and the top's levels check that waits on them open, and so did the release
  run V1 at 50ced88, whose runs with the release bars therefore say SIGNOFF FAIL.
- The read-back uses the timing views alone. It applies no on-chip variation derate, because
  a derate on a whole arc of the block would also scale its clock insertion.
