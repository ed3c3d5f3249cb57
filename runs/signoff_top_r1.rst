Top sign-off, run 1 (first whole run, incomplete record)
========================================================

``make signoff-top THREADS=8 SIGNOFF_ARGS=--record`` on the routed top of
route_top_r1 (``build/pimc_top/6_final.odb`` and ``6_final.gds``, with the
partition of signoff_part_r2 inside), commit 2b40ac1 for the flow. The run
was started with no pending row for the top, so that every check shows its
own result. This record was written while the run was still in its last
checks (DRC, rtl and levels had not reported; sdc and routing passed);
``signoff/pending`` says so for each of those.

Results so far
--------------

Passed: lock, design, size, structure, equiv, bench, coverage, placement,
gatesim, power, grid, parasitics, corners, macros, mutants. Not applicable:
rebuilt, frozen, antenna (the kit has no antenna rules).

Failed, each now a row in ``signoff/pending``::

    FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 7502 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset.stage2 (core_clk), ...
    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 24 pins over; worst u_ring/_5095_/A 0.4512 ns (at most 0.32), u_ring/_5094_/B 0.4253 ns (at most 0.32)
        fail slew/func/TT: 6 pins over; worst clkbuf_0_core_clk_strip_east/A 0.3806 ns (at most 0.32), u_ring/_5095_/A 0.3643 ns (at most 0.32)
    FAIL  slack        40 of 42 items passed
        fail hold/func/FF: -0.005658 ns (at least 0), u_tx_input/g_stream[2].entry_complement[3][16]$_DFFE_PP_/QN to u_tx_input/g_stream[2].sample_complement[16]$_SDFFCE_PP1P_/D; 56 of 11992 endpoints miss, by 0.1399 ns in all
    FAIL  lvs          1 of 3 items passed
        fail gds/cells: 4 cells differ between the GDS and the database: u_part2 (pimc_part) is not at its place in the GDS, u_part3 (pimc_part) is not at its place in the GDS, only the GDS has a pimc_part at 288.984 10.800 um, only the GDS has a pimc_part at 288.984 133.920 um

Reported later in the same run::

    FAIL  ir           0 of 2 items passed
        fail drop/VDD: 3.1274 % (at most 2), 21.9 mV at u_delay_lines/u_line5.u_macro (240.268, 168.72)
        fail drop/VSS: 2.7597 % (at most 2), 19.3 mV at u_delay_lines/u_line2.u_macro (227.588, 130.416)
    FAIL  clocks       13 of 16 items passed
        fail slew/func/TT: 215.85 ps (at most 60), u_output_align/clean_tdata[1]$_DFF_P_/CLK; 40 of 4871 pins over
        fail port_skew/func/FF/core_clk: 0.05136 ns (at most 0.04705), u_output_align/clean_tdata[1]$_DFF_P_/CLK at 0.3326, mean 0.2812; 3 of 403 port registers over
    PASS  exceptions   3 of 3 items passed
    PASS  constrained

The drop is an estimate: the register files' power rests on a typical-only
view. The clock faults are the south end of the east edge strip
(``clean_tdata[1]``, ``[3]``, ``[5]``), which its strip tree reaches over a
long leaf wire; the trial runs had already shown it as the late tail
(runs/cts_top_r1.rst).

Diagnosis and next steps
------------------------

- crossings: the top had no ``[[crossing]]`` entries. They were written from
  the run's drafts with their reasons (ring handshake synchronizers, the held
  register word and status, the core and ring resets, and the lane and core
  resets passed on to the partitions), and have not been run yet.
- electrical: the east strip's root feeds its tree over a long wire, and the
  delay buffers that the clock hook puts at that root are BUFx4 cells
  (``flow/cts/pimc_top.tcl``). The ring's ``_5094_``/``_5095_`` inputs are
  on a long net too. A stronger delay cell or the chain placed at the strip,
  and repair_design after the hook, are the next changes.
- slack: the timing ECO closed hold on its own estimate (+3.0 ps), and the
  extraction after it found -5.7 ps on 56 endpoints of ``u_tx_input``. A
  second ECO round with a hold margin is next.
- lvs: the GDS streamed from the DEF places the two mirrored copies
  differently from the database. The partition's GDS cell and its LEF must
  share an origin and outline for a mirrored placement to land on the same
  place; the stream script does not check that yet.
- ir: the top's M8/M9 mesh and its M7 straps over the central register-file
  bank need more metal or more feed points there.

Flat timing (``make flat-timing``, runs/checks.rst) adds what neither level
sees alone: the synchronous core reset from the top's ``part_reset_pipe``
registers into the partitions misses setup by 22.4 ps at SS, because the
top's registers are clocked later than the partitions' (447 ps at the
launching register against about 332 ps at the partition's capturing one).

Partial runs on the same build
------------------------------

``signoff run signoff/pimc_top.toml --only crossings`` with the top's
``[[crossing]]`` entries (commit 2f7becb), and ``--only rtl,levels`` (about
10 minutes), on the routed top of route_top_r1::

    FAIL  crossings    9 of 10 items passed, 119 s
        fail pending/*: nothing fails under the pending row pimc_top:crossings: remove the row
        note: listed with a reason, and not verified: other/lane_rst_n*, other/part_reset_pipe[2][1]
    OPEN  rtl          4 of 6 items passed, 612 s
        fail registers: 2211 of 4791 registers' next states differ from the RTL: slot_mask[0], ...
        fail macros: 60 of 2324 macro inputs differ from the RTL: u_part3/basis_term1[0], ...
        note: 58 registers of the RTL have no partner: rst_n, part_reset_pipe[3][0], part_reset_pipe[1][0], ...
    FAIL  levels       1 of 2 items passed, 1 s
        fail pending/*: nothing fails under the pending row pimc_top:levels: remove the row

Crossings and levels pass; their pending rows were removed. The rtl check
fails because synthesis merged registers that compute the same value: the
per-partition reset pipes ``part_reset_pipe[1..3][*]`` became the top's own
``top_reset_pipe`` flops, and the RTL's copies then have no partner, so every
register they feed reads as different. A trial synthesis of the top with a
``keep`` attribute on every flop from ``proc`` to mapping, cleared before the
last clean-up, kept all eight ``part_reset_pipe`` flops (35,665 cells
against 35,550) but still left 29 of the 58 registers without a partner; it
was not taken into the flow, since it changes the top's netlist and needs a
full rerun of the top.
