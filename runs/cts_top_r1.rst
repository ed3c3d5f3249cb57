Top clock tree, trial runs
==========================

Trials of the top's clock tree on a placed top whose partitions were the
abstract of the partition's supply grid, with no timing view (commit
3332193, ``flow/cts/cts.tcl`` with its settings of the partition; 4 to 6
threads). The partitions were therefore plain macro sinks with no insertion
delay, and these runs judge only the tree of the top's own 3,749 core_clk
registers and 8 register files. Insertion is the mean of the early and late
arrival at each register clock pin at SS, as in the other records.

Run a: one register tree
------------------------

The stock tree plus ``-distance_between_buffers 60``::

    tree: core_clk ss insertion 321 to 488 ps, mean 356, spread 167 ps, 3749 registers

Without the buffer distance (the dry run of the main build) it was 349 to
516 ps, spread 168 ps. Sorted by x, the late registers were all in the east
edge strip, the cleaned-stream port registers (264, at x = 460 um)::

       0 um: n= 740 mean 396 min 374 max 429      (west strip)
     175 um: n= 600 mean 399 min 387 max 425      (central column)
     450 um: n= 264 mean 504 min 448 max 553      (east strip)

The clock path to ``u_output_align/clean_tdata[140]`` shows why: from the
H-tree's level-4 buffer at (285.7, 196.6) the branch ran north round the
north-east partition to a repair buffer at (396.4, 248.4) and back south to
the leaf at (460.6, 155.0), with 41 and 64 ps of wire delay and 193 ps slew
at the leaf. The tree's regions are split by count of sink clusters, so the
east strip (9 clusters) shared a level-4 branch with central registers and
got no branch point of its own, while the 740 west-strip registers did.
Registers on port paths must lie near the mean arrival, so this could not
stand.

Run b: uneven splits
--------------------

``-clustering_unbalance_ratio 0.8`` as well, to let the east strip form a
branch of its own: 310 to 487 ps, spread 177 ps. No better.

Runs c and d: the strips on trees of their own
----------------------------------------------

``flow/cts/pimc_top.tcl`` moves the core_clk registers within 12 um of the
west and east die edges onto a net of their own, each driven by a BUFx16f
beside the core_clk port. The tree builder then builds a tree for each strip
and the main register tree for the rest. In run c it took the two strip
roots as macro sinks of core_clk and left the east root unconnected (the
macro net's own count fell from 22 sinks to 21). The hook now joins such a
root to the port's net, then measures each strip's mean arrival against the
other registers and adds a BUFx4 at the strip's root until the strip is no
longer early (run d)::

    note: strip east: the tree builder left its root unconnected; joined to the core_clk port's net
    strip west: mean arrival 384.4 ps, others 380.0 ps, 0 delay buffers
    strip east: mean arrival 314.1 ps, others 380.0 ps, 0 delay buffers
    strip east: mean arrival 370.1 ps, others 380.0 ps, 1 delay buffers
    strip east: mean arrival 389.5 ps, others 380.0 ps, 2 delay buffers
    repaired: ss setup worst 15.8 ps tns 0.0 ps
    repaired: ff hold worst 7.9 ps tns 0.0 ps
    repaired: core_clk ss insertion 414 to 507 ps, mean 455, spread 93 ps, 3749 registers

The spread fell from 167 to 93 ps, with both strips at the mean of the
central registers. The mean insertion rose by about 100 ps, from the delay
buffers that balance the macro tree and from the heavier port net; the
latest late arrival is 552 ps, against the 595 ps budget. The remaining
spread comes from registers in the west channel between the partitions (521
to 546 ps late arrival) and the south end of the east strip (552 ps).
Run e: early leaves padded
--------------------------

The hook then pads each leaf buffer whose registers arrive more than 20 ps
before the mean of all core_clk registers with BUFx2 cells at its input, in
two passes::

    early leaves, pass 1: mean 381.5 ps, 20 leaves padded with 31 buffers
    early leaves, pass 2: mean 383.4 ps, 6 leaves padded with 6 buffers
    tree: core_clk ss insertion 433 to 504 ps, mean 457, spread 71 ps, 3749 registers
    tree: core_clk ff insertion 273 to 362 ps, mean 300, spread 89 ps, 3749 registers

A global route of run d's tree (no overflow; 13.5% of resources used)
widened its spread from 93 to 117 ps at SS on the router's parasitics, the
late tail being the south end of the east strip (``clean_tdata[1]`` to
``[5]``) and registers in the west channel between the partitions; repair
there closed setup at +11.5 ps and hold at +7.3 ps. The top's real tree is
built on the views of the routed partition.
