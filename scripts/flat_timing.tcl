set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# parasitics ahead of the constraints, as sign-off reads them, so that the port budgets'
# reference register is chosen on the wired arrivals: the top's own, then each block instance's
if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
}
foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
    if {[llength [get_cells $instance]] != 1} {
        error "no instance $instance for $spef"
    }
    read_spef -path $instance $spef
}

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

# mean clock arrival and its spread at the top's registers, at each block's and at them all
if {$propagated && [info exists ::env(FLAT_LEVELS)] && $::env(FLAT_LEVELS) eq "1"} {
    foreach clock [get_clocks *] {
        lassign [::clock_arrival::measure $clock] name pins means
        set groups {}
        dict for {pin corners} $pins {
            set group top
            regexp {^([^/]+)/} [sta::get_full_name [$pin instance]] -> group
            dict for {scene time} $corners {
                dict lappend groups $group [expr {$time * 1e12}]
                dict lappend groups all [expr {$time * 1e12}]
            }
        }
        dict for {group times} $groups {
            set count [llength $times]
            set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
            set square 0.0
            foreach time $times {
                set square [expr {$square + ($time - $mean) ** 2}]
            }
            puts [format "levels %s %s %s registers %d mean_ps %.1f spread_ps %.1f" $corner $name $group $count \
                $mean [expr {sqrt($square / $count)}]]
        }
    }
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

# the port paths on their own, whose budgets count from the reference register
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]]
foreach delay {max min} {
    foreach {direction ports} [list from $inputs to [all_outputs]] {
        set ends [find_timing_paths -$direction $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            puts "ports $mode $corner $delay $direction slack_ps none endpoint none"
            continue
        }
        set end [lindex $ends 0]
        puts [format "ports %s %s %s %s slack_ps %.1f endpoint %s" $mode $corner $delay $direction \
            [expr {[$end slack] * 1e12}] [get_full_name [[$end vertex] pin]]]
    }
}

# the best-segment loop inside every tile copy, with the paths' start and depth
if {[info exists ::env(FLAT_LOOP_REGISTERS)] && $::env(FLAT_LOOP_REGISTERS) ne ""} {
    set registers {}
    foreach {instance spef} $::env(FLAT_BLOCK_SPEF) {
        foreach cell [get_cells $instance/*] {
            set name [string range [get_full_name $cell] [string length $instance/] end]
            if {[regexp $::env(FLAT_LOOP_REGISTERS) $name]} {
                lappend registers $cell
            }
        }
    }
    if {![llength $registers]} {
        error "no tile register matches $::env(FLAT_LOOP_REGISTERS)"
    }
    foreach delay {max min} {
        foreach direction {from to} {
            set ends [find_timing_paths -$direction $registers -path_delay $delay -group_path_count 1 -sort_by_slack]
            if {![llength $ends]} {
                puts "loop $corner $delay $direction registers [llength $registers] slack_ps none endpoint none startpoint none depth 0 wires {flat}"
                continue
            }
            set end [lindex $ends 0]
            set cells {}
            foreach point [get_property $end points] {
                set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
                if {[lsearch -exact $cells $cell] < 0} {
                    lappend cells $cell
                }
            }
            puts [format "loop %s %s %s registers %d slack_ps %.1f endpoint %s startpoint %s depth %d wires {flat, spef}" \
                $corner $delay $direction [llength $registers] [expr {[$end slack] * 1e12}] \
                [get_full_name [[$end vertex] pin]] [get_full_name [get_property $end startpoint]] [expr {max(0, [llength $cells] - 2)}]]
        }
    }
}
puts "flat $mode $corner done"
