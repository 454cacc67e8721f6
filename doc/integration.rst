Kenema-GRE integration notes
============================

You place Kenema-GRE as one hard block, ``kgre_top``, of 651.888 x 314.28 um on ASAP7. It
holds its 16 evaluator tiles, its six SRAMs, its clock trees and its power grid, and it meets
your design at its pins, its M9 supply straps and its clock insertion delay. It runs on a core
clock of 943 ps (the 1.06 GHz grade of the specification) or of 909 ps (the 1.10 GHz grade),
on an AHB-Lite fabric clock of 2.5 ns at either grade, and it is scanned at 100 MHz. The
ports, formats and registers are in the specification, and what is seen at the ports is in
the interface description.

This is release 1.1, commit efe6b3b, and it is not signed off: the tile's mutant bar is open
(see the last section). Release 1.1 is one layout of each level, closed at 909 ps, which both
grades share; only the constraints differ between them. A figure that depends on the core
clock's period gives both grades, and every other figure, such as a clock insertion delay,
holds for both. Release 1.0 (commit 50ced88, 1.06 GHz only) stays buildable, and its own notes
are in that commit.

Every figure below names the run that made it. Run V2 is the release run of release 1.1 (see
the run record "V2: the release run of release 1.1"): one ``make signoff`` with the release
bars from a clean checkout at efe6b3b, which built both levels, ran the sign-off command on
each at both grades, and ran the own checks, those that depend on the period (the read-back
of these views among them) at both grades.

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
in both modes, and in both grades, whose layout is one (the checks ran at each grade's period
in V2 and gave the same figures).

.. list-table:: Clock insertion delay from the block's clock pin (ps), both grades
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - core_clk at the top's registers, mean (the balance point)
     - 428.7
     - 319.2
     - 257.5
     - V2
   * - core_clk at the top's registers, min to max
     - 410.9 to 445.6
     - 308.1 to 332.1
     - 248.1 to 267.6
     - V2
   * - core_clk at the top's port registers, mean and skew
     - 433.6, 27.2
     - 323.6, 19.8
     - 261.2, 17.5
     - V2
   * - core_clk at the tiles' clock pins, min to max
     - 223.3 to 235.2
     - 172.2 to 181.5
     - 142.8 to 151.6
     - V2
   * - core_clk inside a tile, mean
     - 195.1
     - 140.7
     - 110.7
     - V2
   * - core_clk at the tiles' registers, mean (flat timing)
     - 416.7
     - not run
     - 252.9
     - V2
   * - core_clk at the SRAMs, min to max
     - 419.1 to 426.1
     - 313.4 to 321.2
     - 253.9 to 262.6
     - V2
   * - fab_clk at the fabric registers, mean and skew
     - 113.7, 2.1
     - 82.1, 2.7
     - 64.5, 3.2
     - V2
   * - core_clk clock tree path of the timing view, min to max at 0 ps slew
     - 373.9 to 444.0
     - 282.7 to 331.3
     - 230.1 to 268.2
     - V2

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
the core within 8 fab_clk and 12 core_clk cycles of the end of its data phase (1 and 4 when no
transfer is in progress), while STATUS.CFG_BUSY is set. A NOISE or SCALE write acts at the next
build, and which groups near a RATE_CAP write get the new cap is free. ERROR and RESULT_COUNT
show a core event within 3 fab_clk cycles of the core_clk edge that records it, and STATUS
within 1 core_clk and 3 fab_clk cycles, so RESULT_COUNT lags the result stream by at most 3
fab_clk cycles. The specification, section "Configuration crossing", derives these bounds.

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
   * - ``scan_en`` and ``test_mode``
     - core_clk and fab_clk
     - none: held low
     - 3 ns at the registers of each clock

The scan budgets in the functional mode are the core chains' 100 ps, because no scan output is
read there. ``scan_en`` reaches every scan flop and ``test_mode`` every clock gate, in both
clock domains, so in scan mode each clock's registers take the 3 ns from that clock's own
balance point. ``ahb_haddr[1:0]`` and ``ahb_htrans[0]`` are not read, and ``ahb_hresp`` is tied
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
     - V2
   * - East
     - Result stream, from ``res_tvalid`` to ``res_tdata[31]``
     - M4
     - y 152.352 to 161.856, pitch 0.288
     - 34
     - V2
   * - South
     - ``scan_in``, ``scan_en``, ``test_mode``, resets, clocks, AHB-Lite, ``scan_out``
     - M5
     - x 301.92 to 349.92, pitch 0.384 (``core_clk`` at 309.6)
     - 126
     - V2

The west and east pins sit on the channel between tile rows 2 and 3, and the south pins under
the middle of the hub.

Keep-out
--------

A square of 60 x 60 um at the northeast corner (x from 591.888 to 651.888 um, y from 254.28 to
314.28 um) is left for the die's process and thermal monitor and its analog supply. The block
has no shape in it on any layer, in its DEF and on every GDS layer (own check
``check-layout-top``, V2), and its M9 straps over that column end 1 um below it.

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

.. list-table:: Static drop and power at TT, at 943 ps / 909 ps
   :header-rows: 1

   * - Figure
     - Limit
     - 1.06 GHz grade (943 ps)
     - 1.10 GHz grade (909 ps)
     - Run
   * - Drop inside a tile, worst rail
     - 0.75%
     - 0.341%
     - 0.354%
     - V2
   * - Drop at the top, VDD
     - 2.25%
     - 0.747% (5.23 mV, at tile 10)
     - 0.775% (5.43 mV, at tile 10)
     - V2
   * - Drop at the top, VSS
     - 2.25%
     - 0.735% (5.15 mV, at tile 0)
     - 0.763% (5.34 mV, at tile 0)
     - V2
   * - Drop of both levels (own check ``check-ir``)
     - 3%
     - 1.088%
     - 1.129%
     - V2
   * - Power of the workload, estimate
     - none
     - 146.8 mW: tiles 107.7 mW (16 x 6.73), SRAMs 30.0 mW (18.0 from their Liberty
       view and 6 x 2 stated), the top's own cells 9.1 mW
     - 151.8 mW: tiles 111.7 mW (16 x 6.98), SRAMs 30.6 mW (18.6 from their Liberty
       view and 6 x 2 stated), the top's own cells 9.5 mW
     - V2

Each grade's power check runs the workload at its own period (943 or 909 ps), so the same
work takes 3.6% less time at 909 ps and the power is 3.4% (top) to 3.7% (tile) higher, while
the workload's energy stays within 0.3% (tile 1,032 nJ at both grades). The drop follows the
power. The specification sets no power budget.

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
     - 5,814 (two tile chains of 2,639 and 536 top flops)
     - V2
   * - 0, 1, 3, 4, 6 to 10, 13, 14
     - core_clk
     - 5,813 (two tile chains of 2,639 and 535 top flops)
     - V2
   * - 16
     - fab_clk
     - 198
     - V2

A pattern was shifted through every chain of the routed netlists, with each tile as its own
netlist (own check ``scan-sim-top``, V2, pass). In functional mode a scan output follows the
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
and the figures of ``make clock-tree-top``. With ``GRADE=1g10`` it times the core clock at the
grade's 909 ps and reads that grade's clock tree figures, which are the same; the port
budgets, the fabric clock and every hold check are the same at both grades, so only the core
clock's setup slack moves, by the 34 ps of the period.

.. list-table:: Worst port slack of the read-back: setup at 943 ps / setup at 909 ps / hold (ps)
   :header-rows: 1

   * - Ports
     - SS
     - TT
     - FF
     - Run
   * - Channel inputs
     - 163.4 / 129.4 / 132.1
     - 242.1 / 208.1 / 95.5
     - 286.4 / 252.4 / 73.1
     - V2
   * - ``chan_tready``
     - 182.4 / 148.4 / 214.2
     - 250.4 / 216.4 / 157.2
     - 289.4 / 255.4 / 125.1
     - V2
   * - Group inputs
     - 193.2 / 159.2 / 139.9
     - 302.5 / 268.5 / 99.4
     - 359.9 / 325.9 / 76.2
     - V2
   * - ``grp_tready``
     - 185.9 / 151.9 / 313.1
     - 279.0 / 245.0 / 224.6
     - 332.3 / 298.3 / 174.8
     - V2
   * - ``res_tready``
     - 160.0 / 126.0 / 153.7
     - 257.2 / 223.2 / 107.5
     - 306.6 / 272.6 / 80.7
     - V2
   * - Result outputs
     - 164.2 / 130.2 / 197.7
     - 268.1 / 234.1 / 141.3
     - 323.0 / 289.0 / 109.9
     - V2
   * - AHB-Lite inputs
     - 858.0 / 858.0 / 70.7
     - 1,069.2 / 1,069.2 / 43.3
     - 1,184.9 / 1,184.9 / 29.7
     - V2
   * - AHB-Lite outputs
     - 1,280.3 / 1,280.3 / 111.5
     - 1,347.4 / 1,347.4 / 71.9
     - 1,384.1 / 1,384.1 / 49.8
     - V2
   * - Core scan inputs
     - 285.3 / 251.3 / 287.0
     - 453.2 / 419.2 / 188.8
     - 546.4 / 512.4 / 132.4
     - V2
   * - Core scan outputs
     - 291.4 / 257.4 / 145.4
     - 466.3 / 432.3 / 98.2
     - 566.1 / 532.1 / 71.3
     - V2
   * - Fabric scan input
     - 1,335.0 / 1,335.0 / 91.9
     - 1,383.1 / 1,383.1 / 55.1
     - 1,408.6 / 1,408.6 / 34.4
     - V2
   * - Fabric scan output
     - 1,300.5 / 1,300.5 / 144.2
     - 1,359.2 / 1,359.2 / 94.2
     - 1,391.7 / 1,391.7 / 65.9
     - V2

The read-back of V2 found the following, at both grades:

- Every view has the 357 pin bits of the wrapper, and every port but the clocks, the resets,
  the scan controls and the four unused AHB-Lite pins reaches a check. Every group meets its
  budget at every corner.
- The balance point matters. With your registers clocked when the clock reaches ``core_clk``,
  the read-back of the views of R1 (an early layout of release 1.0) missed hold by up to 286 ps
  at SS and 178 ps at FF at the stream inputs, and setup by up to 258 ps at the outputs.
- The abstract has the frozen outline, class BLOCK, 197 pins on the west edge and 34 on the
  east on M4, 126 on the south edge on M5, and 30 VDD and 30 VSS straps on M9, none in the
  keep-out.
- The abstract obstructs the whole outline on all 16 of its layers, from the threshold layers
  through M1 to M9 and the Pad layer, except the keep-out, which is free on every layer. Over
  the rest of the block the obstructions also cover M9 and the Pad layer above the supply
  pins, so your tools will see the straps only at their pin shapes.

What was not checked
--------------------

- DRC ran on the windows that the sign-off command draws: 36 of the tile's 84 in V2 (the
  tile's five draws D1 covered 79 on release 1.0's tile), and on the top 423 of the 2,112
  windows in each of three draws on these layouts, V2's own, seed 3 (record D4) and seed 4
  (record D5). How many windows the draws share was not counted. Markers of the rules that
  stock ASAP7 blocks break too were not judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and extracted
  no device.
- The SRAMs have no layout, no characterized power and a typical timing view only (above).
- The IR drop is static, with ideal supplies on every M9 strap, and no bump or package was
  modelled. No electromigration check was made.
- The workload power comes from a simulation without cell delays, so glitch power is left
  out.
- The tile's mutant bar is open at both grades: 24 of 30 caught against 26. The sign-off
  command gives each proof of a surviving mutant 20 s of processor time, whatever its
  patience setting, and V2 saw the same limit. The project's own checks decide four of the six
  survivors (5 by enumeration, 8, 10 and 25 proved equivalent in their units), survivor 9 is
  argued, and survivor 18 is a real difference that only data beats without a header reach,
  which the specification does not allow a sender. The tile's runs with the release bars
  therefore say SIGNOFF FAIL, and so do the top's, whose only failing check is ``levels``,
  which waits on the tile's.
- The read-back uses the timing views alone. It applies no on-chip variation derate, because
  a derate on a whole arc of the block would also scale its clock insertion.
