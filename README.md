# Penang-PIMC

Penang-PIMC is a cross-antenna PIM canceller for a 64T64R active antenna unit,
in ASAP7. It takes eight JESD204C lanes on their own recovered clocks, aligns
them in elastic buffers to a common multiblock boundary, moves them into a
1.0625 GHz core clock, and subtracts from each receive branch an estimate of
the transmit intermodulation. The estimate is an eight-tap filter over basis
terms formed from the four transmit streams, and a QR-RLS engine per
partition keeps its weights up to date. The block is one hardened partition
(`pimc_part`, two branches) placed four times under a top level
(`pimc_top`), 467.856 x 259.200 um.

![routed top: the four partitions, the central column with the delay-line register files, and the PHY keep-out on the south edge](runs/pimc_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes for the chip team in
`doc/integration.rst`, and the review table in `doc/design_review.rst`.

## Status

**Release 1.0 is commit 0781716, and both levels are signed off.** From a
clean checkout at that commit, `make -k signoff THREADS=8
SIGNOFF_ARGS=--record` gave SIGNOFF PASS at pimc_part (signoff_part_r5,
28 checks) and at pimc_top (signoff_top_r6, 29 checks), and every project
check passed. `signoff run signoff/NAME.toml --release` then gave SIGNOFF
PASS at both levels (release_part_r1, 29 checks; release_top_r1, 30
checks) with nothing in `signoff/pending` (runs/release_1_0.rst). The
databases are those of the clean build of runs/signoff_r1.rst
(route_part_r3, route_top_r5), whose code is unchanged since commit
38c30a6: the release make found every stage up to date by its content
stamps. The release runs and the rerun of flat timing and the Gray report
ran at 7d77700, which adds to 0781716 only the `runs/signoff.csv` that its
make wrote. Figures below name the run that gave them; all are at the code
of 0781716.

| target | specification | measured | run (commit) |
|---|---|---|---|
| throughput | at most 8.65 cycles per sample | 8.6466 | release_part_r1, bench `+test=workload` (0781716) |
| throughput across TAPS 6 to 8 | at most 8.65 cycles per sample | 8.6466 at TAPS 6, 7 and 8 | `make throughput`, runs/throughput_taps.rst, runs/release_1_0.rst (0781716) |
| latency, multiblock to east port | same in every run | 189 cycles in all 80 runs over 40 seeds, a lane at 0 and one at 81 ns in each | `make latency-histogram`, runs/latency_r2.rst, runs/release_1_0.rst (0781716) |
| all branches leave together | same cycle | checked on every sample | bench, every run |
| partition timing, routed | setup and hold met at every corner and mode | setup +2.1 ps (func SS), hold +0.2 ps (shift FF) | release_part_r1 (0781716) |
| top timing, routed and extracted | setup and hold met at every corner and mode | setup +3.0 ps (func SS), hold +1.4 ps (func FF) | release_top_r1 (0781716) |
| flat timing across both levels | setup and hold met | setup +2.1 ps (func SS), hold +1.4 ps (func and shift FF) | `make flat-timing`, runs/release_1_0.rst (0781716) |
| core_clk across the block | insertion 595 ps, skew 100 ps | latest 477.7 ps, skew 89.9 ps at SS (80.1 ps at FF), 26,579 registers | `make flat-timing`, runs/release_1_0.rst (0781716) |
| lane clocks across the block | insertion 595 ps, skew 100 ps | latest 441.7 ps (lane_clk7, SS), skew at most 14.1 ps | `make flat-timing`, runs/release_1_0.rst (0781716) |
| top port registers | within 47.1 ps of the mean | 36.7 ps at SS, 0 of 405 over | release_top_r1 (0781716) |
| top slew, capacitance, fanout | Liberty's limits | 0 pins over at SS, TT and FF (worst slew 311.6 ps of 320 at SS, 277.8 ps at FF) | release_top_r1 (0781716) |
| Gray buses, 16 at SS and FF | 941 ps each bit, 200 ps spread | worst bit 112.6 ps, spread 21.1 ps (SS); 58.4 and 11.3 ps (FF) | `make gray-report`, runs/release_1_0.rst and runs/gray_r1.rst (0781716) |
| partition static IR drop | at most 1.0% | 0.94% (6.57 mV) at 30.1 mW (estimate) | release_part_r1 (0781716) |
| top static IR drop | at most 2.0% | 1.635% (11.4 mV) at 197.4 mW (estimate) | release_top_r1 (0781716) |
| partition DRC and LVS | clean | pass | release_part_r1 (0781716) |
| top DRC and LVS | clean | pass, router 0 violations | release_top_r1 (0781716) |
| channels between partitions | at most 12 um | 10.8 um | `make check-floorplan` (0781716) |
| keep-out 70 x 40 um | no cells, no routing | 0 cells, 0 wires, blockages on every layer | `make check-floorplan` (0781716) |
| partition starting utilization | 53% | 51.9% placed | `make check-floorplan` (0781716) |
| SLVT share | at most 25% | 0% at both levels | `make slvt-share` (0781716) |
| cells, partition | planned about 66,000 (first estimate 27,000) | 65,767 synthesized, 66,459 routed | runs/synthesis.rst, `make slvt-share` (0781716) |
| cells, top's own logic | planned about 36,000 (first estimate 18,000) | 35,738 synthesized, 44,170 routed | runs/synthesis.rst, `make slvt-share` (0781716) |
| cells, placed in all | planned about 300,000 (first estimate 126,000) | 298,806 synthesized, 310,006 routed | runs/synthesis.rst, `make slvt-share` (0781716) |
| scan chains | every chain shifts | partition chains 0 to 3 and top chains 16 to 20 | `make scan-shift-part scan-shift-top` (0781716) |
| control outputs after reset | never unknown | no X or Z through lock, release and RLS traffic | `make xcheck`, runs/xcheck_r2.rst, runs/release_1_0.rst (0781716) |
| mutants | at least 85% of all, 70% in control logic | top 28 of 30 and 15 of 20, partition 28 of 30 and 18 of 20 | release_top_r1, release_part_r1 (0781716) |
| coverage | 90% of lines and branches | partition 99.8% and 98.6%, top 99.4% and 98.3% | release_part_r1, release_top_r1 (0781716) |

Figures that rest on the register files' typical-only views (power, IR
drop, and slack of paths that touch a register file) are estimates. The
first cell estimates of the plan (27,000 a partition, 18,000 for the top's
own logic, 126,000 placed) stand beside the corrected planned size in the
cell rows.

**RTL freeze** is declared at commit 0d9e3f4, the last commit that changes
`rtl/`. The floorplan fixes the partition at a 168.912 x 112.320 um die (core
0.972, 1.080 to 167.940, 111.240) and the top at 467.856 x 259.200 um (core
0.972, 1.080 to 466.884, 258.120); doc/plan.rst (RTL freeze) has the table.
An RTL change from here needs a reason from a report, a review finding or a
failing test.

## Closed

- Release 1.0 at commit 0781716 (runs/release_1_0.rst): SIGNOFF PASS at
  pimc_part and pimc_top from one `make -k signoff` at that commit, and
  again with `--release` at both levels, with nothing pending; every project
  check passing on the same databases; `make handoff` writing 12 views of
  the partition and 13 of the top.
- RTL of both levels, frozen at 0d9e3f4, with the specification, the review
  table (each finding with the test or run that covers it) and a bit-exact
  Python reference model that writes the testbench's vectors.
- The planned size, corrected to what the full-size function takes at
  TAPS 8 (doc/plan.rst, Planned size): about 66,000 cells a partition,
  36,000 for the top's own logic and 300,000 placed.
- The self-checking chip testbench: twelve runs pass on both levels'
  configurations, and the mutant bars pass at both levels (top 28 of 30
  and 15 of 20 in control logic, partition 28 of 30 and 18 of 20). The
  survivors are listed in `tb/README.rst`: 11 argued equivalent, and the
  one that had been a miss is now caught by a ring reset between an RLS
  snapshot and its processing.
- Both levels built from an empty build folder by one `make -k signoff`
  (runs/signoff_r1.rst), with flat timing across both levels met in func
  and shift at SS and FF. The top's ECO reads the port budgets on the
  extraction and repaired the last hold miss and 62 slew pins there.
- The project's checks: latency over 80 runs, throughput at TAPS 6 to 8,
  the four-state run through lock, release and traffic, scan shift, SLVT
  share, the floorplan checks, flat timing and the Gray-bus report
  (runs/checks.rst, runs/gray_r1.rst, runs/release_1_0.rst). `make
  handoff` writes the hand-off views of both levels (doc/integration.rst).
- The `signoff` recipe starts the top's sign-off in a make of its own, with
  the project's checks in a second make beside it, so that their bench
  builds no longer hold it back (release 1.0's make ran this way).
- CI (`.ci/run`, 16 to 25 minutes, from a clean clone with an empty HOME)
  with coverage held to 90% at both levels, and early sign-off of both
  levels.

## Open items

- Setup margins are thin at both levels (partition +2.1 ps, top +3.0 ps,
  flat +2.1 ps at SS), and top hold is +1.4 ps at FF; the ten worst paths
  of each level and what limits them are in runs/signoff_r1.rst.
- The partitions' timing views carry no derate in their checks
  (write_timing_model leaves set_timing_derate out), so the top's sign-off
  reads paths into the partitions a few ps better than flat timing (5.9 ps
  on the worst path of route_top_r3). The top's routing stages allow 8 ps
  of hold and 12 ps of setup for it (flow/sdc/pimc_top_route.sdc); flat
  timing is the judge.
- The clean build of runs/signoff_r1.rst, whose databases release 1.0
  signs off, was not one uninterrupted make: its outer `make -k signoff`
  was stopped twice and its last steps were run as their own targets (the
  record says how), with no stage rebuilt. Release 1.0's own make at
  0781716 ran whole, but rebuilt no stage.
- In that make, `flat-timing` and `gray-report` found their reports from
  the clean build up to date (make goes by dates there), so they were run
  again by hand on the same databases; they rerun by themselves only when
  a layout changes.
- Detailed routing of the partition took 116 minutes on 8 threads, and the
  top's ECO 65 minutes, most of it in incremental routing that reran every
  search-and-repair pass over the whole top.
- Placement stages are stamped with `THREADS`: the results here were built
  with `THREADS=8`, and another value rebuilds from global placement, so
  every make target that reads a layout must be given `THREADS=8`.
- The testbench's twelve runs take 21 to 63 s together (budget 40 s); on a
  heavily loaded machine they go over, which slows gatesim and mutants.
- `duplicates` lists 216 pairs of places over the tree, 191 of them by
  shape alone (88 of those marked boilerplate): among them the Booth
  product trees of the tap filter and the basis generator, the four
  partition instances of the top, the port lists that the chip bench and
  the four-state bench share, and the unit tests' stubs. The RTL pairs were
  left as they are at RTL freeze. Against commit 36297bd it lists one new
  same-shape pair, between `flow/check/flat_design.tcl` and
  `flow/handoff/write_sdc.tcl`, each of which reads the SPEF and sets the
  mode before it reads the SDC.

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
`build/handoff/` (doc/integration.rst). A release adds `signoff run
signoff/pimc_part.toml --release` and the same for `pimc_top`, with
nothing in `signoff/pending`.

Stage targets: `synth-part`, `place-part`, `cts-part`, `groute-part`,
`route-part`, `eco-part`, `final-part` (GDS), `views-part`, and the same
with `-top`. `build/` holds every result and can be deleted; each stage
reruns when the content of its inputs changes. Test
vectors are generated by `python3 model/gen_cases.py` into `tests/cases/`.
