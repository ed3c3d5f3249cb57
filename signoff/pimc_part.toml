# Partition pimc_part, hardened once and placed four times.
include = "signoff/pimc_part.limits.toml"
design = "designs/pimc_part.json"
patience = 4

[files]
synth = "build/pimc_part/1_synth.v"
odb = "build/pimc_part/6_final.odb"
gds = "build/pimc_part/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/pimc_part.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/pimc_part.sdc"]

# Port budgets of the partition, derived in flow/sdc/pimc_part.sdc from the
# top's registers and about 100 um of wire to each core-side pin.
[[timing.port]]
name = ["lane_data*"]
input_ns = [0.85, 5.85]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
input_ns = [0.025, 0.2]
output_ns = [0.0, 0.15]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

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
files = [
  "rtl/common/pimc_sync.sv",
  "rtl/common/pimc_reset_sync.sv",
  "rtl/common/pimc_clock_gate.sv",
  "rtl/mem/pimc_delay_ram.sv",
  "rtl/mem/pimc_factor_ram.sv",
  "rtl/top/pimc_basis_gen.sv",
  "rtl/top/pimc_crossbar.sv",
  "rtl/top/pimc_delay_lines.sv",
  "rtl/top/pimc_nco.sv",
  "rtl/top/pimc_nco_table.sv",
  "rtl/top/pimc_output_align.sv",
  "rtl/top/pimc_ring.sv",
  "rtl/top/pimc_ring_copies.sv",
  "rtl/top/pimc_ring_cross.sv",
  "rtl/top/pimc_ring_node.sv",
  "rtl/top/pimc_ring_part_regs.sv",
  "rtl/top/pimc_ring_top_regs.sv",
  "rtl/top/pimc_scheduler.sv",
  "rtl/top/pimc_top.sv",
  "rtl/top/pimc_tx_input.sv",
  "tb/pimc_tb.sv"
]
plusargs = ["+test=reset_valids", "+test=lane_reset_lock", "+test=nco_write +seed=1 +nco_gap=8", "+test=nco_write +seed=2 +nco_gap=9"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement; the RTL ties scan_out low"

# Clock-domain crossings of the elastic buffers
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer0.u_read.arm", "u_buffer0.u_read.read_count[3]", "u_buffer0.u_read.read_gray", "u_buffer0.u_write.write_count[3]", "u_buffer0.u_write.write_gray", "u_buffer1.u_read.arm", "u_buffer1.u_read.read_count[3]", "u_buffer1.u_read.read_gray", "u_buffer1.u_write.write_count[3]", "u_buffer1.u_write.write_gray", "u_lane_rx0.locked", "u_lane_rx1.locked"]
reason = "Gray write and read pointers (synthesis merges a pointer's top Gray bit with the count's top bit), the core's arm level and the lane's lock level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n0"]
to = ["u_buffer0.u_lane_reset.stage1", "u_buffer0.u_lane_reset.stage2", "u_lane_reset0.stage1", "u_lane_reset0.stage2"]
reason = "lane reset 0, asserted asynchronously, released by a synchronizer in the lane domain and one in the core domain"

[[crossing]]
scheme = "reset"
from = ["lane_rst_n1"]
to = ["u_buffer1.u_lane_reset.stage1", "u_buffer1.u_lane_reset.stage2", "u_lane_reset1.stage1", "u_lane_reset1.stage2"]
reason = "lane reset 1, asserted asynchronously, released by a synchronizer in the lane domain and one in the core domain"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_buffer*.u_core_reset.stage*"]
reason = "the core reset synchronized into each lane domain, so that the write side clears while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["u_lane_reset0.stage2", "u_lane_reset1.stage2"]
reason = "the lane-domain reset, seen in the core domain only through the buffer's reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_buffer0.u_write.g_entry[*].entry", "u_buffer1.u_write.g_entry[*].entry"]
reason = "buffer words, written before the write pointer that covers them moves and read only once the synchronized write pointer shows them"
