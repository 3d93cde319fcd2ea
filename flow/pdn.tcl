# CONNECTIONS

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $::env(STRAP_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(STRAP_PITCH) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $::env(MESH_PITCH) -offset 1.5
# M8 and M9 carry no signals, so the mesh is dense: most of the drop lay in M9 between the
# bumps and the first M8 crossings.
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.1 -pitch $::env(TOP_MESH_PITCH) -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.1 -pitch $::env(TOP_MESH_PITCH) -offset 3.0

# Via spacing: M6 to M7 and M8 to M9 cuts need a wider pitch than pdngen's default.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID

# Bank supply pins are M4 bars under the M5 straps.
define_pdn_grid -name banks -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
