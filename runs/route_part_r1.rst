Partition routing, run 1
========================

The partition was taken from the clock tree of cts_part_r1 through global
route with repair, detailed route, filler and GDS (``make final-part``, 8
threads). Signals route on M2 to M5 and clocks on M4 and M5. M1 is left to the
cells' pins, and M6 holds only the supply straps. Each stage saved its
database (``5_cts.odb``, ``6_groute.odb``, ``6_route.odb`` and
``6_final.odb``, with ``6_final.def``, ``6_final.spef`` and
``6_final.gds``). The last run-time figure covers detailed route, the final
stage and the stream.

Global route
------------

Global route used the kit's 25% adjustment on M2 to M5 and ended without
overflow. Most of the wiring went to M2 and M3, and M5 stayed almost empty::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              462482        248228           53.67%             0 /  0 /  0
    M3              639592        222796           34.83%             0 /  0 /  0
    M4              490289        106100           21.64%             0 /  0 /  0
    M5              471288          7375            1.56%             0 /  0 /  0
    Total          2063651        584499           28.32%             0 /  0 /  0

On the global routes setup fell from +19.7 ps to -34.4 ps (27 endpoints,
-305.7 ps in total) and hold from +4.7 to -0.9 ps. The routed clock is also
slower than its estimate, with core_clk's earliest and latest registers 10
and 13 ps later.
One round of repair (2 buffers, 5 resized cells and 268 hold buffers) closed
both::

    repaired: ss setup worst 0.6 ps tns 0.0 ps
    repaired: ff hold worst 5.0 ps tns 0.0 ps
    repaired: core_clk ss insertion 236 to 257 ps, mean 246, spread 21 ps, 5699 registers, register files 263 261 ps
    elapsed 321.65 s, peak 2261512 kB

With no overflow and timing met, the run went on to detailed route.

Detailed route
--------------

Detailed route took 50 minutes (47 of them in the search and repair
iterations) and peaked at 22 GB. The first two iterations took 15 and 16
minutes, mostly on M2, where global route had put more than half of the
wiring::

    iteration        0       1       2      3    4    5    6
    violations   18455    2488    1325     48    6    6    0
    minutes       14.7    15.8     9.6    3.9  0.5  0.1  2.1

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    eolKeepOut           0   6117      0    557      0    207      0      0
    Recheck             19   3572      0   2212      0    315      0     11
    Short                0   2062     60    307      6     71      2      5

The route ended with no marker, 341,273 um of wire (M2 114,678, M3 136,255,
M4 86,271 and M5 4,068 um) and 705,055 vias. ``check_antennas`` finds
nothing, but the ASAP7 technology LEF has no antenna rules, so that means
little.

Filler, extraction and GDS
--------------------------

The final stage placed 291,835 filler cells of both threshold voltages,
wrote the database and the DEF, and then timed the layout on parasitics
extracted with the kit's rules and read into each corner (1.5 minutes)::

    extracted: ss setup worst -1.6 ps tns -1.6 ps
    extracted: ff hold worst 0.3 ps tns 0.0 ps
    extracted: core_clk ss insertion 207 to 230 ps, mean 217, spread 23 ps, 5699 registers, register files 232 233 ps
    extracted: lane_clk0 ss insertion 165 to 175 ps, mean 170, spread 10 ps, 846 registers
    extracted: lane_clk1 ss insertion 150 to 160 ps, mean 155, spread 10 ps, 846 registers

The single setup failure is one path inside the RLS engine, from
``u_rls/pick_slot[1]`` to ``u_rls/vector_re_complement[16]``. The extracted
clock is about 30 ps faster than the global-route estimate, and every clock
meets the plan's insertion and skew targets.

KLayout streamed ``6_final.gds`` from the DEF with the kit's LVT and RVT cell
layouts in a few seconds (140 cells, no error). The two register files have
no layout in the kit and remain empty cells.

Sign-off timing
---------------

The sign-off timing checks ran alone on the result (``signoff run
signoff/pimc_part.toml --only timing``, 7 minutes). They extract afresh and
time func and shift at SS, TT and FF, one corner a session. Func agrees with
the flow to the tenth of a ps: setup -1.6 ps on the same path, hold +0.3 ps
at FF, core_clk at 217 ps mean and 22.8 ps of skew at SS.

Shift mode misses hold from ``scan_in[0]``::

    fail hold/shift/SS: -0.023658 ns (at least 0), scan_in[0] to u_buffer0/u_write/g_entry[6].entry[46]$_DFF_P_/SI; 2 of 14906 endpoints miss
    fail hold/shift/FF: -0.013951 ns (at least 0), scan_in[0] to u_buffer0/u_write/g_entry[6].entry[46]$_DFF_P_/SI; 4 of 14906 endpoints miss

The flow repairs in the flow mode, where the scan ports take the func budget
(a minimum input delay of 25 ps), while shift gives ``scan_in`` a minimum
of 0, so these paths were never repaired. The electrical check also finds
203 ports that meet logic with no buffer between (``clean_data0[0]`` and
others). The other timing checks pass and now fail only on their rows in
``signoff/pending``, which can be removed for clocks, sdc, constrained,
exceptions, parasitics and corners.

======================== =========== ==========
figure (sign-off)        func        shift
======================== =========== ==========
setup WNS SS             -1.6 ps     +85.5 ps
hold WNS SS              +1.3 ps     -23.7 ps
hold WNS FF              +0.3 ps     -14.0 ps
clock latency (core_clk) 217 ps      217 ps
clock skew               22.8 ps     22.8 ps
port skew                10.5 ps     10.5 ps
clock slew               41.7 ps     41.7 ps
======================== =========== ==========

Results
-------

=========================== ============ ============ ============ ============
figure                      clock tree   global route global route extracted
                                         (routed)     (repaired)
=========================== ============ ============ ============ ============
setup WNS (SS)              +19.7 ps     -34.4 ps     +0.6 ps      -1.6 ps
setup TNS (SS)              0            -305.7 ps    0            -1.6 ps
hold WNS (FF)               +4.7 ps      -0.9 ps      +5.0 ps      +0.3 ps
core_clk insertion SS       226-244 ps   236-257 ps   236-257 ps   207-230 ps
core_clk spread SS          18 ps        21 ps        21 ps        23 ps
lane_clk0 insertion SS      179-185 ps   184-193 ps   184-193 ps   165-175 ps
lane_clk1 insertion SS      157-166 ps   163-172 ps   163-172 ps   150-160 ps
overflow                    -            0            0            -
DRC markers                 -            -            -            0
design area                 9,947 um2    9,947 um2    9,967 um2    9,967 um2
run time                    2 min        5.4 min      (same run)   52 min
=========================== ============ ============ ============ ============

The clock tree and global route columns use estimated parasitics (placement
and global routes), the last column parasitics extracted from the routed
wires with the kit's rules, read into each corner.

Open points
-----------

* Setup misses by 1.6 ps on one path at SS, and hold has only 0.3 ps left
  at FF, against the 5 ps margin that repair worked to at global route.
  Flat timing at the top is expected to read hold a few ps worse than the
  block alone. A repair round on the extracted parasitics (an ECO with
  incremental routing) is the next step.
* Shift hold from ``scan_in[0]`` misses by up to 24 ps, and 203 ports have
  no port buffer. Both need an ECO round, and the shift budgets for the scan
  ports in the flow's repair.
* Only the timing group of sign-off has run. Routing, drc, lvs, placement,
  grid, power and the netlist checks have not judged this layout yet.
* M5 carries about 1% of the wire. A higher global-route adjustment on M2
  should move wiring up and shorten the first detailed-route iterations, and
  should be judged at global route.
* The partition views for the top are still written from the placed
  database (``4_place.odb``), not from this one.
