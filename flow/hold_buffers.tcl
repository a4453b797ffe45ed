# hold repair pads many paths far past its margin (an end 2 ps short was given 72 ps at global
# route), so each hold buffer is taken out again where every path through it keeps the margin
# without the buffer's own delay, at each corner loaded
proc recover_hold_buffers {margin} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend names [$inst getName]
        }
    }
    set removed 0
    foreach name $names {
        set spare ""
        foreach scene $::corners {
            set path [lindex [find_timing_paths -path_delay min -sort_by_slack -through [get_pins $name/Y] -scene $scene] 0]
            if {$path eq ""} {
                set spare ""
                break
            }
            set in ""
            set out ""
            foreach point [get_property $path points] {
                set pin [get_full_name [get_property $point pin]]
                if {$pin eq "$name/A"} {
                    set in [get_property $point arrival]
                } elseif {$pin eq "$name/Y"} {
                    set out [get_property $point arrival]
                }
            }
            if {$in eq "" || $out eq ""} {
                set spare ""
                break
            }
            set left [expr {[get_property $path slack] - ($out - $in) - $margin}]
            set end_cell [get_cells -quiet -of_objects [get_property $path endpoint]]
            set master [expr {[llength $end_cell] ? [get_property $end_cell ref_name] : ""}]
            if {[dict exists $::hold_recovery_macro_guard $master]} {
                set left [expr {$left - [dict get $::hold_recovery_macro_guard $master]}]
            }
            if {$spare eq "" || $left < $spare} {
                set spare $left
            }
        }
        if {$spare ne "" && $spare >= $::hold_recovery_guard} {
            remove_buffers $name
            incr removed
        }
    }
    puts "hold buffers: $removed of [llength $names] taken out again"
}
