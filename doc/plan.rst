Penang-PIMC specification
=========================

Penang-PIMC removes transmit intermodulation from eight receive branches of a
64T64R active antenna unit. Each branch arrives as one JESD204C lane on its own
recovered clock. The block aligns all eight lanes to a common multiblock
boundary, moves them into the 1.0625 GHz core clock, and subtracts on each
branch an estimate of the intermodulation. The estimate is a tap filter over
eight basis terms, which are third-order products of the four transmit
streams shifted to the receive band. A QR-decomposition RLS engine per
partition keeps the taps up to date.

The design is ASAP7, in SystemVerilog, in two levels. ``pimc_part`` holds two
branches and is hardened once and placed four times (``u_part0`` to
``u_part3``). ``pimc_top`` holds the four copies, the basis generator, the
delay lines, the tap crossbar, the scheduler, the register ring and the
output alignment. Ports and registers are specified in
:doc:`interface`. The review findings and the tests that cover them are in
:doc:`design_review`.

Rates
-----

The core clock runs at 1062.5 MHz (941.18 ps). A lane carries 4.05504 Gb/s,
so 66-bit blocks arrive at 61.44 MHz, and each 64-bit payload holds two
complex samples. A branch delivers 122.88 MSPS, one sample every
53125/6144 = 8.6466 core cycles. The core and the lane clocks come from one
reference, so the ratio is exact.

A sample slot is issued by a fractional counter that adds 6144 each cycle
modulo 53125. Slots are therefore 8 or 9 cycles apart, and slot ``m`` after
the phase reference starts ``ceil(m * 53125 / 6144)`` cycles after it. A
multiblock is 32 blocks, 64 samples and so exactly 64 slots, or 553.39
cycles. 96 multiblocks are exactly 53,125 cycles, which is the SYSREF grid.
Every delay that must be deterministic is counted in slots, never in cycles.

Within a slot the core works in eight positions ``s = 0..7``, one per cycle
from the slot's first cycle (its strobe). The ninth cycle of a 9-cycle slot
is idle. The tap filter needs one position per tap, so eight taps fit, and
the required rate of one cleaned sample every 8.65 cycles is met with 0.04%
to spare. The schedule has no room for stalls.

Throughput is measured per branch from the first cleaned sample to the last
as cycles divided by (samples - 1), over at least 1,000 samples, and the
worst branch is reported. Start-up (lock, alignment, release) is outside the
measurement. The hardware gives 8.6466 by construction.

Arithmetic
----------

All samples are complex, 16-bit two's complement, I in bits [15:0] and Q in
bits [31:16] of a 32-bit word, read as fractions (Q1.15). Two rounding
operators are used throughout, on each component of a complex value:

* ``RND(x, k)`` is ``floor((x + 2**(k-1)) / 2**k)`` for ``k >= 1``
  (round half up, on the exact integer ``x``).
* ``SAT(x, n)`` clamps ``x`` to ``[-2**(n-1), 2**(n-1) - 1]``.

Products and sums are formed exactly before a rounding, so the result does
not depend on the order of additions or on the multiplier structure.

Basis terms
~~~~~~~~~~~

Transmit sample ``i`` of stream ``k`` is ``u_k``. Term ``t`` is
``u_a * u_b * conj(u_c)`` with (a, b, c) from this table:

===== === === ===
term   a   b   c
===== === === ===
0      0   0   0
1      1   1   1
2      2   2   2
3      3   3   3
4      0   1   2
5      1   2   3
6      2   3   0
7      3   0   1
===== === === ===

In integers, with complex products formed exactly:

* ``p = SAT(RND(u_a * u_b, 15), 16)``
* ``q = SAT(RND(p * conj(u_c), 15), 16)``
* ``basis = SAT(RND(q * (C + jS), 15), 16)``

The NCO has a 32-bit phase ``phi``, zero for transmit sample 0 (the one taken
in the release slot) and advanced by the register ``NCO_INCREMENT`` for each
later sample. With ``k = phi >> 22`` (10 bits), ``C = floor(32767 *
cos(2 pi k / 1024) + 0.5)`` and ``S = floor(32767 * sin(2 pi k / 1024) +
0.5)``. One phase serves all eight terms of a sample. The table is generated
by ``rtl/top/gen_nco_table.py``.

Delay lines
~~~~~~~~~~~

Slots are numbered ``n`` from the release slot (``n = 0``). Transmit sample
``i`` is taken from the transmit FIFOs at slot ``i``. Basis sample ``n`` is
formed from transmit sample ``n - 1`` and written during slot ``n`` into half
``n mod 2`` (bits [31:0] for even ``n``) of word ``(n >> 1) mod 128`` of term
``t``'s delay line, through the write mask. Term ``t`` is written ``12 + t``
cycles after the strobe of slot ``n - 1``, as it leaves the basis generator.
Basis sample 0 does not exist, and writing starts at slot 1.

At slot ``n`` branch ``b`` uses, for term ``t``, basis sample ``m = n -
D[b][t]``, where ``D[b][t]`` is the branch's delay register for that term.
The value is zero when ``m < 1`` (not written since the release). The usable
delay range is 2 to 254: with two samples in a word, a delay of 0, 1 or 255
addresses the word written in the same slot. A register value below 2 is used
as 2 and one above 254 as 254, and reads back as written. Since basis sample
``n`` comes from transmit sample ``n - 1``, delay ``d`` pairs received sample
``n`` with transmit sample ``n - d - 1``.

The crossbar works in rotation. At position ``s`` of a slot, delay line ``j``
serves branch ``(j - s) mod 8``, so branch ``b`` receives term ``(s + b) mod
8``. Every line is read once per cycle and every branch gets every term once
per slot, with no conflict.

Tap filter and subtractor
~~~~~~~~~~~~~~~~~~~~~~~~~

Each branch ``b`` has a term mask ``TERM_MASK[b]``. Its selected terms are the
first ``TAPS`` set bits of the mask in ascending term order; ``TAPS`` is the
sizing parameter (6 to 8) and is 8 in this design. Row ``r`` of the branch's
RLS problem is its ``r``-th selected term. Position ``s`` of branch ``b`` is
active when term ``(s + b) mod 8`` is selected. Unused positions idle, so
throughput does not change with the mask or with ``TAPS``.

For received sample ``y`` at slot ``n``, with ``x_t`` the basis value of term
``t`` (above) and ``W_t`` the 16-bit complex weight of term ``t`` (Q4.12, zero
for terms that are not selected):

* ``acc = sum over selected t of W_t * x_t`` (exact)
* ``e = SAT(y - RND(acc, 12), 16)`` on each component

``e`` is the cleaned sample of slot ``n``. One weight set serves all eight
positions of a slot. A new set replaces the old one between two slots.

QR-RLS update
~~~~~~~~~~~~~

The engine solves, per branch, for ``w`` minimizing ``sum lambda**(n-i) |y_i
- x_i^T w|**2``, with ``lambda = beta**2`` and ``beta = RLS_BETA / 65536``. It
keeps the upper-triangular factor ``R`` (``T x T``, real positive diagonal)
and the right-hand column ``z`` with ``R w = z``, and folds in one new row
``[x^T, y]`` per update with complex Givens rotations. ``T`` equals ``TAPS``.

Internal values (``R``, ``z``, the rotated row) are complex, 20-bit per
component, 14 fractional bits (Q6.14). Rotation coefficients are 16-bit, 14
fractional bits (Q2.14). The snapshot of an update converts each 16-bit sample
to Q6.14 by ``RND(x, 1)``. The input of row ``r`` is the snapshot of the
``r``-th selected term; rows beyond the number of selected terms get zero.
These widths let one set of 20 x 16 multipliers serve the rotations and the
back-substitution.

For rows ``r = 0..T-1`` in order, with ``rho = R[r][r]`` (real) and ``x =
x_r`` (complex, the row's current input after the rows above):

1. ``br = RND(RLS_BETA * rho, 16)`` and ``a = br**2 + Re(x)**2 + Im(x)**2``
   (exact).
2. The row is rotated as the identity when the row is beyond the selected
   terms, when ``a < RLS_FLOOR**2``, or when ``a = 0`` (possible only with a
   zero floor). ``R`` row ``r``, ``z[r]`` and the rotated inputs are then
   unchanged (no forgetting), and the row's inverse is set to zero, which
   forces its weight to zero.
3. Otherwise ``g, sh = RSQRT(a)`` and, with ``k = 17 + sh / 2``:

   * ``c = SAT(RND(br * g, k), 16)`` and ``s = SAT(RND(x * g, k), 16)``
   * ``cb = SAT(RND(c * RLS_BETA, 16), 16)`` and ``sb = SAT(RND(s *
     RLS_BETA, 16), 16)``

4. The diagonal becomes ``SAT(RND(cb * rho + Re(conj(s) * x), 14), 20)``,
   real, and the row's inverse becomes ``(g, sh)``.
5. Each element ``rj`` right of the diagonal, and ``z[r]``, is rotated with
   the row's current input ``v`` (``x_j`` for column ``j``, ``y`` for ``z``):

   * ``rj' = SAT(RND(cb * rj + conj(s) * v, 14), 20)``
   * ``v' = SAT(RND(c * v - sb * rj, 14), 20)``

   and ``v'`` becomes the input of that column for the next row.

``RSQRT(a)`` for ``a >= 1`` returns an 18-bit ``g`` and an even shift
``sh``. With ``L`` the bit length of ``a``, ``sh = 2 * ceil((L - 30) / 2)``
and ``m = a >> sh`` (or ``a << -sh`` when ``sh`` is negative), so that
``2**28 <= m < 2**30``. With ``i = m >> 22`` (64 to 255) and two tables
generated by ``rtl/part/gen_rsqrt_table.py``:

* ``G0[i] = floor(65536 / sqrt((i + 0.5) / 256) + 0.5)``
* ``G3[i] = floor(G0[i]**3 / 2**32 + 0.5)``
* ``g = RND(3 * G0[i] * 2**30 - m * G3[i], 31)``

which is one Newton step from the table value, written so that it needs a
single multiplication. ``g / 65536 * 2**(-1 - sh/2)`` then approximates ``1 /
sqrt(a / 2**28)``.

After all rows, back-substitution runs for ``r = T-1`` down to ``0``, with the
16-bit tap weights ``W_j`` of the rows below as coefficients:

* ``acc = z[r] * 2**12 - sum over j > r of R[r][j] * W_j`` (exact)
* ``num = SAT(RND(acc, 12), 20)``
* ``w_r = SAT(RND(num * g_r, 17 + sh_r / 2), 20)``, or zero when the row's
  inverse is zero
* ``W_r = SAT(RND(w_r, 2), 16)``, the tap weight of row ``r``'s term (Q4.12)

At every release the engine writes ``R = delta I`` (``delta = RLS_DELTA`` in
Q6.14 units) and ``z = 0`` into both factor macros, and sets every inverse and
weight to zero, before its first update. A branch whose ``RLS_CONTROL`` enable
bit is clear, or that is muted, skips its updates and keeps its factor and
weights.

RLS schedule
~~~~~~~~~~~~

Frame ``f`` starts at cycle ``F0 + 256 f``, where ``F0`` is the release slot's
strobe. The snapshot of frame ``f`` is taken in the first slot whose strobe is
at or after the frame start: the eight basis values the tap filter receives in
that slot and its received sample. The weights computed from that snapshot
replace the old ones for every slot whose strobe is at or after cycle ``F0 +
256 f + 288``.

Frame 0 is spent writing ``R = delta I``, so the first update uses the
snapshot of frame 1. ``RLS_BETA``, ``RLS_FLOOR``, the masks and enables are
taken at the snapshot and ``RLS_DELTA`` at the release. The weights are
loaded at every frame from frame 1 on, also when no branch was updated. A
branch that skips an update also skips its back-substitution and keeps its
weights, even if its mask has changed. A new release stops any update in
progress.

One complex Givens rotation unit serves both branches, interleaved. A row's
rotated vector must reach the next row within 20 cycles of the row's factor
read (the row loop), so the eight rows take 160 cycles for both branches, and
back-substitution of both branches fits in the next 80. The cycle table is in
`RLS engine cycle table`_.

RLS engine cycle table
~~~~~~~~~~~~~~~~~~~~~~

The engine starts processing 26 cycles after the frame pulse, two cycles after
the latest snapshot. Steps below count from that cycle. Row ``r`` of branch
``b`` starts at step ``B = 20 r + 10 b``, so the two branches share the
boundary path and the rotation unit in alternate 10-cycle windows. A row never
needs more than nine rotation cycles (row 0 with ``T = 8``: seven columns,
``z`` and the diagonal), so one window is enough.

The boundary path has a single product unit of three 20-bit lanes, each
followed by its own adder, a shift and a 16-bit clamp. It forms ``br``, the
norm ``a`` (the three lanes added together), ``c`` and ``s``, and ``cb`` and
``sb``, each in its own cycle. A row starts these operations at ``B+2``,
``B+8``, ``B+16`` and ``B+20``. The four steps differ modulo 10, so the rows
of the other branch, ten steps away, never need the unit in the same cycle.

=============== ========================================================
step            row ``r`` of branch ``b``
=============== ========================================================
B               read ``R[r][r]``
B+2 to B+4      ``br = RND(RLS_BETA * rho, 16)``
B+7             load ``br`` and ``x_r`` with their Booth digits
B+8 to B+10     row norm ``a``
B+10            identity test, reciprocal square root starts
B+14            ``g`` and ``k`` ready and held
B+16 to B+19    ``c`` and ``s``
B+20 to B+22    ``cb`` and ``sb``
B+22            Booth digits of the coefficients registered
B+21 to B+29    read ``R[r][r+1..T-1]``, ``z[r]``, ``R[r][r]``
B+23 to B+31    rotate them, column ``r+1`` first, the diagonal last
B+25 to B+33    write back the factor and the rotated inputs
=============== ========================================================

The rotated input of column ``r+1`` is ready at ``B+26`` and row ``r+1``
loads it at ``B+27``, so the row loop has one cycle to spare. An identity
row is rotated with ``c = cb = 1`` and ``s = sb = 0`` (16384 and 0 in Q2.14),
which writes back every word unchanged, and its inverse is stored as zero.

Back-substitution of branch ``b`` starts at step ``20 (T-1) + 33 + 4 b``,
after the last rotation. It uses the rotation unit two branches at a time:
trees 0 and 1 accumulate the row sum of branch 0 and trees 2 and 3 that of
branch 1. Row ``r`` has to wait for the weight ``W_(r+1)`` of the row below,
which is ready at step ``Y(r+1)``. Its other products are accumulated before,
and each row takes eight steps, ``Y(r) = Y(r+1) + 8``.

=============== ========================================================
step            row ``r`` of branch ``b``
=============== ========================================================
up to Y-3       read ``R[r][j]`` for ``j > r+1``, products accumulate
Y-2             read ``z[r]`` and the row inverse (same word)
Y-1             read ``R[r][r+1]``
Y               Booth digits of ``W_(r+1)`` taken from the product unit
Y+3             row sum ready, ``num`` and the inverse go to the product unit
Y+7             ``W_r`` ready, written to its term register at ``Y+8``
=============== ========================================================

With ``T = 8`` the last weight is written at step 242 (frame pulse + 268),
20 cycles before the load strobe at frame pulse + 288. The next snapshot can
arrive from frame pulse + 256 on. It only replaces the snapshot registers,
the masks, ``RLS_BETA`` and ``RLS_FLOOR``, and the back-substitution works on
its own copy of the row order, so an update in progress is not disturbed.

Each factor macro holds one word per element, with the real part in bits 19:0
and the imaginary part in bits 39:20. ``R[r][j]`` (``j >= r``) is at address
``8 r - r (r - 1) / 2 + j - r`` and ``z[r]`` at ``36 + r``. The ``z`` word also
carries the row inverse, ``g`` in bits 57:40 and ``k = 17 + sh / 2`` in bits
62:58, so the back-substitution reads both with one access.

The rotated row inputs of one branch are kept in the other branch's macro,
term ``t`` at ``48 + t`` and ``y`` at 56. In the row loop branch 0 reads at
steps ``20 m`` to ``20 m + 9`` and writes at ``20 m + 5`` to ``20 m + 13``,
and branch 1 does the same ten steps later, so two reads of one macro never
meet and neither do two writes. Row 0 reads the snapshot registers instead,
through ``RND(x, 1)``. The last vector read of branch 1 comes at step
``20 (T-1) + 32``, one step before branch 0's back-substitution starts reading
macro 0.

Elastic buffer and release
--------------------------

Lane receiver
~~~~~~~~~~~~~

The PHY delivers 66-bit words on the lane clock with no guaranteed block
boundary. Bit 0 of ``lane_dataN`` is the earliest on the line. The receiver
forms ``{word[k], word[k-1]}`` and takes the block at bit offset ``o`` (0 to
65) of it. The sync header is ``block[1:0]``: ``2'b01`` is sync-header-stream
bit 0 and ``2'b10`` is bit 1; anything else is a header error.

Block lock: until locked, every header error advances the offset by one
(modulo 66) and restarts the count; 64 consecutive good headers give lock.
In lock, blocks are counted in windows of 64; 16 header errors in one window
drop lock.

The payload ``block[65:2]`` is descrambled by ``1 + x^39 + x^58``
(self-synchronous), payload bit 0 first: ``out[i] = in[i] ^ s[i-39] ^
s[i-58]``, where ``s`` is the received (scrambled) bit stream. The first
sample of a block is ``out[31:0]`` and the second ``out[63:32]``.

Multiblock alignment: the sync-header stream of a multiblock of 32 blocks
ends in the pilot ``0, 0, 0, 0, 1``, and the block after the pilot's ``1``
starts a multiblock. Multiblock lock is gained when the pilot is seen twice
32 blocks apart, and lost when it is missing at its expected place in two
multiblocks in a row, or when block lock is lost. A lane is *locked* when it
has block and multiblock lock.

Buffer
~~~~~~

Each lane has an 8-entry buffer of 66-bit words (payload, multiblock-start
mark, locked mark) in flops, with 4-bit Gray write and read pointers. The
write side (lane clock) writes every word from a multiblock start on, and
never stalls. The read side (core clock) reads one word every two slots,
sample 0 of the word at the first slot and sample 1 at the second.

The core side of each buffer runs this sequence:

* *Idle*: the branch is muted, the read pointer is zero and the arm level to
  the write side is low. The buffer leaves Idle at an arm slot (slot index 32
  of a multiblock ``N - 1``) once the synchronized write pointer reads zero,
  the lane is out of reset in both domains, the lane is locked, and
  ``sched_run`` is high. ``sched_run`` rises at the arm slot before the
  release, so that every buffer is armed for the released multiblock.
* *Armed*: the arm level is high. The write side, once it sees the arm level,
  a zero read pointer and lock, starts writing at the next multiblock start.
* *Run*: at the read slot of multiblock ``N`` (slot ``64 N + RELEASE_DELAY``)
  the first word must be visible and carry the multiblock-start mark. The
  branch is then unmuted and reads one word every two slots. Each word read
  at a multiblock boundary must carry the mark.

Any fault returns the buffer to Idle: an empty buffer when the first sample
of a word is due (underflow), eight or more words seen while Armed or in Run
(overflow), a multiblock-start mark where none is due or none where one is
due, a word without the locked mark, or a lane reset. Overflow sets the
overflow flag, the other faults but the lane reset set the fault flag.
Returning to Idle mutes the branch in the same cycle and clears the read
pointer and the arm level. The write side clears its pointer when it sees the
arm level low, one lane cycle after its reset at the earliest, so that the
core has stopped reading first. The branch then rejoins at a later multiblock in the same slot
as the other seven, so no data from before the fault leaves after it.

Overflow and underflow are judged on the core side against the synchronized
write pointer, since the read pointer seen by the lane side lags by two lane
cycles.

Release and latency
~~~~~~~~~~~~~~~~~~~

The scheduler arms when ``CONTROL.enable`` is set and the register copies are
loaded. Once the phase is set, ``CONTROL.enable`` is not looked at again until
the next core reset. The first rising edge of ``sysref`` after that sets the phase: slot 0
of multiblock 0 starts ``K_SYSREF`` cycles after the first core edge that
samples ``sysref`` high. Later edges are checked against this phase; an edge
off the grid of 53,125 cycles sets ``sysref_error`` and changes nothing.

The release is the slot ``64 R + RELEASE_DELAY`` with ``R = RELEASE_INDEX``
(at least 1) and ``RELEASE_DELAY`` from 0 to 32. A larger delay would put the
read slot after the next arm slot, which the buffers do not support. All eight buffers read word 0 of multiblock ``R`` in that slot,
and every branch that joins later reads word 0 of its multiblock ``N`` in slot
``64 N + RELEASE_DELAY``.

The latency is counted from the core edge at which slot 0 of multiblock ``R``
starts, seen at the pin as ``c_sysref + ceil(64 R * 53125 / 6144)`` with
``c_sysref`` the first edge that samples ``sysref`` high, to the edge at which
the first cleaned sample of multiblock ``R`` is presented at the east port.
It is ``ceil((64 R + RELEASE_DELAY) * 53125 / 6144) - ceil(64 R * 53125 /
6144) + K_SYSREF + K_OUT`` cycles, which does not depend on the lanes'
phases or lock times. ``K_SYSREF`` and ``K_OUT`` are fixed by the RTL and
given in the table of constants.

With all eight arrivals inside an 81 ns window, the first lane holds 5.0
words when the last one arrives and about 6.3 when the release follows a few
cycles later, so eight entries are enough. ``RELEASE_DELAY`` must be set so
that the latest lane's first word is visible before the read slot.

Transmit FIFO
~~~~~~~~~~~~~

Each transmit stream has a 4-beat FIFO. The four beats of one sample arrive
in the same cycle. A beat present at the pin at core edge ``c`` can be taken
by a slot whose strobe is at cycle ``c + K_TX`` or later.

Until the release the FIFO keeps only the newest two beats, and a third beat
drops the oldest without a flag. At the release slot it gives up the older of
the two as transmit sample 0 (or the only one, if just one has arrived), and
after that one beat per slot. Beats that arrive in a strobe cycle are counted
before that slot's take. From the release on, a beat that finds the FIFO full
after the slot's take is dropped and sets the stream's overflow flag, and a
take from an empty FIFO gives a zero sample and sets its underflow flag.

For example, if a beat arrives in the release slot's strobe cycle and the
previous one 8 cycles earlier, the release takes the previous beat and the
next slot (8 or 9 cycles later) takes the new one, so the numbering does not
slip whatever the phase of the beats against the slots.

The FIFOs' pointers and counts take the core reset from a synchronizer of
their own (``u_fifo_reset``), placed beside them on the west edge, which
releases at the same edge as the top's and two edges before the rest of the
top leaves reset. While that reset is low every edge starts from an empty
FIFO and still writes the beat that the pin registers hold, so the last
edge in reset writes the beat of the first core cycle after the release,
and the FIFO runs on from there.
The pin registers themselves have no reset. For example, with one beat in
cycle 0 and none until the release, the FIFO holds that beat from edge 1 on
and the release takes it as sample 0 without a flag.

Partition ports
---------------

The partition's ports face the top's central column and are all on
``core_clk`` except the lanes. ``core_rst_n`` is synchronous: the top
synchronizes the core reset once and sends it through pipeline stages of equal
depth, so all four partitions leave reset in the same cycle. Partition ``p``
carries branches ``2p`` and ``2p + 1`` as its local branches 0 and 1.

================= ===== ====== ================================================
port              dir   width  function
================= ===== ====== ================================================
lane_clk0/1       in    1      lane clocks of lanes 2p and 2p+1
lane_rst_n0/1     in    1      lane resets, asynchronous
lane_data0/1      in    66     lane words
basis_data0/1     in    32     basis value for the local branch at this position
basis_term0/1     in    3      its term, ``(s + b) mod 8``
sched_slot        in    1      strobe: position 0 of a slot is on ``basis_*``
sched_arm         in    1      with ``sched_slot``: the arm slot (index 32)
sched_read        in    1      with ``sched_slot``: a read slot ``64 N + RELEASE_DELAY``
sched_frame       in    1      RLS frame start, every 256 cycles from the release
sched_release     in    1      with ``sched_slot``: the release slot
sched_run         in    1      level: from the arm slot before the release until the next core reset
cfg_mask0/1       in    8      TERM_MASK of the local branches
cfg_rls_enable    in    2      RLS_CONTROL enables
cfg_beta          in    16     RLS_BETA
cfg_delta         in    16     RLS_DELTA
cfg_floor         in    16     RLS_FLOOR
cfg_clear         in    1      CONTROL.clear: holds sticky status clear
stat_lane0/1      out   4      locked, running, overflow, fault
clean_data0/1     out   32     cleaned sample
clean_valid0/1    out   1      one cycle per slot of a running branch
scan_en           in    1      scan shift
test_mode         in    1      test mode
scan_in           in    4      chains: 0 lane 0, 1 lane 1, 2 and 3 core
scan_out          out   4      chain outputs
================= ===== ====== ================================================

``basis_*`` carries position ``s`` of a slot ``s`` cycles after the cycle of
``sched_slot``. The cleaned sample of a slot leaves the partition a fixed
number of cycles after its ``sched_slot``, the same for both branches.

Inside the partition the tap filter hands the RLS engine one snapshot a frame
(the eight basis values in term order, the received sample and whether the
branch was running), and the engine hands back eight weights in term order
with a load strobe at frame start + 288 cycles. The filter takes them at the
first slot strobe at or after the strobe.

Constants fixed by the RTL
--------------------------

=============== ====== ===============================================
name            value  meaning
=============== ====== ===============================================
``K_SYSREF``    3      sysref pin edge to the strobe of slot 0
``K_TX``        1      transmit beat at the pin to the first slot that can take it
``K_OUT``       22     slot strobe (at the scheduler) to the cleaned sample at the east pins
=============== ====== ===============================================

Memories
--------

======================= ====== =================== =========================================
macro                   count  where               use
======================= ====== =================== =========================================
fakeregfile_128x64      8      top, central column one basis term's 256-sample delay line
fakeregfile_64x64       2      each partition      one branch's factor, right-hand column,
                                                   row inverses and the other branch's
                                                   rotated row inputs
======================= ====== =================== =========================================

Both macros are used through wrappers (``pimc_delay_ram``, ``pimc_factor_ram``)
with their read and write clocks on ``core_clk``. The read is synchronous: the
address is taken at an edge and the word is valid after the next one. The
kit's Verilog for these macros has other port names than its LEF and Liberty,
so the project has its own models in ``rtl/mem``. In the models, a read and a
write of one address in the same cycle return the old word, and bits whose
mask bit is clear keep their value. The delay lines never rely on the
read-during-write result, because the delay range of 2 to 254 keeps reads
away from the word being written. Whether the RLS engine ever reads a word in
the cycle it writes it has not been checked, so its bit-exact tests hold for
this model's behaviour. The macros' Liberty is a single typical view, so they get a 10%
derate, and every figure that rests on them is an estimate.

Clocks and resets
-----------------

================ =============== =========== ================= ===================================
clock            source          period      uncertainty       sinks
================ =============== =========== ================= ===================================
core_clk         north pin       0.941 ns    28 ps setup, 8 ps top and all four partitions
                                             hold
lane_clk0..7     south pins      16.276 ns   330 ps, 8 ps      one partition each: receiver and
                                                               buffer write side
ring_clk         north pin       10.0 ns     300 ps, 8 ps      the top's ring nodes
================ =============== =========== ================= ===================================

All clocks are asynchronous to each other. In the ``shift`` mode every clock
port runs at 10 ns and ``scan_en`` and ``test_mode`` are 1; in ``func`` both
are 0. Every crossing is one of three kinds: a Gray pointer through a
two-flop synchronizer, a word held stable and qualified by a synchronized
pointer or level, or a reset synchronizer. Each crossing path is bounded by
``set_max_delay 941 ps -ignore_clock_latency`` with its hold check removed, so
a Gray bus cannot skew by more than a core period. The 16 Gray buses (a write
and a read pointer per lane) are also held to 200 ps of bit-to-bit spread.

Each domain has its own active-low reset, asserted asynchronously and
released through ``pimc_reset_sync`` in its own domain. The core reset is
synchronized once in the top and reaches the four partitions through two
pipeline stages each, so all partitions leave reset in the same cycle. The
transmit FIFOs have a second synchronizer of the core reset beside them,
which releases them two edges before the rest of the top. Lane
resets are also synchronized into the core domain, and followed there by two
plain flops before any core logic reads them. The core reset is synchronized
into each lane domain. All other flops use synchronous resets, because no
ASAP7 scan flop has an asynchronous one.

The clock budgets are:

* ``core_clk``: insertion at most 595 ps and skew within 100 ps across the
  whole block. The partition's own tree takes up to 250 ps, and the top
  balances its own sinks to the partitions' flops, with up to 250 ps from the
  north pin to the partition pins.
* Lane clocks: at most 595 ps from the south pin and 100 ps of skew. The top
  only buffers them to the partition pins.
* The SRAM clock pins hang on the register tree, not on a separate macro tree,
  so that the SRAM read path sees the same insertion as the flops around it.

Floorplan
---------

The floorplan follows the data flow. Lanes enter on the south edge below
their partitions, the transmit streams on the west edge, the cleaned streams
leave on the east edge, and core_clk, SYSREF, the ring and the scan ports
enter on the north edge. The four partitions stand in two columns with the
top's central column between them. ``u_part0`` (south-west) and ``u_part1``
(north-west) are placed R0, ``u_part2`` (south-east) and ``u_part3``
(north-east) MY, so one pin plan serves all four with the core-side pins on
the edge facing the central column.

The central column holds the eight delay-line SRAMs near the crossbar, the
basis generator, the scheduler, the ring and the output registers. The 70 x
40 um keep-out for the PHY's lane PLL sits at the south end of the column and
carries a placement blockage and a routing blockage on every layer. Strips of
10 um along the west and east edges hold the 132 transmit and 264 cleaned
pins with their port registers, since a 12 um channel cannot hold them.

The partition's outline is derived from its synthesized area at 53%
starting utilization, with a height-to-width ratio that puts its core-side
edge on the central column. The die then follows from two partitions, the
central column (the keep-out plus 20 um each side), two channels of 10.8 um
and the edge strips. The plan's estimate was a partition of about 100 x 66 um
for 27,000 cells and a die of about 330 x 165 um. The synthesized partition
is several times larger (see ``runs/``), so the outline is larger in the same
proportions. The outline is fixed at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 0d9e3f4, the last commit that changes ``rtl/``.
The floorplan fixes these outlines from that netlist:

================ =========================== ===============================
level            die (um)                    core (um)
================ =========================== ===============================
pimc_part        168.912 x 112.320           (0.972, 1.080) to (167.940, 111.240)
pimc_top         467.856 x 259.200           (0.972, 1.080) to (466.884, 258.120)
================ =========================== ===============================

From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message and in ``runs/``.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 0781716. At that commit one ``make -k signoff
THREADS=8`` from a clean checkout gave SIGNOFF PASS at pimc_part and
pimc_top with every project check passing, and ``signoff run
signoff/NAME.toml --release`` passed at both levels with nothing pending
(``runs/release_1_0.rst``). Its RTL is that of the freeze above, and its
layouts are those of the clean build in ``runs/signoff_r1.rst``.

Release 1.1
~~~~~~~~~~~

Release 1.0 loses the transmit beats of the first four core cycles after a
core reset, against the first-access rule of :doc:`interface` (Resets). Its
FIFOs and the pin registers' valid bits take the top's pipelined reset,
which rises two edges after the synchronizer. The release comes thousands
of cycles after a reset, so only what the FIFOs hold before the release
needs those beats. With one beat in cycle 0 and none until the release,
sample 0 is zero and the four underflow flags are set. With one more beat
before the release, every sample is numbered one slot early. Release 1.0
also keeps ``clean_tvalid`` high for up to three edges after ``core_rst_n``
is asserted.

Release 1.1 moves the FIFOs' pointers and counts to a synchronizer's
output and restarts them from empty on every edge in reset (see `Transmit
FIFO`_), and clears the east valid bits with the top's synchronizer output,
which falls as soon as ``core_rst_n`` is asserted. The restart reaches the
entries' write enables in the same cycle, so the FIFOs got a synchronizer
of their own beside them. Taken from the top's synchronizer in the middle
of the north edge, about 250 um away, the restart missed setup by 250 ps
on the global routes even when buffered (``runs/eco_r1.rst``). We chose this over delaying every
beat by the synchronizer's depth, which would have kept the FIFO on the late
reset but made ``K_TX`` 4 and changed which beat a slot near the release
takes, an interface change for every source. ``K_TX``, the numbering rule
and the latency are unchanged.

Release 1.1 was built as a functional ECO of release 1.0's routed top,
with the partition untouched: the change was kept as patches to a copy of
the sources, and a netlist patch of 36 cells gated the FIFO pointers and
counts with the new reset inside release 1.0's database. Commit 22d3983
rebuilds it with ``make -k signoff THREADS=8`` (``runs/eco_r1.rst`` and
``runs/release_1_1.rst`` record the attempts and the release). From
release 1.2 on, the change is part of ``rtl/`` and ``tb/``, and both levels
are implemented from that RTL with the levels' own flow.

Release 1.2
~~~~~~~~~~~

Release 1.2 lowers the standard-cell power of both levels at the same
clock, function and outline. The RTL freeze is lifted for power changes
only. Each change must name the share of the release 1.1 power breakdown
that it attacks (``runs/power_r1.rst``) and the saving it expects, and must
keep the function, the interfaces and the cycle timing of every port as in
release 1.1: the locked testbench passes unchanged, the latency stays 189
cycles and the throughput 8.6466 cycles a sample at TAPS 6, 7 and 8. Clock
gates use the project's wrapper (``pimc_clock_gate``) with the test enable
on ``scan_en``, as the existing gates do, so that every register that
release 1.1 scans stays in a chain and shifts with its gate open. The clocks, periods, uncertainties,
derates and port budgets, both outlines, the pin orders and the keep-out
are those of release 1.1.

The changes so far, each against release 1.1's breakdown:

================================== =================================== ===========================
change                             reason (share of the cells)         effect, partition attempt 1
================================== =================================== ===========================
a clock gate from synthesis on     the RLS engine's 3,446 ungated       RLS sequencing 3.159 to
every register of eight or more    registers hold their operands with   1.163 mW, clock tree 3.830
flops with a load enable (kit      a feedback mux and take every        to 2.714 mW
``ICGx1``, test enable on          clock edge (7.69 mW, 46%); the
``scan_en`` after the scan swap)   clock tree's leaves (3.83 mW, 23%)
the RLS weights' clear folded into 512 weight flops that load once a    gated with the rest
their load enable                  frame; a clear ahead of the enable
                                   keeps synthesis from gating them
the partition's die fixed at the   the die had followed the netlist's   attempt 2
RTL freeze outline                 area, so a smaller netlist shrank it
clock leaves wider than 70 um      a gated group spread over the        attempt 2
split in the tree stage            engine gave a leaf 88 um wide and
                                   69 ps of slew at TT
================================== =================================== ===========================

The weights' change is the only one in ``rtl/``. It loads exactly the
values of release 1.1 in the same cycles, which the sign-off's ``rtl``
check proves, and the locked bench passes on it.

Planned size
~~~~~~~~~~~~

The first estimates were about 27,000 cells a partition and 18,000 for the
top's own logic, about 126,000 placed. They did not count the arithmetic at
the rate the function needs. The planned size is corrected to what the
full-size function takes at TAPS 8, with nothing padded or cut:

================================ ================= ==========================
                                 first estimate    planned (corrected)
================================ ================= ==========================
pimc_part                        about 27,000      about 66,000
pimc_top, own logic              about 18,000      about 36,000
placed, four copies and the top  about 126,000     about 300,000
================================ ================= ==========================

Derivation, from the synthesized netlists at TAPS 8 (``make synth-part``
and ``make synth-top``, counts by unit in ``runs/synthesis.rst``). An
ASAP7 Booth product of 20 x 16 bits takes about 1,300 cells in this flow
(Kogge-Stone final adder, SS libraries at 941 ps). The partition's QR-RLS
engine rotates one complex row a cycle at full rate, with twelve such
products in its rotation unit, and runs the back-substitution on that
unit: 40,868 cells with its scaling, reciprocal square root and
sequencing. The two tap filters' complex multiply-accumulates and
subtractors take 12,907, the lane receivers 5,550 and the elastic and
deskew buffers 6,130, which comes to 65,767 for the partition. The top's
own logic is led by the basis generator's products (14,356 cells with its
NCO) and the register ring (12,705), then the transmit input stage, the
delay lines' ports and the crossbar: 35,738. Four partitions and the top's own logic come to
298,806 synthesized cells, about 300,000 placed before the clock trees and
repair buffers. TAPS from 6 to 8 does not move the count, since the
rotation unit is full rate whatever the row count (66,006 cells at TAPS 6).

The locked size bars (54,000 and 36,000 cells, each held within 1.5 times)
stand, and both levels meet them.

Inside the partition the two factor SRAMs sit at its west edge, mirrored so
that their pins face the core and the RLS rotation unit. The lane pins are on
the south edge, with each lane clock and reset in the middle of its data
bits. The north partitions' lanes run over the south partitions on M7, which
the partitions leave free, and drop into the channel to their south pins.

Power
-----

Partitions route signals on M1 to M5 and carry their supply up to M6, whose
straps are their power pins. The top routes on M1 to M7, joins the
partitions' M6 pins with M7 straps, and has an M8/M9 mesh fed at bump sites
that ``flow/pdn/power_sources.toml`` lists for signoff. The static IR-drop
limit of 3% of the supply is shared between the levels, because their drops
add: 1.0% inside a partition and 2.0% in the top. The SRAMs are counted at
1.5 mW each (delay lines) and 0.9 mW each (factor memories), figures that rest
on the macros' typical-only views and so are estimates.

As built, sign-off reads 7.36 mW for each delay-line register file from its
typical Liberty, five times the plan's figure, so the eight of them draw 59 mW
from the middle of the central column. The top therefore gives them a grid of
their own: M5 straps every 1.08 um over their M4 rails and M6 and M7 straps
every 2.16 um up to the M8 mesh. Each bump's 16 um pad feeds every M9 strap of
its net under it along the pad's whole height (a point every 2 um in
``power_sources.toml``). The top's drop is then 1.77% (runs/signoff_top_r2.rst,
an estimate).

Scan
----

Flops are mapped to ``DFFHQNx*`` cells, whose scan twins ``SDFHx*`` have only
an inverted output, so chains invert at every stage. After floorplan the flow
swaps every plain flop for its scan twin, leaving out the reset synchronizers'
asynchronous flops and every synchronizer's first stage, and after global
placement it stitches chains by location, one clock domain per chain.

=========== =================== ====================================================
level       chains              domain
=========== =================== ====================================================
pimc_part   0, 1                lane_clk0, lane_clk1
pimc_part   2, 3                core_clk, balanced
pimc_top    0 to 15             the partitions' chains (4p to 4p+3 for partition p)
pimc_top    16 to 19            the top's own core_clk flops, balanced
pimc_top    20                  ring_clk
=========== =================== ====================================================

Chain lengths follow from the flop counts and are recorded with each placement
run in ``runs/``.
