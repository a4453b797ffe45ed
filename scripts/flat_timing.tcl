set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# the constraints as after the clock tree, unless a trial runs on netlists without one
set propagated [expr {$::env(FLAT_PROPAGATED) eq "1"}]
if {$propagated} {
    set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
if {$propagated} {
    set_propagated_clock [all_clocks]
}

# parasitics: the top's own, then each block instance's
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
    if {[llength [get_cells $instance]] != 1} {
        error "no instance $instance for $spef"
    }
    read_spef -path $instance $spef
}

foreach clock [get_clocks *] {
    set name [get_full_name $clock]
    foreach delay {max min} {
        set ends [find_timing_paths -to $clock -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {[llength $ends] == 0} {
            puts "flat $mode $corner $name $delay slack_ps none endpoint none"
            continue
        }
        set end [lindex $ends 0]
        puts [format "flat %s %s %s %s slack_ps %.1f endpoint %s" $mode $corner $name $delay \
            [expr {[$end slack] * 1e12}] [get_full_name [[$end vertex] pin]]]
    }
}
puts "flat $mode $corner done"
