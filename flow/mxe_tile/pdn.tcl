# Tile power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M5 straps are the supply pins of the tile. The top joins them from its
# M8 straps, whose pitch divides the tile height, so every tile is fed at the
# same points. Nothing of the grid goes above M5.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(TILE_STRAP_WIDTH) -spacing $::env(TILE_STRAP_SPACING) \
    -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET) -starts_with POWER
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
