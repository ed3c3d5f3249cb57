Partition clock tree, run 1
===========================

The clock trees were built on the placed partition of place_part_r4 (63,805
instances, 7,391 flops, 36 clock gates and the two factor register files),
followed by timing repair at SS and FF (``make cts-part``, 8 threads, 2
minutes, 1.5 GB). Slack and insertion here use wire parasitics estimated from
the placement, with clock wires at the M5 resistance. Insertion is the mean of
the early and late arrival at each register clock pin, as sign-off measures
it.

Scan enable and the flow mode
-----------------------------

The first attempt ran in the flow mode (func with ``scan_en`` left free, so
that hold repair sees the shift paths) and showed 4,906 setup failures, worst
-923 ps. Every one was ``scan_en`` reaching an ``SE`` pin. Placement had run
in the func mode, where ``scan_en`` is held by case analysis, so its net
still drove all 7,357 scan flops unbuffered::

    [INFO RSZ-0038] Inserted 287 buffers in 1 nets.
    [INFO RSZ-0094] Found 4906 endpoints with setup violations.
    Iter | ... |    WNS   | ...
       0* | ... | -923.336 | ... | u_rls/u_givens/g_tree\[0\].u_tree.rows\[73\]$_DFF_P_/SE

That run was stopped. ``scan_en`` is held in both sign-off modes, so its own
paths have no timing requirement. The stages from the tree on now read the
flow mode with a false path from ``scan_en``, and ``repair_design`` still
buffers the net for slew and capacitance. The shift paths themselves (flop
to ``SI``) stay timed and get hold repair.

Tree settings
-------------

With BUFx4 to BUFx12 buffers and automatic clustering the tree had six
buffer levels and core_clk reached 284 ps, well over the 250 ps that the plan
gives the partition. Settings were compared
on the tree alone, before repair. ``-balance_levels`` changed
nothing in either case where it was tried.

========================================= ======== ====== ============= ======== =========
settings                                  buffers  levels core_clk (ps) setup    hold (FF)
========================================= ======== ====== ============= ======== =========
BUFx12 root, x4/x8/x12, automatic clusters 666     6      249 to 284    +14.9    -29.6
BUFx12 root, x8/x12, 24 sinks in 40 um     219     5      248 to 273    +16.2    -25.4
as above, buffers every 80 um              217     4      248 to 270    +16.4    -23.5
BUFx16f root, x12/x16f, 30 in 50 um,       171     3      213 to 256    +10.3    -42.3
buffers every 100 um
BUFx16f root, x8/x12/x16f, 30 in 60 um     181     5      226 to 244    +19.7    -23.4
BUFx16f root, x12/x16f, 40 in 70 um        142     5      225 to 244    +15.2    -24.1
========================================= ======== ====== ============= ======== =========

Buffers are those of the core_clk register tree, and core_clk is at SS. The
flow keeps the fifth row. Its spread (18 ps) is the smallest, and it is the only one
with no register past 250 ps.

The tree builder puts the 20 core_clk clock gates on a short tree of their
own, like macros, and balances the gated flops against the free ones with
delay buffers. At SS the gated and free flops fall within the same 18 ps.

Register files
--------------

Both register files' ``wclk`` and ``rclk`` pins are taken off core_clk
before the tree and reconnected after it. Hung straight on the leaf of the
nearest flop, the two 25 fF pins slowed that leaf, and the register files
were clocked about 40 ps after the latest flop (338 ps late arrival at SS).
Each register file now gets its own leaf buffer, driven from the net above
that leaf. A copy of the leaf's own buffer gave 268 ps (late arrival), and a
BUFx16f gives 250 ps as a mean, 16 ps after the flops' mean::

    u_rls/u_factor1.u_macro: clock pins on clkbuf_memory_u_rls_u_factor1_u_macro from clknet_4_4__leaf_core_clk_regs, beside leaf clkbuf_leaf_31_core_clk_regs
    u_rls/u_factor0.u_macro: clock pins on clkbuf_memory_u_rls_u_factor0_u_macro from clknet_4_1__leaf_core_clk_regs, beside leaf clkbuf_leaf_5_core_clk_regs

Results
-------

After the tree the SDC is read again with ``clock_tree_built`` set, so the
port budgets count from the registers' mean arrival. Setup needed no repair.
Hold repair inserted 2,291 buffers for 1,993 endpoints. Of the pins that the
hold chains end on, 1,317 are scan inputs (``SI``), 190 are ``D`` and 305
are gate inputs (290 of them on AO21 cells)::

    repaired: ss setup worst 19.7 ps tns 0.0 ps
    repaired: ff hold worst 4.7 ps tns 0.0 ps
    repaired: core_clk ss insertion 226 to 244 ps, mean 234, spread 18 ps, 5699 registers, register files 250 249 ps

============================= ============= =============
figure                        placed (r4)   clock tree
============================= ============= =============
setup WNS (SS)                +37.2 ps      +19.7 ps
hold WNS (FF)                 -0.7 ps       +4.7 ps
core_clk insertion SS         ideal         226 to 244 ps
core_clk insertion FF         ideal         131 to 154 ps
lane_clk0 insertion SS        ideal         179 to 185 ps
lane_clk1 insertion SS        ideal         157 to 166 ps
register files (SS)           ideal         249, 250 ps
design area                   9,502 um2     9,947 um2 (54%)
============================= ============= =============

The placed figure of setup is func mode with ideal clocks, and its hold
figure is from this stage's first timing at FF, also with ideal clocks. No
slew, capacitance or fanout limit is broken.

Open points
-----------

* The flow reads both corners in one session. The FF Liberty of the RVT
  SIMPLE cells (``_250407``) lacks some of the SS timing groups on XOR, XNOR
  and HAxp5 cells (STA-1111, 28 warnings). The FF corner then falls back on
  the SS arcs for those cells, so their hold can read slightly optimistic.
  Sign-off times one corner a session and does not have this problem.
* Placement itself should run in the flow mode, so that ``scan_en`` is
  buffered where the cells are placed rather than here.
