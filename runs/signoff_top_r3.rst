Top sign-off, third whole run
=============================

``signoff run signoff/pimc_top.toml -j 11 --record`` (patience 8) at commit
d43ff56, on the routed top of route_top_r3 and the partition of
route_part_r2 (its report from signoff_part_r3 in place). It took 50
minutes. The verdict lines, pending notes left out::

    PASS  lock, size, structure, design, equiv, bench, coverage, gatesim,
          grid, placement, parasitics, corners, macros, power, mutants, lvs,
          ir, exceptions, constrained, sdc, routing, drc, levels, goals
          (24 checks)
    FAIL  crossings    8 of 9 items passed
        fail unlisted/func: 3 crossings with no [[crossing]] entry: part_reset_pipe[0][1] (core_clk) to u_part0.core_rst_n (core_clk+lane_clk0+lane_clk1), part_reset_pipe[1][1] (core_clk) to u_part1.core_rst_n ..., part_reset_pipe[3][1] (core_clk) to u_part3.core_rst_n ...
    OPEN  electrical   11 of 13 items passed
        fail slew/func/FF: 11 pins over; worst u_ring/u_copies.mask[2][1]$_SDFFCE_PN1P_/SE 0.3234 ns (at most 0.32), u_ring/u_copies.mask[2][5]$_SDFFCE_PN1P_/SE 0.3233 ns (at most 0.32)
        fail slew/shift/FF: the same pins
    FAIL  slack        42 of 43 items passed    (only: nothing fails under the pending row: removed)
    OPEN  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.058512 ns (at most 0.04705), u_output_align/clean_tdata[1]$_DFF_P_/CLK at 0.4396, mean 0.3811; 3 of 405 port registers over
    FAIL  rtl          6 of 7 items passed      (only: nothing fails under the pending row: removed)
    SIGNOFF FAIL pimc_top (not signed off): 24 passed; failed: rtl, crossings, slack; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Figures (``--record`` wrote them to runs/signoff.csv): setup +3.1 ps
(func, SS), hold +0.5 ps (FF); TT and FF setup +210.7 and +249.0 ps;
core_clk insertion 381.1 ps at SS (mean over the top's registers), clock
skew 91.6 ps, port skew 58.5 ps, clock slew 41.1 ps at TT; IR drop 1.837%
(12.9 mV) at 197.2 mW (estimates: the register files' views are typical
only); 43,685 placed cells, 5,900.7 um2 of the top's own cells, 486,367 um
of wire, 0 DRC violations.

Against signoff_top_r2:

- rtl passes (2,220 registers and 60 partition inputs differed): synthesis
  keeps equal registers apart and maps register arrays per element.
- slack passes at every corner and mode (hold -5.4 ps on one scan endpoint).
- clock slew passes (89.9 ps on 13 pins at TT, now 41.1 ps worst) with the
  leaves split by width plus height; port skew fell from 68.3 ps on 11
  registers to 58.5 ps on 3, still at the south end of the east strip.
- electrical: the 7 scan-in and placement-buffer pins of signoff_top_r2 are
  gone (the ECO's repair_design); 11 scan-enable pins on one BUFx24 branch
  of the scan_en tree read 320.2 to 323.4 ps at FF only.
- crossings: synthesis now keeps the four per-partition reset pipes, and
  the top's [[crossing]] entry named only the one that stood for all four
  before. The entry now names ``part_reset_pipe``; ``signoff run
  signoff/pimc_top.toml --only crossings --out`` (scratch folder) on the
  same build then gave ``PASS crossings 9 of 9 items passed, 127 s``.

The pending rows for slack and rtl were removed, and the rows for
electrical and clocks give the new figures.
