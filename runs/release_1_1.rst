Release 1.1
===========

Release 1.1 is release 1.0 with the functional ECO of the top that keeps
the transmit beats after a core reset (``runs/eco_r1.rst``). Its layout is
attempt 9 of the ECO, built with the code of commit 11b3031. It is not
signed off: the ECO configuration's sign-off is OPEN on its own goal on
rerouted nets, and so its ``--release`` run fails. Every other check of
both configurations and every project check passes.

Build
-----

On a new machine, ``make -k signoff THREADS=8 SIGNOFF_ARGS=--record`` from
an empty build folder, started at 96a3b0f, rebuilt release 1.0's levels
from synthesis (partition to GDS and views in 1 h 10 min; the top's stages
after it, setup +3.0 ps and hold +1.4 ps at the flow's extraction, as in
release 1.0) and passed the partition's sign-off with ``runs/signoff.csv``
unchanged::

    SIGNOFF PASS pimc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It stopped at the ECO's first step, the start netlist's dump, which ran
before anything had made the ECO's folder (fixed in 205255a). The ECO
stages then ran by ``make final-eco THREADS=8`` on the same build (attempt
9 of ``runs/eco_r1.rst``); the sign-off and the project's checks by their
own targets, beside each other.

Sign-off runs
-------------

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
eco_a9, excerpt in ``runs/eco_r1.rst``)::

    SIGNOFF OPEN pimc_top_eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=35456 die_area_um2=1.2127e+05
      core_area_um2=1.1976e+05 cell_area_um2=5990.7 wire_length_um=4.9715e+05 power_mw=197.44 period_ns=0.941
      setup_slack_ns=0.008675 hold_slack_ns=0.003315 timed_endpoints=24669 exceptions=12 excepted_endpoints=7666
      latency_spread_cycles=0

ECO'd top with ``--release`` (``signoff run signoff/pimc_top_eco.toml
--release -j 4 --out build/signoff/release_eco``, run release_eco_r1,
beside eco_a9, about 66 minutes, DRC 3,498 s). A release run allows nothing
open, so the goal fails it::

    PASS  drc          3 of 3 items passed, 3498 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail nets_rerouted: 607 (at most 450) [open: ...]
    SIGNOFF FAIL pimc_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

Its ``record`` check, against the figures that eco_a9 wrote, passed.

Project checks
--------------

``make -k -j 2 own-checks THREADS=8`` on attempt 9, beside eco_a9, all
passing:

================== ============================== ==========================================
target             input                          result
================== ============================== ==========================================
flat-timing        both routed levels, ECO'd top  PASS in func and shift at SS and FF: setup
                                                  +2.1 ps (func SS), hold +16.3 ps (func SS),
                                                  +2.5 ps (func FF), +20.5 ps (shift SS),
                                                  +1.5 ps (shift FF); core_clk skew 70.4 ps
                                                  (SS) and 63.8 ps (FF), latest 473.7 ps;
                                                  lane clocks skew at most 14.1 ps
gray-report        ECO'd top, SS and FF           16 buses pass at each corner
check-floorplan    pimc_part 4_place.odb,         17 passed; 40 passed
                   ECO'd top 6_eco.odb
slvt-share         both final databases           0.00% SLVT (66,459 partition and 44,245
                                                  top cells)
xcheck             release 1.1 RTL                XCHECK PASS
latency-histogram  release 1.1 bench              189 cycles in all 80 runs
throughput         release 1.1 RTL, TAPS 6, 7, 8  8.6466 cycles per sample at each
scan-shift-part    partition netlist              4 of 4 chains shift
scan-shift-top     ECO'd top netlist              chains 16 to 20 shift, 5 of 5
================== ============================== ==========================================

``make check-floorplan-fault THREADS=8`` saw the floorplan check fail on a
wire drawn into the keep-out (``runs/checks.rst``).

Hand-off
--------

``make handoff THREADS=8`` wrote and read back the views of both levels:
``build/handoff/pimc_top`` with the ECO'd top's 13 (GDS, LEF, database,
netlist with the partition's beside it, Liberty and SPEF at SS, TT and FF,
SDC of func and shift) and ``build/handoff/pimc_part`` with the
partition's 12::

    PASS pimc_part: 12 views
    PASS pimc_top: 13 views

Test that failed on release 1.0
-------------------------------

The bench cases ``tx_early_first`` and ``tx_late_first`` (``tx_shift``)
and the ``clean_tvalid`` check of ``+test=resets`` fail on release 1.0's
RTL and pass on release 1.1's (``runs/eco_r1.rst``, Tests on release 1.0
and 1.1); eco_a9's ``bench`` passed 24 of 24 items on release 1.1.

Open
----

- The goal on rerouted nets (607 of 450), in ``signoff/pending``.
- One uninterrupted ``make -k signoff`` from an empty build folder at this
  code.
