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

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/mem/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped in and stitched after placement; the RTL ties scan_out low"
