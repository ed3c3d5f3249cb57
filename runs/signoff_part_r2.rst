Partition sign-off, run 2
=========================

``make signoff-part THREADS=8 SIGNOFF_ARGS=--record``, that is ``signoff run
signoff/pimc_part.toml -j 8 --record``, on the partition of route_part_r2
(``build/pimc_part/6_final.odb`` and ``6_final.gds``), RTL of commit 0d9e3f4,
29 minutes. The verdict::

    SIGNOFF PASS pimc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``runs/signoff.csv`` was written by this run (``--record``); ``record`` is
therefore not applicable in it and compares later runs with these figures.

Attempt before it
-----------------

A first run on the same routing (stopped once its drop figure was in) failed
``lvs`` and ``drc`` (9 wires of the database missing from the GDS; 13,951
``V1.M2.EN.2`` markers and corner-spacing markers on M2 and M3) and
``routing`` (corner spacing on M2 to M4, 269 ``Min_Area`` on M4), with the
note::

    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The new ECO stage had extracted the routed database and written it back
when there was nothing to repair. The stage now copies the routed database
in that case and repairs in a session of its own (commit 3f2303c). The same
run passed ``slack`` and ``electrical`` and measured the drop, so the
pending rows for those and for ``ir`` were removed.

Figures
-------

================================ ==========================================
figure                           value
================================ ==========================================
setup slack, worst               +2.1 ps (func, SS)
hold slack, worst                +0.2 ps (shift, FF); func +6.3 ps at FF
core_clk latency, skew           220 ps at SS, 27.8 ps
lane_clk0 / lane_clk1 latency    171 ps / 156 ps at SS
clock slew at registers          47.4 ps
port skew                        13.7 ps
power at the workload            30.1 mW (register files 13.5 mW, clock 3.9 mW)
static IR drop                   0.94% (6.57 mV), VSS 0.87%
cells placed, utilization        66,459, 54.6%
wire length                      344,015 um (M2 115,913, M3 136,104, M4 87,740, M5 4,257)
DRC                              0 violations (41 of 204 windows; 12,855 markers in rules that stock blocks break too)
coverage                         99.8% lines, 98.6% branches
mutants                          93.3% of all, 80% in control logic
================================ ==========================================

Power, drop and the paths through the register files rest on their
typical-only views and are estimates. The drop's worst points are the two
factor register files' supply pins (0.6934 V of 0.7 V); the mean drop over
all cell pins is 0.02%. The M6 pairs every 2.7 um brought it from 1.30%
(signoff_part_r1) to 0.94%.

The hold slack of +0.2 ps in shift mode at FF is the thinnest margin. Flat
timing across the top reads a partition's hold a few ps worse than the
partition alone, which is why the flow repairs with 10 ps of hold margin;
the routed and extracted figure came out smaller than that margin.
