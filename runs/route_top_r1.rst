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

The top's own core_clk registers then reach 485 ps on average at SS and the
partitions' pins 190 ps, so the partitions' registers sit near 380 to 405
ps: about 80 to 100 ps before the top's. Whether the block stays within the
100 ps skew budget is for the flat report on the routed top.
