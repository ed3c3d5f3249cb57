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

``make handoff`` writes the views of both routed levels, one folder each:
``build/handoff/pimc_top`` holds the block that the chip places, and
``build/handoff/pimc_part`` the partition inside it. They are made from the
final stage's database, netlist, SPEF and GDS (``build/LEVEL/6_final.*``),
and the top's timing also from the partition's views in
``build/pimc_part/views``. The target depends on those files only, so it runs
no layout stage that is up to date. None of the views is committed. Once
every view is present and reads back, ``flow/handoff/check_views.py`` writes
``manifest.txt`` with each file's size and MD5 sum, and a missing or empty
view fails the target. In the table, LEVEL stands for ``pimc_part`` or
``pimc_top``.

============ ===================================== ============= =============================================
view         files                                 corner        used for
============ ===================================== ============= =============================================
layout       ``LEVEL.gds``                         any           stream-out and physical checks of the chip;
                                                                 the top's contains the four partitions
abstract     ``LEVEL.lef``                         any           placement and routing of the level above
timing model ``LEVEL_SS.lib``, ``LEVEL_TT.lib``,   SS, TT, FF    timing of the level above at that corner
             ``LEVEL_FF.lib``
netlist      ``LEVEL.v``, and ``pimc_part.v``      any           gate-level simulation, equivalence checks and
             beside the top's                                    flat timing
parasitics   ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, SS, TT, FF    flat timing, with the netlist
             ``LEVEL_FF.spef``
constraints  ``LEVEL_func.sdc``,                   SS, TT and FF the two modes as the timer reads them
             ``LEVEL_shift.sdc``                   together
database     ``LEVEL.odb``                         any           further work on the routed level in OpenROAD
============ ===================================== ============= =============================================

The abstract has every pin, and obstructions on the routing and cut layers
up to the level's top routing layer (M5 in the partition, M7 in the top).
Above that layer only supply pins are drawn, which are the partition's M6
straps and the top's M8 and M9 mesh. Note that the partition's hand-off
abstract leaves M6 open between its straps, while the flow's own view
(``build/pimc_part/views/pimc_part.lef``), with which the top was built,
blocks the whole of M6.

Each timing model is written by ``write_timing_model`` in an OpenROAD session
of its own with only that corner's Liberty loaded, because with several
corners loaded the fast model gets the slow clock-to-output. The level's SDC
is read in the flow mode (func with ``scan_en`` free and ``test_mode`` low),
so the models carry the scan arcs as well as the functional ones, and the
clocks are propagated through the routed trees with the final SPEF. The SDC
is read without its driving cell, because ``write_timing_model`` would add
the driver's delay to every arc. The top's models time ``u_part0`` to
``u_part3`` with the partition's view of the same corner. Note that
``write_timing_model`` drops ``set_timing_derate``, so no arc of a model
carries the 5% derates (``flow/sdc/pimc_top_route.sdc`` describes the
allowance that the top's own flow makes for this). The check requires the
mean clock-to-output of a level's models to fall from SS to TT to FF.

ASAP7 has one set of extraction rules (``rcx_patterns.rules``), so the three
SPEF files of a level are identical copies of the final stage's single
extraction, and the corners differ only in their Liberty. To time the top
flat, the partition's SPEF is read into each copy (``read_spef -path
u_part0``), as ``flow/check/flat_timing.tcl`` does.

The constraint files are written by ``write_sdc`` after ``flow/sdc/LEVEL.sdc``
has been sourced with the mode set, in a session with SS, TT and FF and the
SPEF loaded. A budget that counts from the mean clock arrival is written with
a ``-reference_pin``, the register nearest that mean at all three corners.
Unlike the timing models, these files keep the BUFx4 driving cell that
sign-off uses.

The register files (``fakeregfile_64x64`` in each partition,
``fakeregfile_128x64`` in the top) have a typical Liberty only, which is read
at every corner, and both levels' SDC derate them by 10%. Every figure that
rests on their delay, power or pin capacitance is therefore an estimate,
namely:

* setup and hold slack of paths that start or end at a register file, in
  sign-off, flat timing and the stage reports;
* their power, and the IR drop that rests on it (7.36 mW for each delay-line
  register file and the top's 1.77% drop, runs/signoff_top_r2.rst).

No port path of either level starts or ends at a register file (a query of
the timer on the routed netlists of route_part_r2 and route_top_r3), so the
data arcs of the timing models do not rest on those views. Neither do the
Gray-pointer figures of ``make gray-report``, whose paths run from the
pointer registers to the synchronizers.
