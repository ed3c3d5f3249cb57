Partition placement, run 3
==========================

The partition with the engine that shares one product unit for its boundary
steps and keeps the rotated row inputs in the factor memories (65,767 cells,
TAPS 8). Outline 168.912 x 112.320 um from 53% starting utilization.

::

    Design area 9502 um^2 52% utilization.
    tns max 0.00
    worst slack max 25.75
    Startpoint: u_rls/u_scale/shift_2[1]$_DFF_P_
    Endpoint: u_rls/u_scale/result_complement[16]$_DFFE_PP_

Timing at SS is met with ideal clocks, 28 ps of uncertainty and the 5% derate
(10% on the SRAMs). The floorplan check passes (17 of 17): utilization 51.7%,
routing layers up to M5, core-side pins east and lanes south, both factor
memories MY with their pins facing the core, and four chains (837 and 837
flops on the lane clocks, 2,842 and 2,841 on core_clk), none mixing domains.

============== ============ ============
figure         run 2        run 3
============== ============ ============
cells          76,829       65,767
WNS (SS)       -23.0 ps     +25.8 ps
TNS            -0.23 ns     0
design area    10,932 um2   9,502 um2
============== ============ ============

Not checked in this run: hold (no clock tree yet), the shift mode after
placement, and routability.
