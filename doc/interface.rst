Penang-PIMC interface
=====================

This page gives what is seen at the ports of ``pimc_top`` and at its
registers, and the outcome wherever two requests can meet on one address or
resource. Formats, rounding and the slot schedule are in :doc:`plan`.

Ports of pimc_top
-----------------

======================== ===== ======== ========== ==============================================
port                     dir   width    clock      function
======================== ===== ======== ========== ==============================================
core_clk                 in    1        -          core clock, 1062.5 MHz, north edge
core_rst_n               in    1        async      core reset, active low
sysref                   in    1        core_clk   SYSREF, north edge
lane_clk0..7             in    1        -          recovered lane clocks, 61.44 MHz, south edge
lane_rst_n0..7           in    1        async      lane resets, active low
lane_data0..7            in    66       lane_clkN  lane words, bit 0 earliest
tx_tdata                 in    128      core_clk   transmit streams, stream k in bits 32k+31:32k
tx_tvalid                in    4        core_clk   one bit per stream
clean_tdata              out   256      core_clk   cleaned samples, branch b in bits 32b+31:32b
clean_tvalid             out   8        core_clk   one bit per branch
ring_clk                 in    1        -          register ring clock, 100 MHz
ring_rst_n               in    1        async      ring reset, active low
ring_in_data             in    8        ring_clk   ring bytes in
ring_in_valid            in    1        ring_clk
ring_out_data            out   8        ring_clk   ring bytes out
ring_out_valid           out   1        ring_clk
scan_en                  in    1        -          scan shift enable, 0 in func mode
test_mode                in    1        -          test mode, 0 in func mode
scan_in                  in    21       shift      chain inputs
scan_out                 out   21       shift      chain outputs
======================== ===== ======== ========== ==============================================

Samples are complex, I in bits [15:0] and Q in bits [31:16] of each 32-bit
field. There is no TREADY in either direction: the block takes every
transmit beat and presents one cleaned sample per branch per slot.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a synchronizer in its own domain. While a domain is in reset
no port behind it accepts a transfer: transmit beats, lane words and ring
bytes are ignored, ``clean_tvalid`` and ``ring_out_valid`` are low. Both valids
clear asynchronously, so ``clean_tvalid`` falls when ``core_rst_n`` is asserted
and ``ring_out_valid`` when ``ring_rst_n`` is, each after its reset
synchronizer's clear-to-output and wire delay rather than at a clock edge.
``clean_tvalid`` then stays low until the release slot that follows the
reset.

=================== ===============================================================
reset alone         outcome
=================== ===============================================================
core_rst_n          All eight branches muted, buffers emptied, scheduler disarmed,
                    register copies at their defaults until the ring has sent them
                    again. The scheduler arms again on the next SYSREF edge after
                    the reload, and all branches rejoin at the release.
lane_rst_nN         No sample of branch N leaves the east port from the sixth core
                    edge after lane_rst_nN falls, and samples of earlier slots still
                    in the pipeline are dropped. Its RLS updates stop, both pointers
                    return to zero, and the branch rejoins at a later multiblock
                    boundary in the same slot as the others. The lane clock may
                    stop while the reset is held.
ring_rst_n          Ring registers to their defaults. The core copies keep their
                    values until the ring sends them again, one whole register at a
                    time at a slot strobe. Only the load mark (``STATUS`` bit 3 and
                    its core copy) clears at once, so a scheduler whose phase is not
                    yet set waits for the reload.
=================== ===============================================================

The first access after a reset ends is served normally: a ring packet that
starts in the first ring cycle after ``ring_rst_n`` is released is taken, and
a transmit beat in the first core cycle after the core reset is released is
kept (the FIFO is not yet released, so it keeps the newest two). The first
core cycle is the one whose edge is the first to sample ``core_rst_n`` high.
``core_rst_n`` must rise at least the flop's recovery time before that edge,
or the release counts from the next one.

In the ``lane_rst_nN`` row a sample leaves the east port at the first core
edge that samples it there, as the latency counts it (:doc:`plan`). The edges
are counted from the first one that the fall of ``lane_rst_nN`` precedes by
the synchronizer's clear-to-output and a setup time.

SYSREF
------

``sysref`` is synchronous to ``core_clk``. Its rising edges must lie on one
grid of 53,125 core cycles (96 multiblocks) for every block on the chip and
after every reset. The first edge after the scheduler arms sets the phase;
later edges off the grid set ``sysref_error``. An edge is the first core edge
that samples ``sysref`` high after one that samples it low.

Lanes
-----

``lane_dataN`` is launched by the PHY on ``lane_clkN`` and is valid from 1.0
ns to 5.7 ns after the clock edge at the pin. The lanes of one block may
arrive up to 81 ns apart. The PHY black-box view is ``flow/phy/pimc_phy.v``.

Register ring
-------------

The ring carries packets of six bytes, ``ring_in_valid`` high for all six in
consecutive ring cycles, with at least one idle cycle between packets. The
byte count restarts after every idle cycle. A shorter packet writes nothing
and is otherwise passed as a full one would be, acknowledge bit and read bytes
included, except that a lone header byte passes unchanged. Bytes after the
sixth pass unchanged. A packet whose first byte arrives while the ring is in
reset is dropped whole; one whose first byte arrives in the first ring cycle
after the reset is taken.

===== ===================================================================
byte  content
===== ===================================================================
0     bit 7 write (1) or read (0), bit 6 acknowledge, bits 5:3 are ignored,
      bits 2:0 node
1     register address
2-5   data, most significant byte first
===== ===================================================================

There are five nodes in a chain: node 0 (top) first, then nodes 1 to 4
(partitions 0 to 3). Each node delays the stream by one ring cycle, so a
packet leaves ``ring_out`` five cycles after it enters. A node whose number
matches a packet performs it and sets the acknowledge bit: a write updates a
writable register, a read replaces the data bytes with the register's value.
Other nodes pass the packet unchanged. A packet whose node or address matches
nothing, or that writes a read-only register, leaves with the acknowledge bit
clear. A packet that arrives with the acknowledge bit set is passed
unchanged.

Register values reach the core through a level request and acknowledge
handshake. A write marks its register, and marked registers cross one at a
time, lowest node and address first. A write is applied in the core at most 14
ring cycles after its last byte passes its node, at a slot strobe once slots
run, provided no register ahead of it (a lower node, or a lower address in its
node) is marked before it crosses. Writes to one register reach the core in
order, and the core never sees a value that was not written. A value that is
overwritten before it has crossed is skipped, and the last one always stays.
After either side leaves reset the ring side sends every register again and
then marks the copies loaded.

Reads return the ring side's value, and each data byte is taken as it passes
the node. Status registers are sampled from the core continuously. Each data
byte of a ``STATUS`` read returns the core's status of at most 16 ring cycles
before that byte leaves the node, so the two bytes of node 0's ``STATUS`` can
come from successive samples. While the core is in reset, ``STATUS`` reads
zero from at most five ring cycles after ``core_rst_n`` falls. Registers keep
only their defined bits and read back zero-extended.

Node 0 (top)

======= ================ ===== ========== ============================================
address name             type  reset      function
======= ================ ===== ========== ============================================
0x00    ID               RO    0x50494D43 identification
0x01    CONTROL          RW    0          bit 0 enable: arm on the next SYSREF; bit 1
                                          clear: while set, sticky status is held clear
0x02    RELEASE_INDEX    RW    2          multiblock index of the release, bits 7:0, at least 1
0x03    RELEASE_DELAY    RW    16         release delay in slots, bits 7:0
0x04    NCO_INCREMENT    RW    0          NCO phase step per sample
0x05    STATUS           RO    0          bit 0 phase set, bit 1 sysref_error (sticky), bit 2
                                          released, bit 3 loaded, bits 7:4 transmit overflow,
                                          bits 11:8 transmit underflow (sticky, per stream)
======= ================ ===== ========== ============================================

Nodes 1 to 4 (partition ``p`` = node - 1, branches ``2p`` and ``2p+1``)

=========== ================ ===== ======= ============================================
address     name             type  reset   function
=========== ================ ===== ======= ============================================
0x00-0x07   DELAY_A[t]       RW    2       delay of branch 2p, term t, bits 7:0
0x08-0x0F   DELAY_B[t]       RW    2       delay of branch 2p+1, term t, bits 7:0
0x10        TERM_MASK_A      RW    0xFF    selected terms of branch 2p
0x11        TERM_MASK_B      RW    0xFF    selected terms of branch 2p+1
0x12        RLS_CONTROL      RW    0       bit 0 enable branch 2p, bit 1 enable branch 2p+1
0x13        RLS_BETA         RW    65207   square root of the forgetting factor, Q0.16
0x14        RLS_DELTA        RW    64      initial diagonal, Q6.14
0x15        RLS_FLOOR        RW    4       diagonal floor, Q6.14
0x16        STATUS           RO    0       per lane (bits 3:0 lane 2p, 7:4 lane 2p+1): bit 0
                                           locked, bit 1 running, bit 2 overflow (sticky), bit 3
                                           fault (sticky: underflow, lost mark or lock). Bit 0
                                           (locked) reads 0 while the lane is in reset.
=========== ================ ===== ======= ============================================

Where requests meet
-------------------

=============================================== ===============================================
case                                            outcome
=============================================== ===============================================
ring write to a register during traffic         applied between two slots; a delay or mask is
                                                used whole from the next slot, never half
ring write and status sample in one cycle       both served; status reads lag as given in
                                                `Register ring`_
two writes to one register in a row             applied in order, the first possibly skipped;
                                                the last one stays
delay-line write and read in one slot           a delay of 2 to 254 never reads the word being
                                                written; the order is free
new weights and a slot in progress              weights change only at a slot strobe
SYSREF edge while armed                         the first sets the phase; later ones are checked
lane reset during its read slot                 no sample of the branch leaves the east port
                                                from the sixth core edge after the reset falls
                                                (`Resets`_), earlier slots still in the
                                                pipeline included, and nothing of the lane
                                                leaves until it rejoins
core reset during a ring transfer               the transfer is repeated after the reset
=============================================== ===============================================
