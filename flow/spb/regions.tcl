set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set band_bottom [[[$block findInst u_tile0] getBBox] yMax]
set band_top [[[$block findInst u_tile4] getBBox] yMin]
set band_middle [expr {($band_bottom + $band_top) / 2}]

proc members {prefixes} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $inst_name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} {
        error "regions: nothing matches $prefixes"
    }
    return $found
}

# the registers whose names start with one of the prefixes stand in a box around (x, y),
# between two heights, wide enough to hold them at the region density. The placer closes a
# region to all other cells, their logic too, so each box is kept to what its registers need.
proc keep_near {name x bottom top prefixes} {
    set insts [members $prefixes]
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set width [expr {round($area / $::region_density / ($top - $bottom))}]
    set box [list [expr {$x - $width / 2}] $bottom [expr {$x + $width / 2}] $top]
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    foreach inst $insts {
        $region addInst $inst
    }
    lassign $box x0 y0 x1 y1
    puts [format "regions: %s holds %d cells in (%.1f, %.1f) (%.1f, %.1f)" $name [llength $insts] \
        [expr {$x0 / double($::dbu)}] [expr {$y0 / double($::dbu)}] [expr {$x1 / double($::dbu)}] [expr {$y1 / double($::dbu)}]]
}

# each tile's counters in the band half beside it, under its pins
for {set k 0} {$k < 8} {incr k} {
    set box [[$block findInst u_tile$k] getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$k < 4} {
        keep_near tile_counters_$k $middle $band_bottom $band_middle [list "u_counters.g_tile\[$k\]."]
    } else {
        keep_near tile_counters_$k $middle $band_middle $band_top [list "u_counters.g_tile\[$k\]."]
    }
}
