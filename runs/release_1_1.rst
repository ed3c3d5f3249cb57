Release 1.1
===========

Release 1.1 is release 1.0 with the functional ECO of the top that keeps
the transmit beats after a core reset (``runs/eco_r1.rst``). Its layout is
attempt 11 of the ECO (code of commit b7724e1). One uninterrupted ``make -k
signoff`` from a clean clone of commit 8bf1481 with an empty build folder
rebuilt both levels of release 1.0, the ECO, both sign-offs with
``--release`` and the project's checks, and ended with exit 0 in 3 h 45 min
(Release build, below). Its databases are those of attempt 11 to the byte
(the ECO'd top's DEF, netlist and patch report), and its figures equal
those that attempt 11 recorded. ``make handoff`` then wrote the 1.1 views
from that build.

Release build
-------------

A clone of commit 8bf1481 (whose code is that of b7724e1; the commits in
between change records only) in a folder of its own, with an empty build
folder, ran::

    make -k signoff THREADS=8 SIGNOFF_ARGS=--release

on this 15-core machine, uninterrupted, from 05:30 to 09:15 (225 minutes,
exit 0). Times from the stage stamps and reports:

================================== ============ =====================================
phase                              minutes      result
================================== ============ =====================================
partition, synthesis to GDS, views 0 to 66      setup and hold as release 1.0
partition sign-off (beside the     66 to 81     SIGNOFF PASS, 28 checks
top)
top of release 1.0, synthesis to   67 to 148    flow's ECO stage: nothing to repair
GDS                                             (setup 3.0 ps, hold 1.4 ps), as
                                                release 1.0
ECO: sources, synthesis, patch,    148 to 198   hold check and repair as attempt 11
repair, filler, extraction, GDS
ECO'd top sign-off, beside the     198 to 225   SIGNOFF PASS, 30 checks; every
project's checks, then worst-paths              project check passes
================================== ============ =====================================

The make's two sign-off runs, with ``--release``::

    SIGNOFF PASS pimc_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=65765 die_area_um2=18972
      core_area_um2=18393 cell_area_um2=9507.9 wire_length_um=3.4401e+05 power_mw=30.102 period_ns=0.941
      setup_slack_ns=0.002144 hold_slack_ns=0.000245 timed_endpoints=30048 exceptions=8 excepted_endpoints=1744

    PASS  drc          3 of 3 items passed, 1624 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pimc_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=35456 die_area_um2=1.2127e+05
      core_area_um2=1.1976e+05 cell_area_um2=5985.7 wire_length_um=4.9546e+05 power_mw=197.43 period_ns=0.941
      setup_slack_ns=0.009455 hold_slack_ns=0.001339 timed_endpoints=24691 exceptions=12 excepted_endpoints=9036
      max_delays_ns=0.941 latency_spread_cycles=0

``record`` compared each run's figures with ``runs/signoff.csv`` (17 of 17
and 18 of 18 items): they are release 1.0's partition figures and attempt
11's top figures to the last digit. The clone's folder has no locked limits
beside it, so ``lock`` had nothing to compare there. The same two
configurations were then run with ``--release`` on the same build from a
checkout of the same commit beside the locked limits, where ``lock``
passes (runs release_part_clean and release_eco_clean, under Sign-off
runs).

The build's results against those of the earlier build of these records
(below), file by file: the partition's synthesized netlist, final DEF and
netlist, its three timing views and its abstract, the release 1.0 top's
synthesized netlist, final DEF and netlist, and the ECO's synthesized
netlist, patch edits (report and script), final DEF and netlist are the
same bytes; the three levels' SPEF files differ only in their date line;
the partition's and the ECO'd top's GDS compare equal in klayout's layout
comparison.

Earlier build
-------------

On a new machine, ``make -k signoff THREADS=8 SIGNOFF_ARGS=--record`` from
an empty build folder, started at 96a3b0f, rebuilt release 1.0's levels
from synthesis (partition to GDS and views in 1 h 10 min; the top's stages
after it, setup +3.0 ps and hold +1.4 ps at the flow's extraction, as in
release 1.0) and passed the partition's sign-off with ``runs/signoff.csv``
unchanged::

    SIGNOFF PASS pimc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It stopped at the ECO's first step, the start netlist's dump, which ran
before anything had made the ECO's folder (fixed in 205255a). The ECO
stages then ran by ``make final-eco THREADS=8`` on the same build, for
attempts 9 to 11 of ``runs/eco_r1.rst``; the sign-off and the project's
checks by their own targets, beside each other. A ``make -k -j 2
own-checks THREADS=4`` started by mistake during attempt 10's sign-off
rebuilt the partition's global placement and started its placement
(placement stages are stamped with ``THREADS``) and was stopped; ``make
build/pimc_part/4_place.odb THREADS=8`` rebuilt both, and the clock-tree
stage's stamp then hashed to the same value as before, so the rebuilt
placement database is byte for byte the one the later stages were built
from.

Sign-off runs
-------------

On the release build, from a checkout of commit 8bf1481 beside the locked
limits:

Partition, ``signoff run signoff/pimc_part.toml --release -j 4 --out
build/signoff/release_part_clean`` (run release_part_clean, once the
partition was built, beside the make's top layout)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pimc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the figures of the make's run above.

ECO'd top, ``signoff run signoff/pimc_top_eco.toml --release -j 6 --out
build/signoff/release_eco_clean`` (run release_eco_clean, after the make,
beside ``make handoff``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 184 s
    PASS  bench        24 of 24 items passed, 184 s
    PASS  slack        42 of 42 items passed, 388 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  equiv        6 of 6 items passed, 1590 s
    PASS  drc          3 of 3 items passed, 2135 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pimc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run took 36 minutes, with the figures of the make's run above.

On the earlier build:

Partition, ``signoff run signoff/pimc_part.toml --release -j 4 --out
build/signoff/release_part`` (run release_part_r3, 27 minutes, beside the
top's layout)::

    SIGNOFF PASS pimc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=65765 die_area_um2=18972
      core_area_um2=18393 cell_area_um2=9507.9 wire_length_um=3.4401e+05 power_mw=30.102 period_ns=0.941
      setup_slack_ns=0.002144 hold_slack_ns=0.000245 timed_endpoints=30048 exceptions=8 excepted_endpoints=1744

The figures are release 1.0's to the last digit, and ``record`` passed 17
of 17 items.

ECO'd top, ``make -k signoff-eco THREADS=8 SIGNOFF_ARGS=--record`` (run
eco_a11, excerpt in ``runs/eco_r1.rst``)::

    SIGNOFF PASS pimc_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=35456 die_area_um2=1.2127e+05
      core_area_um2=1.1976e+05 cell_area_um2=5985.7 wire_length_um=4.9546e+05 power_mw=197.43 period_ns=0.941
      setup_slack_ns=0.009455 hold_slack_ns=0.001339 timed_endpoints=24691 exceptions=12 excepted_endpoints=9036
      max_delays_ns=0.941 latency_spread_cycles=0

Goals: cells added 88 (at most 100), removed 1 (at most 10), nets
rerouted 234 (at most 250).

ECO'd top with ``--release`` (``signoff run signoff/pimc_top_eco.toml
--release -j 6 --out build/signoff/release_eco``, run release_eco_r2,
started beside eco_a11 and the project's checks)::

    PASS  bench        24 of 24 items passed, 161 s
    PASS  frozen       5 of 5 items passed, 286 s
    PASS  slack        42 of 42 items passed, 535 s
    PASS  lvs          7 of 7 items passed, 780 s
    PASS  equiv        6 of 6 items passed, 1788 s
    PASS  drc          3 of 3 items passed, 2360 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pimc_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The run took 48 minutes; its ``record`` check compared its figures with
those that eco_a11 had written to ``runs/signoff.csv``.

Earlier runs: release_eco_r1 (attempt 9) failed on the goal on rerouted
nets alone (607 of 450), with 30 checks passing. Attempt 10 passed its
sign-off (eco_a10) but broke three top scan chains, which only the
project's checks saw (``runs/eco_r1.rst``), and was not released.

Project checks
--------------

The release build's make ran ``own-checks`` (``check-floorplan`` among
them) beside the ECO'd top's sign-off, and ``worst-paths`` after it, all
passing with the figures below, which are those of the same targets run
beside eco_a11 on the earlier build:

================== ============================== ==========================================
target             input                          result
================== ============================== ==========================================
flat-timing        both routed levels, ECO'd top  PASS in func and shift at SS and FF: setup
                                                  +2.1 ps (func SS), +58.3 ps (shift SS);
                                                  hold +16.3 ps (func SS), +1.3 ps (func
                                                  and shift FF); core_clk skew 74.7 ps (SS)
                                                  and 67.4 ps (FF), latest 474.9 ps; lane
                                                  clocks skew at most 14.1 ps
gray-report        ECO'd top, SS and FF           16 buses pass at each corner
check-floorplan    pimc_part 4_place.odb,         17 passed; 40 passed
                   ECO'd top 6_eco.odb
slvt-share         both final databases           0.00% SLVT (66,459 partition and 44,257
                                                  top cells)
xcheck             release 1.1 RTL                XCHECK PASS
latency-histogram  release 1.1 bench              189 cycles in all 80 runs
throughput         release 1.1 RTL, TAPS 6, 7, 8  8.6466 cycles per sample at each
scan-shift-part    partition netlist              4 of 4 chains shift
scan-shift-top     ECO'd top netlist              chains 16 to 20 shift, 5 of 5
================== ============================== ==========================================

On attempt 10 the same targets passed except ``scan-shift-top`` (chain 16
stopped after 438 flops) and ``check-floorplan-eco`` (35 of 40: chains 16,
17 and 19 and the scan coverage), which is what sent the ECO to attempt 11.
``make check-floorplan-fault THREADS=8`` had seen the floorplan check fail
on a wire drawn into the keep-out (``runs/checks.rst``).

Hand-off
--------

``make handoff THREADS=8`` in the release build's clone, after its make,
wrote and read back both levels' views in 8.5 minutes::

    PASS pimc_part: 12 views
    PASS pimc_top: 13 views

``build/handoff/pimc_top`` holds the ECO'd top (GDS, LEF, database,
netlist with the partition's beside it, Liberty and SPEF at SS, TT and FF,
SDC of func and shift) and ``build/handoff/pimc_part`` release 1.0's
partition. Against the manifests of the earlier build's hand-off, every
view has the same size and MD5 sum except the GDS and SPEF files, whose
dates differ (their content is compared under Release build).

Test that failed on release 1.0
-------------------------------

The bench cases ``tx_early_first`` and ``tx_late_first`` (``tx_shift``)
and the ``clean_tvalid`` check of ``+test=resets`` fail on release 1.0's
RTL and pass on release 1.1's (``runs/eco_r1.rst``, Tests on release 1.0
and 1.1). The ``bench`` check passed 24 of 24 items on release 1.1 in
eco_a11 and again in the release build's make.

Open
----

- The port allowance of the ECO's hold repair (15 ps) is measured on one
  path, not computed from the flat timing's reference register.
- Every detailed-routing run of the ECO routes the clock nets with a
  non-default rule again (47 of the 234 rerouted nets); they were not held.
