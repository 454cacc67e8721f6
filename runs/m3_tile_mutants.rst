M3: mutants of the tile
=======================

M3 answers the nine survivors of M2 (six in the draw over all modules, three in the control
draw) with new runs of the tile bench and a longer allowance for the prover. The draw is the
same as in M2 and the RTL is that of 8c4a0c6. The bar stays unmet: 24 of 30 are caught in the
draw over all modules against 26, and 17 of 20 in control logic against 14.

Cause
-----

Each survivor was judged against the code and planted by hand in a copy of the RTL. None of
them can change a port of the tile for a group sent as the specification describes it (section
"Group stream and dispatch": one header beat and nine data beats).

- Bit 4 of ``s3_seed * s3_newton`` in the rsqrt unit never reaches R. The rounding constant
  sits at bit ``13 - k`` and the shift is ``14 - k`` with ``k`` at most 7, so bits 0 to 4 of the
  product are always shifted out with no carry from them.
- Bit 40 of ``p3_product`` in the rate unit enters the fraction only when the leading one of P
  is at bit 41 or above. The layer rate is then below ``-512`` and clamps to 0 with any
  fraction.
- The reset values of ``p0_first`` in the rate unit and ``ac_first`` in the cell last for one
  cycle after a reset, while the stage's valid flag is low and its clock gate is shut.
- The extra writes into slots 11 and 21 come from the T and W extractions at steps 166 and
  186, and 212 and 222, of the schedule table. The slots are read for the last time at steps
  162 and 209, and the next swap loads every slot again. The slot 8 mutant writes only at the
  legitimate steps, since ``write_index`` is 8 with ``write_to_w`` low only on the S and L
  extractions.
- ``next_root`` takes a stale root at the clamp stage of the next group's first pivot, and the
  right root arrives before ``ROOT_READY`` allows the swap.
- Bit 14 of the reset value of ``shadow_tag`` reaches ``res_tag`` only for a group whose nine
  data beats arrive after a reset without a header. No sender that follows the specification
  does that, and the specification gives no result for it, so no test can expect one.

Prover
------

``patience = 30`` in the tile's sign-off configuration did not lengthen the prover. The
commands in ``mutants/proofs`` of the run with the M2 bench (``/var/cache/kgre/h_tmut/so_mut_1``)
and of the final run below hold the same CPU limits as R1's run without patience (20 s for each
equivalence proof and 13 s for each spread analysis), and every survivor's proof log is empty
at that limit. The sign-off command therefore decided none of the survivors, and each fate
below that says equivalent or without port effect is an argument, not a proof.

New tests
---------

The monitor now checks every result output in every cycle. From the third edge of a reset on,
``res_toggle``, ``res_tag``, ``res_rate`` and ``res_clamp`` must be zero, and ``in_credit`` from
the second edge of the first reset on. Outside a reset the result outputs must hold zero until
the first result and then each result until the next toggle, whether or not it has been
acknowledged. Four runs were added:

===================== ========================================================================
Run                   What it does
===================== ========================================================================
quiet, seed 11        Eight resets, each followed by idle bus traffic or by a group whose
                      header is the first beat after the reset, with tags that differ from
                      zero in one bit or in all but one
mixed, seed 13        160 stress groups, each followed by a diagonal group, so that every
                      diagonal group meets L, T and W left nonzero, with the arrival swept in
                      steps of 37 cycles
reset_steps, seed 17  A reset 0 to 294 cycles (in steps of 7) into a group, then a diagonal
                      group and a case group
tables, seed 19       The 215 pivots of the form 4d whose root lies within 32 of a rounding step
                      of R, at N = 64, then 64 groups with diagonals drawn over every power of
                      two, noise from 64 to 16,384 and random caps
===================== ========================================================================

All twelve runs pass with no mutant on and take 7.3 s in the simulator together (sign-off
bench check in ``/var/cache/kgre/h_tmut/so_bench2``, 15 of 15 items). They also pass on both
netlists of R1 from all four starts (gate-level check in ``/var/cache/kgre/h_tmut/so_gates_1``,
24 of 24 items) and in four states (``make sim-tile-four-state``, 12 of 12 runs). The
gate-level check ran on the bench before its root arithmetic was moved into one function,
which changes no run. The new output checks were seen to fail on two planted faults, in every
run: a reset value of 1 in bit 0 of ``res_tag`` (in reset cycle 3), and a ``res_rate`` that
flips bit 0 while the output register is empty and the rate pipeline is busy (before the first
result, and later with the register read).

Survivors and fates
-------------------

Every survivor was planted in a copy of the RTL and run through all twelve runs. Every run
passed, so each new run is a miss for each survivor. The table names the three attempts that
were aimed at each one.

================================================ ==================== ===============================
Survivor                                         Fate (argued)        Attempts that missed
================================================ ==================== ===============================
5, ``kgre_rsqrt.sv:287`` product bit 4 at 0      equivalent           tables, mixed, reset_steps
8, ``kgre_rate.sv:232`` ``p3_product[40]``       equivalent           tables, mixed, quiet
inverted
9, ``kgre_tile_regs.sv:314`` slot 21 write       no port effect       mixed, reset_steps, quiet
without valid and W select
10, ``kgre_rate.sv:74`` ``p0_first`` reset 1     equivalent           quiet, reset_steps, output
                                                                      checks in the reset run
18, ``kgre_tile_regs.sv:138`` ``shadow_tag``     no port effect       quiet, reset_steps, output
bit 14 reset 1                                   within the           checks in the reset run
                                                 specification
25, ``kgre_cmac.sv:90`` ``ac_first`` reset 1     equivalent           quiet, reset_steps, output
                                                                      checks in the reset run
90 (control), ``kgre_tile_regs.sv:228``          no port effect       mixed, reset_steps, tables
``next_root`` loaded at the clamp stage
106 (control), ``kgre_tile_regs.sv:314`` slot    no port effect       mixed, reset_steps, quiet
11 takes T and W writes
107 (control), ``kgre_tile_regs.sv:314`` slot    equivalent           mixed, reset_steps, quiet
8 write without valid
================================================ ==================== ===============================

The sign-off run with the new bench (``signoff run signoff/kgre_tile.toml --only mutants -j 4
--out /var/cache/kgre/h_tmut/so_mut_3``) gives::

    OPEN  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

Its ``mutants/mutants.csv`` gives "survived" for all nine, with no verdict from the prover, and
"equivalent" for mutants 7, 24, 100 and 101, which the prover decides and replaces, as in R1.

What stays open
---------------

The draw over all modules stays at 24 of 30. Six survivors are argued equivalent or without
port effect, and none of them is proved. The only one that an input can reach (18) needs a
group without a header, which lies outside the specification. The bar can be met only when
the prover decides the survivors, and the configuration's patience does not give it more time.
