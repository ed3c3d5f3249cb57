Runs
====

One line per run that decided something, newest last. Slack is at the SS
corner with 28 ps of setup uncertainty and the 5% derate (10% on the SRAMs).
Placement runs are in func mode with ideal clocks. From the clock tree on,
clocks are propagated, slack is in the flow mode (func with scan_en free and
its own paths untimed) and hold is at FF, and a routed run is timed on
extracted parasitics. Figures that involve the SRAMs rest on their
typical-only Liberty and are estimates.

=================== ========= ============ =========== ========= ===== ========= ===== =============
run                 level     stage        WNS (ps)    TNS (ns)  hold  overflow  DRC   area (um2)
=================== ========= ============ =========== ========= ===== ========= ===== =============
place_part_r1       pimc_part placement    -387.6      -615.7    -     -         -     18,965
place_part_r2       pimc_part placement    -23.0       -0.23     -     -         -     10,932
place_part_r3       pimc_part placement    +25.8       0         -     -         -     9,502
place_part_r4       pimc_part placement    +37.2       0         -     -         -     9,502
place_top_r1        pimc_top  placement    -869.4      -3.52     -     -         -     83,418
place_top_r2        pimc_top  placement    +54.2       0         -     -         -     83,410
cts_part_r1         pimc_part clock tree   +19.7       0         +4.7  -         -     9,947
route_part_r1       pimc_part routed       -1.6        -0.002    +0.3  0         0     9,967
signoff_part_r1     pimc_part sign-off     -1.6        -0.002    -23.7 0         0     9,439
place_part_r5       pimc_part placement    +30.2       0         -     -         -     9,542
cts_part_r2         pimc_part clock tree   +17.7       0         +9.6  -         -     10,016
route_part_r2       pimc_part routed       +2.1        0         +3.3  0         0     10,036
signoff_part_r2     pimc_part sign-off     +2.1        0         +0.2  0         0     9,508
cts_top_r1          pimc_top  clock tree   +15.8       0         +7.9  -         -     (trials)
place_top_r3        pimc_top  placement    +60.4       0         -     -         -     83,436
cts_top_r2          pimc_top  clock tree   +9.9        0         +9.6  -         -     84,112
route_top_r1        pimc_top  routed       +2.6        0         -5.7  0         0     -
signoff_top_r1      pimc_top  sign-off     (see rec.)  -         -5.7  0         -     -
place_top_r4        pimc_top  placement    +60.4       0         -     -         -     83,436
cts_top_r3          pimc_top  clock tree   +12.4       0         +9.6  -         -     -
route_top_r2        pimc_top  routed       +13.9       0         -5.4  0         0     -
signoff_part_r3     pimc_part sign-off     +2.1        0         +0.2  0         0     9,508
signoff_top_r2      pimc_top  sign-off     +13.9       0         -5.4  0         0     5,911
cts_top_r4          pimc_top  clock tree   -           -         -     -         -     (trials)
place_top_r5        pimc_top  placement    +52.4       0         -     -         -     83,470
cts_top_r5          pimc_top  clock tree   +13.8       0         +8.4  -         -     -
route_top_r3        pimc_top  routed       +3.1        0         +0.5  0         0     -
signoff_top_r3      pimc_top  sign-off     +3.1        0         +0.5  0         0     5,901
cts_top_r6          pimc_top  clock tree   +11.2       0         +9.3  -         -     84,266
route_top_r4        pimc_top  routed       +2.9        0         +1.8  0         0     -
signoff_top_r4      pimc_top  sign-off     +2.9        0         -19.8 0         0     5,976
route_part_r3       pimc_part routed       +2.1        0         +3.3  0         0     10,036
signoff_part_r4     pimc_part sign-off     +2.1        0         +0.2  0         0     9,508
route_top_r5        pimc_top  routed       +3.0        0         +1.4  0         0     -
signoff_top_r5      pimc_top  sign-off     +3.0        0         +1.4  0         0     5,976
signoff_part_r5     pimc_part sign-off     +2.1        0         +0.2  0         0     9,508
signoff_top_r6      pimc_top  sign-off     +3.0        0         +1.4  0         0     5,976
release_part_r1     pimc_part release      +2.1        0         +0.2  0         0     9,508
release_top_r1      pimc_top  release      +3.0        0         +1.4  0         0     5,976
release_part_r2     pimc_part release      +2.1        0         +0.2  0         0     9,508
eco_r1 attempt 1    top ECO   routed       -2562.7     -1352.2   -0.9  -         0     -
eco_r1 attempt 2    top ECO   routed       -854.7      -320.8    -0.5  -         0     -
eco_r1 attempt 3    top ECO   global route -249.9      -         -     -         -     -
eco_r1 attempt 4    top ECO   routed       -159.4      -19.4     -13.5 -         0     -
eco_r1 attempt 5    top ECO   routed       -180.0      -28.1     +0.3  -         0     -
power_base_part     pimc_part sign-off     +2.1        0         +0.2  0         0     9,508
power_base_top      pimc_top  sign-off     +9.5        0         +1.3  0         0     5,986
power_a1_part       pimc_part sign-off     +16.1       0         +2.8  0         1     9,301
power_a1_top        pimc_top  clock tree   -           -         -     -         -     (stopped)
release_part_a1     pimc_part sign-off     +16.6       0         +2.4  0         0     9,550
clock_eco_part_a1   pimc_part ECO route    -           -         -     -         298   (stopped)
release_part_r2     pimc_part sign-off     +23.1       0         +2.4  0         0     9,550
release_top_r1      pimc_top  sign-off     +9.0        0         +2.5  0         0     6,005
skew_eco_top_a1     pimc_top  ECO route    -           -         -     -         117   (stopped)
release_top_r2      pimc_top  sign-off     +7.9        0         +1.9  0         0     6,036
release12_part      pimc_part release      +23.1       0         +2.4  0         0     9,550
release12_top       pimc_top  release      +7.9        0         +1.9  0         0     6,036
=================== ========= ============ =========== ========= ===== ========= ===== =============

Runs place_part_r5 to route_part_r2 are one pass from a clean build folder,
recorded together in ``route_part_r2.rst``; cts_top_r1 is a set of trials on
a top placed without the partition's timing views (``cts_top_r1.rst``);
place_top_r3 and cts_top_r2 use the views of route_part_r2 and are recorded
in ``route_top_r1.rst``; place_top_r4 and cts_top_r3 (the second pass of the
top, with the same views) in ``route_top_r2.rst``; cts_top_r4 is a set of
trials of the tree without the builder's latency balancing
(``cts_top_r4.rst``), and place_top_r5 and cts_top_r5 (the third pass, from
synthesis) are recorded in ``route_top_r3.rst``; cts_top_r6 (the fourth
pass, from the clock tree on the placement of place_top_r5) is recorded in
``route_top_r4.rst``. Runs route_part_r3 to signoff_top_r5 are the clean
sign-off build of ``signoff_r1.rst``, whose partition stages repeat
place_part_r5 to route_part_r2 and whose top repeats place_top_r5 and
cts_top_r6 before its routing. Runs signoff_part_r5 to release_top_r1 are
release 1.0 (``release_1_0.rst``): ``make -k signoff`` at commit 0781716,
which rebuilt no stage of that build, and ``signoff run --release`` at both
levels; all four give SIGNOFF PASS. The slack of route_top_r4 and route_top_r5
is the flow's, with the allowances of ``flow/sdc/pimc_top_route.sdc``. The areas of
signoff_top_r2 to signoff_top_r4 are the top's own cells, without the partitions. Each run has a record beside this file (hold of signoff_part_r1 is the shift mode's; func hold is +0.3 ps), and ``synthesis.rst`` gives the cell
counts and the choice of TAPS. The pictures ``pimc_part_place.png`` and
``pimc_top_place.png`` are of runs place_part_r4 and place_top_r5;
``pimc_part_final.png`` and ``pimc_top_final.png`` are the routed databases
of route_part_r3 and route_top_r5 (cells, buffers in orange, macros in green,
the keep-out in red; wires are not drawn).

release_part_r2 is the partition's ``signoff run --release`` for release
1.1, on release 1.0's unchanged partition. The eco_r1 rows are the layout
attempts of release 1.1's functional ECO on release 1.0's routed top
(``eco_r1.rst``): attempt 3 was judged at global route and not routed.

The release rows from release_part_a1 on are release 1.2's
(``release_1_2.rst``); two of their names, release_part_r2 and
release_top_r1, repeat those of the release 1.0 and 1.1 runs above, and in
``release_1_2.rst``, the flow's comments and the README they mean release
1.2's runs: release_part_a1
failed ``clocks`` on 5 pins at 61.8 ps of slew at TT, the clock ECO's
incremental route on it was stopped with 298 markers, and release_part_r2 is
the second layout, with far loads moved in the tree stage, signed off with
``--record``. release_top_r1 is the top's first layout, which failed
``clocks`` on core_clk port skew (48.2 ps at SS against 47.05);
skew_eco_top_a1 stands for the port skew ECO's three incremental routes on
the second layout, each stopped by DRT-1231 after 117 markers in its first
iteration; release_top_r2 is that layout after the port skew ECO with a
full detailed route and two timing ECO rounds, signed off with
``--record``; release12_part and release12_top are ``signoff run
--release`` on release_part_r2's and release_top_r2's databases. The areas of the top's rows are its own cells. The picture
``pimc_top_r12_final.png`` is release_top_r2's routed database, and
``pimc_part_r12_final.png`` release_part_r2's.

The power rows are the power work's, first planned as release 1.2 (``power_r1.rst``): power_base_part and
power_base_top are release 1.1 rebuilt from 22d3983 and signed off again
for its power breakdown, and the a1 rows are the first attempt of release
1.2 (its partition fails sign-off on one routing marker and clock slew).

