W2: power trials on the tile
============================

W2 is a series of layouts of the tile, each built from synthesis to GDS with four threads and
measured by the sign-off command's power check alone (``signoff run signoff/kgre_tile.toml
--only power -j 4``), at 943 ps and TT with the workload's activity, the same window, corner
and activity source as release 1.1's. Each trial changes one thing against the trial it names,
and each change comes from what run W1 found on release 1.1's layouts. The budget is 6.39 mW
at 943 ps (release 1.1: 6.733 mW). Slack and hold are the flow's final report at 909 ps, on
its own extraction.

What W1 found
-------------

Of the tile's 0.912 mW of clock tree buffers, 0.500 mW is the ungated tree from the root to
the 108 clock gates and the 197 ungated flops (50 buffers). The register file's 81 slot gates,
which open rarely, have 180 buffers under them that take 0.025 mW together. The tree is built
of BUFx12f (6.1 uW of internal power each at the clock), BUFx8 (4.3 uW) and BUFx4 (2.1 uW),
and many BUFx12f drive a few clock gate pins, or pass the clock to a single buffer to add
delay. The internal power of a register's clock pin is nearly flat with the clock's slew
(SDFHx1, 0.501 pJ at 20 ps and 0.499 pJ at 80 ps in the TT Liberty view), while the sign-off
allows 60 ps at TT. Hold buffers are 2,645 cells but 0.124 mW, and the logic (2.87 mW) and
its repeaters (0.56 mW) are the largest part that the netlist decides.

Trials
------

Power in mW at 943 ps; clock is the clock tree buffers, hold the hold buffers.

=== ============================================================ ======= ===== ===== ===== ===== ======= ==========
ID  Change                                                       Cells   Clock Hold  Logic Total Slack   Decision
                                                                                                 (ps)
=== ============================================================ ======= ===== ===== ===== ===== ======= ==========
T0  Release 1.1 (run V2)                                         28,967  0.912 0.124 2.962 6.733 13.2    base
T1  Clock gates may be resized (ICG off the don't-use list)      28,715  1.126 0.121 2.956 7.037 12.0    rejected
T2  The router draws each clock's registers together             28,921  0.868 0.128 2.986 6.784 27.9    rejected
T3  The router prices power by a VCD of the workload's ports     29,285  1.051 0.155 2.906 6.799 12.7    rejected
T4  Hold margin 5 ps, noise cures off                            27,786  0.911 0.076 2.975 6.691 14.0    kept
T5  T4, slot gates gathered at the centre of their flops         27,709  0.935 0.055 2.977 6.738 16.5    rejected
T6  T4, repair gives slack beyond the target to area and power   27,629  1.004 0.072 2.975 6.836 13.4    rejected
T7  T4, tree of BUFx8, BUFx6f and BUFx4                          27,804  0.944 0.052 2.972 6.726 13.0    with T8
T8  T7, clock slew aim from a 60 ps limit                        27,819  0.801 0.079 2.975 6.631 14.8    kept
T9  T8, synthesis prices power by the workload's port activity   28,309  0.862 0.096 2.861 6.448 16.8    with T10
T10 T9, 1% of power worth 3% of area in synthesis (not 1%)       29,217  0.760 0.064 2.835 6.298 27.9    kept
T11 T9, synthesis at high effort                                 27,364  0.878 0.069 2.700 6.396 13.4    rejected
T12 T10, input buffers at their pins and a root buffer by the    29,228  0.967 0.071 2.821 6.555 22.7    rejected
    tree builder
T13 T10, a placed root buffer at the clock pin (commit 15edc96)  29,324  0.852 0.072 2.806 6.365 18.8    kept
T14 T13, input buffers at their pins                             29,299  0.875 0.094 2.826 6.412 15.0    rejected
T15 T13 at T9's weight of 1% (commit 4c74362)                    28,098  0.962 0.061 2.841 6.510 15.2    see T16
T16 T13 at a weight of 1.5% (commit 58634d7)                     28,794  0.906 0.098 2.820 6.406 20.1    kept
T17 T16, scan chains stitched branch by branch (not committed)   27,538  0.911 0.088 2.839 6.482 17.2    rejected
=== ============================================================ ======= ===== ===== ===== ===== ======= ==========

Logic counts the logic cells, those that the repair rebuilt included; registers, repeaters and
clock gates make up the rest of each total.

T1 let the clock tree builder size the clock gates: it made 51 of the 108 gates ICGx8DC, many
in SLVT, whose internal power at every clock edge outweighed the buffers it saved. T2 and T3
use the router's own pricing of power in placement and repair; both moved registers and
repeaters and left a larger clock tree. T5 moved the 81 slot gates of the register file to
the centre of their 3,440 flops, so that the ungated tree would reach them with one leaf; the
tree builder then balanced the longer gated branches with more buffers on the ungated tree.
T6 saved no power, since the repair's area went into the clock tree's balance.

T4 keeps the hold repair at 5 ps beyond the constraints' 8 ps, from W1's largest difference of
4.4 ps between the flow's extraction and the sign-off's near that margin: it removed 1,165
hold cells. T7 and T8 build the tree from BUFx8 down and let its leaves aim at 46.2 ps at the
registers (from ``set_max_transition 60 -clock_path``, which the tree builder takes within
twice the libraries' pace): the ungated tree fell to 0.407 mW and the whole tree to 0.801 mW.
T9 has synthesis weigh power as equal to area (``-power 1``), with the activity of the tile's
ports in the workload run, and without inferring clock gates: the logic fell by 0.11 mW and
the repeaters by 0.12 mW.

The clock tree's power moved by up to 0.1 mW between trials whose tree settings were the
same (T4, T5, T6), with the placement, so a difference below that is not taken as a finding.

T10 weighs power three times as heavily and, with 699 more logic cells, took the repeaters and
the logic's switching down further and left the most slack of any trial, with 4.7% of the
cells in SLVT. T11 kept 5,276 of the 5,278 registers, which the sign-off's register matching
does not allow, so it was not taken further. T10's settings are those of commits f8eb941
(synthesis), 1b525ab (the tile's clock tree) and eb4108a (hold margin), with the noise cures
left out by f42c5d5.

Clock pin and inputs
--------------------

The tile's own power leaves out the net that its clock port drives, which the top pays for,
so the tile's view must not load its drivers more than release 1.1's (``scripts/pin_caps.py``
compares the views pin by pin). T10's tree builder drove the port into two BUFx8 cells, and
its view's clock pin took 6.57 fF against release 1.1's 4.36 fF, with 48 of the 136 other
inputs above release 1.1's. T13 places one BUFx12f at the clock pin in the tile's clock hook
and fixes it, and the tree grows below it: the clock pin takes 2.63 fF (typical view), and
the other inputs together 305 fF against 487 fF, but 44 inputs still load more than in release
1.1, 35 of them by over 0.1 fF and ``res_ack`` by 5.9 fF, because the port buffers stand where
placement puts them. T12 and T14 had the router keep each input's buffer at its pin: 14 pins stayed
above release 1.1's by up to 0.52 fF, and the tile took 0.05 to 0.19 mW more. The inputs of
T13 are open.

T13 in a clean build of commit eecb6b1 (run K3, the same layout) takes 6.365 mW at 943 ps
and 6.602 mW at 909 ps, against the budgets of 6.39 and 6.63 mW. With the clock tree's power
moving by up to 0.1 mW from one placement to the next, that margin is not yet safe.

T10 and T13 fill 60.6% of the tile's core at the floorplan, where the continuous
integration's floorplan check holds the starting utilization of 58% within 2 points, and T9's
weight gives 59.6%. T15 returns to a weight of 1% and takes 6.510 mW at 943 ps, over the budget
by 0.12 mW, with its clock tree at 0.962 mW. A weight of 2% fills 60.2% and 1.5% fills 59.8%,
so T16 takes 1.5%, the heaviest weight within the starting utilization's 2 points: 6.406 mW
at 943 ps, over the budget by 0.016 mW, which is within the clock tree's variation from one
placement to the next but not yet below the budget. The tile's budget is missed on main as it
stands.

Scan chains by clock branch
---------------------------

T17 stitches the scan chains branch by branch: the flops are grouped by the net at their clock
pins after the first global placement (a clock gate's output or the ungated clock), the
branches are taken in a serpentine of their centres and each branch's flops in a serpentine of
their own, and the order is cut into the two chains. Every other setting is T16's, built the
same way with four threads. A second build of T16 from a fresh clone of main (0cc6579) gave
the same layout and figures (28,794 cells, 6.4061 mW), so the two differ only by the order.

=============================================== ============== ==============
Figure (943 ps, power check alone)              T16            T17
=============================================== ============== ==============
Hold cells                                      1,695          378
Scan path between flops, sum of distances       10.7 mm        34.9 mm
Hold buffers (mW)                               0.098          0.088
Registers (mW)                                  2.061          2.102
Logic / rebuffers / other repeaters (mW)        2.820 / 0.414  2.839 / 0.429
                                                / 0.055        / 0.061
Clock tree buffers (mW)                         0.906          0.911
Total (mW)                                      6.406          6.482
Slack / hold at 909 ps, flow's final report     +20.1 / +9.0   +17.2 / +10.0
Input pins above release 1.1's (fast view)      72             79
=============================================== ============== ==============

Ordering by branch removed 1,317 hold cells, but they took only 0.010 mW: the cells that
served the shift paths alone switch only with the flop output ahead of them and drive one scan
input. The branches' flops lie interleaved (the register file's 81 slot gates each clock a
word spread across the file), so the chains ran 3.3 times as far between flops, and each flop's
output, which switches with its data in the workload, drove the longer scan wire: the
registers took 0.041 mW more and the logic and its repeaters 0.040 mW more. The second chain
also began mid-die, far from its scan input at the south edge (``scan_in[1]``: 14.9 fF against
release 1.1's 6.5 fF). Location order stays; the shift paths' hold cells are not a power lever
in the tile.

