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

![routed top of release 1.2 (release_top_r2): the four partitions, the central column with the delay-line register files, and the PHY keep-out on the south edge](runs/pimc_top_r12_final.png)

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, the integration notes for the chip team in
`doc/integration.rst`, and the review table in `doc/design_review.rst`.

## Status

**Release 1.1 (commit 22d3983) is signed off at both levels with
`--release`.** Its top is a functional ECO of release 1.0's routed top and
its partition is release 1.0's. At that commit one uninterrupted `make -k
signoff THREADS=8` from an empty build folder rebuilds both levels and the
ECO and passes every sign-off and project check (runs/release_1_1.rst).
Release 1.0 is commit 0781716, rebuilt the same way (runs/release_1_0.rst);
it loses the first transmit beats after a core reset (review finding F1).

**Release 1.2 is the head and is signed off at both levels with
`--release` (runs release12_part and release12_top, SIGNOFF PASS, every
recorded figure compared).** It mends four faults of the RTL that releases
1.0 and 1.1 share (review findings F2 to F5 in doc/design_review.rst,
runs/release_1_2.rst): a lane held in reset with its clock stopped read
locked, a write of `NCO_INCREMENT` in traffic could tear one phase step,
the partition took the RLS enables, beta and floor after the snapshot
slot, and reset synchronizer outputs, which fall asynchronously, reached
flops that keep running. Each fault has a bench run that fails on the RTL
before the mends (611312b) and passes on release 1.2. Both levels are
implemented again from the RTL with the levels' own flow, without the
power work's clock gates, and release 1.1's ECO scripts are kept in
`eco/release_1_1` for their commit.

| release 1.2 | target | result | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 checks: setup +23.1 ps (SS), hold +2.4 ps (FF), clock slew 44.5 ps at TT, 0 DRC; 65,455 cells; 30.312 mW (16.789 mW cells, estimate) | release_part_r2 (`--record`), release12_part (`--release`, 29 checks), runs/release_1_2.rst |
| top sign-off | SIGNOFF PASS | PASS, 29 checks: setup +7.9 ps (SS), hold +1.9 ps (FF), core_clk port skew 42.4 ps at SS (limit 47.05), clock slew 44.6 ps at TT, 0 DRC, LVS; 35,472 cells, 45,036 placed at the top and 267,014 over all levels; 198.48 mW (18.381 mW cells), IR 1.68% (estimates) | release_top_r2 (`--record`), release12_top (`--release`, 30 checks), runs/release_1_2.rst |
| fault runs (F2 to F5) | fail before the mends, pass after | 3 of 4 chip runs and 6 of 6 snapshot runs fail on 611312b (the 9-cycle NCO run passes there by design); 4 of 4 and 6 of 6 pass | `make fault-runs unit-part`, runs/release_1_2.rst |
| bench, coverage, mutants | every run; 90%; 85% and 70% | 24 and 17 of 24 and 17 items; lines 99.4% and 99.8%; top 28 of 30 and 14 of 20, partition 28 of 30 and 17 of 20 | CI configuration, tb/README.rst |
| latency, throughput | 189 cycles in every run; at most 8.65 at TAPS 6 to 8 | 189 in 80 of 80 runs; 8.6466 at TAPS 6, 7 and 8 | `make latency-histogram throughput` |
| flat timing, both levels | setup and hold met | PASS in func and shift at SS and FF: setup +7.9 ps (func SS), +18.2 ps (shift SS); hold +1.9 ps (FF); core_clk skew 88.3 ps at SS | `make flat-timing` on release_top_r2 |
| Gray buses, floorplan, SLVT, scan shift, four-state | as release 1.1 | 16 buses pass at SS and FF; 17 of 17 and 40 of 40; 0% SLVT; every chain shifts (4 of 4, 5 of 5); no X or Z | `make gray-report check-floorplan slvt-share scan-shift-top` on release_top_r2; `scan-shift-part xcheck` on the same RTL |

The flow's closure steps after routing are a clock slew ECO at TT, at the
top a port skew ECO that takes tree-stage pad buffers out ahead of late
leaves, and a timing ECO in up to two rounds; each repair routes every net
again in detail (flow/route/reroute.tcl). The top's route constraints give
the partitions' clock pins an allowance for the derate that their views
leave out. The partition was laid out with the code of a197444 and the top
with the code of 3100b94 (later commits change records only); the
partition's ECO stage ran again on the code of 448edc9 (whose check is that of 3100b94) and repaired nothing,
so its database is the same. Both were built in one build folder but not
in one uninterrupted `make -k signoff` (runs/release_1_2.rst, Not run). Power and IR figures rest on the register
files' typical-only views and are estimates.

Release 1.1's figures, from the runs at 22d3983 (runs/release_1_1.rst and
runs/eco_r1.rst):

| release 1.1 check | target | result | run |
|---|---|---|---|
| first transmit beat after a core reset | kept as sample 0, no flag | kept; fails on release 1.0's RTL | bench `tx_shift` with `tx_early_first` and `tx_late_first`, runs/eco_r1.rst |
| `clean_tvalid` after a core reset | low while in reset | low from the first edge; fails on release 1.0's RTL | bench `+test=resets`, runs/eco_r1.rst |
| bench, coverage, mutants | every run; 90% lines and branches; 85% and 70% | 24 of 24; 99.4% and 98.3%; 28 of 30 and 15 of 20, the survivors of tb/README.rst | eco_a11 |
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

Figures that rest on the register files' typical-only views (power, IR
drop, and slack of paths that touch a register file) are estimates.
Release 1.0's figures are in runs/release_1_0.rst.

The floorplan fixes the partition at a 168.912 x 112.320 um die (core
0.972, 1.080 to 167.940, 111.240) and the top at 467.856 x 259.200 um (core
0.972, 1.080 to 466.884, 258.120); doc/plan.rst (RTL freeze) has the table.
Release 1.2's RTL changes are the mends of review findings F2 to F5 and the RLS weights' clear folded into their load enable (doc/plan.rst, Releases).

## Rebuilding a release

| release | commit | command, from a clean checkout with an empty build folder |
|---|---|---|
| 1.0 | 0781716 | `make -k signoff THREADS=8` |
| 1.1 | 22d3983 | `make -k signoff THREADS=8` (release 1.0's levels, then the ECO of the top) |
| 1.2 | 3100b94 (code; later commits change records only) | `make -k signoff THREADS=8` |

Each then takes `signoff run signoff/NAME.toml --release` on its
configurations and `make handoff THREADS=8` for the views. Release 1.1's
ECO patches and scripts are kept in `eco/release_1_1`; no build of the
head reads them, and they run at commit 22d3983, where they sit at the
paths their folder gives.

## Closed

- The four RTL faults of review findings F2 to F5 (lane status in reset,
  torn NCO step, RLS parameters after the snapshot, synchronizer outputs
  into running flops), each with a bench run that fails on the RTL before
  the mends and passes on release 1.2 (runs/release_1_2.rst).
- Release 1.2's layout of both levels: SIGNOFF PASS at the locked limits
  for the partition (release_part_r2) and the top (release_top_r2),
  recorded in runs/signoff.csv and passed again with `--release`
  (release12_part, release12_top), with flat timing, Gray buses, floorplan,
  SLVT share and scan shift passing on the same databases, and the
  hand-off views of both levels (`make handoff`: 12 and 13 views pass
  their check).
- The specification's wrong FIFO overflow sentence and eight places where
  a reader had to guess (ring crossing bounds of 14 and 16 ring cycles,
  partition latency, mute after a lane reset and others) are settled in
  doc/plan.rst and doc/interface.rst.
- The fault of release 1.0 (review finding F1), shown by bench cases that
  fail on release 1.0's RTL, fixed in release 1.1 as an ECO and now in the
  RTL itself (doc/plan.rst, Release 1.1).
- Releases 1.0 and 1.1, each signed off with `--release` and rebuilt by one
  uninterrupted `make -k signoff` from an empty build folder.
- RTL of both levels with the specification, the review table (each
  finding with the test or run that covers it) and a bit-exact Python
  reference model that writes the testbench's vectors.
- The planned size, corrected to what the full-size function takes at
  TAPS 8 (doc/plan.rst, Planned size): about 66,000 cells a partition,
  36,000 for the top's own logic and 300,000 placed.
- The self-checking chip testbench, twelve runs on each level's
  configuration, with the mutant bars passing at both levels; the
  survivors are listed in `tb/README.rst`.
- The project's checks: latency over 80 runs, throughput at TAPS 6 to 8,
  the four-state run, scan shift, SLVT share, the floorplan checks, flat
  timing and the Gray-bus report, each seen to fail once on a bad input
  (runs/checks.rst), the floorplan check's keep-out test on routed wires by
  `make check-floorplan-fault`.
- CI (`.ci/run`, from a clean clone with an empty HOME) with coverage held
  to 90% at both levels and early sign-off of both levels.

## Open items

- Release 1.2 has not been rebuilt by one uninterrupted `make -k signoff`
  from a clean clone.
- The power work (runs/power_r1.rst) is not in a release. Its clock gates
  from synthesis took the partition's cells from 16.580 to 13.485 mW in a
  layout that failed sign-off, and the top's clock tree stage stops on the
  gated netlist (review finding P3). `make power-estimate-top` has never
  run.
- The clock slew ECO's repair path (flow/route/clock_eco.tcl) has not
  finished on a real case. Its only run, on release 1.2's first partition,
  routed incrementally and was stopped with about 300 router markers; it
  now routes every net again, as the other ECO stages do, and has not run
  since. Each ECO repair therefore costs a full detailed route (about 30
  minutes at the top). The timing ECO opens M1 to signals for its
  incremental global route, unlike the other two.
- The port skew ECO can only take out the tree stage's pad buffers: a late
  leaf with none ahead of it is listed and left (release_top_r2: two
  leaves between 41 and 47 ps after the mean, within the limit). The top's
  port skew margin is 4.6 ps at SS.
- Metastability cannot be simulated: the F5 mends of the port valids are
  checked only for falling with the assertion, and the three paths that
  keep a synchronizer's output into running logic (transmit FIFO restart,
  lane receiver and write side, ring nodes) rest on the argument in
  doc/design_review.rst.
- The top's control mutants sit at the bar (14 of 20 against 70%); top
  mutant 99 is caught only by the partition's snapshot bench, which
  sign-off's mutation check does not run (tb/README.rst, M).
- The partition's lane bench (tests/unit/part/tb_pimc_part_lanes.sv)
  checks the mute after a lane reset from the third core cycle, while the
  partition can still present a valid there; it passes because its reset
  phase is fixed. The snapshot bench cannot judge frame 0, whose snapshot
  the engine does not process, and runs frames 3 and 4.
- The ring stages' valid flops of nodes 0 and 1 have their asynchronous
  clear tied off and still map to the asynchronous-reset flop, so they are
  off the scan chains with the other three.
- Setup margins are thin (release 1.1: partition +2.1 ps at SS), and the
  partitions' timing views carry no derate in their checks
  (write_timing_model leaves set_timing_derate out), so the top's
  sign-off reads paths into the partitions a few ps better than flat
  timing; flat timing is the judge.
- Sign-off's equivalence runs with `scan_en` and `test_mode` at 0 and does
  not trace scan chains; `make scan-shift-part scan-shift-top` and `make
  check-floorplan` do, and are part of `make signoff`.
- The partition's detailed route is its longest stage (116 minutes in
  release 1.0's build).
- Placement stages are stamped with `THREADS`: the releases were built with
  `THREADS=8`, and another value rebuilds from global placement, so every
  make target that reads a layout must be given `THREADS=8`.
- `flat-timing` and `gray-report` go by file dates, not content stamps.
- The testbench's twelve runs take about 48 to 58 s together on a loaded
  machine, over the 40 s that the sign-off advises; this slows gatesim and
  mutants.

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
netlist, the partition's unit benches (`make unit-part`), the four bench
runs of the faults mended in release 1.2 (`make fault-runs`), `signoff run
--only lock,design,bench,coverage,mutants` on both
levels, the partition flow through global placement with its constraint,
macro, supply, floorplan and scan checks, and `signoff run --early` on both
levels.

The whole sign-off is

    make -k signoff THREADS=8

which builds both levels from synthesis to GDS (partition first; the top
reads its views and GDS), runs `signoff run` on the partition and then on
the top beside the project's own checks: `make flat-timing` (both routed
netlists in sta, each copy with the partition's SPEF, func and shift at SS
and FF: slack, block-wide clock insertion and skew, and the 16
Gray-pointer buses), `gray-report`, `check-floorplan`, `slvt-share`,
`xcheck`, `latency-histogram`, `throughput`, `scan-shift-part
scan-shift-top`, `unit-part` and `fault-runs`, and last `worst-paths`. Add `SIGNOFF_ARGS=--record` to
renew `runs/signoff.csv`. `make handoff` then writes the hand-off views
under `build/handoff/` (doc/integration.rst). A release adds `signoff run
signoff/NAME.toml --release` on both levels, with nothing in
`signoff/pending`.

`make power-estimate-part STAGE=4_place` (or 5_cts, 6_groute, 6_final)
estimates a level's power at TT on the workload from that stage's
database (a tool of the power work, which is not in a release yet), and `openroad -python flow/power/breakdown.py LEVEL SIGNOFF_OUT
DATABASE REPORT` splits a sign-off run's power by unit.

Stage targets: `synth-part`, `place-part`, `cts-part`, `groute-part`,
`route-part`, `eco-part` (the level's clock slew ECO at TT and timing ECO
on its routed database),
`final-part` (GDS), `views-part`, and the same with `-top`. `build/` holds
every result and can be deleted; each layout stage reruns when the content
of its inputs changes. Test vectors are generated by `python3
model/gen_cases.py` into `tests/cases/`.
