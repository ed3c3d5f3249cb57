Design review
=============

The plan was reviewed before any RTL was written, by reading it against the
requirements and working concrete cases through it. Every finding below was
fixed in the specification, and each names what covers it now: a run of the
chip testbench, a model test, a sign-off check or a make target, with the
record of its last run where ``runs/`` has one. Bench runs are named by their plusargs (see
``tb/README.rst``), model tests by their names in ``tests/model`` (``python3
-m pytest -q tests/model``, which ``make ci`` runs). Where a part of a fix has
no covering test, the entry says so.
Findings R1 to R12 come from the first review of the plan. S1 to S6 come from
a second reading of the plan, done after the specification was written. F1
is a fault of release 1.0 that its bench did not see, fixed in release 1.1.
F2 to F5 are faults of releases 1.0 and 1.1 that their benches did not see, fixed in release 1.2. P1 to P3
are weaknesses found in the power work that follows release 1.2
(``runs/power_r1.rst``).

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
     - ``test=latency`` at release indices 1 and 3 (three runs, lane skews of 0 to 81 ns from the seed) prints ``FIGURE latency_cycles``, and every other run checks the same 189 cycles. ``make latency-histogram`` gave 189 cycles in 40 of 40 runs (20 seeds, both cases, runs/checks.rst). Model test ``test_latency_same_for_release_indices``.
   * - R2
     - high
     - Transmit beats are not tied to the slots, so a beat in the last cycle of a slot can be written into the word being read, and sample numbering depends on the source's start.
     - Four-beat FIFO per stream, one sample per slot, written at position 0, first sample taken at the release slot (see S4).
     - ``test=tx_shift`` with every beat after the first one cycle early (``tx_early_first``) and late (``tx_late_first``), and ``test=workload`` at phase 0, all compared with the model. Model test ``test_transmit_fifo_phase``.
   * - R3
     - medium
     - Delay 255 reads the other half of the word written in the same slot; the macro does not define read-during-write.
     - Delays 2 to 254; other values clamped; reads before the written history return zero.
     - Delays 2 and 254 at both sample parities in ``test=workload``, ``test=tx_shift`` and ``test=masks``, compared with the model, including the slots that read before the written history. The clamp of 0, 1 and 255 is checked only in the model (``test_delay_clamp_and_history``). ``test=registers`` writes these values in traffic, but its case has the RLS off, so the weights are zero and the RTL's clamp does not show in the data.
   * - R4
     - high
     - A lane reset clears a Gray pointer in one edge (two bits change), so the core can read a value that never existed and send stale words. A stopped lane clock never applies its synchronous reset.
     - Each lane reset also synchronized into the core, the core reset into each lane; the far pointer is used only while both sides run; the branch is muted and rejoins aligned (see S2, S3).
     - ``test=resets``: all eight lane resets with the clocks running, all eight again with each release placed before a chosen lane edge and the rejoin multiblock checked, one lane reset with its clock stopped, and the core reset alone; the branches are compared with the lane stream after every rejoin. ``test=overflow`` relinks two lanes by lane resets. The reset synchronizers are checked by the sign-off crossings check at both levels (signoff_part_r3, and signoff_top_r3 with its rerun).
   * - R5
     - high
     - Register crossings by toggle leave the core copy and the ring register different after a ring reset, depending on the parity of writes.
     - Level request and acknowledge handshake; every register sent again after either side leaves reset.
     - ``test=resets`` (ring reset alone, first read in the first ring cycle and all registers read back; core reset alone after one write of ``RELEASE_INDEX`` and two of ``RELEASE_DELAY``, the last still in flight, then the same latency) and ``test=registers``. The handshake's synchronizers and held words are checked by the top's crossings check (signoff_top_r3, passed on its rerun).
   * - R6
     - high
     - After reset the factor macros hold X or old values and the delay lines old samples; one X in R spreads to every weight.
     - R = delta I and z = 0 written at every release; weights zero until the first back-substitution; reads beyond the written history return zero.
     - Every RLS run is compared with the model from its first sample, with the factor memories and delay lines in whatever state reset leaves them: zeros in the bench check, and three random starts and all ones on both netlists in the gatesim check (signoff_part_r3, signoff_top_r3). ``test=resets`` compares the outputs after its core reset, but its case has the RLS off, so it does not reach the factor memories. The four-state run (``make xcheck``, runs/xcheck_r2.rst) plays the workload case through lock, release and RLS traffic on all eight branches and passes: 10,701 factor-memory reads, none of a word never written and none unknown, and no unknown weight or cleaned sample; it fails when one factor memory's read data is forced to X.
   * - R7
     - high
     - A silent stream or a deselected term drives a diagonal to zero, and back-substitution divides by zero.
     - Deselected or small rows are rotated as the identity with a floor on the diagonal and the weight forced to zero.
     - ``test=masks +case=masks`` (deselected terms, strongest term at rows 0 and 7) and ``test=masks +case=silent`` (rows at the floor rotated as the identity, then restarted), compared with the model. Model tests ``test_identity_rows_keep_state`` and ``test_floor_stops_forgetting``.
   * - R8
     - medium
     - With fewer than eight taps the rotating crossbar drops different terms on each branch.
     - Position s of branch b is active when its term is selected; weights and rows in term order.
     - ``test=masks +case=masks`` at TAPS 8, with term 0 dropped in traffic on the odd branches. ``make throughput`` runs the workload on the RTL at TAPS 6, 7 and 8 against the model's case for each (runs/throughput_taps.rst). In the model also: ``test_masked_chip_taps_six``, ``test_masked_chip_taps_seven``, ``test_masked_chip_taps_eight`` and ``test_rls_converges_taps_six_and_seven``.
   * - R9
     - high
     - Partitions 100 um tall with the long side on the central column do not fit a 155 um die; the crossbar reach was underestimated.
     - Partitions 100 x 66 um with the short side on the central column; the crossbar output and the partition input are both registered.
     - The top's floorplan check (``make check-floorplan-pimc_top``, ``flow/check/floorplan_check.py``): each partition's column, row, orientation and core side facing the central column, and a channel of at most 12 um in each column. It passed 40 of 40 on place_top_r2 (channels of 10.80 um) and on route_top_r1's placement (runs/checks.rst). CI runs only the partition's own floorplan check (``make ci-floorplan``). The crossbar-to-partition path meets setup in the placement of place_top_r2 and in every corner of signoff_top_r3; flat timing (``make flat-timing`` on route_top_r3, runs/checks.rst) misses hold by 5.0 ps at FF on 7 of these paths into u_part2. The partition outline grew to 168.912 x 112.320 um in the same proportions (doc/plan.rst).
   * - R10
     - high
     - A 12 um channel cannot hold the 264 east and 132 west pins.
     - Strips of about 10 um along the west and east edges for pins and port registers.
     - The same floorplan runs: pins on their sides (transmit west, cleaned east, lanes south in the PHY's order, the rest north) and edge strips of 8 to 12 um, 10 um in place_top_r2. The check does not look at where the port registers sit.
   * - R11
     - high
     - Throughput over the whole run includes about 2,200 cycles of start-up and fails 8.65.
     - Measured per branch from the first cleaned sample to the last, worst branch reported.
     - ``test=workload`` prints ``FIGURE cycles_per_sample``: 8.6466 at both levels in the bench check (``signoff run ... --only bench,coverage``).
   * - R12
     - medium
     - A write side that judges fullness from the lagging read pointer sees up to nine words.
     - Overflow and underflow judged on the core side against the synchronized write pointer.
     - ``test=latency`` (lanes at 0 and 81 ns, every lane must read no sticky flag) and ``test=overflow`` (a lane 80 ns early raises the overflow flag and one 50 ns beyond the window the fault flag, both cleared after the relink).
   * - S1
     - high
     - A lane that loses lock without a reset resumes writing in a non-zero entry, so the branch stays some samples late with valid output.
     - Loss of block or multiblock lock, overflow, underflow or a misplaced multiblock mark returns the buffer to Idle (mute, clear both pointers), and the branch rejoins at a multiblock.
     - ``test=lock_loss``: 40 header errors on one lane lose block lock, and the pilot missing in two multiblocks in a row on every lane loses multiblock lock; each branch stops, sets its fault flag and rejoins with its samples compared, and after the missing pilots every branch must rejoin at the multiblock that the new lock gives. ``test=overflow`` covers overflow and underflow. No run produces a misplaced multiblock mark.
   * - S2
     - high
     - A lane reset with the lane clock stopped leaves the old write pointer in place, and the core can trust it once its own copy of the reset is released.
     - The core leaves Idle only when the synchronized write pointer reads zero, and the write side starts only on the arm level and a zero read pointer.
     - ``test=resets`` (lane clock stopped while its reset is held, then restarted, and the branch compared after the rejoin). The write side's test of a zero read pointer cannot change an output, so no bench run can cover it (mutants 6 and 26 of the top, ``tb/README.rst``).
   * - S3
     - high
     - An asynchronously asserted lane reset reaches running core logic within a setup window.
     - Two plain core flops after the reset synchronizer before any core logic; the lane's pointer clear one lane cycle later.
     - The crossings check at both levels (reset scheme of each lane reset). ``test=resets`` requires every branch to be muted within four cycles of its lane reset, and checks the two-edge release in the lane domain through the rejoin multiblock.
   * - S4
     - high
     - With an empty transmit FIFO at the release, one start phase uses every sample one slot late.
     - Until the release each FIFO keeps the newest two beats, takes the older one at the release and then one per slot.
     - ``test=tx_shift`` (beat phases -1 and +1 against the slots) and ``test=workload`` (phase 0). Model test ``test_transmit_fifo_phase``.
   * - S5
     - high
     - After a core reset the scheduler can arm on SYSREF before the registers are reloaded.
     - The scheduler arms only once the ring side has sent every register again (loaded level).
     - ``test=resets``: a core reset with the last ``RELEASE_DELAY`` write in flight and SYSREF on the grid about 9,000 cycles later; STATUS read 300 cycles before that edge must show the copies loaded and no release, and the second release must have the same latency.
   * - S6
     - medium
     - SYSREF periods that are not a multiple of 96 multiblocks move the slot phase by a cycle.
     - SYSREF edges must be a multiple of 53,125 cycles apart; off-grid edges only set an error.
     - ``test=lock_loss``: an off-grid edge sets ``sysref_error`` (STATUS of node 0 reads ``f``) and no branch leaves its slots. No run sends a second edge on the grid while the scheduler runs.
   * - F1
     - high
     - The transmit FIFOs take the pipelined core reset, which is released two edges after the synchronizer, and the pin registers' valid bits are cleared by it too. Every beat in core cycles 0 to 3 after the release of ``core_rst_n`` is lost. With one beat in cycle 0 and none until the release, transmit sample 0 is zero and the four underflow flags are set. With a beat in cycle 0 and one more before the release, every transmit sample is numbered one slot early, so each branch pairs its received samples with the wrong basis. Also, ``clean_tvalid`` can stay high for three core edges after ``core_rst_n`` is asserted.
     - The FIFOs' pointers and counts restart from empty on every edge while the output of a synchronizer of their own (``u_fifo_reset``, beside them) is low, and still write the beat that the pin registers hold, which have no reset. The beat of cycle 0 is then written at the last edge in reset. The east valid bits are cleared by the top's synchronizer output (asynchronously from release 1.2, F5). ``K_TX`` and the numbering rule are unchanged. Release 1.1, a functional ECO of the routed top (commit 22d3983, ``runs/eco_r1.rst``), in ``rtl/`` itself from release 1.2.
     - Release 1.1 bench: ``test=tx_shift`` with ``tx_early_first`` (lone beat in cycle 0) and ``tx_late_first`` (beat in cycle 0 and one before the release), checked on the RLS data and the STATUS flags, and ``test=resets``, which checks ``clean_tvalid`` from the first edge after the assertion. All three end in BENCH FAIL on release 1.0's RTL and pass on 1.1 (``runs/eco_r1.rst``). Model tests in ``tests/model/test_first_beat.py``.
   * - F2
     - medium
     - A lane held in reset with its clock stopped reads locked. The receiver clears its lock with a synchronous reset, which needs a lane edge, and STATUS bit 0 and ``stat_laneN[0]`` came from the synchronized lock alone. With the clock stopped in traffic before its first edge after the assertion, or never started after power-up, the bit can stay at 1 for as long as the reset is held.
     - The status bit is the synchronized lock qualified by the synchronized lane reset (``lane_ready``), as arming already was. The other lane-side values that the core uses, the lock and the write pointer, are used only while ``lane_ready`` is high or while the read side runs, and the read side is reset through two plain flops.
     - ``+test=lane_reset_lock``: a locked lane's clock is stopped before its reset is asserted, and four STATUS reads in reset must show the lock bit at 0. It fails on the RTL before the mends (commit 611312b) and passes on release 1.2's (``runs/release_1_2.rst``). The power-up case, with the clock never started, is in the same run but can show the fault only if the simulator powers the lock flop up set.
   * - F3
     - high
     - A write of ``NCO_INCREMENT`` in traffic tears one phase step. The NCO added bits 15:0 at position 7 and bits 31:16 one cycle later from the core copy, and a write reaches the copy in the cycle after a slot strobe, which falls between the two halves. The phase keeps the offset until the next release, so every branch departs from the model. A ring reset alone in traffic tore a step the same way, since it returned the copy to its default at any cycle.
     - The NCO reads the increment once for each step, at position 7, and holds the upper half for the next cycle. A ring reset no longer resets the core copies (F5), so they change only at a slot strobe. The other copies were checked for reads over several cycles: the delay lines register each delay once for each use, the masks are taken again at the slot strobe by the top and by the partitions, the release index and delay are read in the wrap cycle alone, the RLS parameters are taken at the snapshot slot (F4) and ``RLS_DELTA`` at the release.
     - ``+test=nco_write +seed=1 +nco_gap=8`` and ``+seed=2 +nco_gap=9``: one write of ``NCO_INCREMENT`` in traffic, with the cleaned samples of all eight branches compared with the model for every slot at which the write can be applied (case ``nco_write``). The first run fails on the RTL before the mends (commit 611312b) and passes on release 1.2's; with a 9-cycle gap the old NCO does not tear, so the second passes on both. The ring reset's tear is covered by the argument of F5, since a ring reset no longer changes the copies.
   * - F4
     - medium
     - The partition took ``RLS_BETA``, ``RLS_FLOOR`` and the RLS enables when the RLS engine took the snapshot, nine cycles after the snapshot slot's strobe, while the masks were taken at the strobe. A value that the top changes in the cycle of the next slot's ``sched_slot`` was used for the frame before it. With a floor of 30,000 every row turns as the identity and the branch's weights go to zero.
     - The partition registers ``cfg_rls_enable``, ``cfg_beta`` and ``cfg_floor`` at the snapshot slot's strobe (``snap_slot`` from the tap filter), in the cycle the filters take the masks, and the engine takes these registers.
     - ``tests/unit/part/tb_pimc_part_snapshot.sv`` (``make unit-part``, in CI): three partitions on the same stimulus, one changing the floor, beta or enable at the ``sched_slot`` of slot k+1 (must equal the reference through frame f) and one at slot k (must differ, which shows the bench can see it), at an 8-cycle and a 9-cycle gap. All six runs fail on the RTL before the mends (commit 611312b) and pass on release 1.2's.
   * - F5
     - high
     - Reset synchronizer outputs fall asynchronously and reached flops that keep running. The ``clean_tvalid`` flops took the core reset synchronizer's output as a synchronous reset, so a core reset in the aperture of the edge of a slot's output could leave some branches showing the sample and others not. Node 4's ``out_valid`` (``ring_out_valid``) did the same with the ring's synchronizer. The ring side's status word and load mark took the core reset's ring-domain synchronizer output directly, and the core copies and the core side of the ring crossing took the ring reset's core-domain synchronizer output directly, so a ring reset alone in traffic could leave a copy in use with a mix of old and default bits for a cycle.
     - The ``clean_tvalid`` flops and every ring node's ``out_valid`` clear asynchronously (the kit's asynchronous-reset flop, which scan leaves off the chains), so both port valids fall at the assertion. The ring side takes the core reset through two plain ring flops. The core copies and the core side of the crossing reset with the core's pipelined reset alone, and after a ring reset the copies return to their defaults through the ring's resend, one whole register at a slot strobe. Only the copies' load mark clears on a ring reset, through two plain core flops, so the scheduler still waits for the reload. Three paths stay and are argued here. (1) The transmit FIFOs restart from ``u_fifo_reset``'s output, combinationally, so that the first beat after the release is kept. At the assertion their pointers, count and sample can take an upset value for up to two edges, but the basis path and the sticky transmit flags that read them are cleared by the pipelined core reset two edges later, no sample computed then can leave because ``clean_tvalid`` clears at the same assertion, and a ring transfer that takes the flags in those edges is acknowledged no earlier than the ring side's own status reset, which passes the same depth of ring flops and has priority. (2) The lane receiver takes its lane synchronizer's output directly and the write side one plain lane flop after it. Both are reset as a whole, and the core's read side is reset within three core cycles (synchronizer and two plain flops), while a word written after the assertion reaches the core only after a lane edge (16.3 ns) and two more core flops. (3) The ring nodes take the ring synchronizer's output as a synchronous reset. The whole ring side is then in reset, nodes 0 and 1, which pass bytes without a reset, feed only node 2, whose entry check drops what arrives in reset, and the request to the core passes a two-flop synchronizer with the word held whole since its take.
     - ``+test=reset_valids``: ``ring_rst_n`` asserted 0.2 ns before a ring edge while a packet leaves ``ring_out``, and ``core_rst_n`` 0.2 ns before the edge that ends a slot's output cycle with all eight valids high; each port valid must be low 0.01 ns after the assertion. It fails on the RTL before the mends (commit 611312b) and passes on release 1.2's. Metastability itself cannot be simulated without delays, so the rest of this row rests on the argument above and on the crossings check at both levels, which sees the synchronizers and their schemes but not what follows them.
   * - P1
     - high
     - The partition's floorplan sized the die from the netlist's cell area at 53%. The power work's gated netlist is about 200 um2 smaller, so its first attempt came out 18,633 um2 against the frozen 18,972 um2, and the top's floorplan and pin order would have moved with it.
     - The die is the outline fixed at RTL freeze, 168.912 x 112.320 um, whatever the netlist (``flow/floorplan/pimc_part.tcl``).
     - Release 1.2's partition is built on this outline (``runs/release_1_2.rst``). ``make check-floorplan`` checks utilization but not the outline's size.
   * - P2
     - medium
     - A clock gate from synthesis can serve flops spread over the whole RLS engine (the snapshot registers of both branches). The tree builder gave one of its leaves 30 flops over 88 x 29 um, and 13 clock pins reached 69.0 ps of slew at TT against the 60 ps limit.
     - The tree stage splits any leaf whose loads span more than 70 um onto a second buffer on the same parent net (``flow/cts/cts.tcl``).
     - Sign-off's ``clocks`` check at both levels. Release 1.2 has no clock gates from synthesis, so it does not exercise the split on a gated leaf; that waits for the power work.
   * - P3
     - high
     - With the gated netlist and the smaller partition of attempt 1, the top's tree stage could not bring the west-north port strip's registers to the target latency (502.0 ps against 496.2 ps after eight delay buffers) and stopped.
     - None yet. The strips' balancing in ``flow/cts/pimc_top.tcl`` must be taught about gated branches before the power work can build a top. Release 1.2 has no gates from synthesis and is not affected.
     - Open with the power work.
