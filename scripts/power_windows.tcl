foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# wires: extracted where the layout is routed, else estimated from the placement
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)

puts "power window $::env(POWER_WINDOW)"
report_power
report_activity_annotation
puts "power window $::env(POWER_WINDOW) done"
