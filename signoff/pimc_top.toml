# Top level pimc_top with four copies of pimc_part.
include = ["signoff/pimc_top.limits.toml", "flow/pdn/power_sources.toml"]
design = "designs/pimc_top.json"
patience = 8

[files]
synth = "build/pimc_top/1_synth.v"
odb = "build/pimc_top/6_final.odb"
gds = "build/pimc_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pimc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pimc_top.sdc"]

# Power at TT on the workload, recorded with every run: the level's own
# cells (its total less its macros) and the total.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"

[[goal]]
figure = "total_power_mw"
value = "power_mw"

# Runs for the four faults mended in release 1.2 (doc/design_review.rst, F2
# to F5). The design file holds the twelve runs that sign-off allows, so
# these run as a second bench of the same top; make fault-runs runs them
# too, since an extra bench does not count at a release.
[[extra_bench]]
top = "pimc_tb"
files = ["tb/pimc_tb.sv"]
plusargs = ["+test=reset_valids", "+test=lane_reset_lock", "+test=nco_write +seed=1 +nco_gap=8", "+test=nco_write +seed=2 +nco_gap=9"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/mem/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.v"]

[[macro]]
name = "pimc_part"
lef = "build/pimc_part/views/pimc_part.lef"
gds = "build/pimc_part/6_final.gds"
lib = { slow = "build/pimc_part/views/pimc_part_SS.lib", typical = "build/pimc_part/views/pimc_part_TT.lib", fast = "build/pimc_part/views/pimc_part_FF.lib" }
report = "build/signoff/pimc_part/report.json"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement; the RTL ties the top's own scan_out low"

# Clock-domain crossings of the top
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_cross.ack", "u_ring.u_cross.request"]
reason = "four-phase handshake between ring_clk and core_clk: the request and the acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cross.held_address", "u_ring.u_cross.held_data", "u_ring.u_cross.held_node"]
reason = "register word held on the ring side from before the request rises until the synchronized acknowledge; the core side takes it only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_cross.status_held"]
to = ["u_ring.u_cross.ring_status"]
reason = "status held on the core side while the acknowledge is high; the ring side takes it when it sees the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring.u_ring_reset.stage1", "u_ring.u_ring_reset.stage2", "u_ring.u_ring_reset_core.stage1", "u_ring.u_ring_reset_core.stage2"]
reason = "ring reset, asserted asynchronously, released by a synchronizer in the ring domain and one in the core domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2", "u_fifo_reset.stage1", "u_fifo_reset.stage2", "u_ring.u_core_reset_ring.stage1", "u_ring.u_core_reset_ring.stage2"]
reason = "core reset, asserted asynchronously, released by two synchronizers in the core domain (the top's and the transmit FIFOs' own) and one in the ring domain"

[[crossing]]
scheme = "other"
from = ["lane_rst_n*"]
to = ["u_part*.lane_rst_n*"]
reason = "lane resets go straight to the partitions' pins; inside, each reaches only reset synchronizers of its lane and the core domain, as the partition's own crossings check shows (signoff_part_r2)"

[[crossing]]
scheme = "other"
from = ["part_reset_pipe"]
to = ["u_part*.core_rst_n"]
reason = "the synchronized core reset, pipelined per partition in core_clk (one pipe a partition: synthesis keeps them apart since route_top_r3); inside a partition it is also released into each lane domain through the buffers' lane-reset synchronizers, as the partition's own crossings check shows (signoff_part_r2)"
