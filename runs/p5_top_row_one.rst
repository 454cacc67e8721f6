P5: the north row at the tile pitch
===================================

The top's floorplan check listed one miss since P3: the channels beside the tile in the hub
column's north slot were 16.0 and 16.4 um wide against the 12 um limit. The hub column is
9.072 um wider than a tile, so that the hub starts at 52%, and the north tile of that column
stood over the middle of the hub. Both channels beside it took half of the extra width.

The north row has no hub, so its four tiles now stand at the tile pitch (114.912 um tile and
11.664 um channel) from the west margin, and no longer follow the columns below them. The
third stands at the hub's west edge, over the hub, and the fourth 9.072 um west of the fourth
column. The extra width lies east of the fourth tile, in the open corner beside the
keep-out, which the 60 um square leaves free in its slot and which no tile faces across a
channel. The outline, the hub box, the SRAMs and the pins are unchanged, and every tile is
still placed in the column whose reset register drives it, so the column bus stages stay
where they were. The floorplan check now measures every channel between facing tiles and
between a tile and the hub, and reports the corner beside the keep-out without judging it.

P5 built the top from the tile views of R1 (commit b25e4cd with the changed slot script) in
a build folder of its own at eight threads: synthesis, floorplan and placement, then the clock
tree, routing, the repair on the routed wires and the GDS. The synthesized netlist is byte
for byte the one in ``build/`` from which R1's layouts come, and R1's column is read from
those layouts. A second placement in the same way with the slot script of b25e4cd
reproduced R1's placement figures exactly, so the flow is repeatable and the differences
below come from the moved tiles.

Channels
--------

The floorplan check on P5's placement passed 10 of 10 items, with no listed miss::

   PASS  channels: widest between tiles side by side 11.664 um (tile at (263.952, 239.22)),
         between tiles one above the other 11.880 um (tile at (10.8, 86.94)), between a tile
         and the hub 11.880 um (tile at (263.952, 239.22)); settings 11.664 and 11.88 um; limit 12 um
   NOTE  keep-out corner, not a channel: 26.940 um south of it from the tile at (526.176, 163.08);
         86.448 um west of it from the tile at (390.528, 239.22)

The same check fails on R1's layouts: the placed check lists the 16.416 um channel under
``top_floorplan_channels``, and the check of the finished layout fails
``top_channel_across_um 16.416 <=12.0``. On P5's final DEF all seven layout items pass, and
the keep-out check of the merged GDS passes 3 of 3.

Timing
------

The column bus paths are those through the signal pins of the tiles (scan pins left out). Their
worst slack was read in one timing session a stage, with estimated wires at placement and
the flow's extraction on the final layout, at the slow corner for setup and over both
corners for hold.

============================================ ================= =================
Figure                                       R1                P5
============================================ ================= =================
Widest channel, tiles side by side           16.416 um         11.664 um
Widest channel, rows                         11.880 um         11.880 um
Widest channel, tile and hub                 11.880 um         11.880 um
Keep-out corner, west / south                77.376 / 26.94 um 86.448 / 26.94 um
Utilization over the hub, floorplan / placed 51.9% / 56.6%     51.9% / 56.6%
Utilization over the hub, final              62.2%             62.1%
North row bus paths, placed, setup           +197.8 ps         +88.4 ps
North row bus paths, placed, hold            +70.6 ps          +79.8 ps
North row bus paths, final, setup            +142.7 ps         +119.6 ps
North row bus paths, final, hold             +41.6 ps          +41.0 ps
Top worst setup slack, placed                -79.0 ps          -205.7 ps
Top worst setup / hold slack, final          +23.3 / +14.8 ps  +33.9 / +14.9 ps
Cells placed / final                         43,253 / 61,827   43,512 / 61,909
Signal wire length                           740,161 um        752,480 um
Router violations                            0                 0
============================================ ================= =================

The north row's worst placed setup path is not in a moved tile: it is ``in_data[12]`` of the
tile in column 1 (R1: +197.8 ps at ``in_data[3]`` of the same tile). Of the two moved tiles,
the one over the hub reads +279.3 ps in and +564.5 ps out (R1: +373.5 and +554.2 ps), and the
fourth +227.8 and +474.9 ps (R1: +274.6 and +498.7 ps). Every bus path of the north row keeps
at least 88 ps of setup and 79 ps of hold slack at placement, and 119 ps and 41 ps on the
final layout.

The top's worst placed slack is again on the west-edge paths that P4 names, which no tile
takes part in::

   u_dispatch.switch_request$_SDFFE_PP0P_/D   873.22  1078.90  -205.68 (VIOLATED)
   u_dispatch.grp_tready$_SDFF_PP0_/D         885.35  1081.43  -196.08 (VIOLATED)
   u_chan_store.ready$_SDFFE_PP1P_/D          890.02  1084.92  -194.90 (VIOLATED)
   chan_tready (output)                       445.00   619.70  -174.70 (VIOLATED)

``chan_tvalid`` reaches ``switch_request`` through thirteen buffers and two gates and arrives
1,078.9 ps into the cycle, 596 ps after the port. The move of the north row changed the global placement of the hub
as a whole, and these paths moved by 127 ps with it, as P4 saw them move between runs. The
repair after the clock tree meets them, and the final layout is 10.6 ps better than R1's.

Not run: the sign-off command on P5's routed layout, since its configuration reads the main
build; P5's timing is therefore the flow's own at the final stage, not the sign-off's. The
early sign-off of the placement passed (SIGNOFF PARTIAL, 5 checks passed). The fix of the
west-edge paths in dispatch that P4 proposes is still open.
