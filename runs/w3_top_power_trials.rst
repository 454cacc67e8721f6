W3: power trials on the top
===========================

W3 is a series of layouts of the top, each built with four threads through the GDS and
measured by the sign-off command's power check alone (``signoff run signoff/kgre_top.toml
--only power -j 4``, and ``kgre_top_1g10`` where a 909 ps figure is given), at TT with the
workload's activity, the same window, corner and activity source as release 1.1's. The figure
that counts here is the top's own cells: the top's power less its 16 tiles and six SRAMs, which
``make check-power`` takes from the same run. Its budget is 8.2 mW at 943 ps and 8.5 mW at
909 ps (release 1.1: 9.122 and 9.454 mW). Slack and hold are the flow's final report at
909 ps, on its own extraction.

What W1 found
-------------

Of the own cells' 9.12 mW in release 1.1, 2.50 mW was the core clock tree (614 buffers on 11
to 14 levels, 0.91 mW above the leaves), 1.03 mW the 10,398 ``load_slew`` buffers that the
router's repair puts on nets into and over the tiles against noise, and 1.18 mW the 10,734
``rebuffer`` repeaters of the long nets. In the group phase alone the repeaters lead.

Trials
------

Own cells in mW; clock is the clock tree buffers with the structure's, hold the hold buffers.

=== ============================================================== ======= ===== ===== ========= ======== ====== ==========
ID  Layout                                                         Cells   Clock Hold  Repeaters Own      Own    Decision
                                                                                       rebuffer  943 ps   909 ps
                                                                                       and noise
=== ============================================================== ======= ===== ===== ========= ======== ====== ==========
U0  Release 1.1 (run V2)                                           61,014  2.495 0.097 2.211     9.122    9.454  base
U1  The repair's noise cures left out                              44,419  2.541 0.093 1.040     8.276             kept
U2  Designed core clock structure (commit 350b708)                 58,508  2.197 0.056 2.242     8.840             kept
U3  U1, hold margin 5 ps (main at 34d5345)                         47,899  2.474 0.383 0.737     8.036             kept
U4  U3, synthesis weighs power by the workload (1% worth 1%)       45,717  2.704 0.115 1.008     8.548             see K1
K1  U3 with U2, the tile of W2's T10 and synthesis at 1% worth 3%  44,408  2.083 0.047 1.267     7.599    7.878  candidate
    (commit 074b2de)
K2  K1 with a hold margin of 15 ps before routing                  45,224  2.090 0.058 1.209     7.587    7.866  rejected
K3  Clean build of commit eecb6b1, the tile of W2's T13            44,180  2.284 0.076 1.088     7.982    8.274  candidate
K4  Clean build of 674bb40, top synthesis weighs no power          41,319  2.206 0.097 0.982     7.866    8.154  candidate
=== ============================================================== ======= ===== ===== ========= ======== ====== ==========

U1 turns off the router's cures for noise on nets into and over the tiles and on resets, which
no limit of the specification or the sign-off asks for: 16,595 cells fewer, and the
``load_slew`` buffers fell from 1.03 to 0.015 mW. The logic and registers that those buffers
had shielded took 0.38 mW more, since their inputs now see slower edges, so U1 saves 0.85 mW
in all. U2 is the designed core clock structure (Kenema-GRE specification, Core clock structure), built
on release 1.1's settings with the noise cures still in: the clock power fell from 2.57 to
2.27 mW, with 569 clock buffers in place of 614 and the tiles' clock pins at 200 ps in place
of 230 ps. The specification's section gives its figures.

U3 repairs hold to 5 ps beyond the constraints' 8 ps, from W1's measured difference of at most
4.4 ps between the flow's extraction and the sign-off's. On the top it took more hold cells,
not fewer: the repair on global routes went on padding the stream inputs' paths into the
channel store, whose edges the noise cures had slowed before. K1, which adds the clock
structure, has 4,613 hold cells at 0.047 mW, and K2 shows that a margin of 15 ps before
routing adds 735 of them for no saving. U4 and K1 differ in more than synthesis, so W3 does not say
how much the weighing of power by itself changes the top.

K1 meets the own cells' budget at both grades, by 0.60 mW at 943 ps and 0.62 mW at 909 ps. Its
clock tree takes 2.08 mW, 0.41 mW less than release 1.1's.

The top's power checks of these trials counted each tile at its Liberty view alone, since no
report of a tile run of the same build was in place; the own cells do not depend on that.

Timing of the candidates
------------------------

K1 and K3 were timed by the sign-off command's ``slack``, ``clocks`` and ``electrical`` checks
alone (``--only slack,clocks,electrical``) at both grades, and by the own checks
``flat-timing`` at both grades and ``clock-tree-top`` (and ``clock-tree-tile`` on K3). Every item of
these passed. Slack in ps, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - K1, 943 ps
     - K1, 909 ps
     - K3, 943 ps
     - K3, 909 ps
   * - Tile setup / hold
     - +67.9 / +7.8
     - +33.9 / +7.8
     - +58.4 / +6.6
     - +24.4 / +6.6
   * - Top setup / hold
     - +64.1 / +10.0
     - +30.1 / +10.0
     - +112.4 / +9.3
     - +78.4 / +9.3
   * - Flat setup / hold at SS / hold at FF
     - +57.3 / +21.4 / +8.6
     - +23.3 / +21.4 / +8.6
     - +52.8 / +3.0 / +4.7
     - +18.8 / +3.0 / +4.7
   * - Flat hold through the tile ports at FF
     - +36.2
     - +36.2
     - +31.6
     - +31.6
   * - Port-register skew at SS (sign-off)
     - 14.4 ps
     - 14.4 ps
     - 22.5 ps
     - 22.5 ps

The hold slack is smaller than release 1.1's (+14.0 ps at the top, +14.1 ps in the tile), as
the margin of 5 ps intends. In K3 the top's registers see 421.3 ps at SS and the tiles' clock
pins 194.8 ps, 226.5 ps apart, against the tile's own insertion of 192.6 ps, so the bus stages
are clocked about 34 ps after the tiles' registers, beyond the 30 ps that the tile's port
budget assumes; the paths through the tile ports keep 155.7 ps of setup at 909 ps and 31.6 ps
of hold at FF. Setting the hub branch's delay from the tile's view (review row C2) stays open.

K3 meets every power budget by the power check alone: the tile by 0.025 mW at 943 ps and
0.028 mW at 909 ps, the top's own cells by 0.22 and 0.23 mW, and the block, counted from these
figures, at 139.9 and 144.6 mW against 140.5 and 145.2 mW. Between K1 and K3 only the tile
changed, yet the top's own cells moved by 0.38 mW, mostly in its clock tree and logic, so the
top's figures too vary from build to build by more than a few tenths of a milliwatt. The top's
power checks of K1 and K3 counted the tiles at their Liberty views, which ``make check-power``
reported as a failure to reconcile the macros (``top_macro_power_agree``, 100.8 mW apart);
the release run takes the tile's own run in full.

After K3, a continuous integration run with the top's synthesis at a weight of 1% failed the
placed top's floorplan check on 32 scan enables and 535 registers off the chains. The check
did not follow the clock inverter cells (CKINVDCx20) that the repair had put into the scan
enable's buffer tree; with them followed, that placement and a later one pass with every
chain whole. The top's synthesis weighs no power on main because it gained nothing in U4.

K4, a clean build of commit 674bb40 (the tile of W2's T15, the top's synthesis without a
weight of power), takes 7.866 mW in the top's own cells at 943 ps and 8.154 mW at 909 ps,
within their budgets by 0.33 and 0.35 mW. The sign-off's slack, clocks and electrical checks
pass on its top at both grades: setup +84.7 and +50.7 ps, hold +8.3 ps. The flat timing and
the tile's own checks were not run on K4.
