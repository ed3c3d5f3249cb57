Synthesis cell counts and TAPS
==============================

Counts are from ``make synth-part`` and ``make synth-top`` (Yosys with
``read_slang``, ASAP7 SS libraries, LVT and RVT, 941 ps). Buffers and ties
are included. The top counts its own logic only, with ``pimc_part`` as a
black box.

================================================ =========== =========== ======================
netlist                                          pimc_part   pimc_top    worst slack, ideal
================================================ =========== =========== ======================
first full synthesis, RLS at 24/18 bits          127,261     40,015      -388 ps after placing
RLS narrowed to 20/16 bits, engine rebuilt       76,829      35,538      +61 ps (part)
engine sharing one product unit, TAPS 8          65,767      35,550      +213 ps (part)
top keeps equal registers and array elements     65,767      35,738      +52 ps (top, placed)
the same at TAPS 6                               66,006      -           -
specification's estimate                         27,000      18,000      -
================================================ =========== =========== ======================

The first full synthesis put the partition at 4.7 times its estimate. Most of
it was the QR-RLS engine (about 94,000 cells), whose full-rate rotation needed
twelve 24 x 18 products, four 24 x 24 back-substitution products and two
per-element forgetting products. The engine now keeps its internal values
in Q6.14 in 20 bits and its coefficients in Q2.14 in 16 bits, folds the
forgetting factor into the coefficients, and runs the back-substitution on
the rotation unit with the 16-bit tap weights as coefficients. The model still cancels 48
to 52 dB in the workload case. The engine then came to about 41,000 cells.

TAPS does not change the size: the rotation unit is full rate whatever the
row count, and only the sequencer's constants depend on TAPS. TAPS 8 and
TAPS 6 give 65,767 and 66,006 cells, so TAPS stays at 8, the plan's figure,
which also comes nearest 27,000. The partition remains 2.4 times the
estimate and the top's own logic 2.0 times, mostly because an ASAP7 Booth
multiplier of 20 x 16 bits takes about 1,300 cells in this flow. The placed
total is 4 x 65,767 + 35,550 = 298,618 cells against about 126,000 planned.

The top's synthesis keeps registers that compute the same value apart and
maps register arrays to one flop per element (KEEP_EQUAL_FLOPS, so that the
netlist's registers match the RTL's: runs/cts_top_r4.rst): 35,738 cells,
188 more, from ``make synth-top`` at commit 476670d. The partition's
netlist is unchanged byte for byte.
Both levels are within the locked size bars (1.5 times 54,000 and 36,000).

Counts by unit, each module's own cells summed over its submodules, from
each level's Yosys statistics
(``build/LEVEL/1_synth.stat.txt``, same runs as the last two rows above,
TAPS 8); doc/plan.rst (Planned size) derives the planned size from them.

========================================== ========
pimc_part unit                             cells
========================================== ========
QR-RLS engine: rotation unit (u_givens)    15,390
QR-RLS engine: sequencing (u_rls)          13,078
QR-RLS engine: scaling (u_scale)           7,131
QR-RLS engine: reciprocal root (u_rsqrt)   5,269
tap filters (two)                          12,907
lane receivers (two)                       5,550
elastic and deskew buffers (two)           6,130
partition level                            312
total                                      65,767
========================================== ========

========================================== ========
pimc_top unit (own logic)                  cells
========================================== ========
basis generator (with its NCO)             14,356
register ring (nodes and crossing)         12,705
transmit input                             3,290
delay lines' ports                         2,442
crossbar                                   1,656
output alignment                           536
scheduler                                  362
top level                                  391
total                                      35,738
========================================== ========
