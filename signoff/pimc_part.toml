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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement; the RTL ties scan_out low"
