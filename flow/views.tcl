source flow/open.tcl
set mode [expr {[info exists ::env(FLOW_VIEW_MODE)] ? $::env(FLOW_VIEW_MODE) : ""}]

# the routed block brings its own parasitics
if {[file exists [file rootname $::env(FLOW_IN)].spef]} {
    read_spef [file rootname $::env(FLOW_IN)].spef
} else {
    estimate_parasitics -placement
}

# constraints of one mode as the consumer reads them: scan_en held by case analysis and the
# drivers back at the inputs. At the top, scan_en held low ties the tiles' scan_en pins, of
# which the timer warns once (STA-3793); any other warning stops the session.
if {$mode ne ""} {
    unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(FLOW_NO_DRIVERS)
    set_mode $mode
    set file [file join [file dirname $sdc] $mode.sdc]
    with_output_to_variable said [list read_sdc $file]
    foreach line [split [string trim $said] \n] {
        if {$line ne "" && ![string match {*STA-3793*} $line] && ![regexp {^(\[INFO |read )} $line]} {
            puts $said
            error "$file: the constraints did not read cleanly"
        }
    }
    set_propagated_clock [all_clocks]
    write_sdc $out/${top}_$mode.sdc
} else {
    # one corner a session: with several loaded, the fast view gets the slow clock-to-output
    set names [lmap library [get_libs *] {get_name $library}]
    if {[llength $corners] != 1 || [llength [sta::scenes]] != 1} {
        error "views: corners $corners are loaded, a view takes one"
    }
    set named [lsearch -all -inline -regexp $names {_(SS|TT|FF)(_|$)}]
    set strays [lsearch -all -inline -not -regexp $named "_${corner}(_|$)"]
    if {[llength $strays]} {
        error "views: the $corner view would read [llength $strays] libraries of another corner, such as [lindex $strays 0]"
    }

    # no driver at any input: the clock port's would count into every arc of the view
    write_sdc $out/${top}_${corner}_view.sdc
    set stream [open $out/${top}_${corner}_view.sdc]
    set drivers [regexp -all -line {^set_driving_cell} [read $stream]]
    close $stream
    if {$drivers} {
        error "views: $drivers inputs have a driving cell in the constraints of the $corner view"
    }

    write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $out/$top.lef
    }
}
