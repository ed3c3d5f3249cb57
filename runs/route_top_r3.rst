Top, third pass to routing
==========================

The top rebuilt from synthesis on the same partition (its netlist, GDS and
views unchanged byte for byte), flow of commits 476670d and 7ecb946, 8
threads for synthesis to placement and 12 for the clock tree and routing,
one pass with ``make THREADS=8 build/pimc_top/6_final.gds``. What changed
since route_top_r2, and why:

- synthesis (``KEEP_EQUAL_FLOPS`` for the top): registers that compute the
  same value stay apart, and register arrays become one flop per element;
  the register correspondence with the RTL had failed on 2,211 registers
  (runs/cts_top_r4.rst). 35,738 cells (35,550 before).
- clock tree: built without the builder's latency balancing; the strip
  roots and a partition root fed from the port's net; a chain of BUFx16f
  repeaters to each partition pin; the register tree's root delayed to the
  target that the farthest partition sets; leaves split by width plus
  height (runs/cts_top_r4.rst).
- ECO: repair_design for slew and capacitance ahead of repair_timing, and a
  second check and repair round on the first's result.

Placement
---------

83,470 um2, 70% of the core; worst slack +52.4 ps at SS with ideal clocks.

Clock tree
----------

::

    strip west: 796 core_clk registers on core_clk_strip_west
    strip west: root moved to the core_clk port's net from clknet_leaf_10_core_clk
    strip east: root moved to the core_clk port's net from none
    long leaves, pass 1: 23 leaves split
    long leaves, pass 2: 1 leaves split
    core_clk target 417.5 ps at SS: top registers outside the strips 336.7 ps, latest partition at its shortest feed 417.5 ps
    register tree: 4 delay buffers at its root, top registers outside the strips 421.7 ps, target 417.5 ps
    strip west: 367 um, 7 repeaters, mean arrival 430.8 ps, target 417.5 ps
    strip east: 335 um, 8 repeaters, mean arrival 418.2 ps, target 417.5 ps
    early leaves, pass 2: mean 423.4 ps, target 417.5 ps, 1 leaves padded with 1 buffers
    partition u_part0: 240 um, 4 buffers, pin 224.9 ps + view 196.0 ps, top registers 423.4 ps (SS)
    partition u_part1: 117 um, 5 buffers, pin 220.2 ps + view 196.0 ps, top registers 423.4 ps (SS)
    partition u_part2: 206 um, 5 buffers, pin 239.4 ps + view 196.0 ps, top registers 423.4 ps (SS)
    partition u_part3: 83 um, 6 buffers, pin 237.6 ps + view 196.0 ps, top registers 423.4 ps (SS)
    tree: ss setup worst -1.0 ps tns -1.0 ps
    tree: ff hold worst -192.5 ps tns -68332.6 ps
    [INFO RSZ-0032] Inserted 7736 hold buffers.
    repaired: ss setup worst 13.8 ps tns 0.0 ps
    repaired: ff hold worst 8.4 ps tns 0.0 ps

23 minutes. The west strip holds 796 registers now (672 before), since the
registers that synthesis used to merge stand apart. Hold buffers: 7,736
(8,134 in route_top_r2).

Global route
------------

No overflow (13.96% of resources, M2 23.3%, M7 1.7%); repair at global
route::

    routed: ss setup worst -7.4 ps tns -18.2 ps
    routed: ff hold worst -10.3 ps tns -43.6 ps
    [INFO RSZ-0032] Inserted 180 hold buffers.
    repaired: ss setup worst 10.5 ps tns 0.0 ps
    repaired: ff hold worst 10.0 ps tns 0.0 ps

Detailed route
--------------

52 minutes on 12 threads (peak 19.4 GB), 11,886 violations after the
first pass and 0 after the last; 486,387 um of wire.

Timing ECO
----------

First round::

    routed: ss setup worst -11.8 ps tns -91.5 ps
    routed: ff hold worst -13.9 ps tns -268.0 ps
    routed: core_clk ss insertion 196 to 439 ps, mean 382, spread 243 ps, 3771 registers, ...
    eco: repairing (setup -11.8 ps, hold -13.9 ps, 29 pins over slew, 0 over capacitance, margin 3 ps)
    [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
    [INFO RSZ-0032] Inserted 111 hold buffers.
    eco: 237 nets rerouted, 0 cells removed

Second round, on the first's result::

    routed: ss setup worst 3.1 ps tns 0.0 ps
    routed: ff hold worst 2.4 ps tns 0.0 ps
    eco: repairing (setup 3.1 ps, hold 2.4 ps, 12 pins over slew, 0 over capacitance, margin 3 ps)

The 12 pins (the first round's extraction, flow mode with scan_en free):
``place6087/A`` at 347.9 ps, and 11 scan-enable pins at 320.2 to 323.4 ps
against 320 ps.

The second round's repair_design found 2 of them (``RSZ-0034 Found 2 slew
violations``, one buffer in 2 nets): it sizes the nets it buffers from its
own estimate, while the check reads the extraction. Six nets were rerouted
(40 minutes, most of it the router's incremental passes over the whole
top).

Final extraction (flow mode, SS and FF)::

    extracted: ss setup worst 3.1 ps tns 0.0 ps
    extracted: ff hold worst 0.5 ps tns 0.0 ps
    extracted: core_clk ss insertion 196 to 440 ps, mean 381, spread 243 ps, 3771 registers, register files 404 403 408 399 421 391 423 389 ps

As in the earlier records, the stage report counts the partitions' clock
pins among core_clk's registers (the 196 ps); flat timing gives the
block-wide figures: skew 91.6 ps at SS (148.1 ps in route_top_r2), latest
470.4 ps (568.8 ps), setup +2.1 ps (-15.9 ps), hold -5.0 ps at FF (-5.8 ps)
(runs/checks.rst). The picture ``pimc_top_final.png`` is of this run's
routed database, ``pimc_top_place.png`` of its placement.
