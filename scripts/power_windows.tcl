foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(POWER_TOP)

set ::clock_tree_built 1
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# parasitics: the top's own, then each tile instance's
read_spef $::env(POWER_SPEF)
foreach {instance spef} $::env(POWER_BLOCK_SPEF) {
    if {[llength [get_cells $instance]] != 1} {
        error "no instance $instance for $spef"
    }
    read_spef -path $instance $spef
}

# each start's dump in turn; a later read replaces every pin's activity from the one before
foreach {start vcd} $::env(POWER_VCDS) {
    read_vcd -scope $::env(POWER_SCOPE) $vcd
    puts "power window $::env(POWER_WINDOW) $start"
    report_power -digits 4
    puts "power instances"
    report_power -digits 4 -instances [get_cells $::env(POWER_INSTANCES)]
    puts "power annotation"
    report_activity_annotation
    puts "power window $::env(POWER_WINDOW) $start done"
}
