Release 1.0
===========

Release 1.0 is commit 0781716. At that commit, from a clean checkout (no
file outside ``build/``, which is a link to the build folder of the clean
build in ``signoff_r1.rst``), ``make -k signoff THREADS=8
SIGNOFF_ARGS=--record`` gave SIGNOFF PASS at both levels and every project
check passed (exit 0, 1 h 21 min). Code has not changed since commit
38c30a6, so the make found every layout stage up to date by its content
stamps and rebuilt none: the databases are those of route_part_r3 and
route_top_r5. The make then ran the two sign-off runs (signoff_part_r5,
signoff_top_r6) and the project's checks. It also renewed
``runs/signoff.csv``, committed as 7d77700 with no other change. At
7d77700, ``signoff run signoff/NAME.toml --release`` passed at both levels
(release_part_r1, release_top_r1), with nothing in ``signoff/pending``.

Sign-off runs
-------------

The make's runs (``signoff run signoff/pimc_part.toml -j 8 --record``,
then the same for the top, with the project's checks beside it in a second
make)::

    SIGNOFF PASS pimc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pimc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs (partition with ``-j 6`` beside the top's ``-j 8``, each
with its own ``--out``; the top's ``levels`` check read the partition's
report of signoff_part_r5)::

    SIGNOFF PASS pimc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=65765 die_area_um2=18972
      core_area_um2=18393 cell_area_um2=9507.9 wire_length_um=3.4401e+05 power_mw=30.102 period_ns=0.941
      setup_slack_ns=0.002144 hold_slack_ns=0.000245 timed_endpoints=30048 exceptions=8 excepted_endpoints=1744
    SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=35726 die_area_um2=1.2127e+05
      core_area_um2=1.1976e+05 cell_area_um2=5976.2 wire_length_um=4.9437e+05 power_mw=197.4 period_ns=0.941
      setup_slack_ns=0.002986 hold_slack_ns=0.0014 timed_endpoints=24684 exceptions=12 excepted_endpoints=7658
      latency_spread_cycles=0

The release runs' ``record`` check found every figure within 2% of
``runs/signoff.csv`` (17 and 18 items). The release runs took 39 and 60
minutes, the top's mostly in DRC (3,564 s). The figures of the make's runs
and of the release runs are the same.

========================== ============================== ==============================
check                      pimc_part (release_part_r1)    pimc_top (release_top_r1)
========================== ============================== ==============================
setup slack (func, SS)     +2.1 ps                        +3.0 ps
hold slack                 +0.2 ps (shift, FF)            +1.4 ps (func, FF)
slew, capacitance          0 pins over at SS, TT, FF;     0 pins over at SS, TT, FF;
                           worst slew 301.0 ps (FF)       worst slew 311.6 ps (SS),
                           of 320                         277.8 ps (FF) of 320
port registers (core_clk)  13.7 ps of 47.1 from the mean  36.7 ps of 47.1, 0 of 405 over
clock slew (TT)            47.4 ps of 60                  52.0 ps of 60
static IR drop (estimate)  0.94% VDD, 0.87% VSS of 1%     1.43% VDD, 1.64% VSS of 2%
power (TT, estimate)       30.1 mW                        197.4 mW
DRC, LVS                   pass                           pass
bench                      17 of 17 items                 24 of 24 items
coverage, lines/branches   99.8% / 98.6%                  99.4% / 98.3%
mutants, all/control       28 of 30 / 18 of 20            28 of 30 / 15 of 20
goals                      1 of 1                         3 of 3 (die area, cycles per
                                                          sample, latency spread 0)
========================== ============================== ==============================

Power and IR drop rest on the register files' typical-only views and are
estimates, as is the slack of paths that touch a register file.

The mutants that survive are those listed in ``tb/README.rst`` (partition
3, 13, 98, 101; top 6, 26, 92, 98, 101, 106, 107), each argued there to be
equivalent.

Project checks
--------------

Run by the same make at 0781716 (``make -k -j 2 own-checks`` beside the
top's sign-off), on the same databases:

================== ===================================================================
check              result
================== ===================================================================
check-floorplan    pimc_part 17 passed, pimc_top 40 passed, 0 failed
slvt-share         0.00% SLVT of 66,459 partition and 44,170 top cells (limit 25%)
scan-shift-part    chains 0 to 3 shift (837, 837, 2842, 2841 flops)
scan-shift-top     chains 16 to 20 shift (941, 941, 940, 940, 1117 flops)
xcheck             XCHECK PASS: 8 of 8 branches ran from the release and matched the
                   model with the RLS updating; no unknown control output or cleaned
                   sample (3,094 samples)
latency-histogram  189 cycles in all 80 runs (seeds 1 to 40, two cases, skews 0 to
                   81 ns), all eight branches from the release slot in every run
throughput         8.6466 cycles per sample at TAPS 6, 7 and 8 (at most 8.65)
worst-paths        the ten worst setup and hold pairs of each level, as in
                   ``signoff_r1.rst``
================== ===================================================================

``flat-timing`` and ``gray-report`` found their reports up to date in that
make, since they were written from the same databases in the clean build
(``checks.rst``). Their reports were moved aside and both were run again at
7d77700 (``make -k -j 3 THREADS=8 flat-timing gray-report``, exit 0),
which gave the same figures::

    func_SS:  slack func SS setup worst 2.1 ps tns 0.0 ps
    func_SS:  slack func SS hold worst 16.3 ps tns 0.0 ps
    func_SS:  clock core_clk SS registers 26579 insertion 353.0 to 442.9 ps latest 477.7 ps (...) skew 89.9 ps
    func_SS:  clock lane_clk7 SS registers 846 insertion 403.5 to 413.7 ps latest 441.7 ps (...) skew 10.2 ps
    func_SS:  RESULT PASS
    shift_SS: slack shift SS setup worst 156.7 ps tns 0.0 ps
    shift_SS: slack shift SS hold worst 20.5 ps tns 0.0 ps
    func_FF:  slack func FF setup worst 225.5 ps tns 0.0 ps
    func_FF:  slack func FF hold worst 1.4 ps tns 0.0 ps
    func_FF:  clock core_clk FF registers 26579 insertion 213.7 to 293.8 ps latest 316.6 ps (...) skew 80.1 ps
    func_FF:  RESULT PASS
    shift_FF: slack shift FF setup worst 407.5 ps tns 0.0 ps
    shift_FF: slack shift FF hold worst 1.4 ps tns 0.0 ps
    SS: gray u_part0/u_buffer1/write SS worst bit 3 112.6 ps spread 21.1 ps (bits 94.0 93.8 91.5 112.6 ps)
    SS: RESULT PASS 16 buses at SS
    FF: gray u_part0/u_buffer1/write FF worst bit 3 58.4 ps spread 11.3 ps (bits 47.5 47.6 47.1 58.4 ps)
    FF: RESULT PASS 16 buses at FF

The lane clocks' skew is at most 12.2 ps at SS and 14.1 ps at FF. Every
bus's worst bit and spread are in ``gray_r1.rst``; all four copies give the
same figures.

Hand-off views
--------------

``make handoff THREADS=8`` at 7d77700, with the two manifests removed so
that the view check ran again on the views of the final databases::

    PASS pimc_part: 12 views
    PASS pimc_top: 13 views

The views are listed in ``doc/integration.rst``; none is committed.

What the release leaves open
----------------------------

Nothing in ``signoff/pending``. The README's open items stand: thin setup
margins (+2.1 ps partition, +3.0 ps top, +2.1 ps flat at SS), top hold
+1.4 ps at FF, the partitions' views timed without derate (flat timing is
the judge for paths into the partitions) and the bench's 40 s budget.
