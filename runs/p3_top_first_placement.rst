P3: first placement of the top
==============================

The top was synthesized with the tile as a black box timed by the tile's slow view, and
placed on the slot grid with the hub in the third column, the six SRAMs in the hub and the
keep-out at the northeast corner. Timing-driven placement was on.

Placement missed the clock by 159.4 ps (TNS -1,371 ps). Every failing path traced back to the
RTL, not to the floorplan:

=============================================================== ============ ===============
Path                                                            Slack (ps)   Cause
=============================================================== ============ ===============
``u_core_reset_sync.stage2`` to ``chan_tready``                 -159         a gate after the
                                                                             ready flop
``chan_tlast``, ``chan_tvalid`` to the channel store's counter  -107 to -31  logic ahead of the
                                                                             first flop, 250 um
                                                                             from the west edge
``u_core_reset_sync.stage2`` to ``u_builder.conj_early``        -78          raw reset fanned
                                                                             out across the hub
``u_builder.u_mac.plain_operand`` to the product registers      -25 to -1    full multiplier
                                                                             stages
=============================================================== ============ ===============

A run without timing-driven placement (``GPL_TIMING_DRIVEN=0``) placed 40,612 cells against
43,215 but missed by 724 ps, so timing-driven placement stays on. About 13,000 of the placed
cells are buffers from placement.

The fix was made in the RTL (run P4). The builder and its multiply-accumulate take the
synchronized reset through a register of their own, which took about 1,500 loads off the
synchronizer's net, and the channel store registers each beat before it counts it. The
first change alone moved the reset path into the builder from -78 to +353 ps, the reset to
``chan_tready`` from -159 to +31 ps and the channel inputs into the store from -107 to
+21 ps. ``chan_tready`` keeps its gate after the flop, which now meets its budget.
