# Top supply grid, from the rails to the bump mesh

# Standard cells and mesh
# M7 pairs every 10.8 um cross each partition's M6 pairs (5.4 um) at many
# points. The M8/M9 mesh is 1.6 um wide at an 8 um pitch, so that every
# 16 um bump pad covers two straps of its own net on M9.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias above M6
# pdngen's default arrays break the deck's cut spacing on V6 and V8, so the
# cut pitch is set by hand (0.078 um for 32 nm cuts at 45 nm spacing).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M6 straps are the supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells pimc_part
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Delay-line memories: M4 supply rails across them (45 a net, 0.77 um
# apart), joined by M5 straps of their own every 1.08 um, which the M6
# straps above cross. With the core grid's M5 alone (one or two straps of
# each net over a register file 8.4 um wide) the eight register files,
# 7.4 mW each, dropped 16 to 22 mV at their pins against 2 to 7 mV over the
# partitions (runs/signoff_top_r1.rst).
define_pdn_grid -name memory -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {2 2 2 2}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memory -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid memory -layers {M7 M8}

pdngen

# The top has no supply pins: it is fed at the bumps of power_sources.toml.
check_power_grid -net VDD -dont_require_terminals
check_power_grid -net VSS -dont_require_terminals
