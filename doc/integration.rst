Kenema-GRE integration notes
============================

You place Kenema-GRE as one hard block, ``kgre_top``, of 651.888 x 314.28 um on ASAP7. It
holds its 16 evaluator tiles, its six SRAMs, its clock trees and its power grid, and it meets
your design at its pins, its M9 supply straps and its clock insertion delay. It runs on a core
clock of 943 ps (the 1.06 GHz grade of the specification) or of 909 ps (the 1.10 GHz grade),
on an AHB-Lite fabric clock of 2.5 ns at either grade, and it is scanned at 100 MHz. The
ports, formats and registers are in the specification, and what is seen at the ports is in
the interface description.

These notes describe the layouts of commit 9091f01. The tile's layout is that of release 1.2,
the power recovery whose budget the specification gives (section "Power budget"), byte for
byte. The top is release 1.2's design with two changes. ``ahb_hreadyout`` is driven by its flop
ANDed with the synchronized fabric reset, so that it is low from the first synchronized fabric
reset cycle. In the dispatcher, a bank whose entries found no capture port reads its word again
in the next cycle, and the capture ports go first to the bank that holds the most of the
group's pairs (specification, section "Group stream and dispatch"). The top's layout was built
from synthesis, so no figure of release 1.2's own top, or of the top of run S9, applies to it.
Release 1.2 has had no release run, and nothing of these layouts is signed off (see the last
section). One layout of each level, closed at 909 ps, serves both grades, and only the
constraints differ between them. A figure that depends on the core clock's period gives both
grades, and every other figure, such as a clock insertion delay, holds for both. Releases 1.0
(commit 50ced88, 1.06 GHz only) and 1.1 (commit efe6b3b) stay buildable, and their own notes
are in those commits.

Every figure below names the run that made it. Run S10 (see the run record "S10: the gather's
read time bounded, and a new top") is one ``make signoff`` without the release bars at commit
9091f01, which built both levels' layouts from that commit. It ran the sign-off command on
each level at both grades, and then the own checks, those that depend on the period (the
read-back of these views among them) at both grades. The tile's figures of S10 agree with
those of runs S7, S8 and S9 on release 1.2's tile, since the layout is the same.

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
  Liberty view (about 3.0 mW each in the workload at 943 ps, run S10) and 2 mW more for each,
  so power and IR drop are estimates, and high ones.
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
in S10 and gave the same figures).

.. list-table:: Clock insertion delay from the block's clock pin (ps), both grades
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Run
   * - core_clk at the top's registers, mean (the balance point)
     - 407.7
     - 298.2
     - 237.4
     - S10
   * - core_clk at the top's registers, min to max
     - 389.4 to 429.6
     - 288.4 to 316.8
     - 229.0 to 255.9
     - S10
   * - core_clk at the top's port registers, mean and skew
     - 405.8, 30.2
     - 298.6, 27.1
     - 238.8, 26.0
     - S10
   * - core_clk at the tiles' clock pins, min to max
     - 190.3 to 213.4
     - 142.2 to 156.2
     - 116.1 to 124.3
     - S10
   * - core_clk inside a tile, mean
     - 197.4
     - 142.4
     - 111.5
     - S10
   * - core_clk at the tiles' registers, mean (flat timing)
     - 393.9
     - not run
     - 231.8
     - S10
   * - core_clk at the SRAMs, min to max
     - 398.9 to 408.4
     - 293.7 to 301.6
     - 235.7 to 242.9
     - S10
   * - fab_clk at the fabric registers, mean and skew
     - 97.8, 5.7
     - 70.0, 2.0
     - 54.8, 2.5
     - S10
   * - core_clk clock tree path of the timing view, min to max at 0 ps slew
     - 358.3 to 427.4
     - 265.1 to 314.8
     - 211.7 to 254.0
     - S10

The timing views carry the same insertion as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs of each clock pin, which a tree builder can read. Time the block
with propagated clocks. With an ideal clock, OpenSTA 3.1 takes the view's clock tree path out
of every arc of the block, so your own registers must then have no latency either.

The fabric clock serves only the AHB-Lite slave, the fabric side of the crossings and scan
chain 16. It is asynchronous to the core clock, and the two may run at any ratio, which the
minimum length of the core reset below allows for.

Crossings
~~~~~~~~~

Only the crossings in the table pass between the clocks, each through its own two flops, under
a handshake, or held static. Nothing else crosses.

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
Static              ``test_mode`` in scan mode, which you set before a scan test and hold
                    through it
=================== =============================================================================

The sign-off's crossing check passes on these at both grades (run S10). It takes ``test_mode``
as static, as the sign-off configuration lists it, and does not verify it.

Across them you may not assume a fixed latency or a cycle relation. A register write reaches
the core within 8 fab_clk and 12 core_clk cycles of the end of its data phase (1 and 4 when no
transfer is in progress), while STATUS.CFG_BUSY is set. A NOISE or SCALE write acts at the next
build, and which groups near a RATE_CAP write get the new cap is free. ERROR shows a core
event within 3 fab_clk cycles of the core_clk edge that sets it, and STATUS and RESULT_COUNT
within 1 core_clk and 3 fab_clk cycles, so RESULT_COUNT lags the result stream by at most 1
core_clk and 3 fab_clk cycles. The specification, section "Configuration crossing", derives
these bounds.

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
     - S10
   * - East
     - Result stream, from ``res_tvalid`` to ``res_tdata[31]``
     - M4
     - y 152.352 to 161.856, pitch 0.288
     - 34
     - S10
   * - South
     - ``scan_in``, ``scan_en``, ``test_mode``, resets, clocks, AHB-Lite, ``scan_out``
     - M5
     - x 301.92 to 349.92, pitch 0.384 (``core_clk`` at 309.6)
     - 126
     - S10

The west and east pins sit on the channel between tile rows 2 and 3, and the south pins under
the middle of the hub.

Keep-out
--------

A square of 60 x 60 um at the northeast corner (x from 591.888 to 651.888 um, y from 254.28 to
314.28 um) is left for the die's process and thermal monitor and its analog supply. The block
has no shape in it on any layer, in its DEF and on every GDS layer (own check
``check-layout-top``, S10), and its M9 straps over that column end 1 um below it.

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
     - Limit or budget
     - 1.06 GHz grade (943 ps)
     - 1.10 GHz grade (909 ps)
     - Run
   * - Drop inside a tile, worst rail
     - 0.75%
     - 0.288%
     - 0.299%
     - S10
   * - Drop at the top, VDD
     - 2.25%
     - 0.748% (5.24 mV, in the hub at a buffer of the core clock's register tree)
     - 0.775% (5.42 mV, at the same place)
     - S10
   * - Drop at the top, VSS
     - 2.25%
     - 0.733% (5.13 mV, at the same buffer)
     - 0.759% (5.31 mV, at the same place)
     - S10
   * - Drop of both levels (own check ``check-ir``)
     - 3%
     - 1.036%
     - 1.073%
     - S10
   * - Power of a tile in its own workload run
     - 6.39 / 6.63 mW
     - 6.406 mW, over the budget
     - 6.645 mW, over the budget
     - S10
   * - Power of the top's own cells (own check ``check-power``)
     - 8.2 / 8.5 mW
     - 7.840 mW
     - 8.127 mW
     - S10
   * - Power of the block in the workload, estimate
     - 140.5 / 145.2 mW
     - 140.39 mW: tiles 102.50 mW (16 x 6.406), SRAMs 30.05 mW (18.05 from their Liberty
       view and 6 x 2 stated), the top's own cells 7.84 mW
     - 145.14 mW: tiles 106.32 mW (16 x 6.645), SRAMs 30.69 mW (18.69 from their Liberty
       view and 6 x 2 stated), the top's own cells 8.13 mW
     - S10

Each grade's power check runs the workload at its own period (943 or 909 ps), so the same
work takes 3.6% less time at 909 ps and the power is 3.4% (top) to 3.7% (tile) higher, while
the workload's energy stays within 0.4% (tile 982 nJ at both grades). The drop follows the
power.

The budgets are the specification's (section "Power budget"), at each grade, and every power
figure above is the sign-off power check's on the final netlists. The top's own cells meet
their budget at both grades. A tile misses its budget at both grades, by 0.016 mW at 943 ps
and 0.015 mW at 909 ps, and the tile's sign-off runs are open on it. The block meets its
budget at both grades, by 0.11 mW at 943 ps and 0.06 mW at 909 ps, although its 16 tiles are
0.26 and 0.24 mW over theirs.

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
   * - 0 to 10, 12 to 15
     - core_clk
     - 5,815 (two tile chains of 2,639 and 537 top flops)
     - S10
   * - 11
     - core_clk
     - 5,816 (two tile chains of 2,639 and 538 top flops)
     - S10
   * - 16
     - fab_clk
     - 198
     - S10

A pattern was shifted through every chain of the routed netlists, with each tile as its own
netlist (own check ``scan-sim-top``, S10, pass). In functional mode a scan output follows the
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
     - 117.3 / 83.3 / 110.1
     - 229.9 / 195.9 / 77.9
     - 267.1 / 233.1 / 56.9
     - S10
   * - ``chan_tready``
     - 188.0 / 154.0 / 199.1
     - 252.7 / 218.7 / 146.8
     - 288.4 / 254.4 / 117.3
     - S10
   * - Group inputs
     - 175.6 / 141.6 / 132.3
     - 279.7 / 245.7 / 90.7
     - 335.7 / 301.7 / 66.5
     - S10
   * - ``grp_tready``
     - 201.1 / 167.1 / 299.5
     - 283.0 / 249.0 / 221.6
     - 331.1 / 297.1 / 176.4
     - S10
   * - ``res_tready``
     - 185.3 / 151.3 / 114.2
     - 270.9 / 236.9 / 80.7
     - 314.2 / 280.2 / 62.8
     - S10
   * - Result outputs
     - 226.8 / 192.8 / 153.0
     - 308.9 / 274.9 / 106.8
     - 354.7 / 320.7 / 78.4
     - S10
   * - AHB-Lite inputs
     - 823.1 / 823.1 / 62.6
     - 1,049.5 / 1,049.5 / 39.7
     - 1,170.1 / 1,170.1 / 25.4
     - S10
   * - AHB-Lite outputs
     - 1,217.5 / 1,217.5 / 130.2
     - 1,305.9 / 1,305.9 / 84.0
     - 1,354.5 / 1,354.5 / 57.6
     - S10
   * - Core scan inputs
     - 348.2 / 314.2 / 190.3
     - 498.1 / 464.1 / 124.2
     - 564.7 / 530.7 / 86.2
     - S10
   * - Core scan outputs
     - 413.0 / 379.0 / 130.2
     - 542.5 / 508.5 / 86.1
     - 611.4 / 577.4 / 60.3
     - S10
   * - Fabric scan input
     - 1,336.1 / 1,336.1 / 86.9
     - 1,382.2 / 1,382.2 / 53.5
     - 1,406.3 / 1,406.3 / 34.2
     - S10
   * - Fabric scan output
     - 1,280.9 / 1,280.9 / 154.5
     - 1,347.9 / 1,347.9 / 100.7
     - 1,385.1 / 1,385.1 / 69.4
     - S10

The read-back of S10 found the following, at both grades:

- Every view has the 357 pin bits of the wrapper, and every port but the clocks, the resets,
  the scan controls and the four unused AHB-Lite pins reaches a check. Every group meets its
  budget at every corner.
- The abstract has the frozen outline, class BLOCK, 197 pins on the west edge and 34 on the
  east on M4, 126 on the south edge on M5, and 30 VDD and 30 VSS straps on M9, none in the
  keep-out.
- The abstract obstructs the whole outline on all 16 of its layers, from the threshold layers
  through M1 to M9 and the Pad layer, except the keep-out, which is free on every layer. Over
  the rest of the block the obstructions also cover M9 and the Pad layer above the supply
  pins, so your tools will see the straps only at their pin shapes.

The balance point matters. The read-back clocks your registers there, and S10 did not run it
with them clocked at the ``core_clk`` pin, 407.7 ps (SS) earlier. With registers clocked at
the pin, the read-back of the views of R1, an early layout of release 1.0, missed hold by up to
286 ps at SS and 178 ps at FF at the stream inputs, and setup by up to 258 ps at the outputs.

What was not checked
--------------------

- DRC ran on the windows that the sign-off command draws, with no judged marker: 36 of the
  tile's 84 and 423 of the top's 2,112 in S10. Both grades' runs drew the same windows, so each
  level has one draw, and this top has had no other. Markers of the rules that stock ASAP7
  blocks break too (10 rules in the tile and 14 at the top) were not judged.
- ASAP7 has no LVS deck. LVS traced the GDS's metal and vias to the cells' pins and extracted
  no device.
- The SRAMs have no layout, no characterized power and a typical timing view only (above).
- The IR drop is static, with ideal supplies on every M9 strap, and no bump or package was
  modelled. No electromigration check was made.
- The workload power comes from a simulation without cell delays, so glitch power is left
  out.
- The tile's mutant bar is open at both grades. S10's tile runs caught 24 of 30 mutants against
  26, and 17 of 20 in the control draw, which passes. The sign-off command's bounded proof
  leaves survivors 5, 8, 9, 10 and 25 undecided. The project's own checks decide four of them
  (5 by enumeration, 8, 10 and 25 proved equivalent in their units), survivor 9 is argued, and
  survivor 18 is a real difference that only data beats without a header reach, which the
  specification does not allow a sender.
- The tile's power is over its budget at both grades (see "Power"). With the mutant bar, it
  leaves both of S10's tile runs SIGNOFF OPEN, and every other check of them passes.
- S10's top run at 943 ps says SIGNOFF OPEN, because its ``levels`` check waits on the tile's
  runs. The run at 909 ps has the same open check and says SIGNOFF FAIL on its goals check,
  which found the block's power goal at 909 ps still listed as missed while the power met it
  (145.14 against 145.2 mW). That entry has since been removed from the list of misses. Every
  other check of the top passes at both grades, the crossings, the gate-level runs, the
  mutants (26 of 30 and 19 of 20) and DRC among them.
- The read-back uses the timing views alone. It applies no on-chip variation derate, because
  a derate on a whole arc of the block would also scale its clock insertion.
