B1: simulation time of the top bench
====================================

The top bench's twelve runs all pass in the simulator that sign-off uses, but they take
557 s together against the 40 s that sign-off asks for (a note, not a failed check). Each
run builds one or two Grams of 66,573 cycles, and the full top simulates at about 2,600 core
cycles a second.

========================= ==================== ====================
Model                     Simulator of sign-off Four-state simulator
========================= ==================== ====================
Tile alone                about 150,000 cycles/s
Top with stub tiles       about 120,000 cycles/s
Top with 16 tiles         about 2,600 cycles/s about 40,000 cycles/s
========================= ==================== ====================

The cause is the number of gated clocks: each tile has about 107 clock-gate outputs, about
1,900 over the top, and the simulator checks every one at each clock edge. The clock gates
follow the register groups of the design and stay. The consequence is that the top's mutant
and gate-level runs, which repeat the bench many times, do not fit into continuous
integration. The same runs in the four-state simulator take 10 s and do run there.
