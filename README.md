# Penang-PIMC

Penang-PIMC is a cross-antenna PIM canceller for a 64T64R active antenna unit,
in ASAP7. It takes eight JESD204C lanes on their own recovered clocks, aligns
them in elastic buffers to a common multiblock boundary, moves them into a
1.0625 GHz core clock, and subtracts from each receive branch an estimate of
the transmit intermodulation. The estimate is an eight-tap filter over basis
terms formed from the four transmit streams, and a QR-RLS engine per
partition keeps its weights up to date. The block is one hardened partition
(`pimc_part`, two branches) placed four times under a top level
(`pimc_top`).

![routed partition](runs/pimc_part_final.png)

![routed top](runs/pimc_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The partition **pimc_part is signed off**: `signoff run signoff/pimc_part.toml`
gave SIGNOFF PASS (27 checks) in run signoff_part_r2 (commit 98b22cf) and
again in signoff_part_r3 (commit 0400fd2), on the GDS that the top reads;
its netlist, layout and views are unchanged since. The top, and so the
design as a whole, is **not signed off**. Its third pass
(runs/route_top_r3.rst, flow of commit 7ecb946) keeps the registers that
synthesis used to merge, builds core_clk's tree without the tree builder's
latency balancing and balances partitions, strips and the register tree to
one target, and repairs slew in a two-round ECO. Its whole sign-off run
signoff_top_r3 (commit d43ff56; runs/signoff_top_r3.rst) passes slack
(setup and hold at every corner and mode), rtl, equiv, LVS, power, grid,
gatesim, mutants and the rest listed there; crossings passes in a run of
its own after the reset pipe's [[crossing]] entry was widened to all four
pipes, and slack and rtl failed there only on their pending rows, since
removed. Still open, each a row in `signoff/pending`: electrical (11
scan-enable pins at 320.2 to 323.4 ps against 320 ps, at FF only) and
clocks (port skew 58.5 ps against 47.1 ps on 3 of 405 port registers at SS,
at the south end of the east strip). Flat timing across both levels
(runs/checks.rst) meets setup (+2.1 ps, func SS) and core_clk's block-wide
skew (91.6 ps at SS, 64.8 ps at FF, latest 470.4 ps), and misses hold by
5.0 ps at FF on 7 endpoints.
The table gives each target against the latest measured figure and the run
that gave it. Figures that rest on the SRAMs' typical-only views are
estimates.

**RTL freeze** is declared at commit 0d9e3f4, the last commit that changes
`rtl/`. The floorplan fixes the partition at a 168.912 x 112.320 um die (core
0.972, 1.080 to 167.940, 111.240) and the top at 467.856 x 259.200 um (core
0.972, 1.080 to 466.884, 258.120); doc/plan.rst (RTL freeze) has the table.
An RTL change from here needs a reason from a report, a review finding or a
failing test.

The partition's figures come from one pass of the flow from a clean build
folder at commits 4a2ae24 to 3f2303c (runs/route_part_r2.rst) and its
sign-off runs; the top's from the flow at commit 7ecb946 on the partition's
views (runs/route_top_r3.rst), its sign-off run signoff_top_r3 at commit
d43ff56 and the project's own checks on that build (runs/checks.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 8.65 cycles per sample | 8.6466 | signoff_part_r3 (bench `+test=workload`) |
| latency, multiblock to east port | same in every run | 189 cycles in every run (spread 0) | bench, and `make latency-histogram` (runs/checks.rst) |
| all branches leave together | same cycle | checked on every sample | bench, every run |
| partition timing, routed | setup and hold met at every corner and mode | setup +2.1 ps (func, SS), hold +0.2 ps (shift, FF) | signoff_part_r3 |
| partition static IR drop | at most 1.0% | 0.94% at 30.1 mW (estimate: register files typical only) | signoff_part_r2 |
| partition core_clk | insertion 250 ps planned, skew 100 ps | 220 ps at SS, skew 27.8 ps | signoff_part_r2 |
| partition lane clocks | 595 ps, skew 100 ps | 171 and 156 ps at SS, skew 11 ps | route_part_r2 |
| partition DRC and LVS | clean | 0 violations; every pin and port on its net | signoff_part_r3 |
| top timing, routed and extracted | setup and hold met | slack passes at every corner and mode (flow's extraction: setup +3.1 ps at SS, hold +0.5 ps at FF) | route_top_r3, signoff_top_r3 |
| flat timing across both levels | setup and hold met | setup +2.1 ps (func SS); hold -5.0 ps (func and shift FF, 7 endpoints, tns -31.4 ps: top crossbar registers into u_part2's basis inputs) | `make flat-timing` on route_top_r3 (runs/checks.rst) |
| core_clk skew and insertion across the block | 100 ps, 595 ps | skew 91.6 ps at SS (64.8 at FF), insertion 348.0 to 439.6 ps, latest 470.4 ps, 26,579 registers flat | `make flat-timing` on route_top_r3 (runs/checks.rst) |
| lane clock skew and insertion across the block | 100 ps, 595 ps | at most 12.2 ps skew, latest 436.0 ps (lane_clk6, SS) | `make flat-timing` on route_top_r3 (runs/checks.rst) |
| top static IR drop | at most 2.0% | 1.837% (12.9 mV) at 197.2 mW (estimate: register files typical only) | signoff_top_r3 |
| Gray buses | 200 ps spread, 941 ps each bit | worst bit 112.6 ps, spread 21.1 ps (SS); 58.4 and 11.3 ps (FF) | `make flat-timing` on route_top_r3 (runs/checks.rst) |
| top DRC and LVS | clean | DRC and LVS pass, router 0 violations | signoff_top_r3 |
| partition starting utilization | 53% | 53% by construction, 52% placed, 54.6% routed | floorplan check, signoff_part_r2 |
| channels between partitions | at most 12 um | 10.8 um | floorplan check |
| keep-out 70 x 40 um | no cells, no routing | 0 cells, blockages on every layer | floorplan check |
| SLVT share | at most 25% | 0% at both levels, routed | `make slvt-share` (runs/checks.rst) |
| cells, partition | about 27,000 (estimate) | 65,767 synthesized, 66,459 placed | runs/synthesis.rst, signoff_part_r2 |
| cells, top's own logic | about 18,000 (estimate) | 35,738 synthesized, 43,685 routed | runs/synthesis.rst, `make slvt-share` on route_top_r3 |
| scan chains | every chain shifts | partition chains 0 to 3 and top chains 16 to 20, on the routed databases | `make scan-shift-part scan-shift-top` (runs/checks.rst) |
| control outputs after reset | never unknown | no X or Z | `make xcheck` (runs/checks.rst) |
| coverage | 90% of lines and branches | top 99.4% and 98.3%, partition 99.8% and 98.6% | in CI; partition figure from signoff_part_r2 |

## Closed

- RTL of both levels, frozen at 0d9e3f4, with the specification, the review
  table and a bit-exact Python reference model that writes the testbench's
  vectors.
- The self-checking chip testbench: twelve runs pass on both levels'
  configurations, and the mutant bars pass at both levels (top 27 of 30 and
  15 of 20 in control logic, partition 28 of 30 and 16 of 20).
- The partition, hardened: placed with port buffers, clock trees, routed
  with no marker, GDS, views at SS, TT and FF (one session a corner), and
  SIGNOFF PASS in both modes at every corner (runs/signoff_part_r2.rst,
  runs/signoff_part_r3.rst).
- The top's synthesis keeps registers that compute the same value apart
  and maps register arrays per element, so the rtl check passes
  (signoff_top_r3); its slack passes at every corner and mode, and its
  crossings, LVS and power pass (runs/signoff_top_r3.rst).
- core_clk's block-wide skew (91.6 ps at SS against 100 ps) and flat setup
  (+2.1 ps), with the tree built without the builder's latency balancing
  (runs/cts_top_r4.rst, runs/route_top_r3.rst).
- CI (`.ci/run`, 16 to 25 minutes; dry runs from a clean clone with an
  empty HOME passed in 1,370 s at commit 5d66371, beside the top's ECO, in
  984 s at commit 0c87bd2, and in about 1,000 s at commit 7ecb946, beside
  the top's clock-tree stage) with coverage held to 90% at both levels, and
  early sign-off of both levels.

## Open items

- The top's sign-off (signoff_top_r3), each a row in `signoff/pending`
  with its figure: electrical (11 scan-enable pins on one BUFx24 branch of
  the scan_en tree at 320.2 to 323.4 ps against 320 ps, at FF only; the
  ECO's repair_design, which estimates the nets it buffers, saw 2 of the 12
  pins that the ECO's own check counted), and clocks (port skew 58.5 ps
  against 47.1 ps on 3 registers at the south end of the east strip, whose
  feed is balanced on the strip's mean; clock slew passes).
- Flat timing misses hold by 5.0 ps at FF on 7 paths from the top's
  crossbar into u_part2, whose chain of repeaters was balanced at SS; the
  top's own sign-off passes them on the partition's FF view.
- The top's clock hook (`flow/cts/pimc_top.tcl`): edge strips on trees of
  their own fed over BUFx16f repeaters from the port, partition pins fed
  from a root beside the port, the register tree's root delayed to the
  common target, split leaves, a repeater halfway on long branches, padded
  early leaves. `split_long_leaves` and `repeat_long_branches` share their
  net walk (listed by `duplicates`); they were left as they are because an
  edit reruns the top from its clock tree. The partitions' chains are
  lengthened in steps of one BUFx8 (about 21 ps), so a partition can end up
  to 12 ps from the target (u_part2 and u_part3 in route_top_r3).
- The cell counts are 2.4 times (partition) and 2.0 times (top) the
  specification's estimates (`signoff/pending`, row cells_estimate). The RLS
  engine's full-rate rotation unit and the basis generator's products
  dominate; `runs/synthesis.rst` gives the figures. TAPS (6 to 8) does not
  move the count, so it stays at 8.
- Each ECO round closes hold on its own estimate and the extraction after it
  finds a few ps less (-5.7 ps in route_top_r1, -5.4 ps in route_top_r2);
  since route_top_r3 a second round checks and repairs the first's result.
- Detailed routing of the partition took 105 minutes, twice the first pass;
  global route puts most wire on M2 (54% of its resources, 1.7% of M5).
- Placement stages are stamped with `THREADS`: the results here were built
  with `THREADS=8`, and another value rebuilds from global placement.
- The testbench's twelve runs take 21 to 49 s together (budget 40 s); on a
  heavily loaded machine they go over, which slows gatesim and mutants.
- Mutants: the chip testbench catches 27 of 30 mutants over all modules and
  15 of 20 in control logic at the top. The survivors are listed in
  `tb/README.rst` with the reason.
- The four-state run never reaches a running branch (the lanes do not lock
  in it).
- `duplicates` lists the Booth product trees of the tap filter and the basis
  generator, and the four partition instances of the top, as near copies;
  they were left as they are at RTL freeze.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off, and Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
and Python 3 with NumPy and pytest. `.ci/run` installs pytest where it is
missing.

## Building and testing

The test command, which `.ci/run` calls, is

    make -k -j 3 ci THREADS=4

It runs the model's self-tests, the RLS engine's unit test on its Yosys-read
netlist, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition flow through global placement with its constraint, macro, supply,
floorplan and scan checks, and `signoff run --early` on both levels.

The whole sign-off is

    make -k signoff THREADS=8

which builds both levels from synthesis to GDS (partition first; the top
reads its views and GDS), runs `signoff run` on each level and then the
project's own checks: `make flat-timing` (both routed netlists in sta, each
copy with the partition's SPEF, func and shift at SS and FF: slack,
block-wide clock insertion and skew, and the 16 Gray-pointer buses),
`check-floorplan`, `slvt-share`, `xcheck`, `latency-histogram` and
`scan-shift-part scan-shift-top`. On 15 cores the partition takes about
three hours to GDS, most of it in detailed routing.

Stage targets: `synth-part`, `place-part`, `cts-part`, `groute-part`,
`route-part`, `eco-part`, `final-part` (GDS), `views-part`, and the same
with `-top`. `build/` holds every result and can be deleted; each stage
reruns when the content of its inputs changes. Test
vectors are generated by `python3 model/gen_cases.py` into `tests/cases/`.
