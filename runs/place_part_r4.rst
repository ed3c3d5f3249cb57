Partition placement, run 4
==========================

The same netlist as run 3 (65,767 cells) after the chain stitch was changed
to end every chain on the flop nearest its ``scan_out`` pin, since in func
mode that output keeps the port budget of the functional outputs. The chains
are otherwise unchanged (837, 837, 2,842 and 2,841 flops).

::

    Design area 9502 um^2 52% utilization.
    tns max 0.00
    worst slack max 37.18
    Startpoint: u_rls/u_scale/shift_2[1]$_DFF_P_
    Endpoint: u_rls/u_scale/result_complement[9]$_DFFE_PP_

The worst path is still the RLS product unit's shift-and-round stage. The
floorplan check passes 17 of 17. This database gave the partition views (LEF
and Liberty at SS, TT and FF, one session each) that the top uses.

============== ============ ============
figure         run 3        run 4
============== ============ ============
WNS (SS)       +25.8 ps     +37.2 ps
TNS            0            0
============== ============ ============
