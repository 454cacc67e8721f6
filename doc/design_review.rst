Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan, and a second reading of the plan and the requirements added R15 to R19. R20 comes from
a reading of the north-row floorplan change (run P5) by a reviewer who had not worked on it. Each row gives
the failing case, its severity, the fix now in the specification, and the test or run that
covers it. A test name is a bench run (``top:`` or ``tile:`` and its ``+test`` name), a model
script, or a flow check. Where a cell says "planned", the test is written but its result is
not yet recorded here.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A Cholesky pivot falls to zero or below the noise term and leaves the reciprocal square
       root's range. Saturation at scale 12 and noise 64 (a user and the same user turned by
       45 degrees) gives a second pivot of -32,769, near-collinear users give a pivot below
       the noise term, and a repeated user gives a second pivot of 0.
     - Serious
     - Every pivot is clamped to at least 4N at the rsqrt input (the pivot has LSB 2^-2),
       and a clamp sets ERROR.PIVOT_CLAMP. A repeated user is evaluated as given and sets
       ERROR.REPEATED_USER.
     - Model cases ``saturation`` and ``collinear`` in ``top:corners``, ``repeated`` in
       ``top:fab_reset``, and all three in ``tile:cases``, with the flags checked
   * - R2
     - Saturation to -32,768 has no positive twin, so the two copies of an entry differ by
       one LSB and a result depends on the copy read.
     - Moderate
     - Every saturation is symmetric, to plus or minus 32,767 for Gram entries.
     - Model case ``sat_imag``, each saturated pair read as stored and conjugated, in
       ``top:core_reset`` and ``tile:cases``
   * - R3
     - Gated registers keep their power-up value because the gate is closed in reset, so
       outputs such as ``res_tvalid`` are unknown after reset.
     - Serious
     - The clock gate wrapper ORs its enable with the domain's reset, and each minimum reset
       length includes one edge with every gate open.
     - Four-state simulation after each reset; gate-level runs from random starts (sign-off
       gatesim)
   * - R4
     - After a core reset in mid-traffic a group offered in the first cycle is gathered from
       zeroed diagonals and stale banks.
     - Serious
     - A Gram-valid flag, cleared by a core reset and by build start and set by the build's
       last write, holds ``grp_tready`` low.
     - ``top:core_reset``
   * - R5
     - Nothing holds ``chan_tready`` low during a build, so the next subband overwrites the
       one being read.
     - Serious
     - ``chan_tready`` drops after the ``chan_tlast`` of a complete subband and rises after
       the builder's last channel-store read.
     - ``top:switch``
   * - R6
     - At a subband switch with a full group FIFO and busy tiles, queued groups are gathered
       from a new or half-written Gram.
     - Serious
     - The build starts only when every group accepted up to the ``chan_tlast`` has been
       gathered.
     - ``top:switch``
   * - R7
     - Headers carry the live noise register while the Gram was built with another noise.
     - Serious
     - The builder's noise is kept with the Gram and every header carries it.
     - ``top:registers``
   * - R8
     - A fabric reset during a configuration transfer changes the held data while the core
       may be capturing it.
     - Serious
     - The held data is loaded only while no request is pending and the acknowledge is low,
       reset included.
     - ``top:fab_reset``
   * - R9
     - The tile cannot meet 288 cycles a group without overlapping load, the first rsqrt
       loop, the rate tail and the dispatch round trip.
     - Serious
     - Shadow input buffer, early rsqrt of the next group's first pivot, output register,
       and inverse diagonals that start from R squared (252 operations). The schedule script
       fails above 270 cycles.
     - Schedule script, ``tile:workload``, ``top:workload``
   * - R10
     - The worst gather over every ordered group cannot be searched, and the natural copy
       rule takes 19 cycles for {0, 16, 32, 48, 4, 5, 6, 7}.
     - Serious
     - The copy rule depends on the classes alone, and the model searches all 477,258 class
       multisets.
     - Gather search script in CI, which fails above 18 cycles of one bank's words or of the
       read time's bound; the busiest bank takes the capture ports first, so every group reads
       in at most 18 cycles, and a stream bench measures the interval at 16 and 12 tiles
   * - R11
     - The first die estimate cannot hold the slot grid.
     - Serious
     - The outline is derived from the slot sums and margins after trial synthesis and
       fixed at RTL freeze.
     - Floorplan check in CI
   * - R12
     - Testing the tile in place makes its sign-off simulate sixteen netlist copies.
     - Serious
     - The tile has a testbench of its own.
     - Tile sign-off gate-level and power runs
   * - R13
     - Ten Gram builds across the runs threaten the 40 second limit.
     - Moderate
     - At most two builds a run, and reset, register and stall cases in the load and build
       phases where they need no groups.
     - CI prints the testbench seconds
   * - R14
     - A misplaced ``chan_tlast`` still starts a build from two mixed subbands.
     - Moderate
     - A build starts only after exactly 512 beats with ``chan_tlast`` on the last, and the
       count restarts at every ``chan_tlast`` and core reset.
     - ``top:frame``
   * - R15
     - Gathered groups waiting in the staging buffer are sent with the next subband's noise
       term after a noise write and a subband change (each unclamped layer 2 bits low).
     - Serious
     - Each gathered group stores the Gram's noise and the rate cap with its entries, and
       its header is formed from that copy.
     - ``top:switch`` with a new noise value while staged groups are stalled
   * - R16
     - A group accepted in the same cycle as ``chan_tlast`` (``grp_tready`` cannot drop in
       that cycle) can be gathered from a half-built Gram.
     - Serious
     - A group accepted in that cycle uses the old Gram and counts in the condition that
       starts the build.
     - ``top:switch``, a group offered in the cycle of ``chan_tlast`` with a stalled result
       stream
   * - R17
     - A misplaced ``chan_tlast`` drops ``chan_tready``, which only a build raises again, so
       the block hangs.
     - Serious
     - ``chan_tready`` drops only for the ``chan_tlast`` of a complete subband.
     - ``top:frame``, an early and a late ``chan_tlast`` each followed by a good subband
   * - R18
     - One Gram a run leaves subband changes and resets with busy tiles unchecked (a tile
       whose output flag survives reset returns one group late).
     - Serious
     - Runs may build two Grams, and results are checked after the second build following a
       subband change under load and each reset with tiles, staging and result FIFO occupied.
     - ``top:switch``, ``top:core_reset``, ``top:both_resets``
   * - R19
     - Gram rounding depends on which user of a pair is conjugated: users 1 and 16 at scale
       1 with an imaginary sum of +5 give 3 one way and 2 the other.
     - Moderate
     - The user with the lower index is always conjugated before rounding, and the other copy
       is the exact conjugate.
     - Model case ``half_lsb`` in ``top:frame`` and ``tile:cases``
   * - R20
     - The hub column is 9.072 um wider than a tile so that the hub starts at 52%, so a north
       tile centred over the hub leaves channels of 16.0 and 16.4 um beside it against the
       12 um limit. The reading also found that the slot script did not hold a north tile
       over the column whose bus stage serves it, that the specification's account of the
       open strip beside the keep-out was wrong, and that the top's placement check passed
       when no placement existed.
     - Moderate
     - The north row, which has no hub, steps its four tiles at the tile pitch from the west
       margin, and the extra width goes to the open strip beside the keep-out, which no tile
       faces across a channel. Each tile keeps its column's bus stage, and the slot script
       stops if a north tile overlaps its column by less than half a tile. The specification
       gives the strip's parts, and the placement check fails without a placement.
     - The floorplan check in continuous integration and the layout check of the finished top
       (channels between facing tiles and between a tile and the hub), run P5, and the
       closing sign-off run

Power recovery of release 1.2
-----------------------------

The plan for release 1.2, a power recovery at both speed grades with designed clock
structures, was read against the requirements and release 1.1's layouts by a reviewer who had
no part in it (rows P1 to P5). The top's core clock structure (doc/spec.rst, Core clock
structure) was then read in its first version by another reviewer who had no part in it
(rows C1 to C11). Run S9 signed off the current layouts, release 1.2's tile with the top built
again for the fabric-ready mend, and no release run has been made of either.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The top's figure is 16 times the tile's own power plus the SRAMs' fixed power, so a
       tile at its budget leaves the top's own cells about 5%, and a tile that misses pushes
       its miss onto them.
     - Serious
     - The top's own cells (the top's figure less 16 tiles and six SRAMs) have a budget of
       their own at each grade, held by ``make check-power`` from the same run; the block's
       budget is the sum.
     - ``make check-power`` at both grades, which fails on release 1.1's own reports
       (9.122 mW against 8.2, 9.454 mW against 8.5, W1) and passes on release 1.2's in S8
       (7.662 and 7.943 mW) and on the current top in S9 (7.893 and 8.182 mW)
   * - P2
     - The top's power window is the whole workload run, 85% of it the Gram build while the
       tiles wait, so the repeaters on the gather and result paths count at a fraction of
       their busy power.
     - Serious
     - The budget keeps release 1.1's window. Release 1.1 and 1.2 are also measured over the
       group phase alone (configurations ``kgre_top_group`` and ``kgre_top_1g10_group``).
     - W1 (release 1.1: 147.95 mW, own cells 10.04 mW, repeaters first); S8 on release
       1.2's layouts (140.79 and 145.56 mW, own cells 8.03 and 8.33 mW); Q3 on S9's top
       (141.11 and 145.90 mW, own cells 8.30 and 8.60 mW)
   * - P3
     - The tile's power check leaves out the net that its clock port drives, so a trunk
       driven straight from the port would be saved on paper only.
     - Moderate
     - The tile's clock port drives one root buffer, and no input pin of the tile's view
       loads its driver more than release 1.1's (``scripts/pin_caps.py``).
     - The views of release 1.1 and 1.2 compared pin by pin (W2, S7): the clock pin 2.649
       against 4.362 fF; on release 1.2's tile 72 inputs are above release 1.1's (506.5 against
       486.5 fF together, 0.002 mW a tile more at the workload), which stays open
   * - P4
     - A common branch for each bus stage and its tile clocks the stage about 190 ps early,
       since the tiles' own insertion is 171 to 199 ps.
     - Serious
     - The bus stages are on the hub's register tree, behind the hub branch's delay, and no
       branch is shared by a stage and its tile.
     - Run W3: the top's registers 202 ps after the tile clock pins; S8: flat timing passes at
       both grades (+54.1 and +20.1 ps setup, +8.2 ps hold at FF), port-register skew 17.5 ps;
       S9: the same setup, +8.9 ps hold at FF, port-register skew 26.3 ps
   * - P5
     - The sign-off's ``record`` check holds figures within 2% of release 1.1's, so a drop
       of 4 to 5% in power fails the release run, and once recorded again nothing shows that
       the measurement's settings stayed the same.
     - Moderate
     - Release 1.2's figures are recorded before the release commit, and the release record
       shows that the four configurations differ from release 1.1's only by the goals.
     - S7 and S8 recorded release 1.2's figures and S9 the current layouts' (runs/signoff.csv);
       no release record
   * - C1
     - The register tree still spans the die, since the bus stages and part of the dispatch
       and collection registers stand in the channels, so the tree builder keeps most of its
       depth, and the first version gave no figures for the register tree.
     - Serious
     - The trial layout is measured against release 1.1 before the structure is kept. A spine
       with a tap at each column's stage and a placement region for the hub logic stay open.
     - Run W3: 569 against 614 buffers, clock power 2.27 against 2.57 mW, own cells 8.84
       against 9.12 mW at 943 ps
   * - C2
     - The hub branch's delay rested on estimates at a 20 ps input slew and on release 1.1's
       tile insertion, which release 1.2 changes, so a stage and a tile register could differ
       by more than the 30 ps of the tile's port budget.
     - Serious
     - The routed delays are measured, and the tile's new insertion is checked against the hub
       branch at both grades. Setting the delay by script from the tile's view stays open.
     - Run W3 (202 ps between tile pins and registers); S8: the tiles' clock pins at 192.2 to
       210.4 ps and the top's registers at 398.1 ps mean (SS), flat setup and hold pass at SS
       and FF at both grades; S9: 190.8 to 210.6 ps and 418.7 ps, flat timing passes
   * - C3
     - The tile branch carries wire delay that does not speed up at FF while the hub delay is
       cells, so a balance at SS leaves the tiles late at FF; the north tile of column 3 has
       a branch of its own.
     - Moderate
     - Open. The north tile of column 3 arrives 13 ps after the others at SS (run W3).
     - S8: hold at FF +8.2 ps in the flat timing at both grades; S9: +8.9 ps
   * - C4
     - The clock tree stage prices clock wire on M5, so before routing the structure's legs
       look slower than they are and the repair after the tree adds hold buffers.
     - Moderate
     - The structure's nets get their rule and layers in the hook; hold is repaired again on
       global routes and on the routed wires.
     - Hold cells at the top compared with release 1.1 (W3)
   * - C5
     - Nothing keeps the tree builder and the repair off the structure's cells.
     - Moderate
     - The structure's cells are fixed and kept from repair, and the builder grows only below
       their leaves.
     - Run W3: 13 structure cells as placed after routing
   * - C6
     - The clock's insertion moves, which changes the SoC's timing at the block's ports.
     - Moderate
     - The insertion per corner goes into the integration notes with release 1.2's views.
     - ``make read-views`` at both grades in S8 and S9 (pass); the integration notes with S9's
       insertion at each corner
   * - C7
     - Positions were typed as constants in the first version.
     - Moderate
     - The script finds the tile pins, rows, macros and registers by query and places each
       buffer on the nearest free site from the floorplan's geometry.
     - Run W3
   * - C8
     - The fabric clock and scan shift were not covered.
     - Minor
     - The fabric clock stays with the tree builder; shift mode keeps the same tree.
     - S8: hold in shift mode at FF +8.2 ps at the top, +8.4 ps in the tile; S9: +8.3 and
       +8.4 ps, with scan_en and test_mode timed in the shift mode
   * - C9
     - Electromigration on the nets of the large drivers is not checked.
     - Minor
     - Open. The trunk rule is five times the least width on M6 and M7.
     - None yet
   * - C10
     - A 25 ps skew bound is tighter than release 1.1 reached and costs buffers.
     - Minor
     - The bound was dropped; the builder runs with release 1.1's settings.
     - Run W3
   * - C11
     - Citations and wording: figures from estimates, a buffer count, the layers over the
       tiles.
     - Minor
     - The specification cites each figure's run.
     - Reading of doc/spec.rst, Core clock structure
