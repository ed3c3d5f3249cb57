Project checks
==============

The checks that sign-off does not make are run by make from
``flow/checks.mk`` and write under ``build/checks/``; ``make signoff`` runs
them all after the two sign-off runs. Each check was also fed a bad input
once, to see it fail.

At release 1.0 (commit 0781716, runs/release_1_0.rst) every check below
ran again on the same databases and gave the same figures: the layout and
bench checks in that commit's ``make -k signoff``, and flat timing and the
Gray report at 7d77700, after their reports were moved aside.

Results from the clean sign-off build of runs/signoff_r1.rst
(route_part_r3 and route_top_r5, code of commit 38c30a6). The layout
checks and flat timing ran beside the top's sign-off run, each as its own
make target with ``THREADS=8``:

================== ============================== ======================================== ==========
target             input                          result                                   time
================== ============================== ======================================== ==========
scan-shift-part    pimc_part 6_final.odb          chains 0 to 3 shift, 4 of 4              about 2 min
check-floorplan    pimc_part 4_place.odb          17 passed, 0 failed                      1 min
scan-shift-top     pimc_top 6_final.odb           chains 16 to 20 shift, 5 of 5            about 2 min
check-floorplan    pimc_top 4_place.odb           40 passed, 0 failed                      1 min
slvt-share         both 6_final.odb               0% SLVT at both levels (66,459 partition 1 min
                                                  and 44,170 top cells)
flat-timing        both routed levels             PASS in func and shift at SS and FF:     12 min
                                                  setup +2.1 ps (func SS), hold +1.4 ps
                                                  (func and shift FF); core_clk skew 89.9
                                                  ps (SS) and 80.1 ps (FF), latest 477.7
                                                  ps; lane clocks skew at most 14.1 ps,
                                                  latest 441.7 ps; 16 Gray buses pass
worst-paths        the last sign-off run's        ten worst setup and hold pairs of each   seconds
                   reports                        level; fails on a cut report
================== ============================== ======================================== ==========

The bench-based checks of the table below ran on the bench of commit
7124a09 during the same build, and again on that of commit 7dcf55c.

================== ============================== ======================================== ==========
target             input                          result                                   time
================== ============================== ======================================== ==========
xcheck             pimc_top RTL, workload case    no unknown control output, cleaned       12 min
                   through lock, release and RLS  sample, weight or register-file read
                   traffic                        (runs/xcheck_r2.rst)
latency-histogram  chip bench, 40 seeds, 2 cases  189 cycles in 80 of 80 runs, a lane at   5 min
                                                  0 and one at 81 ns in every run
                                                  (runs/latency_r2.rst)
throughput         chip bench at TAPS 6, 7, 8     8.6466 cycles per sample at each         8 min
                                                  (runs/throughput_taps.rst)
================== ============================== ======================================== ==========

Flat timing on route_top_r5 (``make -k -j 4 THREADS=8 flat-timing
gray-report``)::

    func_SS:  slack func SS setup worst 2.1 ps tns 0.0 ps
    func_SS:  slack func SS hold worst 16.3 ps tns 0.0 ps
    func_SS:  clock core_clk SS registers 26579 insertion 353.0 to 442.9 ps latest 477.7 ps (u_tx_input/g_stream[2].sample_complement[18]$_SDFFCE_PP1P_/CLK) skew 89.9 ps
    func_SS:  clock lane_clk7 SS registers 846 insertion 403.5 to 413.7 ps latest 441.7 ps (...) skew 10.2 ps
    func_FF:  slack func FF setup worst 225.5 ps tns 0.0 ps
    func_FF:  slack func FF hold worst 1.4 ps tns 0.0 ps
    func_FF:  clock core_clk FF registers 26579 insertion 213.7 to 293.8 ps latest 316.6 ps (...) skew 80.1 ps
    shift_SS: slack shift SS setup worst 156.7 ps tns 0.0 ps
    shift_SS: slack shift SS hold worst 20.5 ps tns 0.0 ps
    shift_FF: slack shift FF setup worst 407.5 ps tns 0.0 ps
    shift_FF: slack shift FF hold worst 1.4 ps tns 0.0 ps

The hold miss of route_top_r4 at ``scan_in[18]`` is gone: the top's ECO
now reads the port budgets on the extraction and repaired it.

Flat timing on route_top_r4 (``flow/check/flat_timing.tcl`` run directly
with the make target's settings, because the make target would have
rebuilt the top's ECO stage while its next pass ran)::

    func_SS:  slack func SS setup worst 2.1 ps tns 0.0 ps
    func_SS:  slack func SS hold worst -12.0 ps tns -12.0 ps
    func_SS:  clock core_clk SS registers 26579 insertion 352.9 to 442.9 ps latest 477.7 ps (u_tx_input/g_stream[2].sample_complement[18]$_SDFFCE_PP1P_/CLK) skew 89.9 ps
    func_FF:  slack func FF setup worst 225.8 ps tns 0.0 ps
    func_FF:  slack func FF hold worst -15.0 ps tns -15.0 ps
    func_FF:  clock core_clk FF registers 26579 insertion 213.7 to 293.8 ps latest 316.6 ps (...) skew 80.1 ps
    shift_SS: slack shift SS hold worst -13.4 ps tns -13.4 ps
    shift_FF: slack shift FF hold worst -13.6 ps tns -13.6 ps

The one failing endpoint is the one that the top's sign-off fails
(runs/signoff_top_r4.rst). The hold misses of route_top_r3 into u_part2
are gone: every other core_clk hold path is at +1.8 ps or more at FF.

Flat timing on route_top_r3 (``make -j 2 THREADS=8 flat-timing``)::

    func_SS: slack func SS setup worst 2.1 ps tns 0.0 ps
    func_SS: slack func SS hold worst 16.3 ps tns 0.0 ps
    func_SS: clock core_clk SS registers 26579 insertion 348.0 to 439.6 ps latest 470.4 ps (u_output_align/clean_tdata[1]$_DFF_P_/CLK) skew 91.6 ps
    func_FF: slack func FF hold worst -5.0 ps tns -31.4 ps
    func_FF: clock core_clk FF registers 26579 insertion 217.9 to 282.7 ps latest 305.9 ps (u_delay_lines/g_line[3].read_address[6]$_DFF_P_/CLK) skew 64.8 ps
    shift_SS: slack shift SS setup worst 153.9 ps tns 0.0 ps
    shift_FF: slack shift FF hold worst -5.0 ps tns -31.4 ps

The hold misses run from the top's crossbar registers
(``u_crossbar/g_branch[5].data_complement[*]``) into
``u_part2/basis_data1_q[*]``: at FF the launching register is clocked at
214.7 ps and u_part2's capturing register at 280.8 ps, 66 ps later, behind
the partition's chain of repeaters (balanced at SS, where u_part2 came
12 ps after the top's registers). The top's own sign-off, which times the
partition by its FF view, passes hold on the same paths; flat timing reads
them 5 ps worse, as it did in route_top_r2 (runs/route_top_r4.rst gives
the cause).

Results on route_top_r1, before the top's second pass:

================== ============================== ======================================== ==========
target             input                          result                                   time
================== ============================== ======================================== ==========
scan-shift-top     pimc_top 6_final.odb           chains 16 to 20 shift, 5 of 5            about 2 min
flat-timing        both routed levels             FAIL: setup -22.4 ps (func SS), hold     about 12 min
                                                  -7.4 ps (func FF), -5.7 ps (shift FF),   a session
                                                  core_clk skew 161.7 ps (SS); lane
                                                  clocks pass; Gray buses pass (func SS)
================== ============================== ======================================== ==========

Earlier results, on the placed databases of runs place_part_r4 and
place_top_r2 (scan and SLVT) and the same RTL:

================== ============================== ======================================== ==========
target             input                          result                                   time
================== ============================== ======================================== ==========
scan-shift-part    pimc_part 4_place.odb          chains 0 to 3 shift, 4 of 4              71 to 91 s
scan-shift-top     pimc_top 4_place.odb           chains 16 to 20 shift, 5 of 5            31 to 47 s
xcheck             pimc_top RTL                   no unknown control output                40 to 73 s
slvt-share         both 4_place.odb               0% SLVT at both levels                   4 s
latency-histogram  chip bench, 20 seeds, 2 cases  189 cycles in 40 of 40 runs              2 min
================== ============================== ======================================== ==========

The times are wall clock, the lower figure with the machine quiet and the
higher with other jobs running. The latency figure includes building the
bench (about 80 s with four threads).

Scan shift
----------

The database is written out with ``write_verilog`` and each chain is walked
in the database from its ``scan_in`` pin to its ``scan_out`` pin, through
any repair buffer or inverter, which gives its length and its number of
inversions. Cell models are generated from the SS Liberty of the Vt flavours
in use, with 10 ps of clock-to-output on every flop. Without it, a flop
behind one of the buffers' clock gates would sample its neighbour's new
value, because the gate adds a simulation step to its clock. The clock
gate is modelled by hand, because Liberty gives it as a state table. Icarus
then shifts with ``scan_en`` and ``test_mode`` at 1, every clock at 10 ns
and every reset released.

Every ``scan_in`` gets 256 random bits followed by zeros. A chain passes
when every bit at ``scan_out`` from cycle L on (L being its length) equals
the bit that went in L cycles earlier, inverted when the chain has an odd
number of inverting stages. Flops start unknown, so a chain one flop longer
shows X at cycle L, and one flop shorter misses about half the random bits.
The zero tail keeps most of the design quiet, which brought the partition
from 4.5 minutes to about 1.2.

::

    PASS chain 2: 2842 flops, 272 bits out after 2842 cycles
    PASS chain 3: 2841 flops, 273 bits out after 2841 cycles, inverted
    PASS chain 20: 1117 flops, 272 bits out after 1117 cycles, inverted
    pimc_top: 5 of 5 chains shift

At the top the partitions are empty modules, so chains 0 to 15 are only
simulated inside the partition. The lengths agree with the stitch logs
(837, 837, 2,842 and 2,841 in the partition, 936 four times and 1,117 at the
top).

The first top run failed on chain 20, with ``scan_out[20]`` unknown in
every cycle. The cause is in the written netlist, not in the database.
Placement repair put a buffer (``place6194``) between the chain's last flop
and the port. The driver side kept the name ``scan_out[20]`` and the port
moved to the new net ``scan_out[20]6190``. ``write_verilog`` prints the old
name without escaping it, so in Verilog the flop output and the buffer both
drive the port bit, which also loops the buffer onto itself::

    BUFx2_ASAP7_75t_R place6194 (.A(scan_out[20]), .Y(\scan_out[20]6190 ));
    ...    .QN(scan_out[20]),
    assign scan_out[20] = \scan_out[20]6190 ;

The check now renames any net that carries a port's name without being the
port's net before it writes the netlist, and prints a note. This is the
only such net in either database.

============== ======================== =========================
chain 20       netlist as written       net renamed
============== ======================== =========================
result         FAIL, 272 of 272 wrong   PASS, 272 bits out
scan_out[20]   X in all 1,389 cycles    pattern after 1,117 cycles
============== ======================== =========================

Any netlist that ``write_verilog`` makes from this database has the same
short. A later simulation or a netlist comparison of the top will need the
same rename, or a flow step that keeps port names off internal nets.

Bad input. In a copy of the partition netlist, the SI pin of
``u_lane_rx0/word_current[31]`` (a lane 0 flop) was tied to 0::

    FAIL chain 0: 126 of 2277 bits wrong after 837 cycles, pattern not found at any delay
    PASS chain 1: 837 flops, 2277 bits out after 837 cycles, inverted
    pimc_part: 3 of 4 chains shift

Four-state run
--------------

The bench in ``tests/xcheck`` drives every clock at its own rate (lane
clocks with different phases), asserts all resets, releases them, and later
asserts and releases lane 3, the ring and the core each on its own. It
writes ``RELEASE_INDEX`` and ``CONTROL.enable`` over the ring and sends one
SYSREF edge at 6 us, after the ring has loaded the core copies (5.7 us).
``clean_tvalid`` and ``scan_out`` are sampled on every core cycle and
``ring_out_valid`` on every ring cycle, from eight cycles after their
domain's reset is released. Any X or Z fails the run.

Icarus 13 does not take the RTL as written (packed-array parameters and
non-constant part selects), so ``run.sh`` first elaborates it with Yosys
(``read_slang``, ``proc``, ``write_verilog``). Registers keep no initial
value on the way, so an unreset register starts as X in Icarus as it would
in the RTL. The kit's own ``ICGx1_ASAP7_75t_R`` model and the register-file
models of ``rtl/mem`` are simulated as they are.

::

    XCHECK clean_tvalid: 8619 core samples, 0 with a valid bit set, 0 unknown
    XCHECK scan_out: 8619 core samples, 0 unknown
    XCHECK ring_out_valid: 795 ring samples, 11 high, 0 unknown
    XCHECK PASS

The lanes carry a constant word and never lock, so the scheduler releases
but every branch stays muted and ``clean_tvalid`` never rises. A run with
locked lanes and valid output took 2.6 minutes, which is the chip bench's
job rather than this one's.

Bad input. In a copy of the RTL, ``running`` in ``pimc_buffer_read`` lost
its reset. It then holds X, and once slots run the tap filter's valid turns
X too::

    XCHECK unknown clean_tvalid xxxxxxxx at 5974000 ps
    XCHECK clean_tvalid: 8619 core samples, 0 with a valid bit set, 244 unknown
    XCHECK FAIL

A register whose input is known while its reset is asserted is not caught,
because the clocks run through the reset and load it. Removing the reset of
``clean_tvalid`` itself in ``pimc_output_align`` still passes for that
reason. The check finds registers that hold their own state, such as
``running`` above.

SLVT share
----------

Instances are counted by the Vt suffix of their master. Cells without a
signal pin (taps) are left out, because the top has 9,052 of them, and
blocks and register files are not counted. A master without a known suffix
fails the check. The limit is 25% of the counted cells.

========== ======= ======= ======= ========
level      cells   RVT     LVT     SLVT
========== ======= ======= ======= ========
pimc_part  61,751  69.53%  30.47%  0.00%
pimc_top   34,020  62.51%  37.49%  0.00%
========== ======= ======= ======= ========

Neither level uses SLVT yet (``ASAP7_USE_VT = LVT RVT``).

Bad input. A copy of the partition database with the SLVT LEF read in and
20,000 RVT cells swapped to their SLVT twins::

    SLVT    20000  32.39%
    FAIL slvt share pimc_part: 32.39% of 61751 cells (limit 25%)

Floorplan check, keep-out wires
-------------------------------

``make check-floorplan-fault THREADS=8`` (commit 2060d09's
``flow/check/keepout_fault.py``) copies the ECO'd top
(``build/pimc_top_eco/6_eco.odb``, attempt 9 of runs/eco_r1.rst), gives
one routed net a wire on M4 across the middle of the keep-out in place of
its own, and runs the floorplan check on the copy. The target passes only
if the check fails on ``keepout:wires`` and on nothing else::

    keepout_fault: _000_ wired on M4 across the keep-out at y = 20.000 um, written to build/pimc_top_eco/keepout_fault.odb
    FAIL keepout:wires: 2 wires inside
    39 passed, 1 failed
    check-floorplan-fault: the check fails on keepout:wires alone

The drawn path counts twice, once for its first point and once for the
segment, as the check counts each step of a wire's path. The same check on
the ECO'd top itself reads 0 wires inside (40 passed).

Latency spread
--------------

The chip bench is built as sign-off builds it (``verilator --binary
--timing``, ``--x-initial unique``), with the behavioural clock-gate model of
``tests/unit/part``. The latency test then runs with ``+case=latency_r1`` and
``+case=latency_r3`` for seeds 1 to 20, four at a time. Each run must print
exactly one ``FIGURE latency_cycles`` line and end with ``BENCH PASS``, and
all runs together must give exactly one value.

::

    latency_cycles over 40 runs
       189   40 ########################################
    PASS latency 189 cycles in all 40 runs

Bad input. A copy of ``latency_r1`` with ``RELEASE_DELAY`` set to 21 (and its
case file saying 21), run beside the real case for three seeds. Two more
slots add 17 cycles, and the bench itself fails on the expected latency::

       189    3 ########################################
       206    3 ########################################
    FAIL 2 latency values, 3 problems

A run list that names a case folder that does not exist gives no latency
line, and that run fails the check (``0 latency lines``).

Not checked
-----------

* The partitions' chains 0 to 15 were not simulated through the top netlist.
  Only the top's own chains and the partition's chains on its own netlist
  were simulated.
* Shift was simulated with zero wire and cell delays apart from the flops'
  10 ps. Hold in shift mode is left to timing.
* Capture (``scan_en`` at 0 with ``test_mode`` at 1) was not simulated.
* The four-state run does not reach a released branch, and it sees an
  unreset register only where that register keeps its own state.
* None of the five targets is part of ``make ci``.

Flat timing
-----------

``flow/check/flat_timing.tcl`` links both routed netlists (``6_final.v`` of
each level, written by the final stage), reads the top's SPEF at the top
and the partition's into each of ``u_part0`` to ``u_part3``, and sources the
top's SDC in the session's mode, with the clocks propagated. It judges the
worst setup and hold slack; in func mode it also reports every clock's
insertion at each register, flat, against 595 ps and a 100 ps skew, and the
16 Gray-pointer buses against 941 ps a bit and a 200 ps spread. Any miss,
an unread file or a loaded net without parasitics prints FAIL and exits 1.

First runs on the routed top (four sessions, two at a time)::

    slack func SS setup worst -22.4 ps tns -971.3 ps
    slack func SS hold worst -5.8 ps tns -5.8 ps
    slack func FF setup worst 229.0 ps tns 0.0 ps
    slack func FF hold worst -7.4 ps tns -182.8 ps
    slack shift SS setup worst 71.6 ps tns 0.0 ps
    slack shift SS hold worst -4.0 ps tns -4.0 ps
    slack shift FF setup worst 358.7 ps tns 0.0 ps
    slack shift FF hold worst -5.7 ps tns -139.8 ps

The setup miss runs from the top's ``part_reset_pipe[2][1]`` (clocked at
447.5 ps) into ``u_part0/u_rls/weight_im_complement[94]`` and its
neighbours, clocked about 115 ps earlier inside the partition: the
block-wide skew that the partition's 200 ps input budget does not cover.
Neither level's own sign-off sees it.

Bad input, seen to fail: the first func sessions counted the tree builder's
dummy loads and unused outputs (742 drivers with no load) as nets without
parasitics and failed on them (``FAIL 742 nets without parasitics``); a
first version also stopped on a copy check that could not read a
hierarchical instance. Both were fixed; the shift sessions ran with the
fixes. The func sessions' clock and Gray sections did not report the first
time: the script was edited while they ran and sta stopped there
(``incomplete command at end of file``). Run again, the clock section gave::

    clock core_clk SS registers 26561 insertion 352.9 to 514.6 ps latest 552.1 ps (u_tx_input/g_stream[2].entry_complement[0][1]$_DFFE_PP_/CLK) skew 161.7 ps
    FAIL core_clk skew 161.7 ps over 100 ps at SS
    clock core_clk FF registers 26561 insertion 232.2 to 349.9 ps latest 379.2 ps skew 117.7 ps
    FAIL core_clk skew 117.7 ps over 100 ps at FF
    clock lane_clk2 SS registers 846 insertion 365.1 to 376.2 ps latest 404.3 ps skew 11.1 ps

core_clk's latest arrival (552 ps) is within the 595 ps budget and every
lane clock is within 405 ps with at most 15 ps of skew, but core_clk's
block-wide skew is 162 ps at SS against 100 ps: the four partitions'
registers are clocked well before the top's own.

The Gray-bus section had not reported: it stopped on a script error
(``can't set "arrival": variable is array``, a name the clock section
already used), which the session's exit status turned into a failure. With
the variable renamed, a func SS session on the same routed top (a copy of
route_top_r1's netlist and SPEF) reported all 16 buses::

    gray u_part0/u_buffer0/read SS bits 92.9 93.6 92.4 108.2 ps worst 108.2 ps spread 15.8 ps
    gray u_part0/u_buffer1/write SS bits 94.0 93.8 91.5 112.6 ps worst 112.6 ps spread 21.1 ps
    ...
    RESULT FAIL 3

Each bit takes at most 112.6 ps from its launching clock pin to the
synchronizer's D pin (limit 941 ps) and a bus's bits spread by at most
21.1 ps (limit 200 ps); the four copies read alike, since each bus lies
inside a partition and every copy has the partition's SPEF. The three
failures are the setup, hold and core_clk skew items above. The FF session
was not run on that build.

Second pass of the top (route_top_r2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make -j2 flat-timing`` on route_top_r2 (func sessions; the shift sessions
were started by hand after make stopped on the func failures)::

    slack func SS setup worst -15.9 ps tns -426.5 ps
    slack func SS hold worst 16.3 ps tns 0.0 ps
    clock core_clk SS registers 26561 insertion 381.9 to 529.9 ps latest 568.8 ps (u_tx_input/g_stream[2].entry_complement[1][9]$_DFFE_PP_/CLK) skew 148.1 ps
    clock lane_clk2 SS registers 846 insertion 388.2 to 400.3 ps latest 430.3 ps (u_part1/u_buffer0/u_write/g_entry[1].entry[41]$_DFF_P_/CLK) skew 12.1 ps
    gray u_part0/u_buffer1/write SS bits 94.0 93.8 91.5 112.6 ps worst 112.6 ps spread 21.1 ps
    RESULT FAIL 2
    slack func FF setup worst 205.6 ps tns 0.0 ps
    slack func FF hold worst -5.8 ps tns -5.8 ps
    clock core_clk FF registers 26561 insertion 250.3 to 355.4 ps latest 381.3 ps skew 105.1 ps
    gray u_part0/u_buffer1/write FF bits 47.5 47.6 47.1 58.4 ps worst 58.4 ps spread 11.3 ps
    RESULT FAIL 2
    slack shift SS setup worst 82.3 ps tns 0.0 ps
    slack shift SS hold worst 20.1 ps tns 0.0 ps
    RESULT PASS
    slack shift FF setup worst 395.1 ps tns 0.0 ps
    slack shift FF hold worst -5.8 ps tns -5.8 ps
    RESULT FAIL 1

The hold miss inside u_part3 (-7.4 ps on lane_clk6, whose pin saw 390 ps
of slew from an unbuffered 130 um wire) is gone with the lane clocks'
repeaters; the one hold miss left is the top's own scan endpoint of
runs/signoff_top_r2.rst. The setup miss is the same reset path as before:
``part_reset_pipe[2][1]`` is clocked at 453 ps and ``u_part0``'s pin at
225 ps (its registers at about 407 ps); the path itself takes 861 ps, most
of it in the reset's buffer tree inside the partition. The top's register
tree starts behind nine delay buffers (about 180 ps) that the tree
builder's latency balancing put there against the partitions' view
insertion, and the hook then delays the partitions' pins to meet the top's
registers, so all of core_clk is late: 568.8 ps at the latest against 595
ps, and still 148.1 ps of skew. Every lane clock is within 430 ps with at
most 12.2 ps of skew, and every Gray bus within 112.6 ps a bit and 21.1 ps
of spread.
