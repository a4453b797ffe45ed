# the netlist leaves out the taps, which have no function
proc save_stage {} {
    write_db $::out/$::stage.odb
    write_def $::out/$::stage.def
    write_verilog -remove_cells [list $::tap_cell] $::out/$::stage.v
}

# the constraints must read without a single warning: a name that matches nothing is an error
proc read_constraints {file} {
    with_output_to_variable said [list read_sdc $file]
    if {[string trim $said] ne ""} {
        puts $said
        error "$file: the constraints did not read cleanly"
    }
}

# an input port that reaches no pin starts no path, though the timer lists it once its
# delay counts from a register of the tree; any other name listed is a fault
proc check_endpoints {} {
    with_output_to_variable said {check_setup -verbose -unconstrained_endpoints}
    puts $said
    if {![regexp -nocase {unconstrained endpoint} $said]} {
        return
    }
    set block [ord::get_db_block]
    set faults {}
    foreach line [lrange [split [string trim $said] \n] 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
            puts "input $name reaches no pin"
            continue
        }
        lappend faults $name
    }
    if {[llength $faults] || [regexp -nocase {error} $said]} {
        error "unconstrained endpoints: [lrange $faults 0 9]"
    }
}

# every supply pin of every instance is on a supply net; once the cells are legal on
# their rows, each supply net also forms one grid
proc check_supplies {{grid 1}} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    if {$grid} {
        foreach net {VDD VSS} {
            check_power_grid -net $net
        }
    }
}

# each macro is placed and fixed, on the manufacturing grid, inside the core and clear of the others
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set bad 0
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "macro $name is not fixed"
            incr bad
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            puts "macro $name is off the manufacturing grid"
            incr bad
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "macro $name lies outside the core"
            incr bad
        }
        foreach {other obox} $boxes {
            if {[$box xMin] < [lindex $obox 2] && [lindex $obox 0] < [$box xMax] && [$box yMin] < [lindex $obox 3] && [lindex $obox 1] < [$box yMax]} {
                puts "macros $name and $other overlap"
                incr bad
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {$bad} {
        error "$bad macro faults"
    }
}

# setup and hold at each corner of the session, into the stage's summary
proc report_corners {} {
    set lines {}
    foreach scene [sta::scenes] {
        set name [$scene name]
        lappend lines [format "%s wns_ps %.1f tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" $name \
            [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
            [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
        report_checks -path_delay max -scenes $name -group_path_count 10 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $::out/setup_$name.rpt
        report_checks -path_delay min -scenes $name -group_path_count 10 -format full_clock_expanded \
            -digits 1 > $::out/hold_$name.rpt
    }
    report_clock_skew > $::out/skew.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::out/electrical.rpt
    set stream [open $::out/corners.txt w]
    puts $stream [join $lines \n]
    close $stream
    puts [join $lines \n]
}

# a high-fanout input reaches its loads through a tree of buffers, no net of which
# drives more than limit pins
proc check_buffer_tree {port limit} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set buffers 0
    set levels 0
    set sinks 0
    set widest 0
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            set loads 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                incr loads
                set load [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
                    incr buffers
                    foreach out [$load getITerms] {
                        if {[$out isOutputSignal]} {
                            lappend further [$out getNet]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set nets $further
        incr levels
    }
    puts "$port: $sinks pins through $buffers buffers in $levels levels, at most $widest loads a net"
    if {$widest > $limit} {
        error "$port: a net of its tree drives $widest pins, above $limit"
    }
}
