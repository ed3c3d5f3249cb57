Partition sign-off, run 1
=========================

The first whole ``signoff run signoff/pimc_part.toml`` on the routed
partition (``build/pimc_part/6_final.odb`` and ``6_final.gds`` of
route_part_r1, RTL of commit 0d9e3f4), 8 cores, 18 minutes. The open-item
list it read was older than the routed database, so it failed a row for
every check that now passes; those rows have been removed.

Checks that pass: lock, design, bench, coverage, mutants, size, gatesim,
equivalence, RTL match, structure, placement, macros, grid, routing (0 router
violations), antenna, power, DRC, LVS, corners, parasitics, clocks, sdc,
constrained and exceptions. Crossings failed for want of ``[[crossing]]``
entries (1,570 crossings unlisted); with the entries now in
``signoff/pimc_part.toml`` an ``--only crossings`` run passes.

What is still open::

    fail setup/func/SS: -0.001626 ns, u_rls/pick_slot[1]$_DFF_P_/QN to u_rls/vector_re_complement[16]$_DFF_P_/D
    fail hold/shift/SS: -0.023658 ns, scan_in[0] to u_buffer0/u_write/g_entry[6].entry[46]$_DFF_P_/SI
    fail hold/shift/FF: -0.013951 ns, scan_in[0] to u_buffer0/u_write/g_entry[6].entry[46]$_DFF_P_/SI
    fail port_buffers: 203 ports meet logic with no buffer or pad between
    ir_drop_pct 1.298 (limit 1.0)

The setup miss is the path that global-route repair left at +0.6 ps, lost to
extraction. The shift-mode hold misses come from scan_in[0], whose minimum
input delay in shift mode is 0 while repair ran with the func budget of 25
ps. Both are for an ECO round on the routed database. The port buffers were
never inserted at placement. The drop of 1.30% at 30.1 mW needs a denser M6
grid in the partition. Power and drop rest on the SRAMs' typical views and
are estimates.

================================ ===============
figure                           value
================================ ===============
setup WNS, func SS               -1.6 ps
hold WNS, func FF                +0.3 ps
hold WNS, shift SS               -23.7 ps
core_clk latency, skew (SS)      217 ps, 22.8 ps
lane_clk0 / lane_clk1 latency    170 ps / 155 ps
clock slew at registers          41.7 ps
power at the workload            30.1 mW
static IR drop                   1.30%
placed cells, utilization        65,270, 54.2%
wire length                      341,274 um
================================ ===============
