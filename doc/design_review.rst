Design review
=============

The plan was reviewed before any RTL was written, by reading it against the
requirements and working concrete cases through it. Every finding below was
fixed in the specification, and each names the testbench run or layout run
that covers it. Bench runs are named by their plusargs (see ``tb/README.rst``).
Findings R1 to R12 come from the first review of the plan. S1 to S6 come from
a second reading of the plan, done after the specification was written.

========= ======== ============================================== ================================================ ==========================================
finding   severity failing case                                   fix                                              covered by
========= ======== ============================================== ================================================ ==========================================
R1        high     A release delay counted in core cycles after a The release is a multiblock index counted from   ``test=latency`` at release indices 1 and
                   multiblock boundary gives two latencies,       SYSREF plus a delay in slots. The latency is     3, random lane phases and 81 ns of skew,
                   because a multiblock is 553.39 cycles, and     stated in slots, and for the released            prints ``FIGURE latency_cycles``; the
                   which multiblock is released first depends on  multiblock in cycles.                            spread over all runs must be zero.
                   when the lanes lock.
R2        high     Transmit beats are not tied to the slots, so   Four-beat FIFO per stream, one sample per slot,  ``test=tx_shift`` with the beats one cycle
                   a beat in the last cycle of a slot can be      written at position 0, first sample taken at     early and late, delays 2 and 254,
                   written into the word being read, and sample   the release slot (see S4).                       compared with the model.
                   numbering depends on the source's start.
R3        medium   Delay 255 reads the other half of the word     Delays 2 to 254; other values clamped; reads     ``test=tx_shift`` and ``test=workload``
                   written in the same slot; the macro does not   before the written history return zero.          use 2 and 254 at both sample parities.
                   define read-during-write.
R4        high     A lane reset clears a Gray pointer in one edge Each lane reset also synchronized into the core, ``test=resets``: lane reset with the clock
                   (two bits change), so the core can read a      the core reset into each lane; the far pointer   running and stopped, core reset alone,
                   value that never existed and send stale words. is used only while both sides run; the branch   first access after each, samples checked
                   A stopped lane clock never applies its         is muted and rejoins aligned (see S2, S3).       against the lane stream after the rejoin.
                   synchronous reset.
R5        high     Register crossings by toggle leave the core    Level request and acknowledge handshake; every   ``test=resets`` (ring reset alone and core
                   copy and the ring register different after a   register sent again after either side leaves     reset alone after one and after two
                   ring reset, depending on the parity of writes. reset.                                           writes) and ``test=registers``.
R6        high     After reset the factor macros hold X or old    R = delta I and z = 0 written at every release;  Four-state Icarus run (make xcheck) and
                   values and the delay lines old samples; one X  weights zero until the first back-substitution; ``test=resets`` (core reset in mid-traffic,
                   in R spreads to every weight.                  reads beyond the written history return zero.    outputs compared afterwards).
R7        high     A silent stream or a deselected term drives    Deselected or small rows are rotated as the      ``test=masks`` (a deselected term, silent
                   a diagonal to zero, and back-substitution      identity with a floor on the diagonal and the    streams then restarted), compared with
                   divides by zero.                               weight forced to zero.                           the model.
R8        medium   With fewer than eight taps the rotating        Position s of branch b is active when its term   ``test=masks`` at TAPS 8; the model
                   crossbar drops different terms on each branch. is selected; weights and rows in term order.     checks TAPS 6, 7 and 8 (tests/model).
R9        high     Partitions 100 um tall with the long side on   Partitions 100 x 66 um with the short side on    Trial placement timing of the crossbar
                   the central column do not fit a 155 um die;    the central column; the crossbar output and the  to partition path; floorplan check in CI.
                   the crossbar reach was underestimated.         partition input are both registered.
R10       high     A 12 um channel cannot hold the 264 east and   Strips of about 10 um along the west and east    Pin placement of the top with the pin-side
                   132 west pins.                                 edges for pins and port registers.               check in CI.
R11       high     Throughput over the whole run includes about   Measured per branch from the first cleaned       ``test=workload`` prints
                   2,200 cycles of start-up and fails 8.65.       sample to the last, worst branch reported.       ``FIGURE cycles_per_sample``.
R12       medium   A write side that judges fullness from the     Overflow and underflow judged on the core side   ``test=latency`` (no flag at 81 ns) and
                   lagging read pointer sees up to nine words.    against the synchronized write pointer.          ``test=overflow`` (flag raised beyond it).
S1        high     A lane that loses lock without a reset         Loss of block or multiblock lock, overflow,      ``test=lock_loss``: header errors in
                   resumes writing in a non-zero entry, so the    underflow or a misplaced multiblock mark returns mid-stream, the branch is muted and
                   branch stays some samples late with valid      the buffer to Idle (mute, clear both pointers),  rejoins with the right samples.
                   output.                                        and the branch rejoins at a multiblock.
S2        high     A lane reset with the lane clock stopped       The core leaves Idle only when the synchronized  ``test=resets`` (lane clock stopped while
                   leaves the old write pointer in place, and the write pointer reads zero, and the write side    its reset is held, then restarted).
                   core can trust it once its own copy of the     starts only on the arm level and a zero read
                   reset is released.                             pointer.
S3        high     An asynchronously asserted lane reset reaches  Two plain core flops after the reset             Structure of the synchronizer (crossings
                   running core logic within a setup window.      synchronizer before any core logic; the lane's   check); ``test=resets``.
                                                                  pointer clear one lane cycle later.
S4        high     With an empty transmit FIFO at the release,    Until the release each FIFO keeps the newest     ``test=tx_shift`` (beat phase -1, 0, +1
                   one start phase uses every sample one slot     two beats, takes the older one at the release    cycle against the slots).
                   late.                                          and then one per slot.
S5        high     After a core reset the scheduler can arm on    The scheduler arms only once the ring side has   ``test=resets`` (core reset, SYSREF on
                   SYSREF before the registers are reloaded.      sent every register again (loaded level).        the grid soon after, same latency).
S6        medium   SYSREF periods that are not a multiple of 96   SYSREF edges must be a multiple of 53,125        ``test=lock_loss`` (an off-grid edge sets
                   multiblocks move the slot phase by a cycle.    cycles apart; off-grid edges only set an error.  sysref_error and changes nothing).
========= ======== ============================================== ================================================ ==========================================
