Top, second pass to routing
===========================

The top rebuilt from its supply grid on the same views of route_part_r2,
flow of commits 2f7becb and b0f410a (place_top_r4, cts_top_r3 and this
record), 8 threads for placement and 12 for the clock tree and routing. What
changed since route_top_r1, and why:

- ``flow/pdn/pimc_top.tcl``: the delay-line register files get M5 straps of
  their own every 1.08 um and M6 and M7 straps every 2.16 um over them, with
  vias down to their M4 rails and up to the M8 mesh. An estimate with
  OpenROAD's solver on the supply grid alone, fed with the register files'
  and partitions' power (7.36 and 30.1 mW) at the bump points, went from a
  worst drop of 2.98% to 2.07% with the M5 straps and to 1.67% with the M6
  and M7 straps as well (the hot spot of signoff_top_r1 was 16 to 22 mV at
  the register files against 2 to 7 mV over the partitions).
- ``flow/pdn/power_sources.tcl``: a bump's 16 um pad feeds each M9 strap
  under it at a point every 2 um along the pad (774 VDD and 756 VSS points)
  instead of one point a strap.
- ``flow/cts/pimc_top.tcl``: a buffer at each partition clock pin, fed over
  a chain of repeaters along the channels (lane clocks from their south
  ports, core_clk from the tree); each partition's core_clk chain lengthened
  until its registers (pin arrival plus the view's mean insertion, 196.0 ps
  at SS) meet the mean of the top's own; leaves spread over more than 50 um
  split into sibling leaves; a repeater halfway along tree nets spread over
  more than 70 um; the strips fed over BUFx16f repeaters every 90 um;
  test_mode's net repaired with its case analysis lifted.
- ``flow/gds/stream.py``: the partitions are placed again from the DEF's
  COMPONENTS once their GDS is read.

Placement
---------

Same as place_top_r3 (the new straps lie over the register files only):
+60.4 ps at SS with ideal clocks, 83,436 um2, 70% of the core.

Clock tree (cts_top_r3)
-----------------------

::

    lane clock lane_clk2 to u_part1/lane_clk0: 298 um, 7 buffers
    lane clock lane_clk6 to u_part3/lane_clk0: 250 um, 6 buffers
    leaf clknet_leaf_8_core_clk_strip_east: sinks over 3 x 247 um, split into 5 leaves
    branch clknet_3_2_0_core_clk_regs: buffers over 128 x 2 um, 1 repeaters
    strip west: 2 wire buffers of the tree builder removed between the root and the strip's tree
    strip west: 374 um, 4 repeaters, mean arrival 468.3 ps, others 467.0 ps
    strip east: 335 um, 11 repeaters, mean arrival 474.1 ps, others 467.0 ps
    early leaves, pass 2: mean 469.2 ps, 5 leaves padded with 6 buffers
    partition u_part0: 123 um, 5 buffers, pin 279.0 ps + view 196.0 ps, top registers 469.8 ps (SS)
    repaired: ss setup worst 12.4 ps tns 0.0 ps
    repaired: ff hold worst 9.6 ps tns 0.0 ps

A first try fed the strips over BUFx8 repeaters every 45 um: the west strip
then came 113 ps after the other registers, its own tree being deep (672
registers down 250 um); it was stopped and the strips given BUFx16f every
90 um. Measured on the tree's database with placement parasitics (SS, each
pin's mean of early and late arrival): the top's 3,749 core_clk registers
lie at 442 to 541 ps (1% to 99%: 446 to 521 ps), the partitions' core_clk
pins at 260 to 277 ps, so their registers at about 437 to 492 ps; 8,134
hold buffers.

Global route
------------

No overflow (13.8% of resources, M2 23.1%, M7 1.6%), 554,446 um of wire;
repair at global route::

    routed: ss setup worst -16.8 ps tns -151.8 ps
    routed: ff hold worst -13.3 ps tns -209.3 ps
    repaired: ss setup worst 10.9 ps tns 0.0 ps
    repaired: ff hold worst 9.6 ps tns 0.0 ps
    repaired: core_clk ss insertion 274 to 581 ps, mean 490, ...

Detailed route
--------------

44 minutes on 12 threads (peak 19.4 GB), 12,302 violations after the first
pass and 0 after the last; 479,115 um of wire and 447,097 vias.

Timing ECO and final extraction
-------------------------------

::

    routed: ss setup worst 8.7 ps tns 0.0 ps
    routed: ff hold worst -28.0 ps tns -2420.9 ps
    routed: core_clk ss insertion 244 to 530 ps, mean 432, ...
    eco: repairing (setup 8.7 ps, hold -28.0 ps, margin 3 ps)
    [INFO RSZ-0046] Found 156 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 17 hold buffers.
    eco: 850 nets rerouted, 0 cells removed
    extracted: ss setup worst 13.9 ps tns 0.0 ps
    extracted: ff hold worst -5.4 ps tns -5.4 ps

The ECO's incremental route ended with 0 violations (38 minutes). One hold
endpoint is left at FF: the scan path from
``u_crossbar/g_branch[0].data_complement[20]`` into ``[24]``/SI, whose
capturing clock passes the halfway repeater that the hook put on the
register tree's branch ``clknet_3_3_0_core_clk_regs`` (57.5 ps on that
stage at FF against about 25 ps on the launching side). The top's stage
report counts the partitions' clock pins among core_clk's registers, so
its range starts at a pin (244 ps); flat timing gives the block-wide
figures (runs/checks.rst).

The picture ``pimc_top_final.png`` is of this run's routed database.

Trial: the tree without the builder's latency balancing
-------------------------------------------------------

Flat timing of this run (runs/checks.rst) shows the top's register tree
behind nine of the 17 delay buffers that the tree builder inserts to balance
core_clk's register tree against its macro sinks (``CTS-0036 inserted 17
delay buffers``). A trial of the clock-tree stage on this run's placement,
outside the flow (its database in the scratch folder), added
``-no_insertion_delay`` to the top's CTS_ARGS::

    strip west: 2 wire buffers of the tree builder removed between the root and the strip's tree
    strip west: 374 um, 4 repeaters, mean arrival 671.5 ps, others 332.5 ps
    note: strip west arrives 339.0 ps after the other registers
    strip east: 335 um, 4 repeaters, mean arrival 328.8 ps, others 332.5 ps

The builder then inserts no delay buffer, and the mean of the top's own
registers falls from 467.0 to 332.5 ps at SS (placement parasitics), which
would leave room to balance the partitions without pushing core_clk near
its 595 ps budget. The west strip, however, came 339 ps late with the same
feed that met the others in this run; the cause was not found before the
trial was stopped, during its leaf padding. The flow is unchanged.
