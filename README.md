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

![routed top of release 1.1: the four partitions, the central column with the delay-line register files, and the PHY keep-out on the south edge](runs/pimc_top_eco_final.png)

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

**The head is not signed off.** Release 1.1's fix is folded into `rtl/` and
`tb/` (the top's reset synchronizer for the transmit FIFOs, and the east
valid bits cleared by the top's synchronizer output), the ECO flow is gone,
and both levels are built from the RTL with the levels' own flow. The
locked testbench passes at both levels (12 runs each, with coverage and
mutants, in CI). Release 1.2 re-implements both levels from this RTL to
lower their standard-cell power at the same clock, function and outline
(doc/plan.rst, Release 1.2; runs/power_r1.rst). Synthesis now puts a clock
gate on every register of eight or more flops with a load enable, and the
RLS weights' clear is folded into their load enable. The partition's first
attempt takes its cells from 16.580 to 13.485 mW (-18.7%, goal -15%) and
its total from 30.102 to 27.008 mW, with setup +16.1 ps and hold +2.8 ps,
but its sign-off fails on one routing marker and 13 clock pins over the
slew limit, and its die was smaller than the fixed outline. The second
attempt, with the fixed outline and wide clock leaves split, reached
global route (setup +10.6 ps, hold +10.0 ps after repair) and has not been
routed or signed off. The top of release 1.2 has no layout yet: its
clock tree stage stops. The open rows are in `signoff/pending`.

| release 1.2, partition | target | release 1.1 | attempt 1 (not signed off) | run |
|---|---|---|---|---|
| standard-cell power, TT, workload | at most 14.093 mW (-15%) | 16.580 mW | 13.485 mW | sign-off of attempt 1, runs/power_r1.rst |
| total power (estimate) | recorded | 30.102 mW | 27.008 mW | same |
| clock tree power | - | 3.891 mW | 2.962 mW | same |
| registers behind a clock gate | - | 2,162 of 7,391 | 3,916 of 7,391 | `flow/power/breakdown.py` on each run |
| setup, hold | met | +2.1 ps, +0.2 ps | +16.1 ps, +2.8 ps | same |
| routing, clock slew | clean, 60 ps at TT | clean, 47.4 ps | 1 M4 marker, 69.0 ps | same |
| die | 168.912 x 112.320 um | as target | 18,633 um2, smaller (fixed in attempt 2) | same |
| throughput, TAPS 6 to 8 | at most 8.65 | 8.6466 | 8.6466 | `make throughput` |
| four-state run, scan shift | pass | pass | pass, 4 of 4 chains | `make xcheck scan-shift-part` |

| release 1.2, top | target | release 1.1 | release 1.2 |
|---|---|---|---|
| standard-cell power, TT, workload | at most 15.448 mW (-15%) | 18.174 mW | not built |
| total power (estimate) | recorded | 197.433 mW | not built |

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
The RTL freeze of 0d9e3f4 is lifted in release 1.2 for power changes only.

## Rebuilding a release

| release | commit | command, from a clean checkout with an empty build folder |
|---|---|---|
| 1.0 | 0781716 | `make -k signoff THREADS=8` |
| 1.1 | 22d3983 | `make -k signoff THREADS=8` (release 1.0's levels, then the ECO of the top) |

Each then takes `signoff run signoff/NAME.toml --release` on its
configurations and `make handoff THREADS=8` for the views.

## Closed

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

- Release 1.2 (doc/plan.rst, Release 1.2; runs/power_r1.rst): the
  partition's attempt 1 meets the power goal but fails sign-off on one
  routing marker and on clock slew at one gated leaf, and its die followed
  the netlist's area instead of the fixed outline; attempt 2 fixes the
  outline and splits wide leaves and has not been signed off. The top's
  clock tree stage stops on the west-north port strip with the gated
  netlist, so the top has no release 1.2 layout, power or timing. Flat
  timing, the Gray report and the hand-off have not been run on release
  1.2.
- The power estimate at placement (`make power-estimate-part STAGE=...`)
  has only been run on the partition; the top's has never run.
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
netlist, `signoff run --only lock,design,bench,coverage,mutants` on both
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
`xcheck`, `latency-histogram`, `throughput` and `scan-shift-part
scan-shift-top`, and last `worst-paths`. Add `SIGNOFF_ARGS=--record` to
renew `runs/signoff.csv`. `make handoff` then writes the hand-off views
under `build/handoff/` (doc/integration.rst). A release adds `signoff run
signoff/NAME.toml --release` on both levels, with nothing in
`signoff/pending`.

`make power-estimate-part STAGE=4_place` (or 5_cts, 6_groute, 6_final)
estimates a level's power at TT on the workload from that stage's
database, and `openroad -python flow/power/breakdown.py LEVEL SIGNOFF_OUT
DATABASE REPORT` splits a sign-off run's power by unit.

Stage targets: `synth-part`, `place-part`, `cts-part`, `groute-part`,
`route-part`, `eco-part` (the level's timing ECO on its routed database),
`final-part` (GDS), `views-part`, and the same with `-top`. `build/` holds
every result and can be deleted; each layout stage reruns when the content
of its inputs changes. Test vectors are generated by `python3
model/gen_cases.py` into `tests/cases/`.
