Integration notes
=================

Penang-PIMC is handed to chip integration as one hard block, ``pimc_top``,
which contains four placed copies of the hardened partition ``pimc_part``.
This page lists what the chip must provide and what it can rely on. Ports,
registers and the ring protocol are in :doc:`interface`, the design and its
budgets in :doc:`plan`.

What the chip provides
----------------------

* ``core_clk`` at 1062.5 MHz from the chip PLL on the north edge, and
  ``ring_clk`` at up to 100 MHz. ``core_clk`` and the lane clocks must come
  from one reference, since the elastic buffers absorb phase and skew but no
  frequency offset.
* One recovered clock per lane on the south edge, with the lane word valid
  1.0 to 5.7 ns after the clock edge at the pin. The PHY black-box view is
  ``flow/phy/pimc_phy.v`` and the south-edge pin order ``flow/phy/pin_order.txt``.
  The eight lanes of one block must arrive within 81 ns of each other.
* SYSREF edges on one grid of 53,125 core cycles (96 multiblocks) for every
  block on the chip and after every reset.
* The register settings through the ring, with ``CONTROL.enable`` written
  last. ``RELEASE_DELAY`` must put the read slot after the latest lane's
  first word; ``tests/cases/README.rst`` derives a setting for a given link
  delay.
* Supply bumps over the block's M8/M9 mesh at the sites that
  ``flow/pdn/power_sources.toml`` lists, and the 70 x 40 um keep-out at the
  middle of the south edge kept free for the PHY's lane PLL.

What the block guarantees
-------------------------

* The latency from the released multiblock's boundary to the east port is
  the same in every run, whatever the lane phases and lock times, and all
  eight branches leave in the same cycle. With release index 1 or 3 and
  release delay 19 it is 189 core cycles.
* One cleaned sample per branch every 53125/6144 = 8.6466 core cycles while
  the branch runs. A branch whose lane faults or resets is muted and rejoins
  at a later multiblock, aligned with the others.
* A reset of any one domain leaves the others running, and no port accepts a
  transfer while the logic behind it is in reset.

Timing at the block's pins
--------------------------

=================== ==================================================
ports               budget (func mode)
=================== ==================================================
tx_tdata, tvalid    input 425 ps after the mean core_clk arrival
clean_tdata, valid  output 470 ps before the next edge
sysref              input 425 ps
ring_in, ring_out   5.0 ns in and out on ring_clk
lane_data0..7       1.0 to 5.7 ns at the pin on their own lane clock
scan ports          3.0 ns in and out, shift mode at 10 ns
=================== ==================================================

Hand-off views
--------------

The Makefile builds the views: ``make views-part`` writes the partition's
LEF and its Liberty at SS, TT and FF (one OpenROAD session per corner), and
the top's synthesized netlist and constraints come from ``make synth-top`` and
``flow/sdc/pimc_top.sdc``. GDS and SPEF of the routed levels are not built
yet, so the views are those of the placed partition.
