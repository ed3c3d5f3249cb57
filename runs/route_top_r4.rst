Top, fourth pass: the three misses of route_top_r3 at their causes
====================================================================

route_top_r3 (signoff_top_r3, flat timing in runs/checks.rst) missed on
three classes. Each was read on that run's routed database before the
change; every change below went into one rebuild of the top from the clock
tree stage (placement, the partition and its views unchanged byte for
byte).

Causes read on route_top_r3
---------------------------

Electrical: 11 scan-enable pins over 320 ps at FF
  The ECO's check, rewritten to count each corner alone as sign-off does
  (``report_check_types -scenes``), lists on route_top_r3's final
  database the same 11 pins at FF as sign-off and none at SS. All hang on
  net7665, driven by the BUFx24 wire buffer wire7670 that repair_design
  put into the scan_en net (61 loads, 77 fF). repair_design had built the
  scan_en net as 81 buffers of uneven load; in the ECO it judges slew on
  its own estimate and found 2 of the 12 pins that the check counted, all
  within 1.1% of the limit.

Clocks: port skew 58.5 ps against 47.1 ps at SS on 3 registers
  Sign-off's clock sinks of the east strip, by 25 um band from the south
  end, at SS: 404 to 440 ps in the southernmost band, 367 to 411 ps in the
  rest, against the registers' mean of 381.1 ps (TT: 307 to 339 against
  292.9; FF: 253 to 282 against 243.9). The clock path of
  ``u_output_align/clean_tdata[1]`` runs from the strip tree's root at 128
  um up to a branch buffer at 174 um, back down over a repeater at 90 um to
  a sibling leaf at 7 um, 470 ps late arrival; its neighbour
  ``clean_tdata[0]`` is reached through the south branch at 435 ps. The
  tree builder had made one leaf of the east strip over 247 um (split into
  five by the flow, each sibling fed from that leaf's parent in the north
  half) and one branch over 243 um. The strip's feed was balanced on the
  strip's mean, so its south end stayed late.

Flat hold: -5.0 ps at FF into u_part2
  Two parts. (1) The partitions' chains were balanced at SS only: at FF,
  u_part2's register ``basis_data1_q[26]`` is clocked at 261.2 ps (mean of
  early and late) against the top's registers' mean of 243.9 ps, 17.3 ps
  late; at SS 406.8 against 381.1. (2) The partition's timing view is
  less pessimistic than flat timing by the derates: write_timing_model
  leaves set_timing_derate out of the checks that it writes. At FF the
  view's hold check at ``basis_data1[26]`` is 110.1 ps (fall), while the
  partition's own timing with the 5% derates gives 118.0 ps (late clock
  136.6 ps to the register, hold 5.7 ps, early data 24.3 ps): 7.9 ps, 5% of
  the clock and data paths inside the partition. The real slew at the
  partition's clock pin (55 ps at its first buffer in flat timing, against
  an ideal edge in the view) adds about 2 ps of clock delay, and the top's
  wire into the pin takes some back: the top read +0.9 ps on the view
  where flat timing reads -5.0 ps, a gap of 5.9 ps on this path.

Changes
-------

- scan_en and test_mode are built as planned distribution trees
  (``flow/cts/pimc_top_fanout.tcl``): repair's buffers go, the loads are
  grouped by location (at most 24 within 40 um at the leaves, then 4
  within 90 and 180 um, then pairs), a buffer stands at each group's
  centre, the root at the centre of the last level, and loads farther than
  110 um from their driver get repeaters once the buffers are legal.
- The ECO's check counts slew and capacitance at each corner alone as
  sign-off does and lists the pins; repair_design in the ECO works with a
  margin of 10% on slew and capacitance.
- The strips' registers are cut into north and south halves, each with
  its own root beside the core_clk port and its own chain; each half is
  balanced on its latest leaf (a delay buffer is added only if the latest
  leaf then stays within 8 ps of the target), and early leaves are padded
  up afterwards.
- The partitions' chains are balanced at SS and FF: a chain is lengthened
  only if it then stays within half a repeater of the top's registers at
  both corners.
- The top's clock tree, routing and ECO stages read
  ``flow/sdc/pimc_top_route.sdc``: the top's SDC, and in the flow mode the
  clock uncertainty at the partitions' clock pins raised by 8 ps for hold
  and 12 ps for setup, so that the top's repair allows for what the views
  leave out. Sign-off and flat timing read the top's SDC alone.
- ``split_long_leaves`` and ``repeat_long_branches`` share one walk over
  the buffered clock nets (``buffered_clock_nets``).

The run
-------

One pass with ``make -j 2 THREADS=8 final-top`` from the clock tree stage,
flow of commit c3ec984 (the top's placement of place_top_r5 and the
partition unchanged; the partition's ECO check ran again with the new
check, found nothing and copied its database). A detailed route of the
partition in another build folder ran beside it, so the times are long.

Clock tree (40 minutes)::

    scan_en: 4883 loads, 81 buffers of repair removed
    scan_en: level 1, 291 buffers (BUFx6f_ASAP7_75t_L) of at most 24 loads within 40 um
    scan_en: root at 223, 136 um for 2 buffers, 141 um from the port buffer over 1 repeaters
    scan_en: worst slew 98.0 ps at scan_en_tree_480/A over 5369 pins of the tree, SS and FF
    test_mode: worst slew 113.0 ps at u_part1/test_mode over 27 pins of the tree, SS and FF
    long leaves, pass 1: 14 leaves split
    core_clk target 423.7 ps at SS: top registers outside the strips 334.5 ps, latest partition at its shortest feed 423.7 ps
    strip west_north: 318 um, 8 repeaters, mean arrival 419.2 ps, latest leaf 424.3 ps, target 423.7 ps
    strip west_south: 421 um, 8 repeaters, mean arrival 426.6 ps, latest leaf 431.5 ps, target 423.7 ps
    strip east_north: 271 um, 10 repeaters, mean arrival 409.2 ps, latest leaf 413.0 ps, target 423.7 ps
    strip east_south: 396 um, 9 repeaters, mean arrival 421.1 ps, latest leaf 425.2 ps, target 423.7 ps
    partition u_part0: 240 um, 3 buffers, SS pin 211.2 ps + view 196.0 ps, top registers 425.4 ps; FF pin 133.9 ps + view 128.1 ps, top registers 267.1 ps
    partition u_part1: 117 um, 5 buffers, SS pin 232.2 ps + view 196.0 ps, top registers 425.4 ps; FF pin 135.4 ps + view 128.1 ps, top registers 267.1 ps
    partition u_part2: 206 um, 4 buffers, SS pin 230.0 ps + view 196.0 ps, top registers 425.4 ps; FF pin 141.4 ps + view 128.1 ps, top registers 267.1 ps
    partition u_part3: 83 um, 5 buffers, SS pin 226.5 ps + view 196.0 ps, top registers 425.4 ps; FF pin 129.8 ps + view 128.1 ps, top registers 267.1 ps
    [INFO RSZ-0032] Inserted 7630 hold buffers.
    repaired: ss setup worst 11.2 ps tns 0.0 ps
    repaired: ff hold worst 9.3 ps tns 0.0 ps

Each strip half now spreads over 4 to 5 ps between its mean and its latest
leaf on the estimate (the whole east strip had spread over 57 ps). The
tree builder's leaves in the halves were split 14 times (23 in
route_top_r3), and no branch needed a repeater. On the estimate the
partitions stand 2 to 18 ps before the top's registers at SS and 1 to 6 ps
before them at FF; u_part0 could not take another buffer without coming
late at FF.

Global route (17 minutes): no overflow, 14.22% of resources (M2 23.6%,
M7 1.7%); setup -33.0 ps at SS before repair, which includes the 12 ps of
setup allowance at the partitions' pins, and +10.5 ps after it; hold +8.9
ps after 231 hold buffers.

Detailed route (72 minutes on 12 threads, peak 19.5 GB): 0 violations,
494,278 um of wire.

Timing ECO, first round::

    routed: ss setup worst -20.7 ps tns -695.7 ps
    routed: ff hold worst -9.2 ps tns -187.6 ps
    eco check: max_slew at ss: 37 pins over the limit: part_reset_pipe[2][1]$_DFF_P_/SI, ...
    eco check: max_slew at ff: 25 pins over the limit: u_basis_gen/_18178_/A, ...
    eco: repairing (setup -20.7 ps, hold -9.2 ps, 62 pins over slew, 0 over capacitance, margin 3 ps)
    [INFO RSZ-0038] Inserted 32 buffers in 32 nets.
    [INFO RSZ-0032] Inserted 141 hold buffers.
    eco: 353 nets rerouted, 0 cells removed

None of the pins over slew is on the scan_en or test_mode trees; most
are input pins of cells in the basis generator. Second round, on the
first's result (49 minutes for the first round's incremental route)::

    eco check: max_slew at ss: 0 pins over the limit
    eco check: max_slew at ff: 0 pins over the limit
    eco check: max_capacitance at ss: 0 pins over the limit
    eco check: max_capacitance at ff: 0 pins over the limit
    eco: nothing to repair (setup 2.9 ps, hold 1.8 ps, 0 pins over slew, 0 over capacitance)

Final extraction (flow mode with the allowances, SS and FF)::

    extracted: ss setup worst 2.9 ps tns 0.0 ps
    extracted: ff hold worst 1.8 ps tns 0.0 ps
    extracted: core_clk ss insertion 192 to 443 ps, mean 390, spread 251 ps, 3771 registers, ...

The picture ``pimc_top_final.png`` is of this run's routed database.

Outcome
-------

Sign-off (signoff_top_r4, runs/signoff_top_r4.rst) and flat timing, run
directly with ``flow/check/flat_timing.tcl`` on this run's netlists and
SPEF (the make target could not run beside the next ECO pass, which
rebuilds its inputs)::

    func_SS:  slack func SS setup worst 2.1 ps tns 0.0 ps
    func_SS:  slack func SS hold worst -12.0 ps tns -12.0 ps
    func_SS:  clock core_clk SS registers 26579 insertion 352.9 to 442.9 ps latest 477.7 ps (...) skew 89.9 ps
    func_FF:  slack func FF hold worst -15.0 ps tns -15.0 ps
    func_FF:  clock core_clk FF registers 26579 insertion 213.7 to 293.8 ps latest 316.6 ps (...) skew 80.1 ps
    shift_SS: slack shift SS hold worst -13.4 ps tns -13.4 ps
    shift_FF: slack shift FF hold worst -13.6 ps tns -13.6 ps

=============================== ======================= =========================
figure                          route_top_r3            route_top_r4
=============================== ======================= =========================
sign-off electrical             11 pins over 320 ps     pass (scan_en tree: 98 ps
                                at FF                   worst on the estimate)
sign-off port skew, SS          58.5 ps (bar 47.1 ps)   36.7 ps, pass
sign-off core_clk skew          91.6 ps                 89.9 ps
sign-off clock slew, TT         41.1 ps                 52.0 ps (limit 60 ps)
sign-off setup                  +3.1 ps                 +2.9 ps
sign-off hold                   +0.5 ps                 -19.8 ps, one path
flat setup, func SS             +2.1 ps                 +2.1 ps
flat hold into u_part2, FF      -5.0 ps on 7 paths      met (every core_clk path
                                                        but one at +1.8 ps or more)
flat hold, worst                -5.0 ps (FF)            -15.0 ps (FF), one path
flat core_clk skew SS / FF      91.6 / 64.8 ps          89.9 / 80.1 ps
flat core_clk latest            470.4 ps                477.7 ps
=============================== ======================= =========================

The three misses of route_top_r3 are closed at their causes: no pin is
over its slew limit, every port register is within the bar, and flat
timing meets hold on every path into the partitions. One new miss shows in
both sign-off and flat timing, on the same endpoint: scan_in[18] to the
first flop of chain 18 (-19.8 ps in sign-off at TT, -15.0 ps flat at FF).
Its cause is in the ECO, not in this pass's changes: the ECO read the port
budgets against a reference register chosen before any parasitics were
read (runs/signoff_top_r4.rst). The ECO now reads the constraints again
on the extraction (commit d3965bd), and the top's ECO stage runs again with
it (route_top_r5).

The model gap. On the partition's views the top read the path from
``u_crossbar/g_branch[5].data_complement[26]`` into u_part2 at +0.9 ps
where flat timing read -5.0 ps on route_top_r3: the views carry no derate
in their checks (7.9 ps at FF for this pin), the real slew at the
partition's clock pin adds about 2 ps, and the top's own wire into the pin
takes some back. The allowance at the partitions' clock pins (8 ps of hold,
12 ps of setup) makes the top's repair see that gap; flat timing and
sign-off read the SDC without it.

Repeatability
-------------

A second build folder, started empty from a clone at commit 8234dea with
``make final-part views-part THREADS=8`` (beside this run), gave the
partition's ``1_synth.v``, ``6_route.odb``, ``6_final.v`` and
``6_final.def`` byte for byte as in the build that the top reads, and the
same ``6_final.spef`` but for its date line; the two GDS files differ in
1,120 bytes, which were not examined further. The top's ``4_place.odb``
built there at commit 7fe7a4f matches this run's as well.
