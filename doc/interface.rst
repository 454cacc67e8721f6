Kenema-GRE interface
====================

This page gives what you see at the ports and registers of ``kgre_top``, fully enough to
verify the block from it. The port list, the number formats and the register map are in
the specification, sections "Ports of kgre_top", "Number formats" and "Registers". Times
are in cycles of the clock named.

Streams
-------

The three streams are AXI4-Stream. A beat moves in a cycle in which both valid and ready are
high. Ready and valid outputs of the block come from flops, and the block never waits for
valid before it raises ready. A source must hold valid and data until the beat moves.

================== ============================================================================
Stream             Behaviour
================== ============================================================================
Channel (in)       512 beats a subband, ``chan_tlast`` on the 512th. Ready is high after reset
                   and drops for a complete subband until its build has read the channel store.
Group (in)         One beat a group. Ready is high only while a Gram is valid, no subband change
                   is pending, CTRL.GRP_EN is set, the core is out of reset, and the group FIFO
                   has room. Room is counted from the groups held in the previous cycle, so a
                   full FIFO raises ready two cycles after its oldest group starts its gather.
Result (out)       One beat a group, in the order in which the groups were accepted. Valid stays
                   high until the beat moves.
================== ============================================================================

Normal operation
----------------

After both resets you load a subband on the channel stream. With no groups to gather first, the
build starts two cycles after the edge that accepts the ``chan_tlast``, reads the channel store
for 66,560 cycles (2,080 pairs of users, eight beam groups a pair, four cycles a group), and
writes and validates the last pair 14 cycles later, so ``grp_tready`` rises 66,576 core cycles
after that edge. STATUS.BUILD_BUSY is set during the build and STATUS.GRAM_VALID after it. The
group stream is then ready, and every accepted group returns one result. With ``res_tready``
held high the block sustains one group every ``288 / NUM_TILES`` cycles. A group sent into an
idle block goes to tile 0, and its result beat moves 297 + G core cycles after its group beat,
where G is its gather's read time: at least 8 cycles, 8 to 13 for the workload's groups, at
most 17 for eight different users and at most 18 for any group (specification, section "Group
stream and dispatch"), so 305 to 315 cycles. Only the read time varies. The
dispatcher sends the group's header to its tile 6 + G cycles after the group beat, and the bus
stages, the tile's schedule and the result collection take the same cycles for every group.

Where requests meet
-------------------

The table gives the outcome wherever two requests meet on one resource. Where it says the
order is free, every outcome listed is correct and a test must accept each of them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - A group beat in the same cycle as the ``chan_tlast`` of a complete subband
     - The group is accepted and uses the old Gram. ``grp_tready`` is low from the next cycle.
   * - Groups queued or in the tiles when a subband is complete
     - All of them use the old Gram. The build starts once every group accepted up to the
       ``chan_tlast`` has been gathered, however long ``res_tready`` is low. Their results
       come out in order and unchanged.
   * - A channel beat while a build reads the channel store
     - Not accepted (``chan_tready`` is low).
   * - A ``chan_tlast`` on a beat other than the 512th, or a 512th beat without it
     - The subband is discarded, ERROR.CHAN_FRAME is set, the Gram stays as it was and in
       use, and ``chan_tready`` stays high. After a missing ``chan_tlast`` every beat up to
       and including the next ``chan_tlast`` is discarded, and that ``chan_tlast`` sets no
       flag. The next beat is beat 0 of a new subband.
   * - A write to SCALE or NOISE during a build
     - The build goes on with the values it sampled at its start. The new value is used by
       the next build.
   * - A write to NOISE while groups are queued, gathered or in the tiles
     - Every group uses the noise term of the Gram it was gathered from. The new noise
       changes results only after the next build.
   * - A write to RATE_CAP while groups flow
     - Each group uses the cap that was in the core when its gather started. Groups already
       gathered keep the old cap. Which groups near the write get the new cap depends on the
       crossing's latency (up to 8 fab_clk and 12 core_clk cycles after the write's data
       phase), so that order is free.
   * - A write to CTRL.GRP_EN = 0
     - ``grp_tready`` drops once the write reaches the core. Groups already accepted are
       evaluated and returned.
   * - A write of one to an ERROR bit in the same core cycle as an event of that bit
     - The flag stays set.
   * - A repeated user index in a group
     - The group is evaluated as given, returns a result, and sets ERROR.REPEATED_USER.
       Its repeated pair reads the stored diagonal, noise included, so its second pivot is
       clamped and ERROR.PIVOT_CLAMP is set too.
   * - ``res_tready`` low
     - Results wait in the result FIFO, then in the tiles' output registers. Dispatch stops
       once no tile is free, then the staging buffer and the group FIFO fill, and
       ``grp_tready`` drops. Nothing is lost.
   * - A core reset in mid-traffic
     - Every group in the block is dropped without a result. ``chan_tready`` is low from the
       first synchronized reset cycle and ``grp_tready`` and ``res_tvalid`` from the second,
       and ``chan_tready`` rises in the first cycle after the synchronized reset ends. The Gram is invalid, so ``grp_tready`` stays low until
       you load a subband and its build ends. A channel beat offered in the first cycle
       after the reset ends is beat 0. A result beat that moves in the first reset cycle is
       a valid result. The AHB-Lite registers keep their values, and the core gets them
       again through the crossing.
   * - A fabric reset in mid-traffic
     - ``ahb_hreadyout`` is low from the first synchronized reset cycle until two cycles after
       ``fab_rst_n`` rises. A transfer whose data phase is open in the first synchronized
       reset cycle waits out the reset and completes in the second fab_clk cycle after
       release: a read returns zero and a write is not applied. The registers return to their
       reset values and the error flags are cleared. Work in the core goes on. A
       configuration transfer in flight completes with its held data, and the reset values
       follow in the next transfer, so a build that starts during this time uses either the
       old or the reset values, never a mix.
   * - Both resets together
     - Each acts as above. The core uses the register reset values after both have ended.
   * - An AHB-Lite transfer in the first cycle after a fabric reset ends
     - It is accepted and completes with zero wait states.

Reset lengths
-------------

Hold ``core_rst_n`` low for at least 16 core_clk cycles and ``fab_rst_n`` low for at least
4 fab_clk cycles, with both clocks running. The specification, section "Clocks, modes and
resets", gives the reasons.
