Latency over lane phases, run 2
===============================

The latency from the multiblock boundary to the east port must not depend on
the lanes' phases or on when they lock. ``make latency-histogram`` runs the
chip testbench's latency test on both release cases (``latency_r1`` and
``latency_r3``) over a range of seeds. The seed sets every lane's skew and so
its phase, and the bench gives every run one lane at 0 ns and one at 81 ns of
skew, with the other six drawn between. The latency is counted from the core
edge at which slot 0 of multiblock ``R`` starts to the edge at which the first
cleaned sample leaves (``FIGURE latency_cycles``).

Run 1 used 20 seeds. ``LATENCY_SEEDS`` in ``flow/checks.mk`` is now 40, so the
check makes 80 runs, and ``flow/check/latency_histogram.py`` checks more of
every run's log than before.

What a run must show
--------------------

============================== =====================================================
check                          taken from
============================== =====================================================
exactly one latency figure     the ``FIGURE latency_cycles`` line
bench passed                   ``BENCH PASS`` and exit status 0
one lane at 0 ns, one at 81 ns the eight ``lane N: phase ..., skew ...`` lines
all eight branches together    ``BENCH PASS`` and the eight ``branch N`` lines
one value over all runs        the histogram
============================== =====================================================

The bench prints no line with the cycle of each branch's first sample.
Instead it fails the run when a branch's first valid sample is not the
release slot's sample in that slot's output cycle, when a branch is valid in
a cycle that is no slot's output cycle, and when a branch is not running at
the end. A passing run therefore had all eight branches leave in the same
cycle. The script also requires the eight closing ``branch N`` lines to show
the same number of compared samples and no rejoin.

Result
------

The command, at commit ``c3ec984`` with uncommitted changes in the working
tree (the two files above and the ``Makefile``, whose change does not touch
the bench). ``rtl/``, ``tb/pimc_tb.sv`` and ``tests/cases`` were as
committed, and the bench was built from them as sign-off builds it::

    make BUILD=<scratch build folder> THREADS=2 latency-histogram

    latency_cycles over 80 runs, seeds 1 to 40, 2 cases
       189   80 ########################################
    PASS latency 189 cycles in all 80 runs, skews 0 to 81 ns and all eight branches from the release slot in every run

The 80 runs took 1 min 46 s with two at a time, after a bench build of
2 min 49 s. Seed 1 of ``latency_r1`` shows the skews and phases the bench
draws::

    lane 3: phase 12.677 ns, skew 81.000 ns, offset 61
    lane 6: phase 13.042 ns, skew 0.000 ns, offset 61
    FIGURE latency_cycles 189
    branch 0: 256 samples compared, 1 not predictable, 0 rejoins

Over the 640 lane phases of the 80 runs, the phases lie between 0.076 ns and
16.259 ns, so they cover the lane period of 16.273 ns.

===== ===== ==== ================ ==========================
run   seeds runs latency (cycles) runs with that latency
===== ===== ==== ================ ==========================
1     20    40   189              40
2     40    80   189              80
===== ===== ==== ================ ==========================

The value equals the specified one, ``ceil((64 R + 19) * 53125 / 6144) -
ceil(64 R * 53125 / 6144) + K_SYSREF + K_OUT`` = 164 + 3 + 22 at both
release indices.

Bad inputs
----------

The script was given a wrapper around the real bench that edits the output
of two runs over 10 seeds. Seed 7 of ``latency_r3`` reports 190 cycles, and
seed 9 of ``latency_r1`` loses its figure line::

    latency_cycles over 20 runs, seeds 1 to 10, 2 cases
       189   18 ########################################
       190    1 ##
    problem: +test=latency +case=latency_r1 +seed=9: 0 latency lines (...)
    FAIL 2 latency values, 1 problems

A second wrapper over 4 seeds moves the 81 ns lane of seed 2 to 80 ns in
the log and takes one sample from branch 5 in seed 3::

    problem: +test=latency +case=latency_r1 +seed=2: skews 0.000 to 80.317 ns, not 0 to 81 ns (...)
    problem: +test=latency +case=latency_r1 +seed=3: branches compared [255, 256] samples with 0 rejoins (...)
    FAIL 1 latency values, 2 problems

Both exit with status 1.

Not checked
-----------

* The skews are the bench's own draw. Only the two ends of the 81 ns window
  are fixed in every run, and the six lanes between are random.
* All runs use the nominal core period of 0.941 ns.
