# Partition supply grid, up to the M6 straps that are its supply pins

# Standard cells
# M6 carries no signal in the partition. Its pairs every 2.7 um halve the
# span of each M5 strap between feeds: with pairs every 5.4 um the first
# routed partition dropped 1.30% against the 1.0% budget (signoff_part_r1).
# The top lands its M7 straps on them anywhere along their length.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Factor memories
# Their supply runs across them on M4, and the core's M5 straps pass over them.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2 2 2 2}
add_pdn_connect -grid memory -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
