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
     - Gather search script in CI, which fails above 18 cycles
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
