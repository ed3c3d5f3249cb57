Sign-off from one clean build
=============================

``make -k signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build
folder. The partition's stages ran in a first make at commit 36297bd with
the shared flat-timing loader in the working tree (committed unchanged as
38c30a6; no layout input differs). That make was stopped once the
partition's views were written, and the target was started again at
commit 6f66ca5, whose ``signoff`` recipe runs the top's layout beside the
partition's sign-off. Its first step found every partition stage up to
date by its content stamps. The bench of commit 7dcf55c adds the ring reset in a frame
(tb/README.rst, K). Commit 38c30a6 holds the code of every later run, and
the commits after it change only documents and records.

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

Worst paths
-----------

``make worst-paths`` on the two sign-off runs' reports (start and end pair,
mode, corner, clock, class). Partition, signoff_part_r4::

    setup: the 10 worst start and end pairs over 2 modes
           2.1 ps  func  SS  core_clk   register to register       u_rls/pick_branch$_SDFF_PP1_ -> u_rls/next_im[27]$_DFFE_PP_
           3.6 ps  func  SS  core_clk   register to register       u_rls/pick_branch$_SDFF_PP1_ -> u_rls/next_im[7]$_DFFE_PP_
          10.4 ps  func  SS  core_clk   register to register       u_rls/pick_branch$_SDFF_PP1_ -> u_rls/vector_re_complement[15]$_DFF_P_
          11.5 ps  func  SS  core_clk   register to register       u_rls/pick_branch$_SDFF_PP1_ -> u_rls/vector_re_complement[6]$_DFF_P_
          15.7 ps  func  SS  core_clk   register to register       u_rls/pick_branch$_SDFF_PP1_ -> u_rls/next_re[6]$_DFFE_PP_
         106.7 ps  shift SS  path       port to register           core_rst_n -> u_buffer1/write_rst_n$_DFF_P_
         135.9 ps  shift SS  path       port to register           core_rst_n -> u_buffer0/write_rst_n$_DFF_P_
         222.9 ps  func  TT  core_clk   port to register           core_rst_n -> u_rls/weight_im_complement[91]$_SDFFE_PP1P_
         222.9 ps  func  TT  core_clk   port to register           core_rst_n -> u_rls/weight_im_complement[73]$_SDFFE_PP1P_
         223.1 ps  func  TT  core_clk   port to register           core_rst_n -> u_rls/weight_im_complement[76]$_SDFFE_PP1P_
    hold: the 10 worst start and end pairs over 2 modes
           0.2 ps  shift FF  core_clk   port to register           scan_in[2] -> u_rls/snapshot_im[68]$_DFFE_PP_
           6.3 ps  func  FF  core_clk   register to register       u_filter0/two_re_w[3]$_DFF_P_ -> u_filter0/snap_valid$_SDFF_PN0_
           7.1 ps  func  FF  core_clk   register to register       u_rls/weight_im_complement[129]$_SDFFE_PP1P_ -> u_filter1/weights[17]$_DFF_P_
           7.3 ps  func  FF  core_clk   register to register       u_rls/weight_im_complement[61]$_SDFFE_PP1P_ -> u_filter0/weights[125]$_DFF_P_
           7.5 ps  func  FF  core_clk   register to register       u_filter0/g_snap_term[0].term_complement[13]$_DFF_P_ -> u_rls/snapshot_re[13]$_DFFE_PP_
           7.5 ps  func  FF  core_clk   register to register       u_filter0/g_snap_term[3].term_complement[13]$_DFF_P_ -> u_rls/snapshot_re[61]$_DFFE_PP_
           8.1 ps  func  FF  lane_clk0  register to register       u_lane_rx0/word_current[65]$_SDFF_PN0_ -> u_lane_rx0/word_previous[53]$_SDFF_PN0_
           8.4 ps  func  FF  lane_clk0  register to register       u_buffer0/u_write/g_entry[0].entry[44]$_DFF_P_ -> u_buffer0/u_write/g_entry[1].entry[44]$_DFF_P_
           8.6 ps  func  FF  lane_clk0  register to register       u_buffer0/u_write/g_entry[0].entry[54]$_DFF_P_ -> u_buffer0/u_write/g_entry[1].entry[54]$_DFF_P_
           9.3 ps  func  FF  lane_clk1  register to register       u_lane_rx1/payload[34]$_SDFF_PN0_ -> u_buffer1/u_write/g_entry[3].entry[61]$_DFF_P_

Top, signoff_top_r5 (the partitions timed by their views)::

    setup: the 10 worst start and end pairs over 2 modes
           3.0 ps  func  SS  core_clk   register to register       u_scheduler/slot$_SDFF_PN0_ -> u_tx_input/g_stream[3].entry_complement[0][13]$_DFFE_PP_
           4.4 ps  func  SS  core_clk   register to register       u_scheduler/slot$_SDFF_PN0_ -> u_tx_input/g_stream[0].entry_complement[3][14]$_DFFE_PP_
           5.2 ps  func  SS  core_clk   register to register       u_basis_gen/operand_a[22]$_DFF_P_ -> u_basis_gen/g_multiply[0].sum_re[7]$_DFF_P_
           5.3 ps  func  SS  core_clk   register to register       u_scheduler/run$_SDFF_PN0_ -> u_tx_input/g_stream[3].sample_complement[15]$_SDFFCE_PP1P_
           5.7 ps  func  SS  core_clk   register to register       u_scheduler/run$_SDFF_PN0_ -> u_tx_input/g_stream[0].entry_complement[1][13]$_DFFE_PP_
         156.7 ps  shift SS  path       port to register           ring_rst_n -> u_ring/g_node[2].u_node/g_part.u_regs.floor_value[11]$_SDFFE_PN0P_
         157.3 ps  shift SS  path       port to register           ring_rst_n -> u_ring/g_node[2].u_node/g_part.u_regs.floor_value[10]$_SDFFE_PN0P_
         158.1 ps  shift SS  path       port to register           ring_rst_n -> u_ring/g_node[2].u_node/g_part.u_regs.floor_value[12]$_SDFFE_PN0P_
         158.5 ps  shift SS  path       port to register           ring_rst_n -> u_ring/g_node[2].u_node/g_part.u_regs.floor_value[9]$_SDFFE_PN0P_
         159.2 ps  shift SS  path       port to register           ring_rst_n -> u_ring/g_node[2].u_node/g_part.u_regs.floor_value[13]$_SDFFE_PN0P_
    hold: the 10 worst start and end pairs over 2 modes
           1.4 ps  func  FF  core_clk   register to register       u_tx_input/g_stream[3].sample_complement[3]$_SDFFCE_PP1P_ -> u_basis_gen/conj_operand[0][3]$_DFF_P_
           1.8 ps  func  FF  core_clk   register to register       u_tx_input/g_stream[2].sample_complement[25]$_SDFFCE_PP1P_ -> u_basis_gen/conj_operand[0][25]$_DFF_P_
           2.1 ps  func  FF  core_clk   register to register       u_tx_input/g_stream[2].entry_complement[2][23]$_DFFE_PP_ -> u_tx_input/g_stream[2].sample_complement[23]$_SDFFCE_PP1P_
           2.4 ps  func  FF  core_clk   register to register       u_tx_input/g_stream[3].sample_complement[22]$_SDFFCE_PP1P_ -> u_basis_gen/conj_operand[0][22]$_DFF_P_
           2.7 ps  func  FF  core_clk   register to register       u_tx_input/g_stream[2].sample_complement[17]$_SDFFCE_PP1P_ -> u_basis_gen/operand_a[17]$_DFF_P_
           8.1 ps  func  FF  ring_clk   register to register       u_ring/g_node[2].u_node/g_part.u_regs.delay[9][0]$_SDFFCE_PN0P_ -> u_ring/g_node[2].u_node/g_part.u_regs.delay[8][0]$_SDFFCE_PN0P_
           8.2 ps  shift FF  lane_clk1  port to partition          lane_data1[2] -> u_part0
           8.2 ps  shift FF  lane_clk5  port to partition          lane_data5[62] -> u_part2
           8.4 ps  func  FF  ring_clk   register to register       u_ring/g_node[1].u_node/g_part.u_regs.delay[14][5]$_SDFFCE_PN0P_ -> u_ring/g_node[1].u_node/g_part.u_regs.delay[12][2]$_SDFFCE_PN0P_
           8.4 ps  shift FF  lane_clk1  port to partition          lane_data1[45] -> u_part0

Setup is thin at both levels and limited at SS in func mode. In the
partition the five worst setup paths all start at ``u_rls/pick_branch``,
the RLS engine's branch select, and end in its next-row registers; in the
top they start at the scheduler's ``slot`` and ``run`` registers and end in
the transmit input's stream registers, with one basis-product path at
+5.2 ps. Each list is led by one start register that feeds many endpoints,
so its margin rests on that register's load and the wire to the farthest
endpoint; the full paths were not read for this record. Hold is closed by
repair to the flow's margin: the partition's worst is the shift mode's
``scan_in[2]`` input (+0.2 ps at FF, the port's zero minimum delay), and
the top's are short paths from the transmit input's registers into the
basis generator's operand registers (+1.4 to +2.7 ps at FF). No shift-mode
setup path comes within 100 ps of its limit.

Top sign-off
------------

``signoff run signoff/pimc_top.toml -j 8 --record`` (signoff_top_r5, 68
minutes, most of it in DRC) passed 27 checks, slack, electrical, clocks,
DRC, LVS, IR, mutants and levels among them, and failed two::

    ERROR bench        0 of 1 items passed, 81 s
            error run: the bench does not build: no output
    ERROR goals        1 of 3 items passed, 0 s
            error bench_cycles_per_sample: this run measured no figure bench_cycles_per_sample; ...
    figures: synth_cells=35726 ... cell_area_um2=5976.2 wire_length_um=4.9437e+05 power_mw=197.4
      period_ns=0.941 setup_slack_ns=0.002986 hold_slack_ns=0.0014 timed_endpoints=24684 exceptions=12
    SIGNOFF FAIL pimc_top (not signed off): 27 passed; failed: bench, goals; not applicable: frozen, antenna, rebuilt, faults, record

The bench's build was killed 81 s into the run, together with the stray
verilator processes of the stopped make, by a kill that matched every
verilator process on the machine, so the bench never ran and the goals on
its figures had nothing to judge. This is not a finding on the design: the
same bench passed its twelve runs in signoff_part_r4 at the same commit,
and a bench-only rerun of the top (``--only bench,goals``) was started at
once. The top is not signed off until a whole run passes, and the two
checks stand in ``signoff/pending``.

================================ ====================== =====================
figure                           signoff_top_r4         signoff_top_r5
================================ ====================== =====================
setup (func, SS)                 +2.9 ps                +3.0 ps
hold                             -19.8 ps (TT)          +1.4 ps (FF)
pins over slew or capacitance    0                      0 (worst 277.8 ps of
                                                        320 at FF)
port registers from the mean     36.7 ps                36.7 ps
clock skew, clock slew           89.9 ps, 52.0 ps       89.9 ps, 52.0 ps
static IR drop (estimate)        1.635%                 1.635% (11.4 mV), VSS
                                                        1.43%
power (estimate)                 197.4 mW               197.4 mW
DRC, LVS                         pass                   pass
bench, goals                     pass                   not run (see above)
================================ ====================== =====================

The bench-only rerun at the same commit (``signoff run
signoff/pimc_top.toml --only bench,goals -j 8``) passed the bench and the
two goals on its figures; its third goal, ``die_area_um2``, has no figure in
a bench-only run, so that run's verdict is FAIL and it signs nothing off::

    PASS  bench        24 of 24 items passed, 132 s
    ERROR goals        2 of 3 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
    figures: bench_latency_cycles=189 bench_cycles_per_sample=8.6466 latency_spread_cycles=0

Whole run of the top repeated
-----------------------------

The whole top run was repeated on the same databases by ``make -k signoff``
at commit 0781716 (signoff_top_r6), which found every stage of this build
up to date and started the top's sign-off in a make of its own beside the
project's checks. It gave SIGNOFF PASS with 29 checks and the figures
above, bench 24 of 24 and goals 3 of 3 among them, and the two pending rows
were removed. Its record, with the release runs, is ``release_1_0.rst``.
