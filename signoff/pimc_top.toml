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
