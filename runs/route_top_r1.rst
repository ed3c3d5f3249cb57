Top, first pass to routing with the partition's views
=====================================================

The top rebuilt from its floorplan on the views of route_part_r2 (LEF of the
routed partition, Liberty at SS and FF, each written in a session of its
own), flow of commits 4a2ae24 to a5e5c9b, 8 threads for placement and 12 for
the clock tree and routing.

Placement
---------

Every digital port got a buffer (700 input and 294 output buffers from
``buffer_ports``, 2 from ``insert_buffer`` for ``scan_en`` and
``test_mode``). Timing-driven placement and repair ended at +60.4 ps (SS,
ideal clocks), 83,436 um2 with the four partitions, 70% of the core.

Clock tree
----------

The hook of ``flow/cts/pimc_top.tcl`` (runs/cts_top_r1.rst) put 672 west and
264 east port registers on strip trees of their own, matched the east strip
with three delay buffers and padded 23 early leaves with 26 buffers::

    note: strip east: the tree builder left its root unconnected; joined to the core_clk port's net
    strip west: mean arrival 393.6 ps, others 393.8 ps, 0 delay buffers
    strip east: mean arrival 400.4 ps, others 393.8 ps, 3 delay buffers
    early leaves, pass 1: mean 394.2 ps, 13 leaves padded with 16 buffers
    early leaves, pass 2: mean 395.4 ps, 10 leaves padded with 10 buffers

With the partitions' views their clock pins count among core_clk's
"registers" in the stage report (the 212 ps at the bottom of the range is a
partition pin; its registers sit another 177 to 215 ps inside, as the
view's clock-tree-path arcs give). Repair needed 7,572 hold buffers, most of
them on the lane inputs, whose minimum delay is 0 in shift mode and so in
the flow mode::

    repaired: ss setup worst 9.9 ps tns 0.0 ps
    repaired: ff hold worst 9.6 ps tns 0.0 ps
    repaired: core_clk ss insertion 212 to 533 ps, mean 470, spread 321 ps, 3753 registers, register files 460 502 456 496 486 476 457 481 ps

Global route
------------

No overflow, 13.7% of resources used (M2 23%, M7 1.7%); 18 minutes. Before
repair, on the router's parasitics, setup was -9.0 ps and hold -15.6 ps;
repair (415 hold buffers) closed both::

    repaired: ss setup worst 0.6 ps tns 0.0 ps
    repaired: ff hold worst 10.0 ps tns 0.0 ps
    repaired: core_clk ss insertion 190 to 566 ps, mean 485, spread 377 ps, 3753 registers

In the stage report, the top's own core_clk registers reach 485 ps on
average at SS and the partitions' pins 190 ps; with the view's 177 to 215 ps
inside, the partitions' registers would come about 100 ps before the top's.
The stage report measures registers and pins differently, though: the
clock-tree hook, which reads arrivals the way ``make flat-timing`` does, had
the four partitions' registers at 383 to 408 ps against 396 ps for the
top's own right after the tree (a trial of a partition-balancing step in the
hook, not kept, found nothing to add). The flat report settles it.

Detailed route
--------------

0 violations after five iterations (12,484, 1,387, 825, 14, 0), 59 minutes
on 12 threads, 18.8 GB; 478,095 um of wire (M2 137,854, M3 148,603, M4
109,524, M5 45,315, M6 32,383, M7 4,413 um) and 443,020 vias.

Timing ECO
----------

Extracted, the routed top missed both::

    routed: ss setup worst -17.1 ps tns -599.2 ps
    routed: ff hold worst -24.8 ps tns -108.8 ps
    eco: repairing (setup -17.1 ps, hold -24.8 ps, margin 3 ps)

The repair session read the routed database afresh with that extraction.
One resize closed setup (+9.6 ps on the estimate) and three hold buffers
closed hold (+3.0 ps; the worst endpoint was ``u_part1/scan_in[0]``); 149
nets lost their wires. The incremental detailed route then ran the whole
top again (four iterations: 461, 58, 56, 0 markers) in 50 minutes and ended
with no violation.
