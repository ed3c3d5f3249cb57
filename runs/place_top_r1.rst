Top placement, run 1
====================

The first placement of the full top: 35,550 cells of its own, four copies of
the placed partition (168.912 x 112.320 um, timed by its SS view) and the
eight delay-line SRAMs. The die is 467.856 x 259.200 um, derived from the
partition's size, two 10.8 um channels, the 110 um central column and the
10 um edge strips.

::

    Design area 83418 um^2 70% utilization.
    tns max -3521.00
    wns max -869.38
    Startpoint: part_reset_pipe[2][1]$_DFF_P_
    Endpoint: u_part0 (rising edge-triggered flip-flop clocked by lane_clk0)
    -853.966   slack (VIOLATED)
    Startpoint: u_tx_input/beat_data[0]$_DFF_P_
    Endpoint: scan_out[16] (output port clocked by core_clk)
    -97.124   slack (VIOLATED)

Two causes, neither in the logic. The top's constraints had no bound for
core_clk to the lane clocks, because the top has no lane-clocked flops of its
own; inside the partitions the synchronized core reset enters the lane-domain
reset synchronizers, so the partition view's arc was timed as a same-edge
setup to a lane clock. The top now bounds both directions between core_clk
and every lane clock with ``set_max_delay 941 -ignore_clock_latency`` and no
hold check, as the partition does. Second, chain 16 ended on a transmit-input
flop at the west edge, 400 ps of buffers from its pin on the north edge,
while in func mode ``scan_out`` keeps the 470 ps output budget. Chains now end
on the flop nearest their ``scan_out`` pin.
