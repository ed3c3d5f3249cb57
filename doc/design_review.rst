Design review
=============

The plan was reviewed before any RTL was written, by reading it against the
requirements and working concrete cases through it. Every finding below was
fixed in the specification, and each names the testbench run or layout run
that covers it. Bench runs are named by their plusargs (see ``tb/README.rst``).
Findings R1 to R12 come from the first review of the plan. S1 to S6 come from
a second reading of the plan, done after the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - finding
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - A release delay counted in core cycles after a multiblock boundary gives two latencies, because a multiblock is 553.39 cycles, and which multiblock is released first depends on when the lanes lock.
     - The release is a multiblock index counted from SYSREF plus a delay in slots. The latency is stated in slots, and for the released multiblock in cycles.
     - ``test=latency`` at release indices 1 and 3, random lane phases and 81 ns of skew, prints ``FIGURE latency_cycles``; the spread over all runs must be zero.
   * - R2
     - high
     - Transmit beats are not tied to the slots, so a beat in the last cycle of a slot can be written into the word being read, and sample numbering depends on the source's start.
     - Four-beat FIFO per stream, one sample per slot, written at position 0, first sample taken at the release slot (see S4).
     - ``test=tx_shift`` with the beats one cycle early and late, delays 2 and 254, compared with the model.
   * - R3
     - medium
     - Delay 255 reads the other half of the word written in the same slot; the macro does not define read-during-write.
     - Delays 2 to 254; other values clamped; reads before the written history return zero.
     - ``test=tx_shift`` and ``test=workload`` use 2 and 254 at both sample parities.
   * - R4
     - high
     - A lane reset clears a Gray pointer in one edge (two bits change), so the core can read a value that never existed and send stale words. A stopped lane clock never applies its synchronous reset.
     - Each lane reset also synchronized into the core, the core reset into each lane; the far pointer is used only while both sides run; the branch   f is muted and rejoins aligned (see S2, S3).
     - ``test=resets``: lane reset with the clock running and stopped, core reset alone, irst access after each, samples checked against the lane stream after the rejoin.
   * - R5
     - high
     - Register crossings by toggle leave the core copy and the ring register different after a ring reset, depending on the parity of writes.
     - Level request and acknowledge handshake; every register sent again after either side leaves reset.
     - ``test=resets`` (ring reset alone and core reset alone after one and after two writes) and ``test=registers``.
   * - R6
     - high
     - After reset the factor macros hold X or old values and the delay lines old samples; one X in R spreads to every weight.
     - R = delta I and z = 0 written at every release; weights zero until the first back-substitution; ` reads beyond the written history return zero.
     - Four-state Icarus run (make xcheck) and `test=resets`` (core reset in mid-traffic, outputs compared afterwards).
   * - R7
     - high
     - A silent stream or a deselected term drives a diagonal to zero, and back-substitution divides by zero.
     - Deselected or small rows are rotated as the identity with a floor on the diagonal and the weight forced to zero.
     - ``test=masks`` (a deselected term, silent streams then restarted), compared with the model.
   * - R8
     - medium
     - With fewer than eight taps the rotating crossbar drops different terms on each branch.
     - Position s of branch b is active when its term is selected; weights and rows in term order.
     - ``test=masks`` at TAPS 8; the model checks TAPS 6, 7 and 8 (tests/model).
   * - R9
     - high
     - Partitions 100 um tall with the long side on the central column do not fit a 155 um die; the crossbar reach was underestimated.
     - Partitions 100 x 66 um with the short side on the central column; the crossbar output and the partition input are both registered.
     - Trial placement timing of the crossbar to partition path; floorplan check in CI.
   * - R10
     - high
     - A 12 um channel cannot hold the 264 east and 132 west pins.
     - Strips of about 10 um along the west and east edges for pins and port registers.
     - Pin placement of the top with the pin-side check in CI.
   * - R11
     - high
     - Throughput over the whole run includes about 2,200 cycles of start-up and fails 8.65.
     - Measured per branch from the first cleaned sample to the last, worst branch reported.
     - ``test=workload`` prints ``FIGURE cycles_per_sample``.
   * - R12
     - medium
     - A write side that judges fullness from the lagging read pointer sees up to nine words.
     - Overflow and underflow judged on the core side against the synchronized write pointer.
     - ``test=latency`` (no flag at 81 ns) and ``test=overflow`` (flag raised beyond it).
   * - S1
     - high
     - A lane that loses lock without a reset resumes writing in a non-zero entry, so the branch stays some samples late with valid output.
     - Loss of block or multiblock lock, overflow, underflow or a misplaced multiblock mark returns the buffer to Idle (mute, clear both pointers), and the branch rejoins at a multiblock.
     - ``test=lock_loss``: header errors in mid-stream, the branch is muted and rejoins with the right samples.
   * - S2
     - high
     - A lane reset with the lane clock stopped leaves the old write pointer in place, and the core can trust it once its own copy of the reset is released.
     - The core leaves Idle only when the synchronized write pointer reads zero, and the write side    i starts only on the arm level and a zero read pointer.
     - ``test=resets`` (lane clock stopped while ts reset is held, then restarted).
   * - S3
     - high
     - An asynchronously asserted lane reset reaches running core logic within a setup window.
     - Two plain core flops after the reset synchronizer before any core logic; the lane's pointer clear one lane cycle later.
     - Structure of the synchronizer (crossings check); ``test=resets``.
   * - S4
     - high
     - With an empty transmit FIFO at the release, one start phase uses every sample one slot late.
     - Until the release each FIFO keeps the newest two beats, takes the older one at the release and then one per slot.
     - ``test=tx_shift`` (beat phase -1, 0, +1 cycle against the slots).
   * - S5
     - high
     - After a core reset the scheduler can arm on SYSREF before the registers are reloaded.
     - The scheduler arms only once the ring side has sent every register again (loaded level).
     - ``test=resets`` (core reset, SYSREF on the grid soon after, same latency).
   * - S6
     - medium
     - SYSREF periods that are not a multiple of 96 multiblocks move the slot phase by a cycle.
     - SYSREF edges must be a multiple of 53,125 cycles apart; off-grid edges only set an error.
     - ``test=lock_loss`` (an off-grid edge sets sysref_error and changes nothing).
