M1 and M2: mutants of the tile
==============================

M1 caught 22 of 30 mutants in the draw over all modules and 15 of 20 in control logic.
M2 added a stress case of 320 groups (noise 64 to 16,384, first-pivot clamps in every second
group, caps with low bits set) and a run that steps the next group's arrival over every step
of the current schedule. It caught 24 of 30 and 17 of 20: the control draw passes and the
draw over all modules stays below its 85% bar.

=================================================== ==========================================
Survivor                                            Fate
=================================================== ==========================================
``kgre_rsqrt.sv:287`` product bit 4 stuck at 0      Equivalent: below the rounding of R, over
                                                    all 130,816 legal pivots
``kgre_rate.sv:232`` ``p3_product[40]`` inverted    Equivalent: only moves rates that clamp to 0
``kgre_cmac.sv:90`` ``ac_first`` reset value        Equivalent: the accumulator's gate is shut
``kgre_tile_regs.sv:314`` W writes into L slots     No port effect: slots 8, 11 and 21 are read
                                                    for the last time at steps 75, 162 and 209,
                                                    before the writes at 82, 172 and 218
``kgre_rate.sv:74`` ``p0_first`` reset value        No port effect: reaches only an idle stage
``kgre_tile_regs.sv:138`` ``shadow_tag`` reset      No port effect: every header loads all bits
=================================================== ==========================================

The prover of the sign-off command did not decide these within its time, so they count as
survivors, and the item stays in the pending list.
