Partition, second pass from synthesis to GDS
============================================

The whole partition rebuilt from a clean build folder (RTL of commit
0d9e3f4, flow of commits 4a2ae24 to 25020c6), with what signoff_part_r1
called for:

- every digital port gets a buffer at placement (``buffer_ports``, and
  ``insert_buffer`` for ``scan_en`` and ``test_mode``, which are under case
  analysis): 282 input and 78 output buffers, and 2 more for the held inputs;
- the partition's M6 supply pairs every 2.7 um instead of 5.4, for the static
  drop of 1.30%;
- the flow mode repairs hold with the shift mode's zero minimum delay on
  ``scan_in`` (shift hold had missed by 23.7 ps);
- 10 ps of setup and hold margin in repair at the tree and at global route;
- a scripted timing ECO stage (``flow/route/eco.tcl``) after detailed
  routing.

Synthesis gave the same 65,767 cells as before.

================ ========================================== =======================
stage            figures                                    time (8 threads)
================ ========================================== =======================
placement        52% utilization, 9,542 um2, WNS +30.2 ps   about 10 min
clock tree       setup +17.7 ps SS, hold +9.6 ps FF          4.3 min
                 (3,281 hold buffers)
global route     no overflow; after repair setup +10.0 ps,   11 min
                 hold +10.0 ps; 10,036 um2, 55%
detailed route   0 violations after 7 iterations            105 min, 22 GB
extracted        setup +2.1 ps SS, hold +3.3 ps FF (flow     ECO stage
                 mode, before the ECO)
================ ========================================== =======================

Clock insertion after the tree and routing, extracted, at SS (mean of early
and late arrival)::

    routed: core_clk ss insertion 210 to 234 ps, mean 220, spread 23 ps, 5699 registers, register files 232 234 ps
    routed: lane_clk0 ss insertion 167 to 178 ps, mean 171, spread 11 ps, 846 registers
    routed: lane_clk1 ss insertion 152 to 162 ps, mean 156, spread 11 ps, 846 registers

Global route put the most wire on M2 again (54% of its resources against
1.7% on M5)::

    M2              462409        250727           54.22%             0 /  0 /  0
    M5              471288          7845            1.66%             0 /  0 /  0

Detailed route took twice as long as route_part_r1 in every iteration
(minutes 28, 39, 23, 9.5, 1.1, 0.4, 3.3 against 14.7, 15.8, 9.6, 3.9, 0.5,
0.1, 2.1), with about the same markers after the first (18,285 against
18,455) and 7.4 of 8 cores busy throughout. Other jobs shared the machine
for part of the run; whether the 3,281 hold buffers of the tree stage (the
larger hold margin and the zero scan_in minimum) added to it was not
measured. Global-route adjustments that move wire from M2 to M3 to M5 are
the next thing to try.

The ECO stage found setup 2.1 ps and hold 3.3 ps under its 3 ps margin and
repaired them, rerouting 4 nets.
