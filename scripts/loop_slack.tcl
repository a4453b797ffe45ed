set corner $::env(LOOP_CORNER)

foreach lef $::env(LOOP_LEFS) {
    read_lef $lef
}
foreach lib $::env(LOOP_LIBS) {
    read_liberty $lib
}
if {$::env(LOOP_DEF) ne ""} {
    read_def $::env(LOOP_DEF)
} else {
    read_verilog $::env(LOOP_NETLIST)
    link_design $::env(LOOP_TOP)
}
# a routed layout has its clock tree: constraints as after it, clocks propagated
set routed [expr {$::env(LOOP_SPEF) ne ""}]
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(LOOP_SDC)

# wires: extracted where the layout is routed, else estimated from the placement
if {$routed} {
    set_propagated_clock [all_clocks]
    read_spef $::env(LOOP_SPEF)
    set wires "spef, propagated clocks"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate, ideal clocks"
}

# best-segment registers by name
set registers {}
foreach cell [get_cells *] {
    if {[regexp $::env(LOOP_REGISTERS) [get_full_name $cell]]} {
        lappend registers $cell
    }
}
if {[llength $registers] == 0} {
    error "no register matches $::env(LOOP_REGISTERS)"
}

proc worst {delay direction registers} {
    set ends [find_timing_paths -$direction $registers -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return "none"
    }
    set end [lindex $ends 0]
    # the path's cells between its start and its end, each counted once
    set cells {}
    foreach point [get_property $end points] {
        set cell [get_full_name [get_cells -of_objects [get_property $point pin]]]
        if {[lsearch -exact $cells $cell] < 0} {
            lappend cells $cell
        }
    }
    set start [get_full_name [get_property $end startpoint]]
    return [format "%.1f %s %s %d" [expr {[$end slack] * 1e12}] [get_full_name [[$end vertex] pin]] $start \
        [expr {max(0, [llength $cells] - 2)}]]
}

foreach delay {max min} {
    foreach direction {from to} {
        lassign [worst $delay $direction $registers] slack endpoint startpoint depth
        puts "loop $corner $delay $direction registers [llength $registers] slack_ps $slack endpoint $endpoint startpoint $startpoint depth $depth wires \{$wires\}"
    }
}
