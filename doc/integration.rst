Integration notes
=================

Penang-PIMC removes transmit intermodulation from the eight receive branches
of a 64T64R active antenna unit. It is handed to chip integration as one hard
block, ``pimc_top``, which contains four placed copies of the hardened
partition ``pimc_part`` (``u_part0`` to ``u_part3``, two branches each)
around a central column with the basis generator, the delay lines, the
scheduler, the register ring and the output alignment. The block routes its
signals on M1 to M7 and carries its supply mesh on M8 and M9. Ports,
registers and the ring protocol are in :doc:`interface`, the design and its
budgets in :doc:`plan`.

What the chip provides
----------------------

* ``core_clk`` and ``ring_clk`` on the north edge and one recovered clock per
  lane on the south edge (see `Clocks`_). ``core_clk`` and the lane clocks
  must come from one reference, since the elastic buffers absorb phase and
  skew but no frequency offset.
* Lane words inside the PHY's window at the pins (see `Timing at the block's
  pins`_). The eight lanes of one block must arrive within 81 ns of each
  other.
* SYSREF edges on the chip-wide grid (see `SYSREF and arming`_).
* The register settings through the ring, with ``CONTROL.enable`` written
  last and ``RELEASE_DELAY`` chosen for the link delay (see `Bring-up`_).
* Supply bumps over the block's M8/M9 mesh at the listed sites, and the PHY's
  lane PLL in the keep-out at the middle of the south edge (see
  `Supplies`_).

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

Outline and pins
----------------

The die is 467.856 x 259.200 um, fixed at RTL freeze (:doc:`plan`). The
partitions stand in two columns, ``u_part0`` (south-west) and ``u_part1``
(north-west) in R0, ``u_part2`` (south-east) and ``u_part3`` (north-east)
mirrored (MY). Partition ``p`` takes lanes and branches ``2p`` and
``2p + 1``. The keep-out for the PHY's lane PLL is 70 x 40 um and runs from
x = 198.936 um to x = 268.936 um, from the south edge up to y = 40 um. It
carries a placement blockage and a routing blockage on every layer, the
supply grid included.

The pins are placed by ``flow/floorplan/pimc_top.tcl`` with the helpers of
``flow/floorplan/pins.tcl``. On each edge they are spread evenly over
the span in the table, in the order given, with bus bits lowest first.

====== ======================== ===== ============= ===================== ==========================================
edge   ports                    pins  layer         span (um), pitch (um) order
====== ======================== ===== ============= ===================== ==========================================
west   ``tx_tdata``,            132   M4            y 5.0 to 254.2,       south to north by stream, each as
       ``tx_tvalid``                                1.888                 its 32 data bits and then its valid bit
east   ``clean_tdata``,         264   M4            y 5.0 to 254.2,       south to north by branch, each as
       ``clean_tvalid``                             0.944                 its 32 data bits and then its valid bit
north  clocks, resets, SYSREF,  67    M5            x 180.912 to          west to east as listed below
       ring, scan and test                          286.944, 1.583
south  lanes 0 to 3             272   M5 (lanes 0,  x 2.0 to 196.936,     ``flow/phy/pin_order.txt``
                                      1), M7 (2, 3) 0.717
south  lanes 4 to 7             272   M5 (lanes 4,  x 270.936 to          ``flow/phy/pin_order.txt``
                                      5), M7 (6, 7) 465.856, 0.717
====== ======================== ===== ============= ===================== ==========================================

The north pins lie over the central column. From west to east they are:

* ``scan_in[0..7]`` and ``scan_out[0..7]`` (the chains of the west
  partitions),
* ``ring_in_data[0..7]``, ``ring_in_valid``, ``ring_clk``, ``ring_rst_n``,
  ``ring_out_data[0..7]`` and ``ring_out_valid``,
* ``scan_in[16..20]``, ``scan_en``, ``core_rst_n``, ``core_clk``,
  ``sysref``, ``test_mode`` and ``scan_out[16..20]``,
* ``scan_in[8..15]`` and ``scan_out[8..15]`` (the chains of the east
  partitions).

West and east pins are 0.192 x 0.024 um, north pins 0.024 x 0.192 um and
south pins 0.032 x 0.192 um, all on the die boundary.

Lane PHY view
~~~~~~~~~~~~~

``flow/phy/pimc_phy.v`` is the black-box view of the PHY's block-facing
side, a module ``pimc_phy`` with only outputs. Its ports are listed lane by
lane from lane 0 to lane 7, each as ``lane_clkN``, ``lane_rst_nN`` and
``lane_dataN[65:0]``. The PHY launches ``lane_dataN`` on the rising edge of
``lane_clkN``, bit 0 is the earliest on the line, and ``lane_rst_nN`` is
asynchronous.

``flow/phy/pin_order.txt`` gives the south-edge order from west to east, one
pin a line. Each lane runs ``lane_dataN[0]`` to ``lane_dataN[32]``, then
``lane_clkN`` and ``lane_rst_nN``, then ``lane_dataN[33]`` to
``lane_dataN[65]``, so that the clock and reset sit in the middle of their
data bits. Lanes 0 to 3 lie west of the keep-out and lanes 4 to 7 east of
it. The lanes of the north partitions (2, 3, 6 and 7) enter on M7 and cross
over the south partitions, and the others enter on M5. The floorplan reads
this file, so a change in the PHY's order moves the block's pins and needs a
new layout.

Clocks
------

================ ============ ======================= =========== ============== ===========================
clock            pin          position (pin centre)   frequency   uncertainty    sinks
================ ============ ======================= =========== ============== ===========================
``core_clk``     north, M5    x = 249.8 um            1062.5 MHz  28 ps setup,   the top's registers and
                                                                  8 ps hold      the four partitions
``lane_clk0..7`` south, M5 or x = 26.0, 74.7, 123.5,  61.44 MHz   330 ps setup,  the receiver and the
                 M7 as their  172.2, 294.9, 343.7,                8 ps hold      buffer write side of the
                 lane         392.4 and 441.1 um                                 lane's partition
``ring_clk``     north, M5    x = 221.3 um            100 MHz     300 ps setup,  the ring nodes in the top
                                                                  8 ps hold
================ ============ ======================= =========== ============== ===========================

The positions are the pin centres that the floorplan asks for. All
clocks are asynchronous to each other, and the block's constraints bound
each crossing to one core period (941 ps). The block's budget for
``core_clk`` is 595 ps from the pin to any register, with at most 100 ps of
skew across the whole block, and the same for each lane clock from its south
pin.

Inside the block, ``core_clk`` feeds the top's register tree, a root beside
the port for the four partitions (a chain of repeaters to a buffer at each
partition's clock pin), and one root each for the north and south halves of
the west and east port strips. The partitions' chains are balanced against
the top's registers at SS and at FF. The lane clocks are only buffered from
their south pins to the partitions' pins. The register files' clock pins
hang on the register tree.

In shift mode all clock ports run at 10 ns and each scan chain shifts on
the clock of its domain (see `Scan and test mode`_).

Measured clock figures
~~~~~~~~~~~~~~~~~~~~~~

"flat" is ``flow/check/flat_timing.tcl`` across both routed levels, with the
partition's SPEF read into each copy, as recorded in ``runs/checks.rst``.
No run record gives insertion or skew for ``ring_clk``.

================================== ============================== ================ ==============================
figure                             measured                       budget           run
================================== ============================== ================ ==============================
``core_clk`` at the registers, SS  353.0 to 442.9 ps,             latest 595 ps    route_top_r5, flat
                                   latest 477.7 ps
``core_clk`` skew, SS              89.9 ps                        100 ps           route_top_r5, flat
``core_clk`` at the registers, FF  213.7 to 293.8 ps,             latest 595 ps    route_top_r5, flat
                                   latest 316.6 ps
``core_clk`` skew, FF              80.1 ps                        100 ps           route_top_r5, flat
port registers from the mean, SS   36.7 ps                        47.1 ps          signoff_top_r5
clock slew at the registers, TT    52.0 ps                        60 ps            signoff_top_r5
``lane_clk0..7``                   latest 441.7 ps (``lane_clk7`` latest 595 ps,    route_top_r5, flat
                                   at SS), skew at most 14.1 ps   skew 100 ps
``core_clk`` in one partition, SS  220 ps, skew 27.8 ps           250 ps           signoff_part_r4
``lane_clk0/1`` in one partition   171 ps and 156 ps at SS,       595 ps,          signoff_part_r4,
                                   skew 11 ps                     skew 100 ps      route_part_r3
================================== ============================== ================ ==============================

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
resets              asynchronous, 941 ps from the pin, no hold check
=================== ==================================================

The budgets on ``core_clk`` count from the mean arrival of the clock at the
block's registers, and the ring budgets from that of ``ring_clk``. The
minimum input and output delays are 0 ps, except for the lane words, whose
minimum is 1.0 ns in func mode. In func mode the scan ports carry the core
budgets (425 ps in, 470 ps out) on their chain's clock. Sign-off assumes a
``BUFx4_ASAP7_75t_L`` driving each input and a load of 5 fF on each output.

Supplies
--------

The supply nets are ``VDD`` and ``VSS``, and the drop figures below are in
percent of the 0.7 V supply. The top's grid runs from the M1 and M2 rails
over M5 and M6 pairs every 5.4 um and M7 pairs every 10.8 um up to an
M8/M9 mesh of 1.6 um straps at an 8 um pitch (``flow/pdn/pimc_top.tcl``).
The M7 straps land on each partition's supply pins, its M6 straps in pairs
every 2.7 um. The eight delay-line register files have M5, M6 and M7 straps
of their own. The top's grid is built without supply terminals, because the
block is fed at the bumps, but its abstract still draws ``VDD`` and ``VSS``
as pins with every shape of the grid, the M8/M9 mesh included.

``flow/pdn/power_sources.toml`` lists the feed points on the M9 straps, and
sign-off's drop check reads it. It is written from the top's grid by ``make
power-sources`` (``flow/pdn/power_sources.tcl``). Each bump is a 16 um pad
that feeds all M9 straps of its net under it, at a point every 2 um along
the pad's height. The two nets' bump grids are offset by half a pitch, so
that a bump of the other net sits in the middle of every square. Sites that
would overlap the keep-out are left out, two of each net.

===== =================================== ======= ===========
net   bump centres (um)                   sites   feed points
===== =================================== ======= ===========
VDD   x = 20, 70 ... 420, y = 20 ... 220  43      774
VSS   x = 45, 95 ... 445, y = 45 ... 245  43      756
===== =================================== ======= ===========

The drop figures hold for pads at these sites. A chip with another bump plan
must run the drop check again with its own feed points.

The static drop budget of 3% of the supply is shared between the levels,
1.0% inside a partition and 2.0% in the top, because the two drops add. The
drop is static, with ideal supplies at the feed points. All figures in the
table below rest on the register files' typical-only Liberty and are
estimates (see `Hand-off views`_).

====================================== ==================================== ========== ==================
figure                                 value (estimate)                     limit      run
====================================== ==================================== ========== ==================
power, the whole block                 197.4 mW                             none       signoff_top_r5
power, one partition                   30.1 mW (register files 13.5 mW,     none       signoff_part_r2,
                                       clock 3.9 mW)                                   signoff_part_r3
power, one delay-line register file    7.36 mW (planned 1.5 mW)             none       signoff_top_r2
static drop in the top                 1.635%                               2.0%       signoff_top_r5
static drop in one partition           0.94% (6.57 mV) on VDD, 0.87% on VSS 1.0%       signoff_part_r2
====================================== ==================================== ========== ==================

The block's power includes its four partitions (signoff_top_r2 gives the
split). These are release 1.0's and 1.1's figures, at TT on the bench's
workload run (15,142 ns at the 0.941 ns core period). Release 1.1's
standard cells take 16.580 mW of a partition's 30.102 mW and 18.174 mW of
the top's own 197.433 mW, the rest being register files and partitions
(``runs/power_r1.rst``). Release 1.2's partition gives 30.312 mW with
16.789 mW of cells (release_part_r2). Every power figure
rests on the register files' typical-only Liberty and on the fixed
``power.macro_mw`` of the specification (0.9 mW a partition register file,
1.5 mW a top register file), and is an estimate. The worst points of the partition's drop are the two factor
register files' supply pins. Taken together, the partition's 0.94% and the
top's 1.635% come to 2.58% of the 3% budget.

Resets
------

Each domain has its own active-low reset (``core_rst_n``, ``ring_rst_n`` and
``lane_rst_n0`` to ``lane_rst_n7``). A reset is asserted asynchronously and
released through a synchronizer in its own domain. The top synchronizes
``core_rst_n`` once and sends it to the four partitions through pipelines of
equal depth, so all partitions leave reset in the same cycle. A second
synchronizer beside the transmit FIFOs releases them two edges before the
rest of the top. While a domain is in reset no port behind it accepts a
transfer, and ``clean_tvalid`` and ``ring_out_valid`` stay low. Both clear
asynchronously, so each falls when its reset is asserted, after the reset
synchronizer's clear-to-output and wire delay, not at a clock edge. The first
access after a reset ends is served normally, and a transmit beat in the
first core cycle after the release of ``core_rst_n`` is kept. In test mode
(``test_mode`` high) the FIFOs' synchronizer passes ``core_rst_n`` straight
through, as every reset synchronizer of the block does, and it reaches the
transmit FIFOs' pointer logic without a register. The SDC bounds every reset
input to one core period in every mode, and the shift mode's sign-off timing
covers that path.

The four-state run (``runs/checks.rst``) asserts all resets at the start
and then releases them. Once either the ring or the core leaves reset, the
ring side sends each register to the core again and then sets
``STATUS.loaded`` (node 0, bit 3). :doc:`interface` describes what a reset
of one domain alone does, and `Reset of one domain`_ sums it up for
integration.

Bring-up
--------

Register ring
~~~~~~~~~~~~~

The ring carries packets of six bytes on ``ring_clk``, with
``ring_in_valid`` high for all six in consecutive cycles and at least one
idle cycle between packets. Byte 0 holds the write bit (7), the acknowledge
bit (6) and the node (2:0), byte 1 the register address and bytes 2 to 5
the data, most significant byte first. Node 0 is the top and nodes 1 to 4
are partitions 0 to 3. A packet leaves ``ring_out`` five ring cycles after it
enters, with the acknowledge bit set when a node took it. For example,
writing 19 to ``RELEASE_DELAY`` (node 0, address 0x03) is sent as ``80 03 00
00 00 13`` and comes back as ``c0 03 00 00 00 13``. The registers, and how
soon a write reaches the core, are given in :doc:`interface`.

Order of writes
~~~~~~~~~~~~~~~

We write the registers in the order of the testbench cases
(``tests/cases/*/regs.txt``). Only registers that differ from their reset
values need a write, but the cases always write ``RELEASE_INDEX`` and
``RELEASE_DELAY``.

==== ======================================================= =============================================
step action                                                  what to check
==== ======================================================= =============================================
1    release the resets and let the lanes lock               partition ``STATUS`` bit 0 (locked) per lane
2    node 0: ``RELEASE_INDEX``, ``RELEASE_DELAY``,           acknowledge bit set on return
     ``NCO_INCREMENT``
3    nodes 1 to 4: ``DELAY_A``, ``DELAY_B``, the term masks, acknowledge bit set on return
     ``RLS_BETA``, ``RLS_DELTA``, ``RLS_FLOOR``,
     ``RLS_CONTROL``
4    node 0: ``CONTROL`` = 1 (enable), last                  node 0 ``STATUS`` bit 3 (loaded)
5    SYSREF edges on the grid                                node 0 ``STATUS`` bit 0 (phase set)
6    release at slot ``64 R + RELEASE_DELAY``                node 0 ``STATUS`` bit 2 (released), partition
                                                             ``STATUS`` bit 1 (running) per lane
==== ======================================================= =============================================

The scheduler arms once ``CONTROL.enable`` is set and the register copies
are loaded. The cases send one packet every 7 ring cycles while the ring
reloads the core. Arming then comes about 6,000 core cycles after the core
reset in all cases, so the cases put their SYSREF edge at cycle 6,500. A lane
takes part in the release only if it is locked at the arm slot before it
(slot 32 of the multiblock before the released one). A lane that locks later
joins at a later multiblock, aligned with the others.

SYSREF and arming
~~~~~~~~~~~~~~~~~

``sysref`` is synchronous to ``core_clk``. An edge is the first core edge
that samples ``sysref`` high after one that samples it low, and the cases
use pulses four cycles high. The rising edges must lie on one grid of 53,125
core cycles (96 multiblocks, 50 us) for every block on the chip and after
every reset. The first edge after the scheduler arms sets the phase, and
slot 0 of multiblock 0 starts ``K_SYSREF`` = 3 cycles after it. Later edges
are checked against that phase. An edge off the grid sets the sticky
``sysref_error`` (node 0 ``STATUS`` bit 1) and changes nothing else.

The bench covers an off-grid edge while slots run (``test=lock_loss``) and
a second on-grid edge after a core reset (``test=resets``). No run sends a
second on-grid edge while the scheduler runs.

Choosing RELEASE_DELAY
~~~~~~~~~~~~~~~~~~~~~~

The release is the slot ``64 R + D`` after the phase, with ``R =
RELEASE_INDEX`` (at least 1) and ``D = RELEASE_DELAY`` (0 to 32). Every
branch reads word 0 of its multiblock in slot ``64 N + D``, so ``D`` must
put that read after the latest lane's first word, and before the earliest
lane fills its buffer.

Let the link delay be the time from the core edge that starts slot ``64 m``
to the lane clock edge that presents the word holding the first bit of
multiblock ``m`` at the pin, for the earliest lane. Let ``t_read`` be the
time from the start of slot ``64 R`` to the read slot, which is
``ceil((64 R + D) * 53125 / 6144) - ceil(64 R * 53125 / 6144)`` core
cycles. A word needs ``P`` = 54.5 ns from its lane clock edge until the core
sees it (3 lane cycles and 6 core cycles, calibrated on the RTL in
``tests/cases/README.rst``). With ``x = t_read - link delay - P``, the
setting must give

* ``x >= 81 ns``, so that the latest lane is visible at the read slot, and
* ``x < 7 * 16.276 = 113.9 ns``, so that the earliest lane holds at most 7
  words and stays clear of the overflow at 8.

The window is 32.9 ns wide, about four slots, so the link delay must be
known to that accuracy. Each slot of ``D`` adds 8 or 9 core cycles to
``t_read`` and to the latency. For example, the cases use ``D = 19`` with a
link delay of 2 ns. ``t_read`` is then 164 cycles at release index 1 and at
3, the latest lane is visible 16.9 ns before the read slot and the earliest
holds 7 words. The latency is ``t_read + K_SYSREF + K_OUT`` = 164 + 3 + 22 =
189 cycles. If the receiver or the buffer changes depth, ``P`` changes and
the cases must be regenerated.

Streams in operation
~~~~~~~~~~~~~~~~~~~~

There is no TREADY in either direction. The four beats of one transmit
sample arrive in the same cycle, one sample per slot, and a beat present at
core edge ``c`` can be taken by a slot whose strobe is at ``c + K_TX`` (1)
or later. Until the release each transmit FIFO keeps only the newest two
beats. From the release on, each running branch presents one cleaned sample
per slot on ``clean_tdata`` with its ``clean_tvalid`` bit, all branches in
the same cycle. :doc:`plan` gives the FIFO rules in full.

Special cases
-------------

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the others running. :doc:`interface` has the
outcome of each case, summed up here.

================ ==========================================================
reset alone      what the chip sees
================ ==========================================================
``core_rst_n``   All branches muted. The ring sends each register again
                 without new writes, and since ``CONTROL.enable`` is still
                 set, the scheduler arms again and takes its phase from the
                 next SYSREF edge on the grid. All branches rejoin at the
                 new release with the same latency, and the release index
                 counts from that edge. A ring transfer cut by the reset is
                 repeated after it.
``lane_rst_nN``  Branch N is muted, its RLS updates stop, and it rejoins at
                 a later multiblock in the same slot as the others. The lane
                 clock may stop while the reset is held.
``ring_rst_n``   All ring registers return to their reset values,
                 ``CONTROL`` included, and the core copies follow as the ring
                 sends each register again, so the registers must be written
                 again. The scheduler keeps its phase, because
                 ``CONTROL.enable`` is not looked at once the phase is set.
================ ==========================================================

Lane faults and late lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane that underflows, loses lock or its multiblock marks, or overflows
returns its buffer to idle, and its branch is muted in the same cycle and
rejoins at a later multiblock. Overflow sets the lane's sticky overflow flag
(partition ``STATUS`` bit 2) and the other faults its sticky fault flag (bit
3). A lane that arrives outside the window of the release delay shows the
same way, as overflow when early and as a fault when late
(``test=overflow``). While ``CONTROL.clear`` is set the sticky flags are held
clear. The transmit FIFOs have sticky overflow and underflow flags per stream
in node 0 ``STATUS`` (bits 7:4 and 11:8).

Scan and test mode
~~~~~~~~~~~~~~~~~~

In func mode ``scan_en`` and ``test_mode`` must be 0. In shift mode both are
1 and all clock ports run at 10 ns. ``test_mode`` also selects the raw
resets in the reset synchronizers and opens the clock gates. Scan flops have
only an inverted output, so a chain's pattern comes out inverted when it has
an odd number of stages. The chain lengths below are from the stitch logs
and the scan-shift checks (``runs/checks.rst``).

============== ================================= ================ ====================== ================
chains         pins                              clock            flops                  run
============== ================================= ================ ====================== ================
4p, 4p + 1     ``scan_in`` and ``scan_out`` of   lane_clk2p,      837 each               release 1.2
               partition p (0 to 15)             lane_clk2p+1
4p + 2, 4p + 3 as above                          core_clk         2,859 and 2,858        release 1.2
16 to 19       north, middle                     core_clk         943 each               release 1.2
20             north, middle                     ring_clk         1,114                  release 1.2
============== ================================= ================ ====================== ================

Flops with an asynchronous clear have no scan twin and are on no chain: the
reset synchronizers' flops, the eight ``clean_tvalid`` flops and the five
ring stages' valid flops (nodes 0 and 1 included, whose clear is tied off).

The partition's chains 0 to 3 and the top's chains 16 to 20 were simulated
shifting on the routed databases. The partitions' chains were not simulated
through the top's netlist, and capture (``scan_en`` at 0 with ``test_mode``
at 1) was not simulated.

Hand-off views
--------------

``make handoff`` writes the views of both routed levels, one folder each:
``build/handoff/pimc_top`` holds the block that the chip places, and
``build/handoff/pimc_part`` the partition inside it. They are made from
each level's final database, netlist, SPEF and GDS
(``build/LEVEL/6_final.*``), and the top's timing also uses the partition's
views in ``build/pimc_part/views``. Release 1.1's views are those that
``make handoff`` writes at commit 22d3983, where the top is the ECO's
(``build/pimc_top_eco/6_final.*``). The target depends on those files only, so it runs
no layout stage that is up to date. None of the views is committed. Once
every view is present and reads back, ``flow/handoff/check_views.py`` writes
``manifest.txt`` with each file's size and MD5 sum, and a missing or empty
view fails the target. In the table, LEVEL stands for ``pimc_part`` or
``pimc_top``.

============ ===================================== ============= =============================================
view         files                                 corner        used for
============ ===================================== ============= =============================================
layout       ``LEVEL.gds``                         any           stream-out and physical checks of the chip,
                                                                 the top's with the four partitions in it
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
  sign-off, flat timing and the stage reports,
* their power, and the IR drop that rests on it (all figures in the power
  table under `Supplies`_).

No port path of either level starts or ends at a register file (a query of
the timer on the routed netlists of route_part_r2 and route_top_r3), so the
data arcs of the timing models do not rest on those views. Neither do the
Gray-pointer figures of ``make gray-report``, whose paths run from the
pointer registers to the synchronizers.

Status at hand-off
------------------

Release 1.2 is the head (``runs/release_1_2.rst``). It mends four RTL
faults of releases 1.0 and 1.1 (review findings F2 to F5), and both levels
are implemented from the RTL with the levels' own flow. The changes that
reach the ports are that ``clean_tvalid`` and ``ring_out_valid`` fall at
their reset's assertion (`Resets`_), that STATUS bit 0 of a lane reads 0
while the lane is in reset, and that a ring reset no longer resets the core
copies at once. Its figures:

========== =================== ============================================== ==============================
level      run                 result                                         record
========== =================== ============================================== ==============================
pimc_part  release_part_r2     PASS, 28 checks, setup +23.1 ps (SS), hold     ``runs/release_1_2.rst``
                               +2.4 ps (FF), clock slew 44.5 ps at TT
pimc_top   release_top_r2      PASS, 29 checks, setup +7.9 ps (SS), hold      ``runs/release_1_2.rst``
                               +1.9 ps (FF), core_clk port skew 42.4 ps at
                               SS (limit 47.05)
both       flat, release 1.2   PASS in func and shift at SS and FF: setup     ``runs/release_1_2.rst``
                               +7.9 ps (func SS), hold +1.9 ps (FF)
========== =================== ============================================== ==============================

Both levels also pass ``signoff run --release`` on these databases
(release12_part, release12_top). ``make handoff THREADS=8`` writes
release 1.2's views from them
(12 for the partition, 13 for the top, each passing the view check).

Release 1.1 is commit 22d3983 (``runs/release_1_1.rst``), signed off at
both levels with ``--release``; its top is a functional ECO of release
1.0's routed top, and ``make handoff`` at that commit writes its views.
Release 1.0 is commit 0781716 (``runs/release_1_0.rst``). Both lose or
mishandle the cases of findings F2 to F5, and release 1.0 also the first
transmit beat after a core reset (F1).

The setup margins are thin at both levels. The partitions' timing views
carry no derate in their checks, so the top's sign-off reads paths into the
partitions a few ps better than flat timing, and flat timing is the judge
for those paths.
