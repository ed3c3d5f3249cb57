Top placement, run 2
====================

The top after the two fixes of run 1, with the partition views from
partition run 4.

::

    Design area 83410 um^2 70% utilization.
    tns max 0.00
    worst slack max 54.19
    Startpoint: part_reset_pipe[2][1]$_DFF_P_
    Endpoint: u_output_align/clean_tvalid[5]$_SDFF_PN0_

The worst path is the pipelined core reset crossing the central column to
the output registers in the east strip, through four repair buffers. The
floorplan check passes 40 of 40: partitions R0, R0, MY, MY with their core
sides facing the central column, channels of 10.80 um, edge strips of 10 um,
the 70 x 40 um keep-out free of cells and wires with blockages on every
layer, the south pins in the PHY's order, delay-line SRAMs in facing pairs 20
um apart, the M8/M9 mesh with 86 feed points per rail, and five chains of the
top's own (936 flops four times on core_clk, 1,117 on ring_clk).

============== ============ ============
figure         run 1        run 2
============== ============ ============
WNS (SS)       -869.4 ps    +54.2 ps
TNS            -3.52 ns     0
============== ============ ============

Not checked in this run: paths inside the partitions (the view hides them),
hold, the shift mode after placement, routability of the lanes that run over
the south partitions on M7, and static IR drop.
