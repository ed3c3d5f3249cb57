Throughput over the sizing range
================================

Each branch must deliver one cleaned sample every 8.65 core cycles at any
``TAPS`` from 6 to 8. The slot counter issues a slot every 53125/6144 =
8.6466 cycles on average, and a position with no selected term idles, so the
rate should not change with ``TAPS``. ``make throughput`` measures it with
the chip testbench's workload test at ``TAPS`` 6, 7 and 8, with the RTL and
the model set alike.

How the runs are set up
-----------------------

``TAPS`` is a parameter of ``pimc_part`` only. ``pimc_top`` instantiates the
four partitions without overriding it, so the top has no parameter to set.
Verilator sets ``-G`` parameters on the top module only, and it rejects a
``defparam`` or a configuration ``use`` with a path below the top
("Unsupported: defparam with more than one dot", "Unsupported: 'config use'
parameter assignment", Verilator 5.046). The target therefore builds each
bench from a copy of ``rtl/part/pimc_part.sv`` in the build folder, made by
``sed`` with only the default of ``TAPS`` changed, and passes that copy in
place of the original. A ``grep`` fails the build when the line is not found.
Nothing under ``rtl/`` or ``tb/`` is changed.

``model/gen_cases.py`` has a new ``--taps`` option (6, 7 or 8, default 8),
which sets the number of selected terms in the model's tap filter and RLS.
The target writes the workload case for each ``TAPS`` into the run folder,
and the bench is run there, because it reads ``tests/cases/<case>`` from the
folder it runs in. With ``--taps 8`` the generated case is identical to the
committed ``tests/cases/workload`` (``diff -r``). At ``TAPS`` 6 and 7 the
lanes and transmit beats are the same, and ``expected.txt`` differs.

A run passes when its log has exactly one ``FIGURE cycles_per_sample`` line,
the figure is at most ``THROUGHPUT_LIMIT`` (8.65), and the bench ends with
``BENCH PASS``, so every cleaned sample also matched the model for that
``TAPS``.

Result
------

Commit ``c3ec984`` with uncommitted changes in the working tree, among them
``flow/checks.mk`` and ``model/gen_cases.py``. ``rtl/``, ``tb/pimc_tb.sv``
and ``tests/cases`` were as committed::

    make BUILD=<scratch build folder> THREADS=2 throughput

    TAPS 6: cycles_per_sample 8.6466, BENCH PASS
    TAPS 7: cycles_per_sample 8.6466, BENCH PASS
    TAPS 8: cycles_per_sample 8.6466, BENCH PASS
    PASS cycles_per_sample at most 8.65 at TAPS 6 7 8

==== ================= ============ ================== =========
TAPS cycles_per_sample latency      samples compared   bench
==== ================= ============ ================== =========
6    8.6466            189          1000 per branch    PASS
7    8.6466            189          1000 per branch    PASS
8    8.6466            189          1000 per branch    PASS
==== ================= ============ ================== =========

The first make, with three bench builds, three case generations and three
runs, took 8 min 24 s with two threads. A repeat with the benches built
takes about 11 s.

To see that the copy does set ``TAPS``, the bench built with ``TAPS = 8`` was
run on the case made for 6. It fails from sample 63 on, the first sample
after the first weight load::

    ERROR cycle 7788: branch 1 slot 146 (sample 63 of the release): cleaned ff15fe0b, expected fdfafb75

The model's cancellation at ``TAPS`` 6 and 7 is lower on most branches than
at 8 (``cases.log`` in each run folder), because the channel of the workload
case uses four of the eight terms and the last one or two terms of the mask
are no longer selected. The bit-exact comparison is unaffected.

Bad inputs
----------

With the limit set below the figure::

    make BUILD=<scratch build folder> THREADS=2 throughput THROUGHPUT_LIMIT=8.64

    FAIL TAPS 6: cycles_per_sample 8.6466 over 8.64, BENCH PASS (.../taps6/workload.log)

and with a test that prints no throughput figure::

    make BUILD=<scratch build folder> THREADS=2 throughput THROUGHPUT_TEST=latency

    FAIL TAPS 6: 0 cycles_per_sample lines, BENCH PASS (.../taps6/workload.log)

each failed on all three ``TAPS`` values and make stopped with an error. The
good run was repeated afterwards, so the logs in the run folders are those of
the passing run.

Not checked
-----------

* ``throughput`` is not part of ``own-checks``, so ``make signoff`` does not
  run it.
* Only the RTL was run at ``TAPS`` 6 and 7. The partition was synthesized
  and laid out at 8 only.
* One seed and one case (RLS on every branch, full mask) per ``TAPS``.
