# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 have no resistance in the kit, which stops the drop analysis.
# These are the values of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
    -pitch $::env(PDN_MESH_PITCH) -offset $::env(PDN_MESH_OFFSET) -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# The rails reach M9 by stacked vias of one cut a level, which block only
# two or three tracks of M3 to M7 under each strap. Cuts are spread to the
# pitch that the rule deck wants from V6 up.
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $::env(PDN_CUT_PITCH) -max_columns 1

# MACRO GRID
# The register files have their supply pins as M4 bars across the full
# width. M5 straps cross them and meet M8 straps, which join the M9 mesh.
# M8 stays over the macros because a rail stack cannot pass an M8 strap,
# which would leave the rails under it unconnected. The M5 straps keep
# clear of the pin edge, so that M5 can still reach the signal pins.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells $::env(MACRO_MASTER)
add_pdn_stripe -grid macro -layer M5 -width $::env(PDN_MACRO_WIDTH) -spacing $::env(PDN_MACRO_SPACING) \
    -pitch $::env(PDN_MACRO_PITCH) -offset $::env(PDN_MACRO_OFFSET) -starts_with POWER
add_pdn_stripe -grid macro -layer M8 -width $::env(PDN_MESH_WIDTH) -spacing $::env(PDN_MESH_SPACING) \
    -pitch $::env(PDN_MESH_PITCH) -offset $::env(PDN_MESH_OFFSET) -starts_with POWER
add_pdn_connect -grid macro -layers {M4 M5}
# Four rows of cuts keep the M6 and M7 landing pads of each stack under the
# deck's 640 nm width limit, which the full width of an M8 strap breaks.
add_pdn_connect -grid macro -layers {M5 M8} -cut_pitch $::env(PDN_CUT_PITCH) -max_rows 4
add_pdn_connect -grid macro -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH)

pdngen
