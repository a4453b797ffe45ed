set corner $::env(HOLD_CORNER)
set out $::env(HOLD_OUT)

# every failure ends the session with an error, so that the layout tool exits non-zero
if {![file isfile $::env(HOLD_ODB)]} {
    error "no database at $::env(HOLD_ODB)"
}
foreach lef $::env(HOLD_LEFS) {
    read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
    read_liberty $lib
}
read_db $::env(HOLD_ODB)

# behind the tree: port budgets from the registers' mean arrival, clocks propagated
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
if {$::env(HOLD_SPEF) ne ""} {
    read_spef $::env(HOLD_SPEF)
    set wires "extracted"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set wires "placement estimate"
}
sta::worst_slack -min

set block [ord::get_db_block]
set register_masters {SDFH* DFF* ICG*}
set buffer_masters {^(BUF|HB|INV|CKINV)}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    foreach pattern $::register_masters {
        if {[string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc kind_of {inst} {
    set master [$inst getMaster]
    if {[string match fakeram* [$master getName]]} {
        return sram
    }
    if {[$master isBlock]} {
        return tile
    }
    if {[is_register $inst]} {
        return register
    }
    return logic
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc arrival {pin edge} {
    set value [get_property [get_pins $pin] arrival_${edge}_rise]
    if {$value eq "" || abs($value) > 1e6} {
        return ""
    }
    return $value
}

# clock arrival at the register, tile and SRAM clock pins
set groups [dict create]
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind eq "logic"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK clk core_clk} || [$iterm getNet] eq "NULL"} continue
        set pin [pin_name $iterm]
        set clocks [get_property [get_pins $pin] clocks]
        if {![llength $clocks]} continue
        set clock [get_name [lindex $clocks 0]]
        set early [arrival $pin min]
        set late [arrival $pin max]
        if {$early eq "" || $late eq ""} continue
        dict lappend groups "$clock $kind" [list $early $late]
    }
}
if {![dict size $groups]} {
    error "no clock pin has an arrival"
}
set stream [open $out/clocks_$corner.tsv w]
puts $stream "clock\tkind\tpins\tearly_min\tearly_mean\tlate_mean\tlate_max\tskew"
puts "hold_split section clocks $corner"
dict for {key values} $groups {
    lassign $key clock kind
    set earlies [lmap pair $values {lindex $pair 0}]
    set lates [lmap pair $values {lindex $pair 1}]
    set row [list $clock $kind [llength $values] \
        [format %.1f [tcl::mathfunc::min {*}$earlies]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$earlies] / [llength $earlies]}]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]] \
        [format %.1f [tcl::mathfunc::max {*}$lates]] \
        [format %.1f [expr {[tcl::mathfunc::max {*}$lates] - [tcl::mathfunc::min {*}$earlies]}]]]
    puts $stream [join $row \t]
    puts "clock [join $row { }]"
}
close $stream

# hold buffers, by the worst early path through each
set holds {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend holds $inst
    }
}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [string match TAPCELL* [$master getName]]} continue
    incr cells
}
puts "hold_split section buffers $corner"
puts "cells $cells hold_buffers [llength $holds] wires {$wires}"

# the class of a path by its end, then by its start
proc classify {start end start_clock end_clock} {
    set end_pin [lindex [split $end /] end]
    set end_inst [[ord::get_db_block] findInst [join [lrange [split $end /] 0 end-1] /]]
    set start_inst [[ord::get_db_block] findInst [join [lrange [split $start /] 0 end-1] /]]
    set end_kind [expr {$end_inst eq "NULL" ? "port" : [kind_of $end_inst]}]
    set start_kind [expr {$start_inst eq "NULL" ? "port" : [kind_of $start_inst]}]
    if {$end_pin eq "SI" || [string match scan_in* $end_pin]} {
        return scan
    }
    if {$end_pin eq "SE" || [string match scan_en* $end_pin]} {
        return scan_enable
    }
    if {$start_clock ne $end_clock && $start_clock ne "" && $end_clock ne ""} {
        return crossing
    }
    if {$start_kind eq "port"} {
        return input_port
    }
    if {$end_kind eq "port"} {
        return output_port
    }
    if {$end_kind eq "tile"} {
        return tile_port
    }
    if {$end_kind eq "sram"} {
        return sram_pin
    }
    if {$start_kind in {tile sram}} {
        return "${end_clock}_from_$start_kind"
    }
    return $end_clock
}

set stream [open $out/buffers_$corner.tsv w]
puts $stream "buffer\tclass\tstartpoint\tendpoint\tlaunch\tcapture\tslack"
set classified 0
foreach inst $holds {
    set name [$inst getName]
    set output [output_of $inst]
    if {$output eq ""} {
        error "hold buffer $name has no output"
    }
    set ends [find_timing_paths -path_delay min -through [get_pins [pin_name $output]] -group_path_count 1]
    if {![llength $ends]} {
        puts $stream [join [list $name unconstrained - - - - -] \t]
        continue
    }
    set end [lindex $ends 0]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set start_clock [expr {$start_clock eq "" ? "" : [get_name $start_clock]}]
    set end_clock [expr {$end_clock eq "" ? "" : [get_name $end_clock]}]
    set class [classify $start $finish $start_clock $end_clock]
    puts $stream [join [list $name $class $start $finish $start_clock $end_clock [format %.1f [get_property $end slack]]] \t]
    incr classified
}
close $stream
puts "classified $classified"
if {!$classified} {
    error "no hold buffer was classified"
}

# scan links: each scan input back through buffers to the flop, block pin or port that
# drives it, with the clock arrival at both ends and the hold buffers on the way
proc scan_source {iterm} {
    set holds 0
    set net [$iterm getNet]
    for {set hop 0} {$hop < 256 && $net ne "NULL"} {incr hop} {
        foreach bterm [$net getBTerms] {
            return [list port [$bterm getName] $holds]
        }
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[regexp $::buffer_masters [[$inst getMaster] getName]]} {
            if {[regexp {^hold[0-9]+$} [$inst getName]]} {
                incr holds
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    set net [$input getNet]
                    break
                }
            }
            continue
        }
        return [list [kind_of $inst] [pin_name $driver] $holds]
    }
    return [list none "" $holds]
}

proc clock_pin {inst} {
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name in {CLK clk core_clk}} {
            return $iterm
        }
    }
    return ""
}

set stream [open $out/scan_links_$corner.tsv w]
puts $stream "to\tfrom\tfrom_kind\tsame_leaf\tlaunch_early\tcapture_late\tdifference\thold_buffers"
set links 0
foreach inst [$block getInsts] {
    set kind [kind_of $inst]
    if {$kind eq "register"} {
        set inputs [list [$inst findITerm SI]]
    } elseif {$kind eq "tile"} {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend inputs $iterm
            }
        }
    } else {
        continue
    }
    foreach input $inputs {
        if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
        lassign [scan_source $input] from_kind from holds
        set capture_pin [clock_pin $inst]
        set capture [expr {$capture_pin eq "" ? "" : [arrival [pin_name $capture_pin] max]}]
        set launch ""
        set same 0
        if {$from_kind in {register tile}} {
            set source [$block findInst [join [lrange [split $from /] 0 end-1] /]]
            set launch_pin [clock_pin $source]
            if {$launch_pin ne ""} {
                set launch [arrival [pin_name $launch_pin] min]
                set same [expr {$capture_pin ne "" && [$launch_pin getNet] eq [$capture_pin getNet]}]
            }
        }
        set difference [expr {$launch ne "" && $capture ne "" ? [format %.1f [expr {$capture - $launch}]] : ""}]
        puts $stream [join [list [pin_name $input] $from $from_kind $same $launch $capture $difference $holds] \t]
        incr links
    }
}
close $stream
puts "hold_split section scan $corner"
puts "scan links $links"
if {!$links} {
    error "no scan link found"
}
puts "hold_split done $corner"
