Top clock tree without the builder's latency balancing
=======================================================

Trials of the top's clock-tree stage on the placement of route_top_r2,
outside the flow (databases in the scratch folder, 4 threads), that led to
the flow of commit "Top clock tree without the builder's latency
balancing" and to the third top pass (runs/route_top_r3.rst).

Why
---

In route_top_r2 the tree builder balanced core_clk's register tree against
its macro sinks (the four partition pins, with the view's 196.0 ps of
insertion, and the two strip roots): ``CTS-0036 inserted 17 delay
buffers``, nine of them ahead of the whole register tree. The top's own
registers then sat at a mean of 467 ps at SS, the hook delayed the
partitions' pins to match, and flat timing read a block-wide core_clk skew
of 148.1 ps and a latest arrival of 568.8 ps of the 595 ps budget
(runs/checks.rst).

Trial 1: -no_insertion_delay, hooks unchanged
---------------------------------------------

::

    strip west: 374 um, 4 repeaters, mean arrival 671.5 ps, others 332.5 ps
    note: strip west arrives 339.0 ps after the other registers
    partition u_part1: 12 um, 1 buffers, pin 592.8 ps + view 196.0 ps, top registers 524.1 ps (SS)
    note: partition u_part1 is clocked 264.7 ps after the top's registers

A walk from a west-strip register back to the port on that database
(placement parasitics, SS) showed the cause. Without its balancing, the
builder takes the partition pins and the strip roots as plain sinks and
clusters them into register leaves: the west strip's root hung on
``clknet_leaf_12_core_clk`` (arrival 456 ps after six pad buffers of the
hook), and each partition's pin buffer on a leaf at 443 to 567 ps. The
east strip's root had been left unconnected and joined to the port's net
(30.5 ps), which is why only the west strip was late. The leaf padding
then pushed the other leaves, and the partitions with them, later still.

Trial 2 and 3: roots off the tree, a common target
--------------------------------------------------

The hooks now take the strip roots and the partition pins off the tree
and feed them from the core_clk port's net: a BUFx16f root for the
partitions beside the port, and a chain of BUFx16f repeaters at most 90 um
apart from it to a pin buffer at each partition. The target is the later of
the top registers' mean and the latest partition at its shortest feed
(pin arrival plus the view's mean insertion). Trial 2 padded every leaf up
to that target (75 ps above the registers' mean) and was stopped in the
padding; trial 3 delays the register tree's root instead::

    strip west: root moved to the core_clk port's net from clknet_leaf_12_core_clk
    strip east: root moved to the core_clk port's net from none
    long leaves, pass 1: 19 leaves split
    long leaves, pass 2: 2 leaves split
    core_clk target 417.5 ps at SS: top registers outside the strips 341.7 ps, latest partition at its shortest feed 417.5 ps
    register tree: 3 delay buffers at its root, top registers outside the strips 409.5 ps, target 417.5 ps
    strip west: 374 um, 7 repeaters, mean arrival 428.1 ps, target 417.5 ps
    strip east: 335 um, 8 repeaters, mean arrival 419.0 ps, target 417.5 ps
    early leaves, pass 1: mean 418.3 ps, target 417.5 ps, 13 leaves padded with 23 buffers
    partition u_part0: 240 um, 4 buffers, pin 226.1 ps + view 196.0 ps, top registers 418.3 ps (SS)
    partition u_part1: 117 um, 5 buffers, pin 221.3 ps + view 196.0 ps, top registers 418.3 ps (SS)
    partition u_part2: 206 um, 4 buffers, pin 216.3 ps + view 196.0 ps, top registers 418.3 ps (SS)
    partition u_part3: 83 um, 5 buffers, pin 216.4 ps + view 196.0 ps, top registers 418.3 ps (SS)

So the partitions' registers come at about 412 to 422 ps and the top's at a
mean of 418 ps (placement parasitics, SS), against 467 ps for the top's
registers in route_top_r2. The partition farthest from the port (u_part0,
240 um of feed) sets the target. These trials stopped after the hooks;
timing repair and routing are in runs/route_top_r3.rst.

Clock leaves
------------

signoff_top_r2's 13 clock pins over 60 ps at TT are all on one leaf,
``clknet_leaf_25_core_clk_regs`` (a BUFx16f, 31 registers over 31 x 32 um
in two groups 27 um apart). On route_top_r2's extraction its far group
reads 92 ps at SS against 46 ps on placement parasitics; the net's
extracted resistance is 4.6 kohm, with one segment of 800 ohm (a detour).
The hook now splits a leaf while its registers' width plus height exceeds
45 um (it was 50 um along either side), in passes, so that a group can be
split again along its other side.

Register correspondence
-----------------------

``signoff run --only rtl`` on the synthesized netlist alone (a database
made by reading the top's synthesis output into OpenROAD, outside the
flow):

- flow before this pass: 2,211 of 4,791 registers and 60 partition inputs
  differ (signoff_top_r1, partial runs);
- with KEEP_EQUAL_FLOPS (keep attribute from proc to mapping): 93 of 4,802
  registers differ; the ring's register copies (``u_ring.u_copies.delay``,
  64 bytes) came out as two words of 256 bits, named ``delay[0][0..255]``
  and ``delay[1][0..255]``, so their names no longer matched the RTL's;
- with the register arrays mapped to flops right after proc as well:
  ``PASS rtl 6 of 6 items passed, 169 s``.
