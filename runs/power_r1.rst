Power recovery
==============

This work was first planned as release 1.2. Release 1.2 became the release
that mends four RTL faults (``release_1_2.rst``) and is built without the
clock gates below (``CLOCK_GATE_MIN_FLOPS`` is 0), so the power work, and
the attempts this record calls release 1.2's, now lead to a later release.

Release 1.1's power was what the flow gave. This record holds its
breakdown, the changes that release 1.2 makes against it, and each attempt
with its power and slack. Every power figure is at TT, mode func, on the
bench's workload run (``+test=workload``, 15,142 ns, every core_clk edge at
0.941 ns), from the level's own sign-off run unless a stage estimate is
named. The register files have typical-only views and a fixed
``power.macro_mw`` from the specification, so every total here is an
estimate. The standard-cell figure of a level is ``power_mw -
macro_power_mw`` of its report.

Baseline: release 1.1
---------------------

Release 1.1 was rebuilt from a clean clone of commit 22d3983 with ``make
final-part views-part THREADS=8`` and the ECO's stages, and signed off
there. The partition's run (build/signoff/pimc_part of that clone) gave
SIGNOFF PASS with 28 checks and release 1.1's figures to the last digit
(setup +2.144 ps, hold +0.245 ps, 30.102 mW), so its reports are release
1.1's.

========================== ==============
pimc_part figure            release 1.1
========================== ==============
power_mw                    30.102
internal / switching        22.333 / 5.669
leakage                     0.300
clock (tree)                3.891
sequential                  6.852
combinational               5.838
macro (two register files)  13.521
standard cells              16.580
workload                    15,142 ns
pins with activity          100% of 235,679
========================== ==============

The macro figure is the register files' Liberty power on the run (5.86 mW
each) plus the 0.9 mW each that the configuration adds. By unit, from
``power/instances.tsv`` with ``flow/power/breakdown.py``, which also counts
each unit's registers and those behind a clock gate on the routed
database:

============================== ======= ====== ========= ===== ===========
unit                           mW      share  registers gated clock gates
============================== ======= ====== ========= ===== ===========
factor register files (two)    13.521  44.9%  -         -     -
clock tree                     3.830   12.7%  -         -     -
RLS engine, sequencing         3.159   10.5%  2,069     0     0
RLS Givens rotations           2.490   8.3%   715       0     0
tap filters (two)              3.856   12.8%  1,972     1,106 20
RLS scaling                    1.055   3.5%   412       0     0
RLS reciprocal square root     0.985   3.3%   250       0     0
partition level, port buffers  0.794   2.6%   147       0     0
elastic buffers (two)          0.254   0.8%   1,236     1,056 16
lane receivers (two)           0.157   0.5%   590       0     0
============================== ======= ====== ========= ===== ===========

Of 7,391 registers, 2,162 (29%) are behind a clock gate, all of them in the
tap filters and the elastic buffers' entries. The RLS engine holds 3,446
registers at core_clk with no gate and takes 7.69 mW, 46% of the
standard-cell power, and the clock tree another 3.83 mW (23%). The engine
runs a frame every 256 cycles, but most of its registers are operands and
results that load only at a few steps of each row (the snapshot, the
boundary operands, the coefficient digits, the weights), held by a feedback
mux in every other cycle, so each of them takes a clock edge and a mux
toggle per cycle for nothing. The lane clocks run at 61.44 MHz, and the
lane receivers and the elastic buffers' write sides together take under
0.5 mW.

The top's run (build/signoff/pimc_top_eco of the same clone, on the ECO's
routed top) gave SIGNOFF PASS with 30 checks and release 1.1's figures
(setup +9.455 ps, hold +1.339 ps, 197.43 mW). Its macros are the four
partitions, each counted with the 30.102 mW of the partition's own run,
and the eight delay-line register files.

========================== ==============
pimc_top figure             release 1.1
========================== ==============
power_mw                    197.433
internal / switching        56.680 / 7.285
leakage                     1.062
clock (tree)                5.115
sequential                  6.230
combinational               6.830
macro                       179.259
standard cells              18.174
========================== ==============

The macro figure is 4 x 30.102 mW of partitions, 46.853 mW of register
files by Liberty and the 1.5 mW each (12 mW) that the configuration adds.
By unit:

============================== ======= ====== ========= ===== ===========
unit                           mW      share  registers gated clock gates
                                       of
                                       cells
============================== ======= ====== ========= ===== ===========
basis generator with its NCO   5.292   29.1%  944       0     0
clock tree                     5.101   28.1%  -         -     -
top level, port buffers        1.980   10.9%  110       0     0
delay lines (logic)            1.756   9.7%   430       0     0
register ring                  1.317   7.2%   1,997     0     0
transmit input                 1.313   7.2%   808       0     0
crossbar                       0.962   5.3%   283       0     0
output alignment               0.356   2.0%   264       0     0
scheduler                      0.091   0.5%   51        0     0
============================== ======= ====== ========= ===== ===========

None of the top's 4,891 registers is behind a clock gate. The register
ring's 1,997 registers are the core copies of every ring register and the
ring nodes' own copies, which load only on a ring write, and the transmit
input's 640 FIFO entry flops load once a slot. The basis generator's
products and the clock tree take over half of the top's cell power.

Plan
----

================================= ============================ ==============
change                            share it attacks             expected
================================= ============================ ==============
clock gates from synthesis on     RLS engine's 3,446 ungated   1.5 to 2.5 mW
every register of 8 or more flops registers (7.69 mW) and the
with a load enable (Yosys         clock tree's leaves behind
``clockgate``, the kit's ICG, its them (3.83 mW)
test enable moved to scan_en by
the scan swap)
the RLS weights' clear folded     512 weight flops, reset      0.3 to 0.5 mW
into their load enable, so that   ahead of the load, which a
synthesis can gate them           gate cannot take
================================= ============================ ==============

At the top the same synthesis step gates 2,151 registers (trial
synthesis of the folded RTL): 768 core copies of the ring registers, 576
ring-node registers in ring_clk, 640 transmit FIFO entries and the NCO's
and basis generator's held operands. It attacks the register ring and the
transmit input (2.63 mW) and the clock tree's leaves behind them, about
1.5 to 2.5 mW of the top's 18.174 mW. The target of the top is at most
15.448 mW (``signoff/pimc_top.toml``).

The gates come from synthesis rather than from instances in the RTL,
because about 1,700 of the engine's registers fall into 14 groups by load
enable, each of which would otherwise need its own gate instance and enable
term in the RTL. Every gate is the kit's ``ICGx1`` that the RTL's own
wrapper uses, and every one of them is open in shift, so the scan chains
are those of release 1.1. The target of the partition is 15% under its
standard-cell figure, at most 14.093 mW (``[[goal]]`` in
``signoff/pimc_part.toml``).

Attempt 1
---------

Synthesis with the clock gates and the weights' enable gave 61,941 cells
(65,765 in release 1.1, the hold muxes gone) and 67 clock gates (36): 1,706
of the engine's 2,069 sequencing registers are gated. The clock gates alone,
without the weights' change, were placed and estimated with ``make
power-estimate-part STAGE=4_place``:

=============================== ============= =============
4_place estimate                release 1.1   gates only
=============================== ============= =============
total (mW)                      24.44         22.93
design area (um2)               9,542         9,344
worst setup at placement        0             0
=============================== ============= =============

The placement estimate has no clock tree, so it leaves out the tree's share.

The whole partition was then built from that RTL (``make final-part
views-part THREADS=8``) and signed off (``signoff run
signoff/pimc_part.toml -j 8``, attempt 1). The flow's own figures: clock
tree repaired to setup +14.6 ps and hold +9.6 ps, global route repaired to
+10.8 and +9.7 ps, routed and extracted +16.1 ps and +2.8 ps with nothing
for the timing ECO to repair, core_clk insertion 255 to 309 ps at SS.

======================== ============= ============= =============
pimc_part sign-off       release 1.1   attempt 1     change
======================== ============= ============= =============
power_mw                 30.102        27.008        -10.3%
standard cells           16.580        13.485        -18.7%
register files           13.521        13.523
clock (tree)             3.891         2.962         -23.9%
sequential               6.852         4.743         -30.8%
combinational            5.838         5.781         -1.0%
internal / switching     22.333 / 5.669 19.954 / 4.952
registers behind a gate  2,162 of 7,391 3,916 of 7,391
synthesized cells        65,765        61,939
cell area (um2)          9,507.9       9,301.5
setup, hold (ps)         +2.1, +0.2    +16.1, +2.8
======================== ============= ============= =============

By unit, the RLS engine's sequencing fell from 3.159 to 1.163 mW (1,706 of
its 2,069 registers gated), the clock tree from 3.830 to 2.714 mW
and RLS scaling from 1.055 to 0.995 mW; the Givens rotations, the tap
filters, the reciprocal square root and the lane side are within 0.05 mW
of release 1.1. The cell goal of at most 14.093 mW passes with 13.485 mW,
and the bench, coverage, mutants (28 of 30, 18 of 20), gatesim, equiv,
rtl, crossings, slack, electrical, DRC, LVS and IR checks pass.

The run is SIGNOFF FAIL, and it is not a release candidate:

- ``routing``: one M4 spacing marker (``Lef58EolKeepOut`` and
  ``Metal_Spacing``) between ``VDD`` and ``u_lane_rx1/_2076_`` at
  (120.316, 11.595) um, which the router left.
- ``clocks``: 13 clock pins over the 60 ps slew limit at TT, worst 69.0 ps
  at ``u_rls/floor_hold[5]``. They hang on one leaf behind the gate of the
  engine's snapshot registers, whose 30 flops span 88 x 29 um; no leaf of
  release 1.1 spans more than 70 um.
- The die came out 18,633 um2 against release 1.1's 18,972 um2, because
  the partition's floorplan sized the die from the netlist's area and the
  gated netlist is smaller. The outline is fixed at RTL freeze, so the
  attempt breaks that rule, and the top could not use it unchanged.

Attempt 2 takes the fixed outline (168.912 x 112.320 um) and splits any
clock leaf wider than 70 um onto a second buffer in the tree stage. It was
started at commit 7287d40. Its tree stage split one leaf (``leaf
clknet_leaf_20_u_rls\/_07424_: 30 loads over 115 x 25 um, 15 moved``),
and global route was repaired to setup +10.6 ps and hold +10.0 ps. Detailed
routing was in progress when this record was written, so attempt 2 has no
routed database, power figure or sign-off.

The project's RTL checks on attempt 1's RTL: ``make xcheck`` and ``make
throughput`` pass (8.6466 cycles a sample at TAPS 6, 7 and 8), and ``make
scan-shift-part`` shifts all four chains through the routed partition, with
every clock gate's test enable on ``scan_en``. ``make latency-histogram`` gives
189 cycles in all 80 runs. Flat timing and the Gray report were not run on
it.

Top, attempt 1
--------------

The top was built from the folded RTL with the same synthesis step and
attempt 1's partition views (``make final-top THREADS=8``). Synthesis gated
2,151 of its registers. Placement gave worst setup -19.3 ps (release 1.1:
+52.4 ps), on the write-sample counter's fan-out to the eight delay-line
register files, a path that synthesis leaves as it was. The clock tree
stage then stopped::

    register tree: 8 delay buffers at its root, top registers outside the strips 502.0 ps, target 496.2 ps
    Error: cts.tcl, 63 strip west_north: not every register is clocked after the tree

The top's own hooks (``flow/cts/pimc_top.tcl``) balance the port strips
against the partitions' latency, and they were written for strips with no
clock gate in them; the partition's smaller outline also moved the strips.
The top has no layout, power or sign-off figure of release 1.2 yet, and its
goal (at most 15.448 mW of cells) is unmeasured.
