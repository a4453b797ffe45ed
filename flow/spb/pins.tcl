set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# tile columns and channels as placed
set columns {}
set tile_height 0.0
for {set k 0} {$k < 4} {incr k} {
    set box [[$block findInst u_tile$k] getBBox]
    lappend columns [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set tile_height [expr {double([$box yMax]) / $dbu}]
}
set channel [list [lindex $columns 1 1] [lindex $columns 2 0]]
set margin 2.0

proc ports {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[regexp "^($pattern)$" [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {[llength $names] == 0} {
        error "pins: no port matches $pattern"
    }
    return $names
}

# free tracks along an edge: the grid is built first, and no pin may sit on or beside a strap within a tile's height of it
proc free_tracks {side layer_name from to} {
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    set die [$::block getDieArea]
    if {$side in {south north}} {
        lassign [$grid getGridPatternX 0] origin count step
        set edge [expr {$side eq "south" ? [$die yMin] : [$die yMax]}]
    } else {
        lassign [$grid getGridPatternY 0] origin count step
        set edge [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
    }
    set reach [expr {round($::tile_height * $::dbu)}]
    set blocked {}
    foreach name {VDD VSS} {
        set net [$::block findNet $name]
        if {$net eq "NULL"} {
            error "pins: no supply net $name; the power grid comes before the pins"
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} {
                    continue
                }
                # a wide strap needs the layer's wide spacing (0.072 um beside a 0.544 um M7 strap,
                # against 0.032), and global route found no free track for pins up to 0.16 um from a
                # strap's edge (four of 514 at 0.096 to 0.159 um, none farther): one pitch more
                set narrow [expr {min([$box getDX], [$box getDY])}]
                set long [expr {max([$box getDX], [$box getDY])}]
                set clearance [expr {[$layer getSpacing $narrow $long] + [$layer getWidth] + [$layer getPitch]}]
                if {$side in {south north}} {
                    if {[$box yMin] > $edge + $reach || [$box yMax] < $edge - $reach} {
                        continue
                    }
                    lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
                } else {
                    if {[$box xMin] > $edge + $reach || [$box xMax] < $edge - $reach} {
                        continue
                    }
                    lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
                }
            }
        }
    }
    if {[llength $blocked] == 0} {
        error "pins: no supply wire on $layer_name at the $side edge; the power grid comes before the pins"
    }
    set tracks {}
    set first [expr {max(0, int(ceil(($from * $::dbu - $origin) / double($step))))}]
    for {set i $first} {$i < $count} {incr i} {
        set position [expr {$origin + $i * $step}]
        if {$position > $to * $::dbu} {
            break
        }
        set free 1
        foreach span $blocked {
            if {$position > [lindex $span 0] && $position < [lindex $span 1]} {
                set free 0
                break
            }
        }
        if {$free} {
            lappend tracks $position
        }
    }
    return $tracks
}

# pins spread evenly over the free tracks of a stretch of edge
proc spread {names side layer from to} {
    set tracks [free_tracks $side $layer $from $to]
    set count [llength $names]
    if {[llength $tracks] < 2 * $count} {
        error "pins: $count pins need [expr {2 * $count}] free $layer tracks on the $side edge from $from to $to um, there are [llength $tracks]"
    }
    set i 0
    foreach name $names {
        set along [expr {double([lindex $tracks [expr {int(($i + 0.5) * [llength $tracks] / $count)}]]) / $::dbu}]
        switch $side {
            south {set location [list $along 0]}
            north {set location [list $along $::height]}
            west {set location [list 0 $along]}
            east {set location [list $::width $along]}
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr i
    }
    puts "pins: $count pins on the $side edge, $layer, [format %.2f $from] to [format %.2f $to] um, [llength $tracks] free tracks"
}

# clocks and bc0 enter in the middle channel on M5, so their trunks stay off M7
set from [expr {[lindex $channel 0] + $margin}]
set to [expr {[lindex $channel 1] - $margin}]
spread {axi_clk core_clk} north M5 $from $to
spread {bc0} south M5 $from $to

# south edge: DT streams k and k+4 under column k, at its end beside the channel that holds both SRAMs
set rpc_stretch 13.0
set stream_stretch 40.0
for {set k 0} {$k < 4} {incr k} {
    set k2 [expr {$k + 4}]
    set names {}
    foreach stream [list $k $k2] {
        foreach name [lsort -dictionary [ports {dt_data\[[0-9]+\]}]] {
            regexp {\[([0-9]+)\]} $name -> bit
            if {$bit / 32 == $stream} {
                lappend names $name
            }
        }
        lappend names "dt_valid\[$stream\]" "dt_ready\[$stream\]"
    }
    if {$k % 2 == 0} {
        set to [expr {[lindex $columns $k 1] - $margin}]
        set from [expr {$to - $stream_stretch}]
    } else {
        set from [expr {[lindex $columns $k 0] + $margin}]
        set to [expr {$from + $stream_stretch}]
    }
    spread $names south M7 $from $to
}

# south edge centre: RPC streams on the tiles either side of the middle channel, which holds the RPC SRAMs
set names [concat [lsort -dictionary [ports {rpc_data\[([0-9]|[12][0-9]|3[01])\]}]] rpc_valid\[0\] rpc_ready\[0\]]
spread $names south M7 [expr {[lindex $channel 0] - $margin - $rpc_stretch}] [expr {[lindex $channel 0] - $margin}]
set names [concat [lsort -dictionary [ports {rpc_data\[(3[2-9]|[45][0-9]|6[0-3])\]}]] rpc_valid\[1\] rpc_ready\[1\]]
spread $names south M7 [expr {[lindex $channel 1] + $margin}] [expr {[lindex $channel 1] + $margin + $rpc_stretch}]

# north edge centre: AXI over the tile west of the clock, link over the tile east of it, each
# spread over that tile's width: packed at the channel, their wires crowded the band's middle,
# where the clock trunks come down the channel too
set clear 8.0
set names [concat axi_rst_n [lsort -dictionary [ports {s_axi_.*}]]]
spread [lreverse $names] north M7 [expr {[lindex $columns 1 0] + $margin}] [expr {[lindex $channel 0] - $clear}]
set names [concat core_rst_n [lsort -dictionary [ports {sp_.*}]]]
spread $names north M7 [expr {[lindex $channel 1] + $clear}] [expr {[lindex $columns 2 1] - $margin}]

# west and east edges at the band: each core scan chain on the side of its tiles, chain 8 and the enable west
set band_from [expr {$tile_height + $margin}]
set band_to [expr {$height - $tile_height - $margin}]
spread [concat scan_en [lsort -dictionary [ports {scan_in\[[01458]\]|scan_out\[[01458]\]}]]] west M6 $band_from $band_to
spread [lsort -dictionary [ports {scan_in\[[2367]\]|scan_out\[[2367]\]}]] east M6 $band_from $band_to

# every pin on its edge and layer
set sides {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    if {$pin eq ""} {
        error "pins: [$bterm getName] has no place"
    }
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    if {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        error "pins: [$bterm getName] is not on the die edge"
    }
    regsub {\[[0-9]+\]$} [$bterm getName] {} port
    dict lappend sides $port $side/$layer
}
dict for {port where} $sides {
    puts "pins: $port [lsort -unique $where]"
}
