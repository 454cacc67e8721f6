Kenema-GRE specification
========================

Kenema-GRE evaluates candidate user groups for the scheduler of a 64T64R massive-MIMO
baseband. You load one subband of channel estimates for 64 users by 32 beams. The block then
forms the regularized Gram matrix of all 64 users once, and every candidate group of eight
users that you send gets its MMSE sum rate from one of ``NUM_TILES`` evaluator tiles. The
block runs on a core clock of 1.06 GHz and has an AHB-Lite register slave on a separate
fabric clock.

The reference model in ``model/`` fixes every format, rounding and saturation given below,
and the RTL and every netlist must match it bit for bit.

Levels and parameters
---------------------

=============== ===========================================================================
Name            Contents
=============== ===========================================================================
``kgre_top``    Channel store, correlation builder, Gram banks, dispatch, result collection,
                AHB-Lite registers, six SRAMs, and the tiles as placed macros
``kgre_tile``   Evaluator tile, hardened once and placed ``NUM_TILES`` times
=============== ===========================================================================

``NUM_TILES`` is the size parameter of ``kgre_top``. The design is planned at 16, and 12 to
16 are accepted. At ``NUM_TILES`` tiles the block sustains one group every ``288 /
NUM_TILES`` cycles.

Clocks, modes and resets
------------------------

============ ========= ======================================================================
Clock        Period    Use
============ ========= ======================================================================
core_clk     943 ps    Everything except the AHB-Lite slave, at SS 0.63 V 100 C
fab_clk      2.5 ns    AHB-Lite slave and its side of the crossings, asynchronous to core_clk
============ ========= ======================================================================

The functional mode ``func`` runs both clocks at speed with ``scan_en`` and ``test_mode``
low. The scan mode ``shift`` runs both clocks at 10 ns and leaves ``scan_en`` and
``test_mode`` free, so that it times the shift paths, the capture paths and both controls at
the tester's rate. Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes.

Every flop has a synchronous reset. ``core_rst_n`` and ``fab_rst_n`` are active low and may
change at any time. Each passes a two-stage reset synchronizer of its own clock, so the
logic behind it enters and leaves reset on its own clock edges. Every clock gate is enabled
while its domain is in reset, so every gated flop sees its reset.

================ ======================================= =======================================
Reset            Minimum assertion                       What it clears
================ ======================================= =======================================
core_rst_n       16 core_clk cycles, and at least 4      Channel store control, builder,
                 fab_clk cycles plus 4 core_clk cycles,  Gram-valid flag, diagonal array,
                 with both clocks running                dispatch, result collection, every
                                                         tile, error flags, result counter,
                                                         core side of the crossings
fab_rst_n        4 fab_clk cycles, with fab_clk running  AHB-Lite registers and the fabric
                                                         side of the crossings
================ ======================================= =======================================

The core minimum is set by the crossing. The fabric side must see the core reset through its
synchronizer (up to three fab_clk edges) and withdraw a pending request (one more edge)
while the core is still in reset, and the withdrawal then needs two core_clk cycles through
the request synchronizer and two more to settle. At the nominal clocks that is 13.8 ns
against the 15.1 ns of 16 core cycles, which also covers the reset synchronizer, the reset
pipeline to the tiles and one edge with every gate open. The fabric minimum covers two
cycles for its synchronizer to catch the reset for certain and one edge with every gate open.
The core never needs to see a fabric reset.

A core reset alone leaves the AHB-Lite registers as they are. When the core leaves reset it
holds the reset values of the configuration registers until the fabric side, which sees the
core reset through a synchronized flag, sends the current register values again. A build
whose ``chan_tlast`` is accepted before the registers have been sent again uses their reset
values, so after a core reset wait for STATUS.CFG_BUSY to clear before you send the
``chan_tlast``. The Gram is invalid after every core reset, so you must load a subband before
groups are accepted.

A fabric reset alone returns the AHB-Lite registers to their reset values and clears the
error flags. The new values reach the core through the configuration transfer, while work
in the core goes on. A transfer that is in flight when the fabric reset arrives is completed
first, with its held data unchanged.

While a domain is in reset its ports accept nothing. ``chan_tready`` and ``ahb_hreadyout``
are low from the first synchronized reset cycle. ``grp_tready`` and ``res_tvalid`` are plain
flops and are low from the second, and a group accepted in the first reset cycle is dropped
with every other group in the block.
``chan_tready`` is high again in the first cycle after the core reset is released, and
``ahb_hreadyout`` one fab_clk cycle after the fabric reset is released. This departs from
AHB-Lite, which keeps HREADYOUT high in reset, so that no transfer is taken while the slave is
in reset. A bus whose HREADY follows this slave waits for those cycles.

Speed grades
------------

One layout of each level serves two speed grades. The 1.06 GHz grade is this
specification's; the 1.10 GHz grade runs the core clock faster and changes nothing else.

=============== ========== ================================= ====================
Grade           core_clk   Port budgets of ``kgre_top``      Tile port budget
=============== ========== ================================= ====================
1.06 GHz        943 ps     470, 380 and 425 ps; AHB-Lite 1.0 450 ps in and out
1.10 GHz        909 ps     the same                          440 ps in and out
=============== ========== ================================= ====================

Both grades are at SS 0.63 V 100 C with the uncertainty and derates above; fab_clk stays at
2.5 ns and scan shift at 10 ns. The top's port budgets are absolute, so at 1.10 GHz the
inside of each port path has 34 ps less.

The tile's port budget comes from the top's bus register stages. Every tile input is
launched and every output captured by the stage of its column. The outside needs about
190 ps: 76 ps from the stage's clock to its output at SS, an inverter, up to 120 um of
buffered channel wire and 30 ps of skew between the stage and the tile's registers. The
inside needs about 125 ps: a port buffer and the fan-out to the first flop, or a flop's
output through a port buffer. Each side gets half of what the period leaves after 28 ps of
uncertainty, rounded down to 10 ps: 450 ps of 915 ps at 943 ps, and 440 ps of 881 ps at
909 ps. Both sides keep more than twice what they need at either grade.

The crossings' bounds are one core period of the grade. The core reset's minimum of 16
core_clk cycles still covers the crossing at 1.10 GHz: 13.6 ns against 14.5 ns.

Power budget
------------

From release 1.2, the power of the workload at TT is held to the budget below at each speed
grade. The figure is the sign-off power check's: the workload run of the level's testbench on
the final netlist with its extracted parasitics, over the whole run and at the grade's period.
Each SRAM counts at the nominal clock energy and leakage of its Liberty view and 2 mW more, and
each tile at the power of its own run. The top's own cells are the top's figure less its 16
tiles and six SRAMs, so a tile that misses its budget cannot use up the top's.

============================== =========== =========== ==========================
Figure                         1.06 GHz    1.10 GHz    Release 1.1 (run V2)
============================== =========== =========== ==========================
``kgre_tile``                  6.39 mW     6.63 mW     6.73 and 6.98 mW
Top's own cells                8.2 mW      8.5 mW      9.1 and 9.5 mW
``kgre_top``, the whole block  140.5 mW    145.2 mW    146.84 and 151.84 mW
============================== =========== =========== ==========================

The tile's and the block's budgets are goals of the four sign-off configurations, so a run
above its budget fails, and ``make check-power`` holds the top's own cells to theirs from the
same run. The work of the workload is the same at both grades, so both grades' budgets ask for
the same energy. The workload spends about 85% of its time building the Gram matrix while the
tiles wait. The group phase alone, from the bench's ``workload_start_ns`` to its
``workload_end_ns``, is measured with the configurations ``kgre_top_group`` and
``kgre_top_1g10_group`` and is not budgeted.

Ports of kgre_top
-----------------

================= ===== ====== =========== ===================================================
Port              Width Dir    Edge        Use
================= ===== ====== =========== ===================================================
core_clk          1     in     South       Core clock
core_rst_n        1     in     South       Core reset, active low
fab_clk           1     in     South       Fabric clock
fab_rst_n         1     in     South       Fabric reset, active low
chan_tvalid       1     in     West        Channel stream valid
chan_tready       1     out    West        Channel stream ready (flop, low in reset)
chan_tdata        128   in     West        Four channel entries
chan_tlast        1     in     West        Last beat of a subband
grp_tvalid        1     in     West        Group stream valid
grp_tready        1     out    West        Group stream ready (registered)
grp_tdata         64    in     West        Eight user indices and a tag
res_tvalid        1     out    East        Result stream valid (registered)
res_tready        1     in     East        Result stream ready
res_tdata         32    out    East        Tag and sum rate (registered)
ahb_hsel          1     in     South       AHB-Lite select
ahb_haddr         12    in     South       Byte address
ahb_htrans        2     in     South       Transfer type
ahb_hwrite        1     in     South       Write
ahb_hsize         3     in     South       Transfer size
ahb_hwdata        32    in     South       Write data
ahb_hready        1     in     South       Bus ready
ahb_hreadyout     1     out    South       Slave ready (flop, low in reset)
ahb_hrdata        32    out    South       Read data (registered)
ahb_hresp         1     out    South       Response, always OKAY (0)
scan_en           1     in     South       Scan enable
test_mode         1     in     South       Test mode, opens every clock gate
scan_in           17    in     South       Scan chain inputs
scan_out          17    out    South       Scan chain outputs
================= ===== ====== =========== ===================================================

Every output is driven from a flop except three. ``chan_tready`` and ``ahb_hreadyout`` are
each a flop ANDed with the synchronized reset of its domain, and both paths are timed within
the port's budget: ``chan_tready`` is low in the first core reset cycle and high in the first
cycle after it, and ``ahb_hreadyout`` is low in the first fabric reset cycle and high from the
second cycle after it. ``ahb_hresp`` is tied low. In the RTL the scan outputs are tied low and the scan
inputs feed only the tiles' scan inputs, and the chains are stitched after placement. In
functional mode a scan output has no defined value, since after stitching it follows the last
flop of its chain.

Number formats
--------------

All values are two's complement integers. "Round" always means round half up,
``round(x, s) = floor((x + 2^(s-1)) / 2^s)`` for ``s > 0`` and ``x`` for ``s = 0``.
"Saturate to n bits" always means the symmetric range ``[-(2^(n-1) - 1), 2^(n-1) - 1]``, so
that negating a saturated value is exact. A complex value is rounded and saturated in its real
and imaginary parts alike. The scale column gives the weight of the least significant bit.

============== ===================== ========= =======================================
Quantity       Width                 LSB       Range or rule
============== ===================== ========= =======================================
Channel h      16 + 16 (I, Q)        1         any 16-bit value
Builder sum    38 + 38               1         exact, never saturates
Gram G         16 + 16               1         saturated to 16 bits
Noise N        15, unsigned          1         64 to 16,384
Tile slot      18 + 18               2^-2      A times 4, then S, then L
Accumulator    36 + 36               varies    saturated to 36 bits
S              18 + 18               2^-2      partial pivot column
D              17, unsigned          2^-2      pivot, clamped to [4N, 2^17 - 1]
R              17, unsigned          2^-20     reciprocal square root, [1, 2^17 - 1]
R squared      34, unsigned          2^-40     R times R, exact
L              18 + 18               2^-9      factor
T              18 + 18               2^-12     inverse partial sum
W              18 + 18               2^-20     inverse of the factor
Q              36, unsigned          2^-40     inverse diagonal
Layer rate     16, unsigned          2^-9      Q7.9, clamped to [0, cap]
Rate cap       15, unsigned          2^-9      Q7.9
Sum rate       16, unsigned          2^-9      Q7.9, saturated to 32,767
============== ===================== ========= =======================================

Channel store
-------------

A channel beat carries four complex entries of one user, entry k in bits ``32k+31:32k`` with
I in the low half. Beats arrive user by user, beams in order, eight beats a user and 512 a
subband, with ``chan_tlast`` on the 512th. Beat n holds user ``n / 8`` and beams
``4 (n mod 8)`` to ``4 (n mod 8) + 3``. Beams 0 to 15 are written to SRAM A and 16 to 31 to
SRAM B, at address ``4 user + (beam / 4) mod 4``.

A subband is complete when exactly 512 beats have been accepted and ``chan_tlast`` is on the
512th. The beat count restarts after every ``chan_tlast`` and at every core reset. A
``chan_tlast`` on any other beat, or a 512th beat without it, discards the subband and sets
``ERROR.CHAN_FRAME``. Beats after a missing ``chan_tlast`` are discarded up to and including
the next ``chan_tlast``, and the count then restarts. The ``chan_tlast`` that ends a discard
sets no flag. A discarded subband starts no build,
leaves the Gram and the Gram-valid flag as they are, and leaves ``chan_tready`` high, so the
next subband is accepted from beat 0.

``chan_tready`` drops in the cycle after the ``chan_tlast`` of a complete subband is
accepted, and rises again in the cycle after the builder's last channel-store read. The next
subband therefore never overwrites one that is being read.

Correlation builder
-------------------

For every pair of users ``i < j`` (user indices, not classes) the builder forms

``P[i][j] = sum over b of conj(h_i[b]) h_j[b]``

over the 32 beams, exactly, in 38 bits. The user with the lower index is always the
conjugated one. The stored entry is ``G[i][j] = sat16(round(P[i][j], scale))``, and the other
copy is its exact conjugate, ``G[j][i] = conj(G[i][j])``. For a diagonal entry the noise
term is added to the real part before the single saturation,
``G[i][i] = sat16(round(P[i][i], scale) + N)``, and the imaginary part is zero. ``scale``
is 0 to 31.

The builder samples ``SCALE`` and ``NOISE`` when a build starts and keeps that noise with the
Gram. It computes one beam a cycle, 2,080 pairs of 32 beams, so a build takes 66,560 cycles
plus its pipeline.

Gram banks
----------

Four SRAM banks of 256 words hold the full Hermitian 64 by 64 matrix. Word (row ``i``,
class ``m``), with ``m`` from 0 to 15, holds ``G[i][m + 16q]`` in bits ``32q+31:32q`` for
``q`` from 0 to 3, I in the low half. It lies in bank ``(i + m / 4) mod 4`` at address
``4 i + m mod 4``. The 64 diagonal values (real parts, noise included) are also kept in a
flop array beside the banks, together with the noise term of the build.

The Gram-valid flag is cleared by a core reset and by the start of a build, and set by the
build's last bank write. ``grp_tready`` is low while it is clear.

Group stream and dispatch
-------------------------

A group beat holds eight 6-bit user indices in bits 47:0, user k in bits ``6k+5:6k``, and a
16-bit tag in bits 63:48. Position k of the group is layer k. Groups enter a FIFO of eight (the input register, the
head register and six entries).

The gather reads the group's matrix ``A[a][b] = G[u_a][u_b]``. Diagonals come from the flop
array. For each of the 28 pairs ``a > b`` the class of a user is ``u mod 16``, and the row
read is chosen by the classes alone. Where the classes differ by an odd number the row of the
user with the lower class is read. Otherwise the row of the user with the higher class is
read, and for equal classes the row of the user with the higher index. The entry read from
row ``r`` for column user ``c`` is ``G[r][c]`` in word (``r``, ``c mod 16``), lane ``c / 16``.
Where that row belongs to ``u_b``, the entry is conjugated, which is exact. Reads of the same
word are merged, and each bank reads one word a cycle. The model searches every multiset of
eight classes with at most four users in a class (477,258 of them), and the worst gather
takes 16 cycles. The limit is 18.

Four capture ports take the read data into the staging buffer, so at most four served entries
are captured a cycle. The ports go first to the served entries of the bank that holds the most
of the group's 28 pairs (the lowest such bank), then to the others in pair order. A bank whose
entries found no port reads the same word again in the next cycle, in place of a new word, so
every bank reads a word in every cycle until its entries are captured. The read time of a
group is the cycles from the start of its reads to the cycle after its last read, and at least
8, one for each diagonal. The next group's reads start in the cycle in which the last read's
entries all find a port, so at 16 tiles the read time must not exceed 18 cycles. It is bound
as follows.

- The busiest bank loses no port to another bank, so it reads each of its words once, or once
  for every four entries where repeated users put more in one word.
- Every other bank holds at most 14 of the pairs, so it reads ``W`` words with ``W`` at most
  14. Each of its reads either captures the last entries of a word or finds all four ports
  taken. Those full cycles capture four entries each, of which at most its entries less its
  words are its own and the rest belong to the other banks, so there are at most
  ``(28 - W) / 4`` of them, rounded down, and its last read comes by cycle
  ``W + (28 - W) / 4``, at most 17.

The model counts this bound over every class multiset and over every group with repeated users
whose busiest bank reads 15 words or more. A group of eight different users reads in at most 17
cycles and any group in at most 18. ``model/gather_read_time.py`` counts the read time of a
group cycle by cycle as the dispatcher reads: 8 to 13 cycles for the workload's groups, and 16
for users 8, 56, 39, 60, 40, 59, 25 and 24.

A group whose eight indices are not all different is evaluated as given, and sets
``ERROR.REPEATED_USER``. The entry of a repeated pair equals the stored diagonal, noise
included, whether the gather takes it from the diagonal array or from the bank word that
also holds it, so its pivot is near zero and is clamped.

Each group's gather also samples the Gram's noise term and ``RATE_CAP`` and stores them with
the gathered entries in a double-buffered staging buffer. The header is formed from that
copy, so a later build or register write never changes a group once it is gathered.

A staged group is sent to the lowest-numbered tile whose shadow buffer is free, as one header
beat and nine data beats on a 128-bit broadcast bus with a valid line for each tile.

============ ==================================================================================
Beat         Contents
============ ==================================================================================
Header       Tag in bits 15:0, noise N in bits 30:16, rate cap in bits 46:32, zero above
Data 0 to 8  Entries ``4k`` to ``4k + 3`` of the entry order, entry e in bits ``32(e mod 4)+31:32(e mod 4)``
============ ==================================================================================

The entry order is the eight diagonals ``A[0][0]`` to ``A[7][7]`` (real part in the low
half, zero imaginary part), then the lower triangle column by column, ``A[1][0]`` to
``A[7][0]``, ``A[2][1]`` to ``A[7][1]`` and so on to ``A[7][6]``.

Subband change
--------------

When the ``chan_tlast`` of a complete subband is accepted, ``grp_tready`` drops in the next
cycle. A group accepted in the same cycle as that ``chan_tlast``, or earlier, uses the old
Gram. The build starts only when all those groups have been gathered (group FIFO, input
register and gather engine empty), however long ``res_tready`` stalls. Gathered groups
waiting in the staging buffer or the tiles carry their own copy of the old noise term. Groups
are accepted again once the new Gram is valid.

Tile
----

A tile loads its group's matrix into its slots as ``A[a][b]`` times 4 (18 bits, LSB
``2^-2``), and computes in the order below. One complex 18 by 18 cell does every step marked
"cell", one operation a cycle, with a 36-bit saturating accumulator. Every product is exact
(37 bits) and is added to or subtracted from the accumulator, which then saturates to 36 bits.
Terms are taken in the order given, because saturation makes the order matter.
Extraction ``X = sat18(round(acc, s))`` turns an accumulator into an 18-bit operand.

Factor, for column ``j`` from 0 to 7:

1. ``acc = slot[i][j] * 2^16``, then ``acc -= L[i][k] conj(L[j][k])`` for ``k = 0 .. j-1``,
   for each ``i >= j`` (cell, ``j`` terms; none for ``j = 0``).
2. Pivot ``D_j = clamp(round(Re acc, 16), 4N, 2^17 - 1)``. For ``j = 0`` it is
   ``clamp(slot[0][0], 4N, 2^17 - 1)``. A pivot that was below ``4N`` sets the tile's clamp
   flag. ``R_j = rsqrt(D_j)``.
3. ``S[i][j] = sat18(round(acc, 16))`` for ``i > j`` (for ``j = 0`` the slot itself), then
   ``L[i][j] = sat18(round(S[i][j] R_j, 13))`` (cell, one term).

Inverse ``W = L^-1`` of the unit-scaled factor, for each ``i > k``:

4. ``acc = 0``, then ``acc -= L[i][m] W[m][k]`` for ``m = k .. i-1``, where ``W[k][k] = R_k``
   (cell, ``i - k`` terms). ``T[i][k] = sat18(round(acc, 17))``.
5. ``W[i][k] = sat18(round(T[i][k] R_i, 12))`` (cell, one term).

Inverse diagonal, for each ``k``:

6. ``acc = R_k^2``, then ``acc += W[i][k] conj(W[i][k])`` for ``i = k+1 .. 7`` (cell,
   ``7 - k`` terms). ``Q_k = max(Re acc, 0)``.

The cell does 84 + 28 operations for the factor, 84 + 28 for the inverse and 28 for the
inverse diagonal, 252 in all. The factor is held in the slots, over the loaded matrix, and W
in flops of its own.

The reciprocal square root of ``D`` (17 bits, ``256 <= D < 2^17``) is:

1. Take ``k`` from 0 to 4 so that ``M = D * 4^k`` lies in ``[2^16, 2^18)``.
2. Seed ``y0 = SEED[M >> 12]``, ``SEED[x] = round(1024 / sqrt((x + 0.5) / 16))``
   for ``x`` from 16 to 63.
3. ``t = floor(M y0^2 / 2^20)``, ``u = 3 * 2^16 - t``.
4. ``R = clamp(round(y0 u, 14 - k), 1, 2^17 - 1)``, and ``R^2`` exactly.

The rate of layer ``k`` is ``-log2(N Q_k 2^-40)``, from a table:

1. ``P = N Q_k`` (50 bits). If ``P = 0`` the layer rate is the cap.
2. Otherwise ``e`` is the position of the leading one of ``P``, and ``x`` is the seven bits
   below it (zero-filled below bit 0). ``rate = (40 - e) * 512 - LOG[x]``, where
   ``LOG[x] = round(512 log2(1 + (x + 0.5) / 128))``.
3. The layer rate is ``rate`` clamped to ``[0, cap]``.

The sum rate is the sum of the eight layer rates, saturated to 32,767 (Q7.9).

A tile takes a new group when its shadow input buffer is empty, and returns a credit to the
dispatcher when the shadow buffer moves into the working slots. Its initiation interval, from
the first cell operation of one group to that of the next, is at most 270 cycles. A tile
whose output register still holds an unread result stops before it writes the next one. The
result carries the tag, the sum rate and the clamp flag. After a reset every tile output
(``in_credit``, ``res_toggle``, ``res_tag``, ``res_rate`` and ``res_clamp``) is zero until
the first result.

Result stream
-------------

Tiles take the same number of cycles for every group, so results are collected in dispatch
order through a FIFO of eight (the output register and seven entries) onto the result
stream. A result beat holds the tag in bits
31:16 and the sum rate in bits 15:0. A stalled ``res_tready`` holds results in the tiles and
then stops dispatch and ``grp_tready``. ``RESULT_COUNT`` counts beats accepted on the result
stream.

Registers
---------

The AHB-Lite slave is on ``fab_clk``, with zero wait states and an OKAY response for every
transfer. Only word transfers (``ahb_hsize`` 2) write. A read returns the word at
``ahb_haddr[11:2]``, and unmapped addresses read as zero and ignore writes.

======== ============ ====== ============ ===================================================
Offset   Name         Access Reset        Fields
======== ============ ====== ============ ===================================================
0x000    ID           RO     0x4B475245   Block identifier
0x004    CTRL         RW     0x00000001   Bit 0 GRP_EN: groups are accepted only while set
0x008    SCALE        RW     0x0000000F   Bits 4:0, the builder's right shift
0x00C    NOISE        RW     0x00000100   Bits 14:0, noise term N; a write is clamped to
                                          64 to 16,384
0x010    RATE_CAP     RW     0x00000F00   Bits 14:0, rate cap in Q7.9
0x014    STATUS       RO     0x00000000   Bit 0 GRAM_VALID, bit 1 BUILD_BUSY, bit 2
                                          CORE_RESET, bit 3 CFG_BUSY
0x018    ERROR        W1C    0x00000000   Bit 0 CHAN_FRAME, bit 1 REPEATED_USER, bit 2
                                          PIVOT_CLAMP
0x01C    RESULT_COUNT RO     0x00000000   Results accepted since the last core reset
0x020    TILES        RO     NUM_TILES    Number of tiles
======== ============ ====== ============ ===================================================

Bits outside a register's fields read as zero and ignore writes.

The noise floor of 64 bounds ``R`` and ``|W|`` below ``2^-3``, ``T`` below 23 and ``Q``
below ``2^-6``, which fixes their formats, while no Gram entry saturates. A saturated Gram can
be indefinite, and then ``T`` and ``W`` saturate and the sum rate is the model's, not the MMSE
rate, so choose SCALE to keep every entry from saturating. The ceiling of 16,384 keeps a
diagonal from saturating on the noise alone.

Configuration crossing
~~~~~~~~~~~~~~~~~~~~~~

CTRL.GRP_EN, SCALE, NOISE and RATE_CAP, together with a three-bit mask of error flags to
clear, reach the core by a four-phase handshake on held registers:

1. While the request and the synchronized acknowledge are both low and a transfer is
   pending, the fabric side loads the held registers and raises the request at the same
   fab_clk edge.
2. In the first core_clk cycle in which the synchronized request is high and the
   acknowledge is low, the core captures the held word, clears the error flags named by the
   mask, and raises the acknowledge.
3. When the fabric side sees the acknowledge, it lowers the request.
4. The core lowers the acknowledge when it sees the request low, and the transfer ends when
   the fabric side sees the acknowledge low.

The held registers change only between transfers, so every word that the core captures has
been stable for at least two core_clk cycles. A transfer becomes pending after any word
write to CTRL, SCALE, NOISE, RATE_CAP or ERROR (a write of zero to ERROR included), after a
fabric reset, and while the core is in reset. A write made during a transfer is carried by
the next one. STATUS.CFG_BUSY is set while a transfer is pending or in progress, or while the
fabric side sees the core in reset.

Each phase passes a two-flop synchronizer, which shows a change after at most three edges of
the receiving clock, and each side answers at its next edge. A transfer therefore takes at most
7 fab_clk and 8 core_clk cycles from the edge that raises the request to the edge at which the
fabric side sees the acknowledge low, and the core captures the word within 4 core_clk cycles
of the request. A write raises the request one fab_clk cycle after the edge that ends its data
phase if no transfer is in progress, and otherwise after the transfer in progress, which may
have started at that edge. So a write reaches the core within 1 fab_clk and 4 core_clk cycles
of the end of its data phase when the handshake is idle and within 8 fab_clk and 12 core_clk
cycles in any case, and STATUS.CFG_BUSY then clears within 8 fab_clk and 8 core_clk cycles, or
15 fab_clk and 16 core_clk cycles, unless another write or a reset follows.

A fabric reset returns the registers to their reset values, makes a transfer pending and
sets every bit of the clear mask. It does not touch the request or the acknowledge, so a
transfer in flight completes with its held data, and the next one sends the reset values and
clears the error flags. ERROR reads zero from the fabric reset until that transfer ends.
While the handshake is idle during a fabric reset, the held registers take the reset values.

The fabric side sees a core reset through a reset synchronizer (STATUS.CORE_RESET). While it
sees the core in reset, it withdraws the request and keeps a transfer pending, and the core
holds the register reset values until the fabric side sees it leave reset and sends the
current values. The fabric copies of STATUS, ERROR and RESULT_COUNT are cleared by the core
reset as the fabric side sees it and not by the fabric reset, so they are right in the first
cycle after a fabric reset.

A NOISE write is clamped as an unsigned 32-bit value, so 0x10000 reads back as 16,384.
Reads of any size return the whole word, and a read in the data phase of a write returns the
value that the write leaves in the register (for NOISE, the clamped value). ``ahb_hreadyout`` is low from the first fabric reset cycle and rises one
fab_clk cycle after release, and a transfer whose address phase is in that cycle is
accepted.

The error flags are kept in the core domain. ERROR shows them through synchronizers, so a
flag reads as set in every read whose address phase ends 3 fab_clk cycles or more after the
core_clk edge that sets it, and a write of one clears it once the transfer reaches the core.
An event in the same cycle as its clear sets the flag. RESULT_COUNT is kept in the core as a
Gray count and crosses through synchronizers, so it counts a result within 1 core_clk and 3
fab_clk cycles of the core_clk edge at which the result's beat moves. STATUS.GRAM_VALID and
STATUS.BUILD_BUSY pass a core flop before their synchronizers and follow the core within
1 core_clk and 3 fab_clk cycles.

Floorplan
---------

The die is a rectangle of five slot columns by four slot rows. Every slot holds a tile, but
the hub takes the lower three slots of the third column, and the keep-out takes the
northeast corner. The north row does not line up with the columns below it. Its four tiles
stand at the tile pitch from the west margin. Each keeps the column of the bus stage that
serves it, but the third stands at the hub's west edge and the fourth 9.072 um west of the
fourth column.

================= ========== ========== ========== ==========
Column            North row  Row 2      Row 3      South row
================= ========== ========== ========== ==========
1 and 2 (west)    tile       tile       tile       tile
3                 tile       hub        hub        hub
4                 tile       tile       tile       tile
5 (east)          keep-out   tile       tile       tile
================= ========== ========== ========== ==========

The sizes come from the trial synthesis and are derived as follows. All steps are whole
numbers of the 0.432 um site and M5 track pitch across and of the 0.27 um row height up.

============================== ================================================================
Size                           Derivation
============================== ================================================================
Tile, 114.912 x 64.26 um       4,062 um2 of cells with scan flops at 58% gives a core of about
                               7,000 um2 (112.752 x 61.56 um at 1.8:1), inside a 1.08 um rim
                               (1.62 um on the pin edge)
Channels, 11.664 and 11.88 um  The widest multiple of the pitches under the 12 um limit
North row                      Four tiles and three channels from the west margin end at
                               505.44 um, and the 9.072 um by which the hub column is wider
                               than a tile goes to the open corner beside the keep-out
Hub column, 123.984 um         5,490 um2 of cells with scan flops and 8,427 um2 of SRAMs at 52%
                               over the hub's height of three rows and two channels (216.54 um)
Die, 651.888 x 314.28 um       Four tile columns, the hub column, four channels and two 10.8 um
                               edge margins across; four rows, three channels and two margins up
                               (2.07:1)
Keep-out, 60 x 60 um           At the northeast corner, on every layer, with a placement blockage
============================== ================================================================

The RTL is frozen as of commit 8c4a0c6, the last change to ``rtl/``, with these outlines:
the tile 114.912 x 64.26 um and the die 651.888 x 314.28 um, at 16 tiles. From then on an
RTL change needs a reason from a report, a review or a failing test.

The hub holds all top logic and the six SRAMs. The channel store is on its west side, where
the streams arrive along the channel from the west edge, then the builder, the Gram banks and
dispatch, and result collection on its east side. The bus to the tiles leaves the hub through
the channels between rows 1 and 2 and between rows 3 and 4, with a register stage in each
column, and every tile has its pins on the long edge that faces its bus channel, so the rows
alternate between R0 and MX.

Every channel between two tiles that face each other, and between a tile and the hub, is
at most 12 um wide. In run P5 the placed top has 11.664 um between tiles side by side (in
the north row too) and 11.88 um between rows and between the north row and the hub. The
open area around the keep-out is no channel between blocks, so the 12 um limit does not apply
to it. It is the strip of 86.448 um between the fourth north tile and the keep-out (the hub
column's extra 9.072 um, a channel and the 65.712 um of column 5's slot west of the square)
and the 26.94 um between the keep-out and the tile below it. It has rows for the top's
cells.

=============================== ============ ================================================
Ports                           Edge         Note
=============================== ============ ================================================
Channel and group streams       West         Along the channel that leads to the hub
Result stream                   East         Below the keep-out
AHB-Lite, clocks, resets, scan  South        Under the hub
=============================== ============ ================================================

Tiles route signals on M2 to M6 and the top on M2 to M7, with M7 over the tiles. M8 and M9
carry power only.

Power, clock and test
---------------------

A tile has rails on M1 and M2 and straps on M5 and M6 at a 5.4 um pitch, and its M6 straps
are its supply pins. The top has the same rails and straps in the hub and channels, M7 straps
at 10.8 um over everything (the tiles' M6 pins included), and an M8 and M9 mesh at 21.6 um,
with no metal in the keep-out. The static drop of 3% per rail is shared as 0.75% inside a
tile and 2.25% at the top, and each SRAM counts as 2 mW on top of the nominal clock energy
and leakage of its Liberty view.

The core clock enters at the hub's south edge and is balanced to the tiles' clock pins,
allowing for each tile's own insertion delay, with the SRAMs on the register tree. The fabric
clock serves only the AHB-Lite slave and its side of the crossings. A tile's clock pin drives
one root buffer beside the pin, so the top drives one buffer input per tile.

Nets are repaired for slew, capacitance and the tiles' input limits, not against noise from
their neighbours: no limit of this specification asks for it, and the timing sign-off takes
coupling capacitance to ground. In release 1.1 such cures put 10,398 buffers on the top's nets
into and over the tiles (run W1). Nets that cross a tile run on M7, above the tile's own M2 to
M6.

Every flop is a scan flop. Each tile has two chains, ``scan_in[1:0]`` to ``scan_out[1:0]``.
Top chain k (0 to 15) runs through tile k and a share of the top's core flops, and chain 16
holds the fabric flops. No chain mixes clocks or ends on a synchronizer's first stage. In
shift mode ``scan_en`` and ``test_mode`` are high, and ``test_mode`` opens every clock gate.

Core clock structure
~~~~~~~~~~~~~~~~~~~~

The core clock runs from its port through a fixed structure of buffers, which the top's clock
tree step places and wires before the tree builder runs. A common trunk leads from the port to
a splitter in the middle of the hub. There the tile branch leaves for the 16 tile clock pins
along the two bus channels, and the hub branch delays the clock by the tiles' own insertion
and then feeds the register tree. The tree builder grows the register tree alone, over every
top register, clock gate and SRAM, the bus register stages included. The bus stages are
therefore balanced with the tiles' registers, never with the tiles' clock pins, and no branch
is shared by a stage and its tile.

================================ ========= ========================== ===================================
Buffer                           Cell      Position (um)              Drives
================================ ========= ========================== ===================================
Root                             BUFx16f   309.6, 1.1, at the port    Trunk to the splitter, 155 um on M7
Splitter                         BUFx16f   310.4, 156.6               Both channel drivers and the hub
                                                                      branch, 76 um each way on M7
Lower channel driver             BUFx24    310.0, 80.7                Two legs of 187 and 201 um on M6
Upper channel driver             BUFx24    314.8, 233.0               Two legs of 192 um on M6, and the
                                                                      pair for the north tile of column 3
Leg buffers (4)                  BUFx12f   122.6 (west), 511.4 and    Three or four tile clock pins, arms
                                           506.9 (east), on each      of 59 to 68 um on M6
                                           channel's centre line
Column 3 pair (2)                BUFx4     Beside the upper driver    One tile clock pin, 6 um away
Hub delay (2)                    BUFx4     Beside the splitter        The next hub branch buffer
Hub root                         BUFx16f   346.2, 146.6, the centroid The register tree
                                           of its 923 sinks
================================ ========= ========================== ===================================

The positions follow from the floorplan. A tile's clock pin is on M5, 48.54 um from its west
edge, on the edge that faces its bus channel. In the lower channel (centre line y 81.0 um,
between rows 3 and 4) the pins face each other in pairs at x 59.34, 185.92, 448.14 and
574.72 um. In the upper channel (y 233.28 um, between rows 1 and 2) row 2 has the same four
and the north row has 59.34, 185.92, 312.49 and 439.07 um. Each leg buffer sits midway
between the outer pins of its side, and each channel driver midway between its two leg
buffers, so the legs on either side are of equal length. The splitter sits midway between
the two channel drivers. All of these stand on the nearest free site in the rows, clear of
the Gram banks (bank 1 at x 313.63 to 330.35 um and y 49.68 to 133.68 um, bank 0 above it
from y 140.4 um). The north tile of column 3 is 6 um from the upper driver, so it gets two
small buffers in series in place of a leg, to arrive with the other tiles.

The sizes follow from the cells' drive and the wires' RC at SS. With a 20 ps input slew the
ASAP7 LVT buffers have these delays, and an input capacitance of 2.26 fF (BUFx12f and larger):

================= ================== ==============================================
Cell              Delay (ps)         Use
================= ================== ==============================================
BUFx12f           19 + 0.45 per fF   Leg buffers, up to 50 fF
BUFx16f           22 + 0.35 per fF   Root, splitter and hub root, 30 to 40 fF
BUFx24            28 + 0.26 per fF   Channel drivers, two legs of about 40 fF each
BUFx4             26 + 1.4 per fF    Delay cells, a few fF
================= ================== ==============================================

The platform's layer values are 11.9 ohm/um and 0.176 fF/um on M6 (horizontal), 12.5 ohm/um
and 0.147 fF/um on M7 (vertical) and 19.3 ohm/um on M5. A 194 um leg on a plain M6 wire has
2.3 kOhm and 34 fF, which gives 40 ps of wire delay (0.5 RC) and a slow edge at the leg
buffer. The trunk, the splitter's net and the legs therefore get the rule ``CLOCK_TRUNK``:
0.16 um wide on M6 and M7 with twice the least spacing. 0.16 um is the next step of these
layers' width tables after the least width (0.032 um), and the router draws a width between
two steps, such as 0.064 um, at the least width. Five times the width cuts the leg's
resistance to about 0.46 kOhm and its wire delay to about 10 ps, and the spacing keeps the
neighbours' coupling off the trunk. The trunk stays on M6 and M7, above the tiles' own M2 to
M6 where it crosses a tile. The arms and the hub branch are short and keep the default rule
on M4 to M6.

The delay from the port to a tile clock pin was estimated at about 207 ps at SS. The routed
layout of run W3 (commit 350b708) (flow extraction, SS, mean of early and late arrival) gives:

====================================== ============ ================ ================
Stage                                  Load (fF)    Estimate (ps)    Routed (ps)
====================================== ============ ================ ================
Root and 155 um trunk on M7            27           44               36
Splitter and 76 um to a channel        36           42               41
driver
Channel driver and a 190 um leg        84           75               66
Leg buffer and its arms                45           46               51
Tile clock pin                                      207              197 to 202
Tile registers (171 to 199 ps inside)               392              about 390
====================================== ============ ================ ================

The north tile of column 3 arrives at 213 ps, 13 ps after the others. The hub branch must
bring the top's registers to the tiles' registers. The splitter's output is at 77 ps, the two
delay cells and the hub root add 102 ps, and the register tree takes 223 ps from the hub root,
so the registers see 402 ps on average, 202 ps after the tile clock pins. The bus stages then
see the tiles' registers within the 30 ps that the tile's port budget allows.

The tree builder runs with the settings of release 1.1 (BUFx12f, BUFx8 and BUFx4 in LVT).
The structure is fixed against repair, so the builder starts from the clock ports, keeps it as
it stands and grows the trees below its leaves: the register tree under the hub root, with
the trees behind the 185 clock gates, and the fabric clock's tree. Note that the builder is
not given the leaf nets by name. Given the nets, it grows each of them on its own, leaves the
nets behind the clock gates unbuilt unless they are named too, and balances none of them
against another.

The table compares the routed layouts of release 1.1 (G1, commit 1c99045) and of run W3
(commit 350b708), both after the repair on the routed wires and timed with the flow's extraction. The
ports' registers must stay within 5% of the period of their mean (47.2 ps at 943 ps).

========================================= ========================== ==========================
Figure                                    Release 1.1                Run W3
========================================= ========================== ==========================
Insertion at the top's registers (SS)     428.6 ps (410.8 to 445.6)  401.7 ps (386.8 to 417.2)
Insertion at the tile clock pins (SS)     230.3 ps (223.3 to 235.1)  200.0 ps (196.5 to 213.3)
Skew, all registers and port registers    34.8 and 27.2 ps           30.4 and 24.2 ps
Port registers, farthest from their mean  19.9 ps                    15.1 ps
Clock buffers, core_clk and fab_clk       614 and 22                 569 (13 of the structure)
                                                                     and 10
Clock wire of core_clk                    22,883 um                  22,311 um (1,790 um of the
                                                                     structure)
Setup at SS, 943 and 909 ps               +73.4 and +39.4 ps         +68.5 and +34.5 ps
Hold at SS and FF                         +32.5 and +14.5 ps         +34.3 and +14.4 ps
Clock power at TT in the workload         2.57 mW                    2.27 mW
Top's power less tiles and SRAMs          9.12 mW                    8.84 mW
========================================= ========================== ==========================

The power figures come from the sign-off's power check on the finished layouts at 943 ps:
release 1.1's release run V2, and ``signoff run --only power`` on run W3. The clock
buffers alone take 2.50 mW in release 1.1 and 2.20 mW here, 0.27 mW of it in the structure.
