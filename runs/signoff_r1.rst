Sign-off from one clean build
=============================

``make -k signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build
folder. The partition's stages ran in a first make at commit 36297bd with
the shared flat-timing loader in the working tree (committed unchanged as
38c30a6; no layout input differs). That make was stopped once the
partition's views were written, and the target was started again at
commit 6f66ca5, whose ``signoff`` recipe runs the top's layout beside the
partition's sign-off. Its first step found every partition stage up to
date by its content stamps. The bench of commit 7dcf55c, the code of every
later run, adds the ring reset in a frame (tb/README.rst, K). Later
commits up to this record's change only documents and records.

Partition
---------

The partition's stages ran first, from synthesis to its views (2 h 50 min).
Every figure equals route_part_r2's, and the ECO stage again found nothing
to repair under its margin::

    pimc_part: Design area 9542 um^2 52% utilization.
    pimc_part: repaired: ss setup worst 17.7 ps tns 0.0 ps
    pimc_part: repaired: ff hold worst 9.6 ps tns 0.0 ps
    pimc_part: routed: ss setup worst 2.1 ps tns 0.0 ps
    pimc_part: eco: nothing to repair (setup 2.1 ps, hold 0.0 ps, 0 pins over slew, 0 over capacitance)
    pimc_part: extracted: ss setup worst 2.1 ps tns 0.0 ps
    pimc_part: extracted: ff hold worst 3.3 ps tns 0.0 ps
    build/pimc_part/6_final.gds: 140 cells, 0 errors

================ ===================================== =========================
stage            figures                               time (8 threads)
================ ===================================== =========================
synthesis        65,767 cells, as before               3 min
placement        52% utilization, 9,542 um2            19 min
clock tree       setup +17.7 ps SS, hold +9.6 ps FF    4.6 min
global route     no overflow                           9.8 min
detailed route   0 violations                          116 min, 22 GB
ECO              nothing to repair                     6.3 min
final and GDS    extracted setup +2.1, hold +3.3 ps    4.1 min, then the GDS
views            SS, TT and FF, one session each       a few minutes
================ ===================================== =========================

Its sign-off run (signoff_part_r4, 37 minutes on 8 threads beside the top's
placement and clock tree)::

    SIGNOFF PASS pimc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 synth_cells=65765 die_area_um2=18972
      core_area_um2=18393 cell_area_um2=9507.9 wire_length_um=3.4401e+05 power_mw=30.102 period_ns=0.941
      setup_slack_ns=0.002144 hold_slack_ns=0.000245 timed_endpoints=30048 exceptions=8 excepted_endpoints=1744

The partition's mutation run caught the floor-hold mutant (part 102) that
had survived before: 28 of 30 mutants and 18 of 20 in control logic.

Top
---

The top's synthesis (2 min) and placement gave route_top_r4's figures
(83,470 um2, 70%), and its clock tree the same slack (setup +11.2 ps SS,
hold +9.3 ps FF, 39 min). Global route took 15 min with no overflow, and
detailed route 68 min with 0 violations. The ECO stage's check, now
reading the constraints on the extraction, found::

    routed: ss setup worst -20.7 ps tns -695.7 ps
    routed: ff hold worst -19.3 ps tns -206.9 ps
    eco check: max_slew at ss: 37 pins over the limit: part_reset_pipe[2][1]$_DFF_P_/SI, ...
    eco check: max_slew at ff: 25 pins over the limit: u_basis_gen/_18178_/A, ...
    eco: repairing (setup -20.7 ps, hold -19.3 ps, 62 pins over slew, 0 over capacitance, margin 3 ps)
    eco: 360 nets rerouted, 0 cells removed

The setup figure is the flow mode's, with the allowance of
``flow/sdc/pimc_top_route.sdc`` on the partitions' pins. With the
constraints read on the extraction the check now sees the scan_in[18] hold
miss that signoff_top_r4 failed (-19.3 ps at FF against sign-off's -19.1
there), and also 62 pins over the slew limit at SS and FF, most of them
inputs in u_basis_gen. Its repair and incremental routing took 56 minutes,
and the second check found nothing left::

    routed: ss setup worst 3.0 ps tns 0.0 ps
    routed: ff hold worst 1.4 ps tns 0.0 ps
    eco: nothing to repair (setup 3.0 ps, hold 1.4 ps, 0 pins over slew, 0 over capacitance)
    extracted: ss setup worst 3.0 ps tns 0.0 ps
    extracted: ff hold worst 1.4 ps tns 0.0 ps
    build/pimc_top/6_final.gds: 181 cells, 0 errors

================ ===================================== =========================
stage            figures                               time (8 threads)
================ ===================================== =========================
synthesis        as route_top_r4                       2 min
placement        70% utilization, 83,470 um2           about 20 min
clock tree       setup +11.2 ps SS, hold +9.3 ps FF    39 min
global route     no overflow                           15 min
detailed route   0 violations                          68 min, 19 GB
ECO              check 4.6 min, repair and routing     65 min in all, 22 GB
                 56 min, check 4.3 min
final and GDS    extracted setup +3.0, hold +1.4 ps    3.3 min, then the GDS
================ ===================================== =========================

How the make ran
----------------

The outer ``make -k signoff`` was stopped twice, and its remaining steps
were run as their own make targets with the same ``THREADS=8``:

- after the partition's views, to change the ``signoff`` recipe so that the
  top's layout runs beside the partition's sign-off (commit 6f66ca5);
- when the top's GDS was written, because its ``make -k -j 4 signoff-top
  own-checks`` step had filled its four job slots with the bench builds of
  xcheck, latency-histogram and throughput and not yet started the top's
  sign-off. ``make signoff-top``, ``make -k -j 4 flat-timing gray-report``,
  ``make -k -j 2 check-floorplan slvt-share scan-shift-part
  scan-shift-top``, ``make -k -j 3 xcheck latency-histogram throughput``
  and ``make worst-paths`` then ran, none of which rebuilt a stage.

A first try at the project's checks with ``THREADS=4`` restarted the
partition's global placement, whose stamp holds the thread count. It was
stopped within a minute, before it wrote a database, and the stamp was
written again for ``THREADS=8`` with its old date; no later stage ran
again.
