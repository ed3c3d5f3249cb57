eco_r1: functional ECO of the top for release 1.1
==================================================

Release 1.0 loses the transmit beats of the first four core cycles after a
core reset and keeps ``clean_tvalid`` high for up to three edges after the
reset is asserted (review finding F1, ``doc/plan.rst``, Release 1.1). This
record covers the tests that show it, the netlist patch, the eleven layout
attempts and the sign-off of the last (attempt 11, run eco_a11). The partition is
release 1.0's and was not touched.

Tests on release 1.0 and 1.1
----------------------------

The release 1.1 bench (``tb/pimc_tb.sv`` with ``eco/tb.patch``, cases
``tx_early_first`` and ``tx_late_first``) was run on release 1.0's RTL and on
the patched RTL, with the Verilator flags of ``BENCH_VERILATOR``. On 1.0
nine runs pass and three fail::

    +test=tx_shift +case=tx_early_first   (lone beat in cycle 0)
    ERROR cycle 7372: after the release: STATUS of node 0 is 00000f00, expected 00000000 under mask 00000ff0
    ERROR cycle 9068: branch 3 slot 294 (sample 211 of the release): cleaned 006e021f, expected 00090007
    25 errors
    BENCH FAIL

    +test=tx_shift +case=tx_late_first    (beat in cycle 0 and one before the release)
    ERROR cycle 7788: branch 0 slot 146 (sample 63 of the release): cleaned ffff0001, expected fff5ffed
    32 errors
    BENCH FAIL

    +test=resets
    ERROR cycle 50857: clean_tvalid 11111111 while the core is in reset, asserted before edge 50856
    ERROR cycle 61357: after the core reset: STATUS of node 0 is 00000f0d, expected 0000000d under mask 00000fff
    2 errors
    BENCH FAIL

In the second case release 1.0 sets no flag, so only the data shows the
fault. Both data failures match the model run with the beats of cycles 0
to 3 dropped. On the patched RTL all twelve runs pass (``signoff run
signoff/pimc_top_eco.toml --only design,bench``: bench 24 of 24, 48 s for
the twelve runs), and the model tests in ``tests/model/test_first_beat.py``
pass. The bench's hand-made mutants of the new RTL lines (pointer, count or
read pointer not restarted, FIFO on the late reset) are each caught by both
``tx_shift`` runs.

Netlist patch
-------------

This section is the patch of attempts 1 to 9; attempt 10's smaller patch
is described under its own heading below.
``flow/eco/netlist_patch.py`` compares release 1.0's routed top with the
synthesized patched top by simulation with 2,048 random words on every
register, port and macro output (scan held at 0, ``scan_out`` left out)::

    netlist_patch: 688 of 7472 endpoints changed, 23 cuts; 205 cells added, 175 removed, 484 pins moved

The 688 endpoints are the 512 FIFO entry bits, whose write enables now
depend on the restart, the FIFOs' pointers and counts, the valid bits of
the pin registers, the sticky flags and the eight ``clean_tvalid``
registers. Twenty-three cuts right 583 of them by moving the loads of the
old write-enable nets and of the east valid bits' reset net to new nets,
so the entry multiplexers stay as they are. The other 105 get their own new
cones. The new cells are the restart and pointer logic, the two flops of
the FIFOs' synchronizer and its test-mode multiplexer. ``signoff run
--only equiv`` on the patched netlist, before any layout, passed 6 of 6 in
152 s. Run without ``--inserted 'scan_out*'`` the tool stops on the first
rewired scan output (``output port scan_out[16] changed``), as it must on a
pair it cannot patch.

Layout attempts
---------------

=========== ============================================ ===================================== =================
attempt     change                                       result                                decision
=========== ============================================ ===================================== =================
1           restart from the top's synchronizer, new     routed in 50 min, 0 violations;       buffer before
            cells at the mean of their nets, no repair   setup -2562.7 ps, 1,237 pins over     routing
            before routing                               slew (extraction)
2           patch nets buffered on global routes before  routed in 45 min, 0 violations;       placement
            routing (289 buffers)                        setup -854.7 ps, 8 pins over slew
3           new cells at the median of their nets of up  -249.9 ps on global routes after      restart too far;
            to 12 pins; repair_timing on global routes   buffering; repair_timing crashed      not routed
                                                         (signal 11) and was taken out
4           the FIFOs' own synchronizer beside them,     +71.7 ps on global routes (worst      routed
            new cells at the median of the cells they    core_clk path), hold +25.2 ps at FF;
            drive (35 buffers)                           routed: setup -159.4 ps, hold -13.5
                                                         ps, 2 slew pins, 1 start cell overlap
5           test_mode's case lifted for slew,            routed in 37 min, 0 violations;       size the patch's
            repair_timing on global routes, start        setup -180.0 ps, hold +0.3 ps, 0      cells on the
            cells sized by repair given their own        pins over slew or capacitance,        extraction
            cells back, placement checked (40 buffers)   placement check passed
=========== ============================================ ===================================== =================

In the first attempt the top's synchronizer flop (DFFASRHQNx1) drove 20
loads and 83.6 fF across the die::

    u_core_reset.stage2$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_L)  fanout 20  cap 83.6  slew 1105.9

In the second attempt new cells placed at the mean of their nets were
pulled toward the middle by the slot strobe's loads, so repair strung wire
buffers between them (worst path from ``u_scheduler/slot`` to a read
pointer, -854.7 ps). The third attempt fixed placement, but the restart
still ran about 250 um
from the middle of the north edge to the west edge, through eight
repeaters, into the write enables::

    u_core_reset.stage2$_DFF_PN0_/QN   86.2   365.4
    _548_/Y (NOR2x2)                   43.6   409.0
    wire16180 ... wire16174 (BUFx10)  445.9   854.9
    u_tx_input/eco_47 ... eco_175      198.7  1053.6
    load_slew16162 ... 16156 (BUF)     299.1  1352.7
    entry_complement[3][18]/D                 1398.5   slack -249.9

The restart is a one-cycle path at the release, so it cannot be relaxed,
and the synchronizer may not be moved away from the partitions' reset
pipes. The RTL patch therefore gives the FIFOs a synchronizer of their
own (``u_fifo_reset``), released at the same edge as the top's; where the
two resolve a release one edge apart, the FIFOs count the release from the
later edge, as the interface allows. The crossings entry of the core reset
in ``signoff/pimc_top_eco.toml`` names its two stages.

Attempt 4, routed
-----------------

``make repair-eco THREADS=8`` at commit 54b1657: the patch stage placed
the 205 cells, buffered the patch's nets on global routes (35 buffers in 8
nets, 2 cells sized) and routed 331 nets::

    patch: 205 cells added, 175 removed, 484 pins moved, 296 nets touched, 175 nets emptied
    patch: repair added 35 buffers, 331 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    elapsed 3432.93 s, peak 25377992 kB

The timing check of ``flow/eco/repair.tcl`` on its extraction::

    patched: ss setup worst -159.4 ps tns -19381.9 ps
    patched: ff hold worst -13.5 ps tns -22.2 ps
    eco check: max_slew at ss: 2 pins over the limit
    eco check: max_slew at ff: 2 pins over the limit

================================ ================== ==================
figure                           release 1.0 top    attempt 4 (routed)
================================ ================== ==================
setup, flow mode, SS             +3.0 ps            -159.4 ps
hold, flow mode, FF              +1.4 ps            -13.5 ps
pins over slew (SS, FF)          0, 0               2, 2
core_clk insertion at SS         192 to 442 ps      191 to 438 ps
router violations                0                  0
================================ ================== ==================

The setup miss runs from the scheduler's slot strobe, over release 1.0's
buffer chain to the west edge (370 ps), through patch cells that keep the
sizes synthesis gave them unplaced (an AND3x1 with 237 ps of output slew,
an AND2x2 with fanout 17) into a FIFO count, whose clock is 76 ps earlier
than the strobe's. The hold misses are at the valid bits of the transmit
pin registers (-13.5, -5.4 and -2.0 ps), whose input now comes straight
from the port buffer since the reset gate is gone, and at six partition
inputs by less than 1 ps. The slew pins are ``eco_8/A2`` (951 ps) and
``port_buffer_test_mode996/A`` (409 ps), on ``test_mode``'s new branch to
the FIFOs' synchronizer, which the flow's repair skips while ``test_mode``
is a constant of the case analysis.

Two repair passes on this database failed, and no ``6_eco.odb`` exists:

* With the start cells firm, repair sized start cells as well, and the
  placement check stopped the stage (``DPL-0033``). The overlap it names,
  ``_548_`` (the top's reset multiplexer, sized from NOR2x1 to NOR2x2)
  onto ``u_ring/u_ring_reset_core.stage1``, was already made by the patch
  stage's buffering, which also holds its start cells firm and runs no
  placement check after its second legalization. So 6_patch.odb itself
  has one overlapping start cell.
* With the start cells dont_touch for slew and setup and firm for hold
  (commit 0d939e4), ``repair_design`` stopped at a net whose load is held
  (``RSZ-3006`` at ``clean_data[218]``), ``repair_timing -setup`` stopped
  on a patch net whose global route reached one of its eight pins
  (``RSZ-0074`` at ``u_tx_input/eco_net_181_Y``), hold repair inserted 42
  buffers, and the same overlap stopped the stage.

The next attempt must size the patch's cells and add the hold buffers in
the patch stage itself, before routing, with the start cells neither sized
nor moved (``_548_`` stays NOR2x1), and buffer ``test_mode``'s new branch
there too. Sizing rather than buffering the restart logic should recover
most of the 159 ps, since 139 ps of the path are one AND3x1.

Attempt 5
---------

``make repair-eco THREADS=8`` at commit 9e2b62f. Slew repair with
``test_mode``'s case lifted, setup and hold repair on the global routes of
the patch's nets, and the start cell that repair had sized (``_548_``)
given its own cell back; the placement check passed before routing::

    [INFO RSZ-0038] Inserted 38 buffers in 9 nets.
    patch: 1 start cells given their own size back
    patch: repair added 40 buffers, 336 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    patched: ss setup worst -180.0 ps tns -28074.4 ps
    patched: ff hold worst 0.3 ps tns 0.0 ps
    eco check: max_slew at ss: 0 pins over the limit

Hold and slew are met, setup is not. The worst path is the one of attempt
4, now 20.6 ps worse because the capture clock of the FIFO counts arrives
15 ps earlier (334.4 ps against 349.6 ps)::

    u_scheduler/slot$_SDFF_PN0_/QN                     81.6   511.8
    place5559, place5558, place5557 (release 1.0)     370.4   948.0
    u_tx_input/eco_6/Y (AND3x1, slew 238.5)           139.2  1087.2
    u_tx_input/eco_4/Y (AND2x2, fanout 17)             97.9  1185.2
    eco_59, eco_57, eco_56                            216.0  1401.2
    g_stream[0].count[0]/D, required 1221.2           slack -180.0

On global routes the same path had +71.7 ps, so repair on the estimate
left the patch's cells at their synthesized sizes. The extraction-based
repair that followed stopped again (``RSZ-3006``, ``RSZ-0074``) and was
ended before its routing. The next attempt must size the patch's cells on
the extraction of the routed patch (AND3x1 to AND3x4 alone takes about 100
ps off this path) with the start cells held, and reroute only what the
sizing changes.

Attempt 6
---------

``make repair-eco THREADS=8`` at commit 6e8d61d, on attempt 5's routed
patch: sizing on the stage's own extraction (``flow/eco/size.tcl``), with
patch cells free to take any member of their family and start cells only a
variant of their own width and height. The sizing ran under incremental
global routing::

    eco: repairing (setup -180.0 ps, hold 0.3 ps, 0 pins over slew, 0 over capacitance, margin 15 ps)
    eco: 39 cells resized, 11 of them start cells (setup 8.7 ps, hold 0.3 ps, 0 pins over slew, 0 over capacitance)

The 11 start cells took a lower threshold voltage at the same drive
(``u_scheduler/_356_``, ``u_tx_input/place5555`` to ``place5559``,
``place5240``, ``_4456_``, ``u_basis_gen/place6972``, ``place6992``,
``place7014``); the patch's cells grew (``eco_6`` and ``eco_4`` among them,
inverters from x1 to x11, slew buffers to BUFx12f). Total negative slack
went to 0; the worst path left is a release 1.0 path in ``u_basis_gen``.
Legalization moved 31 patch cells (1.4 um at most) and marked 92 nets for
routing. The detailed route then started with 1.45 million violations and
6,329 pins not reached on nets that the stage had not rerouted, stopped
its connectivity check on three port nets at the south edge
(``lane_data1[4]``, ``lane_data1[5]``, ``lane_data2[12]``, far from every
patch cell) and ended on signal 11 after 2,468 s. No ``6_eco.odb`` was
written. Each of the thousands of trial swaps had marked the nets of its
cell for new global routes while their wires stayed, so the router met
guides that its wires no longer followed. A partition route ran beside it
and left about 1 GB of memory free, which may have added to the crash.

Commit 11be0de sizes with global routing idle, and swaps again under
incremental global routing only the cells whose pins change shape, so that
every net that gets new guides has its wires destroyed; variants with the
same pins keep their wires.

Attempt 7
---------

The same stage at commit 11be0de, in ``make -k signoff THREADS=8
SIGNOFF_ARGS=--record`` from an empty build folder (started at 6b72038;
11be0de changed only ``flow/eco/repair.tcl`` and landed before the stage
started). Release 1.0's levels were rebuilt first: the partition's sign-off
passed (28 checks, ``runs/signoff.csv`` written unchanged), and release
1.0's top came out of its stages with setup +3.0 ps and hold +1.4 ps at the
flow's extraction, as in release 1.0. The patch stage routed with 0
violations (956 s). The repair stage sized as in attempt 6 (39 cells, +8.7
ps), swapped only the 27 cells whose pins change shape under incremental
global routing, and still met a detailed route that started with over a
million violations and ended on signal 11 (``checkConnectivity break, net
lane_data2[18]``). With nothing else running, memory was not the cause.

The cause is the stage's single session: it extracted the database and
then routed and wrote it in the same session. Extraction drops the
router's patches from the database in its session, which release 1.0's
own timing ECO already avoids by extracting in a session of its own
(``flow/route/eco.tcl``). The make also built the failed stage twice more,
at the same time, from the ECO's sign-off and the project's checks; commit
ea601d4 starts those only once the ECO's layout is built.

Attempt 8
---------

``make repair-eco THREADS=8`` and ``make final-eco THREADS=8`` at commit
b52098e, on attempt 7's patch (the make's ``6_patch.odb``): the repair
stage in two sessions, extraction and SPEF first, then sizing and routing
on the database read afresh::

    patched: ss setup worst -180.0 ps tns -28074.4 ps
    patched: ff hold worst 0.3 ps tns 0.0 ps
    eco: 39 cells resized, 11 of them start cells (setup 8.7 ps, hold 0.3 ps, 0 pins over slew, 0 over capacitance)
    eco: 27 resized cells change pin shapes, 12 keep them
    eco: 31 cells of the patch moved in legalization, 92 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    elapsed 1720.00 s, peak 25476856 kB

    extracted: ss setup worst 8.7 ps tns 0.0 ps
    extracted: ff hold worst 0.1 ps tns 0.0 ps
    build/pimc_top_eco/6_final.gds: 185 cells, 0 errors

The detailed route took 21 minutes on 12 threads and routed clean. At the
final stage's extraction setup is +8.7 ps (SS) and hold +0.1 ps (FF).

Project checks on attempt 8
---------------------------

``make -k -j 2 own-checks THREADS=8`` at commit b52098e (the floorplan
check then crashed on the routed top's wires, fixed in the next commit and
run again by hand: 40 passed, 0 failed on ``6_eco.odb``). Latency (189
cycles in all 80 runs), throughput (8.6466 at TAPS 6, 7 and 8), the
four-state run, the SLVT share (0.00% at both levels) and scan shift (both
levels, every chain) passed. Flat timing (both routed netlists, each
partition copy with its SPEF) fails hold on the transmit valid inputs::

    slack func SS setup worst 2.1 ps tns 0.0 ps
    slack func SS hold worst -13.1 ps tns -13.1 ps
    slack func FF hold worst -7.9 ps tns -14.7 ps
    slack shift SS hold worst -12.7 ps tns -12.7 ps
    slack shift FF hold worst -6.4 ps tns -11.8 ps

    tx_tvalid[3] (in), input700 (BUFx4)               41.8 ps of data
    u_tx_input/beat_valid[3]$_SDFF_PN0_/D             slack -13.1 ps (SS)

and ``tx_tvalid[1]`` into ``beat_valid[1]`` (-6.9 ps at FF). The patch
changed the logic ahead of the pin registers' valid bits, which are now
cleared by the top's synchronizer output, and left a port path with a
single buffer. The ECO stage judges hold with the partitions' timing views
and saw +0.1 ps; in flat timing the ports' reference register (the one
nearest the mean clock arrival) is a partition register
(``u_part2/u_rls/weight_im_complement[243]``, clocked at 365.3 ps at SS).
Which register the ECO stage's timing took, and so how much of the
difference comes from the reference, has not been read yet. The ECO stage
must add hold delay on these valid inputs to the figure that flat timing
asks, with a margin.

Sign-off run of attempt 8
-------------------------

``signoff run signoff/pimc_top_eco.toml -j 8 --record --out
build/signoff/pimc_top_eco`` at commit b52098e (run eco_a8, 39 minutes,
DRC 2,315 s), beside the project's checks::

    PASS  bench        24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  frozen       4 of 5 items passed
            fail listed: 1 frozen.except names that match no change: FILLER_*
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    OPEN  slack        36 of 42 items passed
            fail hold/func/SS: -0.015519 ns (at least 0), tx_tvalid[3] to u_tx_input/beat_valid[3]$_SDFF_PN0_/D
            fail hold/func/TT: -0.012172 ns, fail hold/func/FF: -0.010812 ns (the same path); shift the same
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 602 (at most 450)
    SIGNOFF FAIL pimc_top_eco (not signed off): 27 passed; failed: frozen, goals; open: slack

Figures: cells added 245, removed 175, resized 11, moved 0; nets rerouted
602; setup +8.7 ps (func, SS); power 197.4 mW (estimate, as the register
files' views are typical only). The run wrote the ECO's figures to
``runs/signoff.csv``; they were not kept, since the run failed.

The ``frozen`` failure was the configuration's: the check does not count
the filler as a change, so the exception ``FILLER_*`` matched nothing. With
it dropped (commit after b52098e), ``signoff run signoff/pimc_top_eco.toml
--only frozen --out build/signoff/eco_frozen`` passed 5 of 5 items on the
same database.

The hold miss is the one that flat timing found above. The
``nets_rerouted`` goal was set before the run from the patch stage's 336
nets and room for the repair's buffers; the check counts 602. The goal
stays as it was set, and the miss stands in ``signoff/pending``.

Attempt 9
---------

A clean ``make -k signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty
build folder, started at 96a3b0f on a new machine, rebuilt release 1.0's
levels (partition: setup +2.1 ps, hold +3.3 ps at the flow's extraction;
top: setup +3.0 ps, hold +1.4 ps) and passed the partition's sign-off with
``runs/signoff.csv`` unchanged. It then stopped at the ECO's first step:
the start netlist's dump ran before anything had made the ECO's folder
(fixed in 205255a). The ECO stages then ran by ``make final-eco
THREADS=8``, on the same build.

The repair stage now reads hold one corner and one mode a session
(``flow/eco/hold_check.tcl``, six sessions on the patch's extraction with
the top's own SDC and the partitions' timing views). On the patch of
attempts 8 and 9 they read::

    eco hold check: SS func: setup -180.0 ps, hold -4.4 ps, reference u_basis_gen/g_multiply[1].carry_im[20]$_DFF_P_/CLK
    eco hold check: TT func: setup 153.4 ps, hold 1.9 ps, reference u_ring/u_copies.cfg_enable$_SDFFE_PN0P_/CLK
    eco hold check: FF func: setup 257.9 ps, hold 0.5 ps, reference u_crossbar/g_branch[6].data_complement[5]$_DFF_P_/CLK
    (shift the same at each corner)

    u_tx_input/beat_valid[3]$_SDFF_PN0_/D   SS -4.4   TT 1.9   FF 0.5 ps
    u_tx_input/beat_valid[1]$_SDFF_PN0_/D   SS over 30   TT 16.1   FF 5.5 ps

Sign-off read the first at -15.5, -12.2 and -10.8 ps (eco_a8, after
sizing, which moved it by 0.2 ps in the repair session), so reading one
corner a session closes little of the gap. The sessions' references are
top registers: at SS the session's core_clk mean is 390.1 ps over the
top's own registers, while flat timing's reference, nearest a mean that
counts the partitions' registers too, is a partition register clocked at
365.3 ps (attempt 8). The one-corner reading of release 1.0's routed top, FF func, gave
hold +1.4 ps, as its sign-off did, on a register-to-register path that no
reference enters. The stage therefore repairs an endpoint whose worst path
starts at an input of the core interface (``tx_tdata``, ``tx_tvalid``,
``sysref``, the ports budgeted from core_clk's reference register) from
under 15 ps to 25 ps, and every other endpoint from under 0 to 10 ps. The
allowance is the gap measured on one path, not a computed reference:
where the two part, the allowance is too small or too large. A first run
of this rule over every input took 70 lane, scan and ring pins that
sign-off passes, and was stopped before it inserted anything.

``make final-eco THREADS=8`` with the code of 11b3031::

    patched: ss setup worst -180.0 ps tns -28074.4 ps
    patched: ff hold worst 0.3 ps tns 0.0 ps
    eco: 39 cells resized, 11 of them start cells (setup 8.7 ps, hold 0.3 ps, 0 pins over slew, 0 over capacitance)
    eco: 27 resized cells change pin shapes, 12 keep them
    eco hold: u_tx_input/beat_valid[3]$_SDFF_PN0_/D: 3 buffers, estimated at SS 64.8, TT 29.0, FF 27.6 ps
    eco hold: u_tx_input/beat_valid[1]$_SDFF_PN0_/D: 2 buffers, estimated at SS 72.0, TT 38.4, FF 27.7 ps
    eco: 31 cells of the patch moved in legalization, 99 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    elapsed 1511.41 s, peak 25093064 kB

    extracted: ss setup worst 8.7 ps tns 0.0 ps
    extracted: ff hold worst 0.1 ps tns 0.0 ps
    build/pimc_top_eco/6_final.gds: 185 cells, 0 errors

The estimates are the one-corner readings plus the change that the repair
session reads at ss and ff; the buffers' new nets carry no parasitics
there. The layout picture is ``runs/pimc_top_eco_final.png``.

Sign-off run of attempt 9
-------------------------

``make -k signoff-eco THREADS=8 SIGNOFF_ARGS=--record`` (``signoff run
signoff/pimc_top_eco.toml -j 8 --record``, run eco_a9, 41 minutes, DRC
1,934 s), with the hold row dropped from ``signoff/pending``. A first run
on the same database, stopped at 17 minutes, had failed ``slack`` only
because that row named nothing failing::

    FAIL  slack        42 of 43 items passed
            fail pending/*: nothing fails under the pending row pimc_top_eco:slack: remove the row

eco_a9, excerpt::

    PASS  bench        24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    OPEN  goals        5 of 6 items passed
            fail nets_rerouted: 607 (at most 450) [open: ...]
    SIGNOFF OPEN pimc_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Figures: setup +8.7 ps (func, SS), hold +3.3 ps (FF), +10.8 ps (TT),
+20.5 ps (SS); cells added 250, removed 175, resized 11, moved 0; nets
rerouted 607; power 197.4 mW (estimate, as the register files' views are
typical only). The run wrote the ECO's figures to ``runs/signoff.csv``
for the first time, and they are kept as the ECO's record; the run itself
is not a sign-off.

The transmit valid paths now pass: the worst hold of the run is +3.3 ps at
FF, against -10.8 ps in eco_a8. The rerouted nets are 607 against the goal
of 450, five more than in eco_a8 for the buffers' nets. The goal counted
the nets that the stages route again (336 and 99); the check also counts
the neighbours that the detailed router changes. The miss stands in
``signoff/pending``.

What the rerouted-nets figure counts
------------------------------------

``flow/eco/net_changes.py`` compares the NETS sections of two DEF files.
On the DEF files that eco_a9's ``frozen`` check wrote
(``build/signoff/pimc_top_eco/frozen/start.def`` and ``final.def``)::

    net_changes: 45619 nets in the start, 45694 in the final; new 250, gone 175, routing changed 185 (93 with new connections, 92 with the same, 49 of those clock nets)

250 + 175 + 185 = 610, three more than the check's 607; which three nets
the check leaves out was not found. The patch itself made 425 of them: the
nets of the 250 added cells are new, those of the 175 removed cells are
gone. A goal of 450 could not be met by holding the neighbours' wires
alone, so the goal stands and the patch was made smaller (attempt 10). The
same script on DEF files written from attempt 9's stage databases
(``write_def``)::

    start to patch stage:  new 245, gone 175, routing changed 177 (92 with new connections, 85 with the same, 51 of those clock nets)
    patch to repair stage: new 5, gone 0, routing changed 152 (2 with new connections, 150 with the same, 49 of those clock nets)

Each detailed-routing run routes the clock nets with a non-default rule
again: the start has 54 such nets, and 51 of them changed in attempt 10's
patch stage, with their connections unchanged. The other unchanged nets
that move are neighbours of the patch's cells.

Attempt 10: a smaller patch
---------------------------

``flow/eco/netlist_patch.py`` now first gates the outputs of changed
registers with a signal that only the new netlist has, where that brings
the changed endpoints closer to their new words and changes no endpoint
that is right; the best gating of a register group (one name without its
bit index) is taken first, and only with a control that the group's own
new next state reads. The FIFO pointers and counts are then read through
``OR2`` cells with the inverted ``fifo_rst_n``, which is the new RTL's start
value of each, so the old logic that reads them computes the new function.
An endpoint left over is righted, where that serves, by holding one input
of its driver at a constant: the 32 synchronous reset terms of the
pointers, counts and valid bits go to a tie cell. ``test_mode`` is left
free in the comparison (``scan_en`` alone is held), which gives the same
688 changed endpoints and keeps the test-mode bypass of the new
synchronizer (held at 0, the patch had taken the synchronizer's flop in
its place)::

    netlist_patch: 688 of 7472 endpoints changed, 14 cuts; 36 cells added, 1 removed, 206 pins moved

The cells are the 28 ``OR2`` gates, the synchronizer's two flops, its
test-mode bypass (``NAND2``, ``OAI21``), two inverters and two tie cells.

Layout, first tries (the first at b27a2a9, the second with the placement
and buffer-removal changes of 0d6ab4d but not its shift repair):

- Three placement passes left the synchronizer where the first pass had
  put it, beside the core reset's other loads in the middle of the die,
  250 um from the FIFOs: setup -372.9 ps at SS on the patch's extraction,
  through 240 ps of repeaters and a 671 ps clock slew at the flop. The
  patch stage's ``repair_timing`` had also crashed in its buffer-removal
  move (signal 11 in ``UnbufferMove``); it now runs with
  ``-skip_buffer_removal``.
- With passes until no cell moves (six), setup at SS was -54.6 ps in
  func mode (the east valid bits' reset, now taken from the top's
  synchronizer output) and -132.6 ps in shift mode. In shift mode
  ``test_mode`` selects ``core_rst_n`` itself in the FIFOs' synchronizer,
  and its one-period bound (``flow/sdc/pimc_top.sdc``) now runs through the
  ``OR2`` gates into the read multiplexers: the flow's mode holds
  ``test_mode`` at 0 and never saw it. The estimate before routing had read
  the same path 135 ps better. The repair stage then stopped on the
  two-corner session's hold of -0.5 ps, where every one-corner list read
  at least +3.5 ps.

A third try (4426631) repaired the patch's nets in the patch stage under
the shift mode's constraints with a 40 ps margin: the estimate went from
-38.1 to +43.8 ps against that margin, about 50 ps short of what the
routed path needed, and the run was stopped in detailed routing. The
patch stage now takes a 150 ps margin there, the repair stage sizes under
the shift mode's constraints as well, and the repair stage's two-corner hold may not get worse than at the
patch (the one-corner lists decide the hold repair).

Attempt 10, the run
~~~~~~~~~~~~~~~~~~~

``make final-eco THREADS=8`` with the code of e36621e::

    patch: placement pass 6 moved 0 cells
    patch: 36 cells added, 1 removed, 206 pins moved, 70 nets touched, 1 nets emptied
    [INFO RSZ-0098] No setup violations found                         (flow mode)
    [INFO RSZ-0094] Found 602 endpoints with setup violations.        (shift mode, 150 ps margin)
        0* ...  -38.112 ... u_tx_input/g_stream\[2\].sample_complement\[5\]$_SDFFCE_PP1P_/D
    [INFO RSZ-0051] Resized 52 instances: 12 up, 0 up match, 0 down, 40 VT
    patch: 32 start cells given their own size back
    patch: repair added 16 buffers, 86 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    elapsed 1075.96 s, peak 21041620 kB

    eco hold check: SS func: setup -65.6 ps, hold 20.5 ps, 11 endpoints under 30 ps
    eco hold check: SS shift: setup -14.6 ps, hold 20.5 ps, 11 endpoints under 30 ps
    eco hold check: FF func: setup 258.0 ps, hold 1.5 ps, 5211 endpoints under 30 ps
    eco hold check: FF shift: setup 379.1 ps, hold 1.5 ps, 5428 endpoints under 30 ps
    eco hold: 0 endpoints to repair
    eco size: round 1, 87 paths under 15 ps, setup -65.6 ps, tns -160.2 ps, 320 cells on them
    eco size: round 3, 7 paths under 15 ps, setup 10.6 ps, tns 0.0 ps, 85 cells on them
    eco shift: setup -14.7 ps before sizing, 27.1 ps after, 5 cells resized
    eco: 24 cells resized, 20 of them start cells (setup 15.3 ps, hold 1.5 ps, 0 pins over slew, 0 over capacitance)
    eco: 3 cells of the patch moved in legalization, 14 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    elapsed 1380.70 s, peak 26067820 kB

    extracted: ss setup worst 15.0 ps tns 0.0 ps
    extracted: ff hold worst -0.5 ps tns -0.8 ps
    build/pimc_top_eco/6_final.gds: 181 cells, 0 errors

The func-mode miss before sizing (-65.6 ps) is the east valid bits'
reset, now taken from the top's synchronizer output on the north edge;
sizing 20 start cells to variants of their own width closed it. The
final stage's hold of -0.5 ps is the two-corner session's reading; the
sign-off run below read +3.5 ps at FF. The transmit valid bits needed no
delay buffers this time: no one-corner list had them under the port
allowance. The layout picture is ``runs/pimc_top_eco_final.png``.

Sign-off run of attempt 10
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k signoff-eco THREADS=8 SIGNOFF_ARGS=--record`` (``signoff run
signoff/pimc_top_eco.toml -j 8 --record``, run eco_a10, 28 minutes, DRC
1,651 s into the run), with the goals tightened beforehand to 100 cells
added, 10 removed and 250 nets rerouted, and ``signoff/pending`` empty::

    PASS  bench        24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS pimc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures: setup +15.0 ps (func, SS), +29.9 ps (shift, SS); hold +3.5 ps
(func, FF), +10.8 ps (TT), +20.5 ps (SS); cells added 52, removed 1,
resized 20, moved 0; nets rerouted 205; power 197.4 mW (estimate, as the
register files' views are typical only). ``runs/signoff.csv`` holds these
figures. The mutant survivors are the ones ``tb/README.rst`` lists for the
top (the patch moved ``open_pipe`` from line 178 to 179 of
``pimc_top.sv``). ``flow/eco/net_changes.py`` on the run's DEF files::

    net_changes: 45619 nets in the start, 45670 in the final; new 52, gone 1, routing changed 158 (35 with new connections, 123 with the same, 47 of those clock nets)

211 by this count against the check's 205. Of the 123 nets whose wiring
changed with their connections unchanged, 47 are clock nets with the
non-default rule, which every detailed-routing run routes again; holding
them (for instance as special nets in a scratch routing session) was not
tried.

Attempt 10 is not the release: the project's checks on it failed where
sign-off does not look. ``make scan-shift-top`` stopped on chain 16
(``chain 16 has 0 continuations after 438 flops, at net
u_tx_input/_0675_``) and ``make check-floorplan-eco`` failed chains 16, 17
and 19 and the scan coverage (3,032 of 4,879 top flops in chains). The
gating had moved the loads of six pointer and count outputs that were
buffers shared by the next flop's scan input and functional loads, so
those chains ran through an ``OR2`` with the inverted ``fifo_rst_n``.
Sign-off's equivalence compares with ``scan_en`` and ``test_mode`` at 0 and
does not trace chains. Every other project check passed on attempt 10.

Attempt 11: the chains kept
---------------------------

``flow/eco/netlist_patch.py`` now leaves on a register's output every
buffer or inverter that leads only to scan inputs, puts a scan input
behind a moved buffer back on the register's output (six pins here), and
fails if any scan input no longer follows, through buffers and inverters,
the register it followed in the start (``chain_sources``). That check
failed on a first version of the fix, which handled only one buffer
behind the register::

    netlist_patch: 1 scan inputs no longer follow their register, first [('u_tx_input/g_stream\\[2\\].entry_complement\\[3\\]\\[22\\]$_DFFE_PP_', 'SI')]

(``read_pointer[1]`` of stream 2 reaches that scan input through
``hold12412`` and ``place5959``.) With buffers followed to any depth::

    netlist_patch: 688 of 7472 endpoints changed, 14 cuts; 36 cells added, 1 removed, 210 pins moved

``make final-eco THREADS=8`` with the code of b7724e1::

    patch: placement pass 6 moved 0 cells
    patch: 36 cells added, 1 removed, 210 pins moved, 76 nets touched, 1 nets emptied
    patch: 14 start cells given their own size back
    patch: repair added 14 buffers, 90 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    elapsed 1256.93 s, peak 24434136 kB

    eco hold check: SS func: setup -53.8 ps, hold 18.2 ps, 15 endpoints under 30 ps
    eco hold check: SS shift: setup 14.1 ps, hold 18.2 ps, 15 endpoints under 30 ps
    eco hold check: FF func: setup 258.4 ps, hold 1.4 ps, 5329 endpoints under 30 ps
    eco hold check: FF shift: setup 406.7 ps, hold 1.4 ps, 5546 endpoints under 30 ps
    eco hold: u_tx_input/beat_valid[3]$_SDFF_PN0_/D at SS 18.2, TT 9.4, FF 6.4 ps a corner a session, target 25 ps
    eco hold: 21 endpoints to repair
    eco size: round 1, 18 paths under 15 ps, setup -53.8 ps, tns -120.9 ps, 153 cells on them
    eco shift: setup 14.1 ps before sizing, 51.3 ps after, 4 cells resized
    eco: 12 cells resized, 9 of them start cells (setup 9.5 ps, hold 0.0 ps, 0 pins over slew, 0 over capacitance)
    eco hold: 38 buffers at 21 endpoints
    eco: 5 cells of the patch moved in legalization, 70 nets rerouted
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0001] Found 0 pin violations.
    elapsed 1494.94 s, peak 26052088 kB

    extracted: ss setup worst 9.5 ps tns 0.0 ps
    extracted: ff hold worst 0.9 ps tns 0.0 ps
    build/pimc_top_eco/6_final.gds: 180 cells, 0 errors

This time 21 transmit pin registers (``beat_data``, ``beat_valid``) came
under the 15 ps port allowance at FF in the one-corner lists (6.4 to
14.7 ps; none in attempt 10) and took one or two delay buffers each. The
allowance is the empirical one of attempt 9. The layout picture
``runs/pimc_top_eco_final.png`` is this attempt's.

Sign-off run of attempt 11
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -k signoff-eco THREADS=8 SIGNOFF_ARGS=--record`` (run eco_a11, 34
minutes beside the project's checks, DRC 2,032 s into the run), with the
goals of attempt 10 unchanged::

    PASS  bench        24 of 24 items passed
    PASS  frozen       5 of 5 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    figures: ... cell_area_um2=5985.7 wire_length_um=4.9546e+05 power_mw=197.43 period_ns=0.941 setup_slack_ns=0.009455 hold_slack_ns=0.001339 ...
    SIGNOFF PASS pimc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Figures: setup +9.5 ps (func, SS), +58.3 ps (shift, SS, ``core_rst_n``
into the transmit FIFOs); hold +1.3 ps (func and shift, FF), +9.2 ps (TT),
+20.5 ps (SS); cells added 88, removed 1, resized 9, moved 0; nets
rerouted 234 (goal 250); power 197.4 mW (estimate, as the register files'
views are typical only). ``runs/signoff.csv`` holds these figures. The
mutant survivors are the seven of attempt 10, all listed in
``tb/README.rst``. ``flow/eco/net_changes.py`` on the run's DEF files::

    net_changes: 45619 nets in the start, 45706 in the final; new 88, gone 1, routing changed 153 (62 with new connections, 91 with the same, 47 of those clock nets)

Release build
-------------

One uninterrupted ``make -k signoff THREADS=8 SIGNOFF_ARGS=--release``
from an empty build folder ran at the code of attempt 11, from a clean
clone of commit 8bf1481, and gave attempt 11's databases to the byte
(``runs/release_1_1.rst``, Release build). The ``--release`` runs, the
project's checks and ``make handoff`` on attempt 11 are in the same
record.
