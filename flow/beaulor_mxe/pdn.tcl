# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the offsets from the core edge
lassign $::env(CORE_AREA) core_x0 core_y0
set m8_width $::env(TOP_M8_WIDTH)
set m8_pitch $::env(TOP_M8_PITCH)
set m8_offset [expr {$::env(TOP_VDD_STRAP_OFFSET) - $core_y0}]
set m9_width $::env(TOP_M9_WIDTH)
set m9_pitch $::env(TOP_M9_PITCH)
set m9_offset [expr {$::env(TOP_M9_VDD_OFFSET) - $core_x0}]

# Rails and straps of the top's rows
# The M5 straps stop at the tiles, whose own M5 straps take their place.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# Mesh over the whole die
# The M8 straps sit at the same heights in every tile, because tile rows
# stand on multiples of their pitch.
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
    -pitch $m8_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
    -pitch $m9_pitch -offset $m9_offset -starts_with POWER

# Join the layers
# Vias above M5 take a cut pitch of 0.114 um, because the default arrays
# break the kit's via spacing there. A stack from M5 to M8 keeps four rows
# of cuts, so that its M6 and M7 pads block a few signal tracks instead of
# the whole width of the M8 strap.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Drop from M8 to each tile's M5 straps where they cross
define_pdn_grid -macro -cells mxe_tile -name tiles -voltage_domains CORE -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
