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

![routed top of release 1.0: the four partitions, the central column with the delay-line register files, and the PHY keep-out on the south edge](runs/pimc_top_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes for the chip team in
`doc/integration.rst`, and the review table in `doc/design_review.rst`.

## Status

**Release 1.0 (commit 0781716) has a fault. Release 1.1 fixes it.**
In release 1.0 the transmit FIFOs and the pin registers' valid bits take
the top's pipelined core reset, so the transmit beats of the first four
core cycles after `core_rst_n` is released are lost, and `clean_tvalid`
can stay high for three core edges after it is asserted. Both break the
reset rules of `doc/interface.rst` (Resets). With one beat in the first
cycle and none until the release, transmit sample 0 is zero and all four
underflow flags are set. With one more beat before the release, every
transmit sample is numbered one slot early, so every branch cancels with
the wrong basis. The 1.0 bench did not see it, because its traffic
overwrites the FIFO before the release. Release 1.1 restarts the FIFOs on
a reset synchronizer's output and clears the east valid bits with the
top's (doc/plan.rst, Release 1.1, and review finding F1). It is a
functional ECO of release 1.0's routed top (`eco/`, `flow/eco.mk`), and
the partition is the one of release 1.0. `make` still rebuilds release
1.0's levels with unchanged content stamps.

Release 1.1's top is attempt 11 of the ECO (runs/eco_r1.rst, code of
commit b7724e1): a netlist patch of 36 cells that gates the FIFO pointers
and counts with the new reset, routed with no router violation. Its
sign-off (eco_a11) gives SIGNOFF PASS with 30 checks, its size within the
goals set before the run (88 cells added, 1 removed, 234 nets rerouted),
and `signoff run --release` passes on both configurations
(release_eco_r2 and release_part_r3, runs/release_1_1.rst). Every project
check passes on it. One uninterrupted `make -k signoff THREADS=8
SIGNOFF_ARGS=--release`, from a clean clone of commit 8bf1481 (the code of
b7724e1) with an empty build folder, rebuilt release 1.0's levels and the
ECO with the same databases to the byte, passed both sign-offs with
`--release` and every project check, and ended with exit 0 in 3 h 45 min;
`--release` passes on that build again from a checkout beside the locked
limits (release_part_clean and release_eco_clean, runs/release_1_1.rst,
Release build). Figures below name their runs, all at the code of this
commit unless a commit is given.

| release 1.1 check | target | result | run |
|---|---|---|---|
| first transmit beat after a core reset | kept as sample 0, no flag | kept; fails on release 1.0's RTL | bench `tx_shift` with `tx_early_first` and `tx_late_first`, runs/eco_r1.rst |
| `clean_tvalid` after a core reset | low while in reset | low from the first edge; fails on release 1.0's RTL | bench `+test=resets`, runs/eco_r1.rst |
| bench, coverage, mutants (ECO configuration) | every run; 90% lines and branches; 85% and 70% | 24 of 24; 99.4% and 98.3%; 28 of 30 and 15 of 20, the survivors of tb/README.rst | eco_a11 |
| netlist patch equal to the patched RTL | proved | equiv 6 of 6, rtl 6 of 6 | eco_a11 |
| throughput across TAPS 6 to 8 | at most 8.65 cycles per sample | 8.6466 at TAPS 6, 7 and 8 | `make throughput` |
| latency, multiblock to east port | same in every run | 189 cycles in all 80 runs over 40 seeds | `make latency-histogram` |
| control outputs after reset | never unknown | no X or Z | `make xcheck` |
| partition, unchanged | SIGNOFF PASS with `--release` | PASS, 29 checks, setup +2.1 ps, hold +0.2 ps, IR 0.94% (estimate), figures equal to release 1.0's | release_part_clean (release build), release_part_r3, runs/release_1_1.rst |
| top, routed ECO (sign-off) | SIGNOFF PASS | PASS, 30 checks: setup +9.5 ps (func SS), +58.3 ps (shift SS); hold +1.3 ps (FF); DRC, LVS, equiv, frozen, goals | eco_a11, runs/eco_r1.rst |
| top, routed ECO (`--release`) | SIGNOFF PASS | PASS, 31 checks, `record` among them | release_eco_clean (release build), release_eco_r2, runs/release_1_1.rst |
| one uninterrupted `make -k signoff` from an empty build folder | exit 0, SIGNOFF PASS at both levels | exit 0 in 3 h 45 min; both levels PASS with `--release`; every project check passes; databases equal to attempt 11's | release build, runs/release_1_1.rst |
| size of the change | at most 100 added, 10 removed, 250 nets rerouted (set before the run) | 88 added, 1 removed, 9 resized, 0 moved; 234 nets rerouted | eco_a11 |
| flat timing, ECO'd top | setup and hold met | PASS in func and shift at SS and FF: setup +2.1 ps (func SS), hold +1.3 ps (FF), +16.3 ps (func SS) | `make flat-timing`, runs/release_1_1.rst |
| core_clk across the block, ECO'd top | insertion 595 ps, skew 100 ps | latest 474.9 ps, skew 74.7 ps at SS (67.4 ps at FF), 26,581 registers | `make flat-timing` |
| Gray buses, ECO'd top | 941 ps each bit, 200 ps spread | 16 buses pass at SS and FF | `make gray-report` |
| floorplan, SLVT share, scan shift, ECO'd top | as release 1.0 | 40 of 40 (top), 17 of 17 (partition); 0% SLVT; every chain shifts (top 5 of 5) | `make check-floorplan-eco slvt-share scan-shift-part scan-shift-top` |
| top power (TT) | none set | 197.4 mW (estimate) | eco_a11 |

Release 1.0's figures, signed off at 0781716 (runs/release_1_0.rst):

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
`rtl/`. Release 1.1 changes the top's RTL only through `eco/rtl.patch`.
The floorplan fixes the partition at a 168.912 x 112.320 um die (core
0.972, 1.080 to 167.940, 111.240) and the top at 467.856 x 259.200 um (core
0.972, 1.080 to 466.884, 258.120); doc/plan.rst (RTL freeze) has the table.

## Closed

- The fault of release 1.0 (review finding F1) is shown by bench cases
  that fail on release 1.0's RTL and pass on the patched RTL, and fixed in
  `eco/rtl.patch`: the transmit FIFOs restart on a synchronizer of their
  own and the east valid bits are cleared by the top's synchronizer
  output (doc/plan.rst, Release 1.1).
- The ECO flow (`flow/eco.mk`, `flow/eco/`): patched sources under
  `build/`, their synthesis, a netlist patch of release 1.0's routed top
  proved equal to the patched RTL, placement beside the FIFO registers,
  buffering, incremental routing, timing repair, filler, extraction and
  GDS, and the ECO's own sign-off configuration
  (`signoff/pimc_top_eco.toml`) with the locked limits, a `[frozen]` table
  against release 1.0's database and its own size goals. Release 1.0's
  stages keep their content stamps.
- Release 1.0 at commit 0781716 (runs/release_1_0.rst): SIGNOFF PASS at
  both levels from one `make -k signoff`, and with `--release`; it has the
  fault above.
- RTL of both levels, frozen at 0d9e3f4, with the specification, the review
  table (each finding with the test or run that covers it) and a bit-exact
  Python reference model that writes the testbench's vectors.
- The planned size, corrected to what the full-size function takes at
  TAPS 8 (doc/plan.rst, Planned size): about 66,000 cells a partition,
  36,000 for the top's own logic and 300,000 placed.
- The self-checking chip testbench, twelve runs on each level's
  configuration, with the mutant bars passing at both levels; the
  survivors are listed in `tb/README.rst`.
- The project's checks: latency over 80 runs, throughput at TAPS 6 to 8,
  the four-state run, scan shift, SLVT share, the floorplan checks, flat
  timing and the Gray-bus report, all passing on release 1.0
  (runs/release_1_0.rst), and all passing again on release 1.1's ECO'd
  top and sources (runs/release_1_1.rst). Each was seen to fail once on a
  bad input (runs/checks.rst); the floorplan check's keep-out test on
  routed wires by `make check-floorplan-fault`.
- The netlist patch gates the changed registers' outputs with the new
  reset and ties off the dropped reset terms before it copies any cone,
  and keeps every scan input on the register it followed: 36 cells added
  and 1 removed, where copying the changed cones took 250 and 175 and
  rerouted 607 nets against the goal of 450 (eco_a9). Its layout
  repairs the shift mode's reset bound as well as the flow's mode.
- Hold of the ECO read one corner and one mode a session
  (`flow/eco/hold_check.tcl`), with delay buffers at the endpoints that it
  puts short: sign-off's hold went from -15.5 ps (eco_a8) to +3.3 ps
  (eco_a9), and is +1.3 ps on release 1.1 (eco_a11).
- Release 1.1 rebuilds: one uninterrupted `make -k signoff` from a clean
  clone with an empty build folder gives both levels' SIGNOFF PASS with
  `--release`, every project check passing and attempt 11's databases to
  the byte (runs/release_1_1.rst, Release build). This also replaces the
  earlier build, which had been stopped and resumed.
- `make handoff` writes release 1.1's views, the ECO'd top's 13 beside the
  unchanged partition's 12, each set read back and listed in its manifest
  (runs/release_1_1.rst).
- CI (`.ci/run`, from a clean clone with an empty HOME) with coverage held
  to 90% at both levels, early sign-off of both levels, and the ECO
  configuration's lock, design and bench.

## Open items

- The ECO's hold repair reads hold one corner a session with the
  partitions' timing views, which take core_clk's port reference from the
  top's registers; sign-off counts the partitions' registers too and read
  the transmit valid path 11 to 14 ps worse (runs/eco_r1.rst). The stage
  covers that with a fixed 15 ps allowance on the core interface's inputs,
  measured on one path, not with the flat mean itself. In attempt 11 it
  put 38 delay buffers at 21 transmit pin registers.
- Every detailed-routing run of the ECO routes the 54 clock nets with a
  non-default rule again (47 of the 234 rerouted nets); holding their
  wires was not tried. Release 1.1's hold margin at FF is 1.3 ps.
- Sign-off's equivalence runs with `scan_en` and `test_mode` at 0 and
  does not trace scan chains: attempt 10 signed off with three broken top
  chains, which `make scan-shift-top` and `make check-floorplan-eco`
  found. Those checks are part of `make signoff`.
- Setup margins are thin (partition +2.1 ps at SS), and the partitions'
  timing views carry no derate in their checks (write_timing_model leaves
  set_timing_derate out), so the top's sign-off reads paths into the
  partitions a few ps better than flat timing; flat timing is the judge.
- Detailed routing of the top's patch takes about 20 minutes on 12 threads
  for about 90 nets (attempt 11), because the router reruns its
  search-and-repair passes over the whole top. The partition's took 116 minutes.
- Placement stages are stamped with `THREADS`: the results here were built
  with `THREADS=8`, and another value rebuilds from global placement, so
  every make target that reads a layout must be given `THREADS=8`.
- `flat-timing` and `gray-report` go by file dates, not content stamps.
- The testbench's twelve runs take about 48 to 58 s together on a loaded
  machine, over the 40 s that the sign-off advises; this slows gatesim and
  mutants. The 1.0 and 1.1 benches take the same time.
- The ECO's layout scripts (`flow/eco/patch.tcl`, `flow/eco/repair.tcl`)
  repeat the shape of the release 1.0 timing ECO (`flow/route/eco.tcl`),
  which is an input of release 1.0's stamped stages and so is left as it
  is.

## Tools

The project needs the installed `signoff` command (version 1.6d), which is
its sign-off, and Yosys 0.69 with `read_slang`, OpenROAD and OpenSTA,
Verilator 5, Icarus Verilog 13, the ASAP7 platform in `$FLOW_HOME/platforms/asap7`,
GNU patch, and Python 3 with NumPy and pytest. `.ci/run` installs pytest
where it is missing.

## Building and testing

The test command, which `.ci/run` calls, is

    make -k -j 3 ci THREADS=4

It runs the model's self-tests, the RLS engine's unit test on its Yosys-read
netlist, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, `--only lock,design,bench` on the ECO configuration (after `make
eco-src`), the partition flow through global placement with its
constraint, macro, supply, floorplan and scan checks, and `signoff run
--early` on both levels.

The whole sign-off of release 1.1 is

    make -k signoff THREADS=8

which builds both levels of release 1.0 from synthesis to GDS (partition
first; the top reads its views and GDS), then the ECO (`make eco`: the
patched sources under `build/pimc_top_eco/src`, their synthesis, the
netlist patch, the patch's placement and routing, timing repair, filler,
extraction and GDS), runs `signoff run` on the partition and then on
`signoff/pimc_top_eco.toml` beside the project's own checks on release
1.1's top: `make flat-timing` (both routed netlists in sta, each copy with
the partition's SPEF, func and shift at SS and FF: slack, block-wide clock
insertion and skew, and the 16 Gray-pointer buses), `gray-report`,
`check-floorplan`, `slvt-share`, `xcheck`, `latency-histogram`,
`throughput` and `scan-shift-part scan-shift-top`, and last `worst-paths`.
Add `SIGNOFF_ARGS=--record` to renew `runs/signoff.csv`. `make signoff-top`
signs off release 1.0's top alone. `make handoff` then writes the hand-off
views of release 1.1 under `build/handoff/` (doc/integration.rst). A
release adds `signoff run signoff/pimc_part.toml --release` and the same
for `pimc_top_eco`, with nothing in `signoff/pending`.

Stage targets: `synth-part`, `place-part`, `cts-part`, `groute-part`,
`route-part`, `eco-part`, `final-part` (GDS), `views-part`, the same with
`-top`, and for the ECO `eco-src`, `synth-eco`, `patch-eco`, `repair-eco`
and `final-eco`. `make eco-frozen` writes the ECO configuration's
`[frozen]` exceptions from the patch's edit report. `build/` holds every
result and can be deleted; each layout stage reruns when the content of
its inputs changes. Test vectors are generated by `python3
model/gen_cases.py` into `tests/cases/`.
