# Nets that cross the top's band at the die's vertical centre line, by class, and the
# horizontal tracks there. Run in the layout tool on a placed or routed top:
#   BAND_CUT_DB=top.odb [BAND_CUT_OUT=cut.txt] <layout tool> -exit scripts/band_cut.tcl
# A net crosses when its pins lie on both sides of the line. Its class follows from the
# registers, blocks and ports that its driver and loads reach through plain logic.

if {![info exists ::env(BAND_CUT_DB)]} {
    error "band_cut: set BAND_CUT_DB to the database"
}
if {![file readable $::env(BAND_CUT_DB)]} {
    error "band_cut: cannot read $::env(BAND_CUT_DB)"
}
read_db $::env(BAND_CUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "band_cut: $::env(BAND_CUT_DB) holds no design"
}
set dbu [$block getDefUnits]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]

# band from the tiles' rows
set lower_top ""
set upper_bottom ""
foreach inst [$block getInsts] {
    if {![regexp {^u_tile([0-9]+)$} [$inst getName] -> k]} continue
    set box [$inst getBBox]
    if {$k < 4} {
        set lower_top [expr {$lower_top eq "" ? [$box yMax] : max($lower_top, [$box yMax])}]
    } else {
        set upper_bottom [expr {$upper_bottom eq "" ? [$box yMin] : min($upper_bottom, [$box yMin])}]
    }
}
if {$lower_top eq "" || $upper_bottom eq "" || $upper_bottom <= $lower_top} {
    error "band_cut: no band between two rows of u_tile blocks"
}

# classes in order of precedence, each a list of patterns on the named ends: instance
# names, tile pins as TILE/PIN and ports as PORT:NAME
set classes {
    segment {{^u_tile\d+/seg_} {^u_[^.]*(collector|transport)} {^u_matcher\.g_(collector|transport)}}
    statistics {{^u_tile\d+/stat_} {^u_[^.]*counter}}
    rpc {{^u_rpc_} {^u_[^.]*history} {^u_matcher\.u_history} {^PORT:rpc_}}
    configuration {{^u_config_bus} {^u_[^.]*config} {^u_tile\d+/(cfg_|xing_strobe)} {^u_timer}}
    matcher {{^u_matcher}}
    axi_link {{^u_axi_} {^u_output} {^PORT:(s_axi_|sp_|axi_rst_n)}}
}
set class_names [concat [dict keys $classes] other]

# a named end stops the search: a register, a block, an SRAM, a clock gate or a port
proc is_named {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]
}

proc end_name {iterm} {
    set inst [$iterm getInst]
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        return "$name/[[$iterm getMTerm] getName]"
    }
    return $name
}

# named ends reached from a net: back through drivers or forward through loads, across plain cells
set search_limit 400
proc named_ends {start direction} {
    global search_limit
    set ends {}
    set queue [list $start]
    set seen [dict create [$start getId] 1]
    set visited 0
    while {[llength $queue] && $visited < $search_limit} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        incr visited
        foreach bterm [$net getBTerms] {
            lappend ends "PORT:[$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            set io [$iterm getIoType]
            if {($direction eq "back" && $io ne "OUTPUT") || ($direction eq "forward" && $io ne "INPUT")} continue
            set inst [$iterm getInst]
            if {[is_named $inst]} {
                lappend ends [end_name $iterm]
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isInputSignal] && $direction eq "back" || [$other isOutputSignal] && $direction eq "forward"} {
                    set next [$other getNet]
                    if {$next ne "NULL" && ![dict exists $seen [$next getId]]} {
                        dict set seen [$next getId] 1
                        lappend queue $next
                    }
                }
            }
        }
    }
    return [lsort -unique $ends]
}

proc classify {ends} {
    global classes
    dict for {class patterns} $classes {
        foreach end $ends {
            foreach pattern $patterns {
                if {[regexp $pattern $end]} {
                    return $class
                }
            }
        }
    }
    return other
}

# crossing nets
set counts [dict create]
foreach class $class_names {
    dict set counts $class 0
}
set examples [dict create]
set crossing 0
set clock_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set west 0
    set east 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
        }
        if {$x < $middle} {set west 1} else {set east 1}
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        if {([$box xMin] + [$box xMax]) / 2 < $middle} {set west 1} else {set east 1}
    }
    if {!($west && $east)} continue
    incr crossing
    if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        incr clock_nets
        dict incr counts other
        continue
    }
    # the driver's side decides, and the loads' side where the driver's has no class
    set ends [named_ends $net back]
    set class [classify $ends]
    if {$class eq "other"} {
        set ends [named_ends $net forward]
        set class [classify $ends]
    }
    dict incr counts $class
    if {![dict exists $examples $class]} {
        dict set examples $class "[$net getName]: [lrange $ends 0 3]"
    }
}

# horizontal tracks on the line, inside the band, less those that a supply wire, an
# obstruction or a routing blockage covers
proc blocked_spans {layer} {
    global block middle
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box xMin] <= $middle && [$box xMax] >= $middle} {
                    lappend spans [list [$box yMin] [$box yMax]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer} continue
        if {[$box xMin] <= $middle && [$box xMax] >= $middle} {
            lappend spans [list [$box yMin] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] > $middle || [$box xMax] < $middle} continue
        foreach obstruction [$master getObstructions] {
            if {[$obstruction getTechLayer] eq $layer} {
                lappend spans [list [$box yMin] [$box yMax]]
                break
            }
        }
    }
    return $spans
}

set capacity 0
set track_lines {}
foreach name {M2 M4 M6} {
    set layer [[ord::get_db_tech] findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "band_cut: no track grid on $name"
    }
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set spans [blocked_spans $layer]
    set all 0
    set free 0
    foreach y [$grid getGridY] {
        if {$y < $lower_top || $y > $upper_bottom} continue
        incr all
        set open 1
        foreach span $spans {
            if {$y > [lindex $span 0] - $clearance && $y < [lindex $span 1] + $clearance} {
                set open 0
                break
            }
        }
        incr free $open
    }
    incr capacity $free
    lappend track_lines [format "band_cut: %s %d tracks across the band, %d free" $name $all $free]
}

set lines {}
lappend lines [format "band_cut: %s" $::env(BAND_CUT_DB)]
lappend lines [format "band_cut: die %.3f x %.3f um, line x = %.3f um, band %.3f to %.3f um (%.3f um)" \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}] [expr {double($middle) / $dbu}] \
    [expr {double($lower_top) / $dbu}] [expr {double($upper_bottom) / $dbu}] [expr {double($upper_bottom - $lower_top) / $dbu}]]
foreach class $class_names {
    lappend lines [format "band_cut: class %-14s %5d" $class [dict get $counts $class]]
}
lappend lines [format "band_cut: crossing nets %d, of them %d clock nets (counted as other)" $crossing $clock_nets]
set lines [concat $lines $track_lines]
lappend lines [format "band_cut: horizontal capacity %d tracks on M2, M4 and M6" $capacity]
dict for {class example} $examples {
    lappend lines "band_cut: example $class $example"
}
foreach line $lines {
    puts $line
}
if {[info exists ::env(BAND_CUT_OUT)]} {
    set stream [open $::env(BAND_CUT_OUT) w]
    puts $stream [join $lines \n]
    close $stream
}

if {$crossing == 0} {
    error "band_cut: no net crosses x = [expr {double($middle) / $dbu}] um"
}
if {$crossing - [dict get $counts other] == 0} {
    error "band_cut: none of the $crossing crossing nets has a class"
}
