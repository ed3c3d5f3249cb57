Release 1.2
===========

Release 1.2 mends four faults of the RTL that releases 1.0 and 1.1 share
(review findings F2 to F5 in ``doc/design_review.rst``) and implements both
levels again from the RTL with the levels' own flow. It has no other
function change, and it is built without the power work's clock gates
(``CLOCK_GATE_MIN_FLOPS`` is 0, as release 1.1 was built).

RTL changes
-----------

========= ============================== ================================================
finding   files                          change
========= ============================== ================================================
F2        ``pimc_buffer_read``           STATUS bit 0 is the synchronized lock and the
                                         synchronized lane reset (``lane_ready``)
F3        ``pimc_nco``                   the increment is read once a step, its upper
                                         half held a cycle
F4        ``pimc_part``,                 RLS enable, beta and floor registered at the
          ``pimc_tap_filter``            snapshot slot's strobe (``snap_slot``)
F5        ``pimc_output_align``,         ``clean_tvalid`` and every ring node's
          ``pimc_ring_node``,            ``out_valid`` clear asynchronously; the core
          ``pimc_ring``,                 reset reaches the ring side and the ring reset
          ``pimc_ring_copies``,          the load mark through two plain flops; the core
          ``pimc_ring_cross``            copies and the crossing's core side reset with
                                         the core alone and return to their defaults by
                                         the ring's resend
========= ============================== ================================================

The partition gains 34 flops (the snapshot's parameters) and the top 16
(the NCO's upper increment) and two pairs of plain flops. Eight port flops
of the top and three ring flops move to the kit's asynchronous-reset flop,
which has no scan twin, so they leave the scan chains.

Tests
-----

Each fault has a run that fails on the RTL before the mends (commit 611312b)
and passes on release 1.2's RTL. The chip bench's runs are built with
Verilator as sign-off builds them; the snapshot bench is
``tests/unit/part/tb_pimc_part_snapshot.sv``.

=========================================== ========================================== ===========
run                                         RTL at 611312b                             release 1.2
=========================================== ========================================== ===========
``+test=reset_valids``                      BENCH FAIL: ``ring_out_valid 1 0.01 ns     BENCH PASS
                                            after ring_rst_n fell``, ``clean_tvalid
                                            11111111 0.01 ns after core_rst_n fell``
``+test=lane_reset_lock``                   BENCH FAIL: ``lane 2 in reset, clock       BENCH PASS
                                            stopped, read 0: STATUS of node 2 is
                                            00000001``, in all four reads
``+test=nco_write +seed=1 +nco_gap=8``      BENCH FAIL: ``the cleaned samples after    BENCH PASS
                                            the NCO write match none of the 25
                                            candidates``
``+test=nco_write +seed=2 +nco_gap=9``      BENCH PASS (a 9-cycle gap tears no step)   BENCH PASS
snapshot bench, floor, beta and enable at   FAIL in all six: ``a change after the      PASS, 6 of 6
frames 3 and 4                              snapshot slot moves frame f's weights``
=========================================== ========================================== ===========

The same four chip runs, as ``make fault-runs`` in a copy of the tree with
the RTL of 611312b, gave three FAIL lines and the 9-cycle run's PASS, and
4 of 4 PASS on release 1.2. The design files keep their twelve runs, the
most that sign-off allows, and the four runs are the configurations' extra
bench. Every earlier run passes on the new RTL with logs equal to the old
ones but for source line numbers.

Metastability cannot be shown without delays. ``+test=reset_valids``
checks only that each port valid falls with its reset's assertion; the
rest of F5, and the paths that stay (the transmit FIFOs' restart, the lane
side, the ring nodes), rest on the argument in the review table.

Layout and sign-off
-------------------

Both levels were built from an empty build folder with this release's
flow, ``make final-part views-part THREADS=8`` and then ``make -k signoff
THREADS=8 SIGNOFF_ARGS=--record``.

Partition, first layout (release_part_a1). Synthesis gave 65,455 cells
(release 1.1: 65,765), the tree stage setup +12.3 ps and hold +9.9 ps after
repair, and the detailed route 0 markers after 40 minutes. Sign-off failed
on one item of its own: 5 clock pins of one lane_clk0 leaf at up to 61.8
ps of slew at TT against 60 (``clocks``). The other two failing checks,
``routing`` and ``record``, only reported pending rows of the power work
with nothing under them::

    fail slew/func/TT: 61.798 ps (at most 60), u_lane_rx0/payload[50]$_SDFF_PN0_/CLK; 5 of 7425 pins over
    figures: synth_cells=65455 die_area_um2=18972 cell_area_um2=9549.5 power_mw=30.235
      setup_slack_ns=0.016629 hold_slack_ns=0.002358 cell_power_mw=16.713

The leaf (``clknet_leaf_4_lane_clk0_regs``, a BUFx16f with 31 flops) had 24
flops within 10 um of its buffer and 7 payload and history flops 27 to 31
um away, at the end of one branch of its wire. The tree builder's
clustering balances load counts, not reach.

A clock slew ECO on the routed database came first: a stage that times the
routed level at TT, which the flow's repair never reads, and moves the far
loads of a leaf over 55 ps to a sibling buffer on the leaf's parent net. Its
check found the same 7 pins (61.8 ps, matching sign-off). Its first repair
extracted parasitics in the same session as the edit, which drops the
router's patches, and the router found 1.87 million markers; it was
stopped. Run in a session of its own, the repair's incremental detailed
route still left 302 and then 288 markers after two iterations of 9
minutes each, and with the guides limited to the routing stage's layers
298 after the first. It was stopped, since each iteration took as long as a
quarter of the full route.

The tree stage now moves loads more than 25 um from their leaf buffer to a
sibling buffer of the same kind on the same parent net, at their centroid
(``flow/cts/cts.tcl``). On the same placement it moved 37 loads of 7
leaves, and repair after the tree gave setup +11.6 ps and hold +9.8 ps.
The clock slew ECO stays in the flow ahead of the timing ECO as a check at
TT.

Partition, second layout (release_part_a2), from the same placement. The
detailed route ended with 0 markers after 47 minutes. The clock ECO's check
read 44.5 ps at worst at TT and the timing ECO's check setup +23.1 ps and
hold +2.4 ps, so neither repaired. Sign-off (in ``make -k signoff``) passed
every check but one, ``clocks``, which failed only on the pending row of
the first layout's slew miss with nothing under it. With the row removed,
``signoff run signoff/pimc_part.toml --record`` on the same database
(release_part_r2) gave SIGNOFF PASS with 28 checks::

    figures: synth_cells=65455 die_area_um2=18972 core_area_um2=18393 cell_area_um2=9550
      wire_length_um=3.4604e+05 power_mw=30.312 setup_slack_ns=0.023137 hold_slack_ns=0.002359
      timed_endpoints=30184 cell_power_mw=16.789 total_power_mw=30.312

============================== ================ ================ ===================
partition                      release 1.1      release 1.2      change
============================== ================ ================ ===================
synthesized cells              65,765           65,455           -0.5%
cell area (um2)                9,507.9          9,550            +0.4%
setup, SS (ps)                 +2.1             +23.1
hold, FF (ps)                  +0.2             +2.4
worst clock slew, TT (ps)      47.4             44.5 (flow's
                                                extraction)
power, TT, workload (mW)       30.102           30.312           +0.7% (estimate)
standard cells (mW)            16.580           16.789           +1.3%
============================== ================ ================ ===================

The 7 sibling buffers of the tree and the 34 flops of the snapshot's
parameters account for the power; the setup margin is wider than release
1.1's because the tree stage's repair landed differently, not because of a
change aimed at it.

Top (release_top_r1), on the signed-off partition's views. The tree stage
with its strip balancing ran as in release 1.1 and moved no far loads
beyond its hooks' own buffers. The detailed route ended with 0 markers in
26 minutes. The clock slew ECO's first check counted every input on a
clock net and listed 122 pins on 10 nets, the inputs of the tree's own
buffers, at up to 140.9 ps at TT, and began an incremental route. It was
stopped, and the check now counts only sinks (registers, clock gates and
macros), as sign-off's check does: worst 39.3 ps at TT, nothing to
repair. The timing ECO then found setup +4.9 ps, hold -17.5 ps and 21 pins
over the slew limit, repaired them with 579 nets rerouted (0 markers), and
its second check read setup +9.0 ps and hold +2.5 ps.

The first top sign-off in ``make -k signoff`` did not finish: a memory
guard of the session's own, meant for runaway simulations, killed the
sign-off's Python at 11 GB. It was run again by hand on the same database::

    SIGNOFF FAIL pimc_top (not signed off): 28 passed; failed: clocks
    fail port_skew/func/SS/core_clk: 0.048249 ns (at most 0.04705), u_tx_input/beat_data[33]$_DFF_P_/CLK
      at 0.4364, mean 0.3882; 3 of 404 port registers over
    figures: synth_cells=35472 die_area_um2=1.2127e+05 cell_area_um2=6004.9 wire_length_um=4.8782e+05
      power_mw=198.47 setup_slack_ns=0.009011 hold_slack_ns=0.002469 cell_power_mw=18.367

Every other check passed, DRC, LVS, equivalence, mutants and IR drop
among them. The miss is the spread of clock arrival over the top's port
registers: three registers of the west transmit strip are clocked up to
48.2 ps after the mean against a budget of 47.05 ps. Release 1.1's top
(22d3983) met it with the same strip balancing; this layout's tree came out
differently and the balancing in ``flow/cts/pimc_top.tcl`` was not run
again, for lack of time in this session. With the failure, sign-off wrote
no record, so ``runs/signoff.csv`` keeps release 1.1's top figures. It
stays open in ``signoff/pending``.

The project's checks, run beside it on release_top_r1's databases:

============================== ===================================================
check                          result
============================== ===================================================
``flat-timing``                FAIL: hold -1.3 ps in shift at FF, from
                               ``lane_data1[65]`` to
                               ``u_part0/u_lane_rx1/word_current[65]``; func SS
                               setup +9.0 ps, func FF hold +2.5 ps, shift SS
                               setup +61.1 ps and hold +15.6 ps; core_clk skew
                               89.7 ps at SS
``gray-report``                PASS, 16 buses at SS and FF
``check-floorplan``            PASS, 17 of 17 (partition) and 40 of 40 (top)
``slvt-share``                 PASS, 0% at both levels
``xcheck``                     PASS, no X or Z on the control outputs
``latency-histogram``          PASS, 189 cycles in 80 of 80 runs
``throughput``                 PASS, 8.6466 at TAPS 6, 7 and 8
``scan-shift-part``, ``-top``  PASS, 4 of 4 and 5 of 5 chains
``unit-part``                  PASS, 14 of 14 runs
``fault-runs``                 PASS, 4 of 4
============================== ===================================================

The flat hold miss is on a lane input in shift mode, which the
partition's own sign-off meets against its port budget. Flat timing reads
hold inside a partition a few ps worse than the partition alone, and this
path had less than that margin.

Top, second layout (release_top_r2)
-----------------------------------

Two changes went into the top's flow for its second layout, on the same
placement and the same partition views:

- ``flow/sdc/pimc_top_route.sdc`` gives the partitions' lane clock pins,
  in the flow mode only, the allowance that their core clock pins already
  had (8 ps more hold and 12 ps more setup uncertainty than the clock's
  own), so that the top's repair sees the flat hold miss above.
- A port skew ECO stage (``flow/route/skew_eco.tcl``) runs between the
  clock slew ECO and the timing ECO. It takes the port registers and the
  mean as sign-off does: the core_clk registers that the SDC's core_clk
  inputs reach or that reach its core_clk outputs, with the core chains'
  scan ports, against the mean arrival at all 3,787 core_clk flops of the
  level. Where a leaf's port registers come more than 6 ps inside the limit
  after the mean, it takes out the tree stage's pad buffers ahead of that
  leaf. On release_top_r1's routed database its check read what sign-off
  read, mean 388.2 ps and +48.2 ps at SS on ``u_tx_input/beat_data[33]``
  (3 of 404 over) and +41.6 ps at FF, and named the pad
  ``clkbuf_pad_287566`` (a BUFx2, 27.9 ps at SS and 15.2 ps at FF).

The top was built again from its tree stage, since the route SDC is one of
its inputs (``make final-top THREADS=8``). Repair after the tree gave setup
+14.8 ps and hold +9.3 ps, and the detailed route ended with 0 markers in
23 minutes. The clock slew ECO's check read 44.5 ps at worst at TT and
repaired nothing. The skew ECO's check read 404 port registers, mean 385.4
ps, +50.3 ps at SS (3 over, the same registers behind the same pad) and
+41.7 ps at FF, and took the pad out.

Its first three repairs routed the one joined clock net incrementally.
Each detailed route found 117 markers in its first iteration, on wires
that the repair had not touched, and stopped in the second with DRT-1231
on a partition pin without an access point: ``u_part2/lane_data0[46]``,
then, with that net's wires destroyed too, ``lane_data0[45]``, then
``lane_data0[44]`` (12 minutes each). The ECO stages now destroy every wire
after their edits and route every net again in detail on the kept global
routes (``flow/route/reroute.tcl``): 0 markers after 28 minutes. The skew
ECO's report then read +42.4 ps at SS (``u_tx_input/beat_data[32]``) and
+41.8 ps at FF, 0 of 404 over.

The timing ECO's check read setup +2.5 ps, hold -17.3 ps (TNS -962 ps) and
18 pins over the slew limit (15 at SS, 3 at FF). Its first round inserted
282 hold buffers (604 nets changed) and its check read setup -1.6 ps, hold
+1.9 ps and 2 pins over slew at SS; the second round changed 76 nets. Both
routes ended with 0 markers (32 and 30 minutes). The final stage's
extraction read setup +7.9 ps and hold +1.9 ps; GDS with 0 errors.

``signoff run signoff/pimc_top.toml -j 8 --record`` on that database
(release_top_r2)::

    SIGNOFF PASS pimc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=35472 die_area_um2=1.2127e+05 core_area_um2=1.1976e+05 cell_area_um2=6035.7
      wire_length_um=4.8784e+05 power_mw=198.48 setup_slack_ns=0.007872 hold_slack_ns=0.001897
      timed_endpoints=24766 cell_power_mw=18.381 total_power_mw=198.48

Port skew 42.4 ps (limit 47.05), clock skew 76.6 ps, clock slew 44.6 ps at
TT, IR drop 1.68% (estimate), 0 DRC markers in the deck's 245 windows, LVS
clean, shift mode setup +18.2 ps at SS and hold +1.9 ps at FF; 45,036
placed cells at the top and 267,014 over all levels.

The project's checks on release_top_r2's databases:

============================== ===================================================
check                          result
============================== ===================================================
``flat-timing``                PASS in func and shift at SS and FF: func setup
                               +7.9 ps (SS), func hold +1.9 ps (FF), shift setup
                               +18.2 ps (SS), shift hold +1.9 ps (FF) and
                               +16.6 ps (SS); core_clk skew 88.3 ps at SS over
                               26,735 registers, latest 475.1 ps
``gray-report``                PASS, 16 buses at SS and FF (worst bit 110.2 ps
                               at SS, spread 19.6 ps)
``check-floorplan``            PASS, 17 of 17 (partition) and 40 of 40 (top)
``slvt-share``                 PASS, 0% at both levels
``scan-shift-top``             PASS, 5 of 5 chains
============================== ===================================================

``signoff run --release`` on the same databases, with ``signoff/pending``
empty, passed at both levels, each comparing every recorded figure
(``record``: 19 of 19 and 20 of 20)::

    release12_part: SIGNOFF PASS pimc_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release12_top:  SIGNOFF PASS pimc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make handoff THREADS=8`` then wrote the hand-off views of both levels
from these databases, and its view check passed: 12 views of the partition
and 13 of the top.

The RTL is the same as for release_top_r1, so the RTL checks of the table
above (xcheck, latency, throughput, unit benches, fault runs, scan shift of
the partition) stand and were not run again.

The ECO stage ran from the working tree between 448edc9 and 3100b94, with
the full detailed route already in ``flow/route/reroute.tcl``; 3100b94 then
moved the ECO stages' other shared steps there without changing what they
do. Its skew check gave the same figures as above on both routed databases
(release_top_r1's and the repaired one). The stage's content stamps were
written anew after that move.

============================== ================ ================ ===================
top                            release 1.1      release 1.2      change
============================== ================ ================ ===================
synthesized cells              35,456 (ECO)     35,472
cell area (um2)                5,985.7          6,035.7          +0.8%
setup, SS (ps)                 +9.5             +7.9
hold, FF (ps)                  +1.3             +1.9
port skew, SS (ps)             -                42.4
power, TT, workload (mW)       197.43           198.48           +0.5% (estimate)
============================== ================ ================ ===================

Not run
-------

- No uninterrupted ``make -k signoff`` from a clean clone. The levels were
  built in several makes from one build folder, as the records above give;
  the partition's ECO stage ran again three times on unchanged inputs
  (b74295c, a197444 and this layout's flow change), each time with nothing
  to repair.
- Capture in scan mode, and the partitions' chains through the top's
  netlist, as in earlier releases.
