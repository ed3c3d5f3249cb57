Partition placement, run 1
==========================

The first placement of the full partition, from the first full synthesis
(127,261 cells, RLS arithmetic at 24 and 18 bits).

The outline came out at 224.64 x 151.20 um for 53% starting utilization, and
placement ended at 57.1% with a large miss at SS:

::

    Design area 18965 um^2 57% utilization.
    tns max -615726.75
    wns max -387.58
    Startpoint: u_rls/u_rsqrt/mantissa_3[9]$_DFF_P_
    Endpoint: u_rls/u_rsqrt/u_multiply/high_part[37]$_DFF_P_

The worst paths were logic depth inside the RLS engine (29 cells from the
normalized mantissa to the Newton-step product), not placement. The engine
was also most of the area. The fix was in the RTL and the arithmetic (see
``synthesis.rst``): narrower values, one product unit shared by the boundary
steps, carry-save product trees with the rounding constants folded in.

============== ============ ============
figure         run 1        run 2
============== ============ ============
cells          127,261      76,829
WNS (SS)       -387.6 ps    -23.0 ps
TNS            -615.7 ns    -0.23 ns
design area    18,965 um2   10,932 um2
============== ============ ============
