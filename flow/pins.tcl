set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
        foreach name $found {
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    return $names
}

# each group spreads its ports evenly over the tracks of one layer, between two
# fractions of an edge; the edge's ends are kept free by the core margin.
foreach group $pin_groups {
    lassign $group edge from to layer_name patterns
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    set margin [expr {round($core_margin * $dbu)}]
    if {$edge in {N S}} {
        set tracks [$grid getGridX]
        set low [expr {[$die xMin] + $margin}]
        set length [expr {[$die dx] - 2 * $margin}]
    } else {
        set tracks [$grid getGridY]
        set low [expr {[$die yMin] + $margin}]
        set length [expr {[$die dy] - 2 * $margin}]
    }
    set start [expr {$low + $from * $length}]
    set end [expr {$low + $to * $length}]
    set usable {}
    foreach track $tracks {
        if {$track > $start && $track < $end} {
            lappend usable $track
        }
    }
    set names [ports_in_order $patterns]
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    set step [expr {double([llength $usable]) / [llength $names]}]
    if {$step < 2} {
        error "[llength $names] pins do not fit on [llength $usable] tracks of $layer_name"
    }

    set width [expr {[$layer getWidth] / double($dbu)}]
    set half [expr {$pin_length / 2}]
    set i 0
    foreach name $names {
        set at [expr {[lindex $usable [expr {int(($i + 0.5) * $step)}]] / double($dbu)}]
        switch $edge {
            N {set location [list $at [expr {[$die yMax] / double($dbu) - $half}]]; set size [list $width $pin_length]}
            S {set location [list $at [expr {[$die yMin] / double($dbu) + $half}]]; set size [list $width $pin_length]}
            W {set location [list [expr {[$die xMin] / double($dbu) + $half}] $at]; set size [list $pin_length $width]}
            E {set location [list [expr {[$die xMax] / double($dbu) - $half}] $at]; set size [list $pin_length $width]}
        }
        place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
        incr i
    }
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}
