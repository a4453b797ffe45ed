add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins $grid_pin_layer

# rails on M1 and M2, upright straps on M5, and M6 straps that are the tile's supply pins
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
# the M6 pitch is 84 tracks, and each strap is centred on a track; with the die
# height that the floorplan chose, it stays on a track in a mirrored copy too.
set block [ord::get_db_block]
set m6_track [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY] 0]
set core_bottom [[$block getCoreArea] yMin]
set m6_offset [expr {round($grid_m6_offset * 1000)}]
while {($core_bottom + $m6_offset - $m6_track) % 64} {
    incr m6_offset
}
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset [expr {$m6_offset / 1000.0}]

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
