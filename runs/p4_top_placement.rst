P4: both levels placed after the channel-store and builder fixes
================================================================

P4 is the placement of both levels in the continuous integration build (``make ci-flow``)
at commit 8b59ec3, from a clean build folder at four threads. Against P3 the RTL changed in
three places: the channel store registers each beat before it counts it and keeps only the
accept logic between the stream inputs and their first flops, and the builder and its
multiply-accumulate each take a local reset register instead of the synchronizer's output.

======================= =============== ===============
Figure                  P3 (a092498)    P4 (8b59ec3)
======================= =============== ===============
Top WNS                 -159.4 ps       0 ps
Top worst slack         -159.4 ps       +15.7 ps
Top TNS                 -1,371 ps       0 ps
Top cells, placed       43,215          42,899
Top cell area           6,876 um2       6,743 um2
Top utilization         51.9% / 56.5%   52.0% / 56.5%
Tile worst slack        +36.7 ps        +36.7 ps
======================= =============== ===============

Utilization is given at the floorplan and once placed, as the standard cells and SRAMs over
the hub's area. The floorplan check passed every item but the channels, which it reports as
the listed miss ``top_floorplan_channels`` (16.4 um beside the hub column's north tile).
The early sign-off of both levels passed (SIGNOFF PARTIAL), and the placed tile's netlist was
proved equal to its RTL.

Not run: clock tree, routing, hold, parasitics, sign-off.

The margin on the west-edge paths is thin and moved between placement runs of the same
design in copies of the project: ``chan_tready`` read +52 ps in one run and -210 ps in
another, and the channel inputs to ``grp_tready`` +30 and -6 ps. ``subband_complete`` passes
four gates of the group ready logic in the hub, about 255 um from the west pins, before the
``grp_tready`` flop. The fix belongs in dispatch: let ``subband_complete`` gate the last cell
before that flop and keep the flop near its port. Until then P4's slack holds for this
placement only.
