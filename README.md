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
its netlist, layout and views are unchanged since, and a rebuild from an
empty build folder gave the same routed database, netlist, DEF and SPEF
(runs/route_top_r4.rst). The top, and so the design as a whole, is **not
signed off**. Its fourth pass (runs/route_top_r4.rst, flow of commit
c3ec984) builds scan_en and test_mode as planned distribution trees,
gives each half of the edge strips its own clock root balanced on its
latest leaf, balances the partitions' clock chains at SS and FF, and lets
the top's repair allow for the derates that the partition's views leave
out. Its sign-off run signoff_top_r4 (commit 7fe7a4f;
runs/signoff_top_r4.rst) passes 28 checks, electrical and clocks among
them (port skew 36.7 ps against 47.1 ps), and fails slack on one endpoint:
hold from `scan_in[18]` to the first flop of scan chain 18, -19.8 ps at TT,
which the ECO had passed because it read the port budgets before the
parasitics (row in `signoff/pending`). The ECO now reads them on the
extraction (commit d3965bd) and its check agrees with sign-off there.
Flat timing across both levels (runs/checks.rst, route_top_r4) meets
setup (+2.1 ps) and core_clk's block-wide skew (89.9 ps at SS, 80.1 ps at
FF), no longer misses hold into the partitions, and misses hold on the same
one endpoint (-15.0 ps at FF).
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
sign-off runs; the top's from the flow at commit c3ec984 on the partition's
views (runs/route_top_r4.rst), its sign-off run signoff_top_r4 at commit
7fe7a4f and the project's own checks on that build (runs/checks.rst).

| target | specification | measured | run |
|---|---|---|---|
| throughput | at most 8.65 cycles per sample | 8.6466 | signoff_part_r3 (bench `+test=workload`) |
| throughput across TAPS 6 to 8 | at most 8.65 cycles per sample | 8.6466 at TAPS 6, 7 and 8 | `make throughput` (runs/throughput_taps.rst) |
| top slew, capacitance, fanout | Liberty's limits | pass (scan_en tree 98 ps worst on the estimate) | signoff_top_r4 |
| top port registers | within 47.1 ps of the mean | port skew 36.7 ps (SS) | signoff_top_r4 |
| latency, multiblock to east port | same in every run | 189 cycles in every run (spread 0), 80 runs over 40 seeds with a lane at 0 and one at 81 ns | bench, and `make latency-histogram` (runs/latency_r2.rst) |
| all branches leave together | same cycle | checked on every sample | bench, every run |
| partition timing, routed | setup and hold met at every corner and mode | setup +2.1 ps (func, SS), hold +0.2 ps (shift, FF) | signoff_part_r3 |
| partition static IR drop | at most 1.0% | 0.94% at 30.1 mW (estimate: register files typical only) | signoff_part_r2 |
| partition core_clk | insertion 250 ps planned, skew 100 ps | 220 ps at SS, skew 27.8 ps | signoff_part_r2 |
| partition lane clocks | 595 ps, skew 100 ps | 171 and 156 ps at SS, skew 11 ps | route_part_r2 |
| partition DRC and LVS | clean | 0 violations; every pin and port on its net | signoff_part_r3 |
| top timing, routed and extracted | setup and hold met | setup +2.9 ps (SS); hold -19.8 ps at TT on one endpoint (scan_in[18] to the first flop of chain 18), +1.8 ps on every other | signoff_top_r4 |
| flat timing across both levels | setup and hold met | setup +2.1 ps (func SS); hold -15.0 ps (func FF) on the same one endpoint, every path into the partitions met | flat timing on route_top_r4 (runs/checks.rst) |
| core_clk skew and insertion across the block | 100 ps, 595 ps | skew 89.9 ps at SS (80.1 at FF), insertion 352.9 to 442.9 ps, latest 477.7 ps, 26,579 registers flat | flat timing on route_top_r4 (runs/checks.rst) |
| lane clock skew and insertion across the block | 100 ps, 595 ps | at most 12.2 ps skew, latest 441.7 ps (lane_clk7, SS) | flat timing on route_top_r4 (runs/checks.rst) |
| top static IR drop | at most 2.0% | 1.635% (11.4 mV) at 197.4 mW (estimate: register files typical only) | signoff_top_r4 |
| Gray buses | 200 ps spread, 941 ps each bit | worst bit 112.6 ps, spread 21.1 ps (SS); 58.4 and 11.3 ps (FF) | flat timing on route_top_r4 (runs/checks.rst) |
| top DRC and LVS | clean | DRC and LVS pass, router 0 violations | signoff_top_r4 |
| partition starting utilization | 53% | 53% by construction, 52% placed, 54.6% routed | floorplan check, signoff_part_r2 |
| channels between partitions | at most 12 um | 10.8 um | floorplan check |
| keep-out 70 x 40 um | no cells, no routing | 0 cells, blockages on every layer | floorplan check |
| SLVT share | at most 25% | 0% at both levels, routed | `make slvt-share` (runs/checks.rst) |
| cells, partition | planned about 66,000 (first estimate 27,000) | 65,767 synthesized, 66,459 placed | runs/synthesis.rst, signoff_part_r2 |
| cells, top's own logic | planned about 36,000 (first estimate 18,000) | 35,738 synthesized, 43,685 routed | runs/synthesis.rst, `make slvt-share` on route_top_r3 |
| cells, placed in all | planned about 300,000 (first estimate 126,000) | 298,806 synthesized | runs/synthesis.rst |
| scan chains | every chain shifts | partition chains 0 to 3 and top chains 16 to 20, on the routed databases | `make scan-shift-part scan-shift-top` (runs/checks.rst) |
| control outputs after reset | never unknown | no X or Z on control outputs, cleaned samples, weights or register-file reads, through lock, release and RLS traffic | `make xcheck` (runs/xcheck_r2.rst) |
| coverage | 90% of lines and branches | top 99.4% and 98.3%, partition 99.8% and 98.6% | in CI; partition figure from signoff_part_r2 |

## Closed

- RTL of both levels, frozen at 0d9e3f4, with the specification, the review
  table (each finding with the test or run that covers it) and a bit-exact
  Python reference model that writes the testbench's vectors.
- The planned size, corrected to what the full-size function takes at
  TAPS 8 (doc/plan.rst, Planned size): about 66,000 cells a partition,
  36,000 for the top's own logic and 300,000 placed.
- The self-checking chip testbench: twelve runs pass on both levels'
  configurations, and the mutant bars pass at both levels (top 28 of 30 and
  15 of 20 in control logic, partition 28 of 30 and 17 of 20); the
  survivors are listed in `tb/README.rst`, 11 argued equivalent and one a
  miss.
- The partition, hardened: placed with port buffers, clock trees, routed
  with no marker, GDS, views at SS, TT and FF (one session a corner), and
  SIGNOFF PASS in both modes at every corner (runs/signoff_part_r2.rst,
  runs/signoff_part_r3.rst).
- The top's electrical check (scan_en and test_mode built as planned
  distribution trees) and clocks check (each strip half on its own root,
  balanced on its latest leaf), both passing in signoff_top_r4; flat hold
  into the partitions, with the partitions' chains balanced at SS and FF
  and the top's repair allowing for the derates that the views leave out
  (runs/route_top_r4.rst).
- The project's checks: latency over 80 runs, throughput at TAPS 6 to 8,
  the four-state run through lock, release and traffic, scan shift, SLVT
  share, the floorplan checks, flat timing with the Gray buses, and the
  Gray-bus report (runs/checks.rst). `make handoff` writes the hand-off
  views of both levels (doc/integration.rst).
- CI (`.ci/run`, 16 to 25 minutes; dry runs from a clean clone with an
  empty HOME passed in 1,370 s at commit 5d66371, beside the top's ECO, in
  984 s at commit 0c87bd2, and in about 1,000 s at commit 7ecb946, beside
  the top's clock-tree stage) with coverage held to 90% at both levels, and
  early sign-off of both levels.

## Open items

- The top's sign-off (signoff_top_r4) fails slack on one endpoint, a row in
  `signoff/pending`: hold from `scan_in[18]` to the first flop of scan chain
  18, -19.8 ps at TT (-15.0 ps in flat timing at FF). The ECO chose the
  port budgets' reference register before any parasitics were read; it now
  reads the constraints on the extraction (commit d3965bd), its check reads
  -19.2 ps on that database as sign-off does, and its repair has yet to be
  seen through routing and sign-off.
- One `make -k signoff` from an empty build folder has not yet been run to
  its end. In the run recorded in runs/signoff_r1.rst the partition gave
  the same figures and SIGNOFF PASS again (signoff_part_r4, code of commit
  7dcf55c), and the top reached its ECO stage, whose check, now reading
  the constraints on the extraction, found hold -19.3 ps at FF and 62 pins
  over the slew limit and repaired them.
- Setup margins are thin at both levels (partition +2.1 ps, top +2.9 ps,
  flat +2.1 ps at SS); the worst paths of each level are listed in
  runs/signoff_top_r4.rst and by `make worst-paths`.
- The partitions' timing views carry no derate in their checks
  (write_timing_model leaves set_timing_derate out), so the top's sign-off
  reads paths into the partitions a few ps better than flat timing (5.9 ps
  on the worst path of route_top_r3). The top's routing stages allow 8 ps
  of hold and 12 ps of setup for it (flow/sdc/pimc_top_route.sdc); flat
  timing is the judge.
- Detailed routing of the partition took 105 to 110 minutes on 8 threads;
  global route puts most wire on M2 (54% of its resources, 1.7% of M5).
- Placement stages are stamped with `THREADS`: the results here were built
  with `THREADS=8`, and another value rebuilds from global placement.
- The testbench's twelve runs take 21 to 63 s together (budget 40 s); on a
  heavily loaded machine they go over, which slows gatesim and mutants.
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
reads its views and GDS), runs `signoff run` on the partition, then on the
top beside the project's own checks: `make flat-timing` (both routed
netlists in sta, each copy with the partition's SPEF, func and shift at SS
and FF: slack, block-wide clock insertion and skew, and the 16
Gray-pointer buses), `gray-report`, `check-floorplan`, `slvt-share`,
`xcheck`, `latency-histogram`, `throughput` and `scan-shift-part
scan-shift-top`, and last `worst-paths`. Add `SIGNOFF_ARGS=--record` to
renew `runs/signoff.csv`. On 15 cores the partition takes about three
hours to GDS, most of it in detailed routing, and the top about three
more. `make handoff` then writes the hand-off views of both levels under
`build/handoff/` (doc/integration.rst).

Stage targets: `synth-part`, `place-part`, `cts-part`, `groute-part`,
`route-part`, `eco-part`, `final-part` (GDS), `views-part`, and the same
with `-top`. `build/` holds every result and can be deleted; each stage
reruns when the content of its inputs changes. Test
vectors are generated by `python3 model/gen_cases.py` into `tests/cases/`.
