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

![placed partition](runs/pimc_part_place.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review table is `doc/design_review.rst`.

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow
through placement exist for both levels. The partition has also been taken
through clock tree, routing (0 DRC markers) and GDS, and misses setup by 1.6
ps there; the top has not been routed yet. The table gives each target against the latest measured figure and the
run that gave it. Figures that rest on the SRAMs' typical-only views are
estimates.

**RTL freeze** is declared at commit 0d9e3f4, the last commit that changes
`rtl/`. The floorplan fixes the partition at a 168.912 x 112.320 um die (core
0.972, 1.080 to 167.940, 111.240) and the top at 467.856 x 259.200 um (core
0.972, 1.080 to 466.884, 258.120); doc/plan.rst (RTL freeze) has the table.
An RTL change from here needs a reason from a report, a review finding or a
failing test. Placement figures come from
the flow at commit f0c8eb6, the routed partition from commit f66139a, and the
bench, mutant and check figures from commit ecf0201, through the runs in
`runs/` and `signoff run --only lock,design,bench,coverage,mutants`.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 8.65 cycles per sample | 8.6466 | bench `+test=workload` |
| latency, multiblock to east port | same in every run | 189 cycles in every run (spread 0) | bench, and `make latency-histogram`: 40 runs, seeds 1 to 20 at release indices 1 and 3, random lane phases, 81 ns skew (runs/checks.rst) |
| all branches leave together | same cycle | checked on every sample | bench, every run |
| core_clk, partition placed | WNS no worse than -47 ps (trial) | +37.2 ps at SS, ideal clocks | runs/place_part_r4.rst |
| core_clk, top placed | WNS no worse than -47 ps (trial) | +54.2 ps at SS, ideal clocks | runs/place_top_r2.rst |
| partition starting utilization | 53% | 53% by construction, 51.7% placed | floorplan check |
| channels between partitions | at most 12 um | 10.8 um | floorplan check |
| keep-out 70 x 40 um | no cells, no routing | 0 cells, blockages on every layer | floorplan check |
| SLVT share | at most 25% | 0% at both levels | `make slvt-share` on the placed databases (runs/checks.rst) |
| cells, partition | about 27,000 (estimate) | 65,767 synthesized | runs/synthesis.rst |
| cells, top's own logic | about 18,000 (estimate) | 35,550 synthesized | runs/synthesis.rst |
| placed cells in all | about 126,000 (estimate) | about 299,000 before repair | runs/synthesis.rst |
| scan chains | every chain shifts | 4 partition and 5 top chains pass | `make scan-shift-part scan-shift-top` (runs/checks.rst) |
| control outputs after reset | never unknown | no X or Z | `make xcheck`, four-state Icarus (runs/checks.rst) |
| coverage | 90% of lines and branches | top 99.4% and 98.3%, partition 99.8% and 98.6% | `signoff run --only coverage`, in CI |
| core_clk skew and insertion | 100 ps, 595 ps (250 ps planned in a partition) | partition only, routed and extracted: 207 to 230 ps, 23 ps spread (estimate: the SRAM clock pins rest on typical views) | runs/route_part_r1.rst |
| lane clock skew and insertion | 100 ps, 595 ps | partition only, routed: 150 to 175 ps, 10 ps spread per clock | runs/route_part_r1.rst |
| partition after routing | setup and hold met | setup -1.6 ps at SS, hold +0.3 ps at FF, shift hold -24 ps from scan_in[0] | runs/route_part_r1.rst |
| Gray buses | 200 ps spread, 941 ps each bit | bounded in the constraints, not measured | - |
| static IR drop | 1.0% partition, 2.0% top | partition 1.30% at 30.1 mW (estimate, SRAM typical views); top not measured | runs/signoff_part_r1.rst |

## Closed

- RTL of both levels, hand-written and pipelined for 941 ps, with the
  specification, the review table and a bit-exact Python reference model
  that writes the testbench's vectors.
- The self-checking chip testbench: twelve runs pass on both levels'
  configurations, and the mutant bars pass at both levels (top 27 of 30 and
  15 of 20 in control logic, partition 28 of 30 and 16 of 20).
- Placement of both levels at the 941 ps clock with timing met at SS
  (ideal clocks), scan flops swapped in and chains stitched by domain, and the
  floorplan, keep-out, pin-side, macro and chain checks passing.
- CI (`.ci/run`, about 15 minutes) and early sign-off of both levels.

## Open items

- The top's clock tree, routing and GDS, and every check that needs them
  (`signoff/pending` has a row for each). The routed partition still needs an
  ECO round for its -1.6 ps setup and -24 ps shift-hold misses and buffers on
  203 ports, and its static drop is 1.30% against 1.0%. Its first whole
  signoff run passes DRC, LVS, equivalence, gate-level simulation, routing,
  clocks and the rest (runs/signoff_part_r1.rst).
- The cell counts are 2.4 times (partition) and 2.0 times (top) the
  specification's estimates. The RLS engine's full-rate rotation unit and the
  basis generator's products dominate; `runs/synthesis.rst` gives the
  figures. TAPS (6 to 8) does not move the count, so it stays at 8.
- The testbench's twelve runs take 21 to 31 s together (budget 40 s); on a
  heavily loaded machine they can come near the budget.
- Mutants: the chip testbench catches 27 of 30 mutants over all modules and
  15 of 20 in control logic at the top. The survivors that the bench cannot
  reach are listed in `tb/README.rst` with the reason.
- Flat timing across the hierarchy and the Gray-bus report are not written
  yet. The four-state run never reaches a running branch (the lanes do not
  lock in it), and the written top netlist names the net behind `scan_out[20]`
  like the port, which the scan check works around (runs/checks.rst).
- `duplicates` lists the Booth product trees of the tap filter and the basis
  generator as near copies; they were left as two modules.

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

Other targets: `make synth-part`, `make place-part`, `make views-part`,
`make place-top`, `make check-floorplan`, the partition's `make cts-part
groute-part route-part final-part` (clock tree to GDS), and the checks
`make scan-shift-part scan-shift-top xcheck slvt-share latency-histogram`.
There is no `make signoff` yet. `build/` holds every result and can
be deleted; each stage reruns when the content of its inputs changes. Test
vectors are generated by `python3 model/gen_cases.py` into `tests/cases/`.
