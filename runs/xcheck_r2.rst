Four-state run, run 2
=====================

Verilator runs the chip testbench in two states, so a register that is never
reset, or a register file word that is read before it is written, shows
there only as a value that depends on ``--x-initial``. The four-state run
simulates the RTL in Icarus after Yosys has elaborated it (``read_slang``,
``proc``), so every such register and every register file word starts as X
and any read of it carries the X onward.

In run 1 the lanes carried a constant word and never locked. The scheduler
released, but every branch stayed muted, so neither the tap filters nor the
RLS engines ever ran and the register files were never read in traffic. The
bench in ``tests/xcheck/xcheck_tb.sv`` now plays the committed workload case
(``tests/cases/workload``, RLS on every branch) the way the chip testbench
does, with the same clock periods, lane timing, ring writes, SYSREF and
transmit beats. The lane skews are fixed, one lane at 0 ns, one at 81 ns and
the others between.

Sequence
--------

All resets are asserted and released (lanes, then the ring, then the core),
and the 63 writes of ``regs.txt`` go over the ring. The lanes lock, SYSREF
comes in cycle 6500 and the release follows in slot 83. The run compares
samples 0 to 300 of every branch with ``expected.txt``. After that, lane 3,
the ring and the core are each reset on their own, as in run 1.

Checks
------

Cycle 0 of a domain is its first clock edge that samples the reset high. A
value is checked in cycle ``c`` when edge ``c`` samples it, in every cycle
from cycle 9 after each release of that domain's reset.

============================== ============================ ==============================
signal                         checked                      fails the run when
============================== ============================ ==============================
``clean_tvalid[7:0]``          every core cycle             any bit X or Z
``scan_out[20:0]``             every core cycle             any bit X or Z
``clean_tdata[32b+31:32b]``    every core cycle in which    any bit X or Z
                               ``clean_tvalid[b]`` is 1
``ring_out_valid``             every ring cycle             X or Z
``ring_out_data[7:0]``         every ring cycle in which    any bit X or Z
                               ``ring_out_valid`` is 1
cleaned samples 0 to 300       against ``expected.txt``     any mismatch, or a branch
                                                            starting outside the release
                                                            slot's output cycle
weights of each partition      at every ``weight_load``     any bit X, or fewer than two
                               pulse                        branches whose weights change
                                                            at least twice
factor memories (8, 64 x 64)   every read                   a word never written, or
                                                            unknown read data
delay lines (8, 128 x 64)      every read                   unknown read data, except the
                                                            lower half of word 0
============================== ============================ ==============================

Word 0 of a delay line holds basis sample 1 in its upper half. Its lower half
belongs to sample 0, which does not exist, so it is written only when the
line wraps after 256 samples. Every branch reads sample 1 once on each of its
eight terms, and these 64 reads return the word with its lower half unknown.
The tap filter takes the upper half, and no cleaned sample was unknown.

The weights and register file pins are read through the escaped names of the
elaborated netlist (``dut.\u_part1.u_rls.u_factor0.u_macro``), because
``read_slang`` writes the design as one module apart from the register
files.

Result
------

Commit ``c3ec984`` with uncommitted changes in the working tree, among them
``tests/xcheck`` and ``flow/checks.mk``. ``rtl/`` and
``tests/cases/workload`` were as committed::

    make BUILD=<scratch build folder> THREADS=2 xcheck

    XCHECK release in cycle 7243 (latency 189, the case gives 189), traffic to cycle 9837, run ends in cycle 11061
    XCHECK 8 of 8 branches ran from the release and matched the model, 8 with the RLS updating
    XCHECK weight loads per partition: 12 12 12 12, 0 with unknown weights
    XCHECK factor memories: 10701 reads, 0 of words never written, 0 with unknown data
    XCHECK delay lines: 17148 reads, 64 of word 0 with its lower half unknown, 0 other reads with unknown data
    XCHECK clean_tvalid and scan_out: 10990 core cycles, 0 and 0 unknown
    XCHECK cleaned samples: 3094, 0 unknown
    XCHECK ring_out_valid: 1026 ring cycles, 0 unknown; ring_out_data: 378 bytes, 0 unknown
    XCHECK PASS

=============================== ======================== ================================
figure                          run 1                    run 2
=============================== ======================== ================================
lanes                           constant word, no lock   workload case, all eight locked
branches running                0                        8, from cycle 7243
cleaned samples checked         0                        3,094 (2,408 against the model)
RLS weight loads                none                     12 per partition
weight changes per branch       none                     11 (branch 3: 10)
core cycles checked             8,619                    10,990
wall time                       40 to 73 s               11 min 52 s
=============================== ======================== ================================

All eight branches gave their first sample in cycle 7243, 189 cycles after
the start of multiblock 1, which is the latency of the case. Branch 3 stops
at its lane reset after sample 300 and has not rejoined when the core reset
comes, so it has 301 samples and the others 399. The four-state run thus
shows that the factor memories are written before every read and that no
unknown value reaches an output through lock, release, twelve RLS frames
and the three single-domain resets.

Bad input
---------

With ``+force_factor_x`` the bench forces the read data of branch 0's factor
memory in partition 1 to X for 256 cycles, one RLS frame, from 600 cycles
after the release slot's strobe::

    vvp -n .../xcheck/xcheck.vvp +case=/work/main/tests/cases/workload +force_factor_x

    XCHECK forcing u_part1.u_rls.u_factor0 read data to X in cycles 7821 to 8076
    XCHECK unknown cleaned sample xxxxxxxx on branch 2 in cycle 8047
    XCHECK branch 2 sample 93: cleaned xxxxxxxx, the model gives fd940b21
    XCHECK weight loads per partition: 12 12 12 12, 11 with unknown weights
    XCHECK factor memories: 10701 reads, 0 of words never written, 1831 with unknown data
    XCHECK cleaned samples: 3094, 514 unknown
    XCHECK FAIL

Both branches of partition 1 (2 and 3) turn unknown at the next weight load,
because the engine is shared, and stay unknown. The X is written back into
the factor, so reads return unknown data long after the force ends. The run
took 9 min 45 s. It was started by hand on the compiled bench, and
``run.sh`` would fail on it because its last step requires the
``XCHECK PASS`` line.

Not checked
-----------

* One case, one set of skews and the nominal core period.
* A register that is reset while its clock runs, with a known input, still
  loads a known value and is not caught (as in run 1).
* ``clean_tdata`` is not checked while its valid bit is low.
* The run now takes about 12 minutes instead of about one, most of it before
  the release. The ring loads the core copies for about 6,000 cycles before
  SYSREF can come.
