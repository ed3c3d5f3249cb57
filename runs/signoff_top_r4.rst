Top sign-off, run 4
===================

``signoff run signoff/pimc_top.toml -j 10 --record`` on route_top_r4
(flow of commit c3ec984, run started at commit 7fe7a4f with the
electrical and clocks rows taken out of ``signoff/pending``), the partition
as signed off in signoff_part_r2 and signoff_part_r3. 52 minutes beside a
flat-timing run and another build's placement.

::

    PASS  electrical   13 of 13 items passed, 1003 s
    FAIL  slack        36 of 42 items passed, 1006 s
            fail hold/func/SS: -0.018935 ns (at least 0), scan_in[18] to u_basis_gen/valid_pipe[5]$_SDFF_PN0_/SI; 1 of 12028 endpoints miss, by 0.01894 ns in all
            fail hold/func/TT: -0.019831 ns (at least 0), scan_in[18] to u_basis_gen/valid_pipe[5]$_SDFF_PN0_/SI; ...
            fail hold/func/FF: -0.019146 ns (at least 0), ...
            (the same in shift at SS, TT and FF)
    PASS  clocks       16 of 16 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 3137 s
    SIGNOFF FAIL pimc_top (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passes (lock, size, design, structure, equiv, bench,
crossings, coverage, placement, gatesim, power, parasitics, corners, grid,
rtl, mutants, lvs, macros, ir, exceptions, constrained, sdc, routing,
levels, goals).

============================== ===================== =====================
figure                         signoff_top_r3        signoff_top_r4
============================== ===================== =====================
electrical                     11 pins over 320 ps   pass
                               at FF
port skew (SS)                 58.5 ps (47.1 ps)     36.7 ps
core_clk skew                  91.6 ps               89.9 ps
clock slew, TT (60 ps)         41.1 ps               52.0 ps
setup slack                    +3.1 ps               +2.9 ps
hold slack                     +0.5 ps               -19.8 ps (one path)
power                          197.2 mW              197.4 mW
static IR drop (estimate)      1.837%                1.635%
wire                           486,367 um            494,368 um
DRC, LVS                       0, pass               0, pass
============================== ===================== =====================

Power and IR drop rest on the register files' typical-only views and are
estimates.

The hold miss
-------------

One endpoint at every corner and in both modes: the first flop of scan
chain 18, fed from its port through the input buffer alone. At FF::

    0.2294 ^ u_basis_gen/g_multiply[1].carry_im[23]$_DFF_P_/CLK   (the budget's reference register)
    0.2294 v input external delay
    0.2815 v u_basis_gen/valid_pipe[5]$_SDFF_PN0_/SI
    0.2859 ^ u_basis_gen/valid_pipe[5]$_SDFF_PN0_/CLK
    0.3006   data required time (uncertainty 8.0 ps, hold 6.7 ps)
    -0.0191  slack

The input budget counts from the register nearest the mean clock arrival,
which sign-off chooses in each corner's session on the extraction. The
flow's ECO read the constraints before any parasitics, so its reference
was ``u_basis_gen/conj_operand[0][1]``, which the extraction clocks at
259.3 ps at FF (early) against 229.4 ps for sign-off's reference: the ECO's
check saw +10.8 ps on this path where sign-off sees -19.1 ps. At SS the
references are 37 ps apart.

The ECO (commit d3965bd) now reads the constraints again on the extraction
and the SPEF once more. On this run's database its check reads hold -19.2
ps at FF, against -19.1 ps from sign-off. Run 5 of the top repeats the ECO
stage with it.

The ten worst paths
-------------------

From ``make worst-paths`` (the paths that sign-off's reports list, the
worst few of each path group, over both modes and all corners), in ps::

    setup
       2.9  func  SS  register to register  u_scheduler/slot -> u_tx_input/g_stream[3].entry_complement[0][13]
       4.4  func  SS  register to register  u_scheduler/slot -> u_tx_input/g_stream[0].entry_complement[3][14]
       5.2  func  SS  register to register  u_basis_gen/operand_a[22] -> u_basis_gen/g_multiply[0].sum_re[7]
       5.4  func  SS  register to register  u_scheduler/run -> u_tx_input/g_stream[3].sample_complement[15]
       6.5  func  SS  register to register  u_scheduler/run -> u_tx_input/g_stream[0].entry_complement[1][13]
     156.7  shift SS  port to register      ring_rst_n -> u_ring/g_node[2].u_node/g_part.u_regs.floor_value[11]
     (four more from ring_rst_n in shift, 157.3 to 159.2)
    hold
     -19.8  func  TT  port to register      scan_in[18] -> u_basis_gen/valid_pipe[5]
       1.8  func  FF  register to register  u_tx_input/g_stream[2].sample_complement[25] -> u_basis_gen/conj_operand[0][25]
       2.1  func  FF  register to register  u_tx_input/g_stream[2].entry_complement[2][23] -> u_tx_input/g_stream[2].sample_complement[23]
       2.3  func  FF  register to register  u_tx_input/g_stream[3].sample_complement[22] -> u_basis_gen/conj_operand[0][22]
       2.4  func  FF  register to register  u_tx_input/g_stream[3].sample_complement[3] -> u_basis_gen/conj_operand[0][3]
       8.1  func  FF  ring_clk reg to reg   u_ring/g_node[2] delay[9][0] -> delay[8][0]
       8.2  shift FF  port to partition     lane_data1[2] -> u_part0
       8.2  shift FF  port to partition     lane_data5[62] -> u_part2
       8.4  func  FF  ring_clk reg to reg   u_ring/g_node[1] delay[14][5] -> delay[12][2]
       8.4  shift FF  port to partition     lane_data1[45] -> u_part0

Setup is limited by the slot strobe's fan-out from the scheduler into the
transmit FIFOs' entry registers and by the basis generator's 20 x 16
products, each a register-to-register path inside one period; the ECO's
repair aims 3 ps beyond zero and stops there. Hold at FF is limited by
short paths from the transmit input stage into the basis generator's
operand registers, which the ECO's check passes as soon as they meet zero
(its repair aims 3 ps beyond, and ran last on the first round's misses),
and by the lane data pins in shift mode, whose minimum input delay is 0 ns.
