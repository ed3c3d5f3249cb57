Top sign-off, second whole run
==============================

``signoff run signoff/pimc_top.toml --record`` (8 cores, patience 8) at
commit 0400fd2, on the routed top of route_top_r2 and the partition of
route_part_r2. It took 62 minutes. The partition's own run
(signoff_part_r3) ran beside it and emptied ``build/signoff/pimc_part``
while the top's power, ir and levels checks wanted its report, so those
three could not run (``there is no file build/signoff/pimc_part/report.json``);
they were run again on their own once the partition's run had finished (see
below). The verdict lines, pending notes left out::

    PASS  lock, size, structure, design, equiv, bench, crossings, coverage,
          placement, gatesim, grid, parasitics, corners, macros, exceptions,
          constrained, sdc, routing, mutants, goals (20 checks)
    OPEN  electrical   7 of 13 items passed
        fail slew/func/SS: 7 pins over; worst u_crossbar/g_branch[5].data_complement[1]$_DFF_P_/SI 0.4777 ns (at most 0.32), u_ring/u_cross/place5391/A 0.4271 ns (at most 0.32)
        fail slew/func/TT: 4 pins over; worst u_crossbar/g_branch[5].data_complement[1]$_DFF_P_/SI 0.4078 ns (at most 0.32), place5889/A 0.3435 ns (at most 0.32)
        fail slew/func/FF: 2 pins over; ... (shift mode the same)
    OPEN  slack        40 of 42 items passed
        fail hold/func/FF: -0.005366 ns (at least 0), u_crossbar/g_branch[0].data_complement[20]$_DFF_P_/QN to u_crossbar/g_branch[0].data_complement[24]$_DFF_P_/SI; 1 of 11992 endpoints miss
        fail hold/shift/FF: -0.005366 ns, the same path; 1 of 11991 endpoints miss
    OPEN  clocks       12 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.068301 ns (at most 0.04705), u_output_align/clean_tdata[1]$_DFF_P_/CLK at 0.5004, mean 0.4321; 11 of 403 port registers over
        fail slew/func/TT: 89.933 ps (at most 60), u_crossbar/g_branch[2].data_complement[8]$_DFF_P_/CLK; 13 of 4871 pins over
        fail port_skew/func/TT/core_clk: 0.049653 ns (at most 0.04705), u_output_align/clean_tdata[1]$_DFF_P_/CLK at 0.3849, mean 0.3352; 3 of 403 port registers over
        fail slew/shift/TT: the same as func
    OPEN  rtl          4 of 6 items passed
        fail registers: 2220 of 4776 registers' next states differ from the RTL: slot_mask[0], ...
        fail macros: 60 of 2324 macro inputs differ from the RTL: u_part3/basis_term1[0], ...
    FAIL  lvs          7 of 8 items passed    (only: nothing fails under the pending row: removed)
    FAIL  drc          3 of 4 items passed    (only: nothing fails under the pending row: removed)
    FAIL  record       0 of 1 items passed    (only: nothing fails under the pending row: removed)
    ERROR power, ir, levels: the partition's report was missing (run again below)
    SIGNOFF FAIL pimc_top (not signed off): 20 passed; failed: power, drc, lvs, levels, record; open: rtl, ir, slack, clocks, electrical

Against signoff_top_r1: LVS passes (the stream places the mirrored
partitions from the DEF), DRC passes, crossings pass with the top's
entries, electrical fell from 24 pins to 7 (the clock-root chain and
test_mode's net are gone from the list), hold from -5.7 ps on 56 endpoints
to -5.4 ps on one, clock slew from 216 ps on 40 pins to 89.9 ps on 13, and
port skew moved from 51.4 ps at FF to 68.3 ps at SS (11 registers at the
south end of the east strip, which its split leaves still reach late).
``--record`` wrote the top's figures to runs/signoff.csv.

Power and IR, run on their own
------------------------------

``signoff run signoff/pimc_top.toml --only power,ir`` on the same build,
after the partition's run::

    PASS  power        12 of 12 items passed
    FAIL  ir           2 of 3 items passed    (only: nothing fails under the pending row: removed)
        drop/VDD: 1.767 % (at most 2), 12.4 mV at clkbuf_3_3_0_core_clk_regs (181.656, 136.89)
        drop/VSS: 1.5684 % (at most 2), 11 mV at clkbuf_3_6_0_core_clk_regs (220.698, 176.04)
        note: static, with ideal supplies: VDD at the 774 points of power.sources; VSS at the 756 points of power.sources
    figures: power_mw=196.7 (macros 179.3 mW: four partitions at 30.1 mW and eight register files)

The drop was 3.13% and 2.76% in signoff_top_r1; the register files' own M5,
M6 and M7 straps and the pads fed along their width brought it under the
2.0% limit. Power and drop are estimates: the register files have a typical
view only.

``signoff run signoff/pimc_top.toml --only levels,power`` on the same build,
after the partition's run::

    PASS  power        12 of 12 items passed, 447 s
    PASS  levels       1 of 1 items passed, 0 s
