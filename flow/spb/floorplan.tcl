set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

# macros by query
set tiles {}
set srams {}
set cell_area 0.0
set site ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^u_tile([0-9]+)$} [$inst getName] -> k]} {
        dict set tiles $k $inst
    } elseif {[$master getName] eq "fakeram7_256x32"} {
        lappend srams $inst
    } elseif {![$master isBlock] && ![string match *WELLTAP* [$master getType]]} {
        set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {$site eq "" && [$master getSite] ne "NULL"} {
            set site [$master getSite]
        }
    }
}
if {[dict size $tiles] != 8 || [llength $srams] != 10} {
    error "floorplan: found [dict size $tiles] tiles and [llength $srams] SRAMs, expected 8 and 10"
}
set tile_master [[dict get $tiles 0] getMaster]
dict for {k inst} $tiles {
    if {[$inst getMaster] ne $tile_master || ![$tile_master isBlock]} {
        error "floorplan: u_tile$k is not an instance of the block [$tile_master getName]"
    }
}
set sram_master [[lindex $srams 0] getMaster]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# srams by stream, from the instance names
set stream_sram {}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp -nocase {(dt|rpc)[^0-9/.]*([0-9]+)} $name -> kind index]} {
        error "floorplan: no stream in the SRAM name $name"
    }
    set key "[string tolower $kind]$index"
    if {[dict exists $stream_sram $key]} {
        error "floorplan: $name and [[dict get $stream_sram $key] getName] both map to $key"
    }
    dict set stream_sram $key $inst
}
foreach key {dt0 dt1 dt2 dt3 dt4 dt5 dt6 dt7 rpc0 rpc1} {
    if {![dict exists $stream_sram $key]} {
        error "floorplan: no SRAM for stream $key"
    }
}


# outline from the utilization target
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set utilization 0.52
set aspect 2.0
set aspect_tolerance 0.05
set sram_halo 1.0
# the SRAMs' pin wires turn into the band at the channel's mouth, which a halo alone left
# one track short: the first SRAM of a channel stands three halos from the band
set band_gap [expr {3 * $sram_halo}]
# rows stop short of a tile, whose abstract blocks M1 and M2 up to its edge
set tile_halo [expr {4 * $site_width}]
set channel [snap_down 12.0 $site_width]
set band_min [expr {20 * $row_height}]
# a strip free of rows between the tiles and the south and north edges, where the port wires leave their pins
set inset [expr {4 * $row_height}]

set tile_area [expr {$tile_width * $tile_height}]
set sram_area [expr {10 * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set fixed_area [expr {8 * $tile_area + $sram_area}]
set free_target [expr {$cell_area / $utilization}]
puts "floorplan: standard cells [format %.1f $cell_area] um2 at [expr {$utilization * 100}]% need [format %.1f $free_target] um2 of free area"
puts "floorplan: tile [format %.3f $tile_width] x [format %.3f $tile_height] um ([format %.1f $tile_area] um2), SRAMs upright [format %.3f $sram_width] x [format %.3f $sram_height] um with a halo of $sram_halo um ([format %.1f $sram_area] um2 for ten)"

# The die is 4 tiles and 3 channels wide, W = 4 w + 3 c, and its core is the die less the edge
# strips. The free area is W (H - 2 inset) less the tiles, the SRAMs with their halos and plain:
# the channels beside the tiles carry no rows from the core's edge through the SRAM stack and are
# kept for wires, since each SRAM's 74 pin wires run down its pin gap to the band (cells placed in
# that gap had left global route 47 tracks short there). The channel's mouth between the stack's
# halo and the band has rows and counts as free. The band is what the free target leaves:
# H = 2 inset + (free + fixed + plain) / W, rounded up to a pair of rows.
set plain_channels 1
set mouth [expr {$band_gap - $sram_halo}]
proc plain_area {tile_height} {
    global plain_channels channel sram_area mouth
    return [expr {$plain_channels * (2 * 3 * $channel * ($tile_height - $mouth) - $sram_area)}]
}
set width [expr {4 * $tile_width + 3 * $channel}]
set height_target [expr {2 * $inset + ($free_target + $fixed_area + [plain_area $tile_height]) / $width}]
set band_target [expr {$height_target - 2 * ($inset + $tile_height)}]
puts "floorplan: W = 4 x [format %.3f $tile_width] + 3 x [format %.3f $channel] = [format %.3f $width] um; H = 2 x $inset + ([format %.1f $free_target] + [format %.1f $fixed_area] + [format %.1f [plain_area $tile_height]]) / W = [format %.2f $height_target] um, band [format %.2f $band_target] um"

# the tile of this area that would make the die exactly 2:1 at the target
set low [expr {sqrt($tile_area) / 2}]
set high [expr {2 * sqrt($tile_area)}]
for {set i 0} {$i < 60} {incr i} {
    set trial_width [expr {($low + $high) / 2}]
    set trial_height [expr {$tile_area / $trial_width}]
    set trial_die [expr {4 * $trial_width + 3 * $channel}]
    set trial_free [expr {$trial_die * ($trial_die / $aspect - 2 * $inset) - $fixed_area - [plain_area $trial_height]}]
    if {$trial_free > $free_target} {
        set high $trial_width
    } else {
        set low $trial_width
    }
}
puts "floorplan: at $aspect:1 the tile would be [format %.2f $trial_width] x [format %.2f $trial_height] um (width over height [format %.3f [expr {$trial_width / $trial_height}]]), the die [format %.2f $trial_die] x [format %.2f [expr {$trial_die / $aspect}]] um and the band [format %.2f [expr {$trial_die / $aspect - 2 * ($inset + $trial_height)}]] um"

set height [expr {ceil($height_target / (2 * $row_height) - 1e-6) * 2 * $row_height}]
set band [expr {$height - 2 * ($inset + $tile_height)}]
if {$band < $band_min} {
    error "floorplan: a band of [format %.2f $band] um is below $band_min um"
}
set core_area [expr {$width * ($height - 2 * $inset)}]
set free_area [expr {$core_area - $fixed_area - [plain_area $tile_height]}]
set shape [expr {$width / $height}]
puts "floorplan: die [format %.3f $width] x [format %.3f $height] um ([format %.0f [expr {$width * $height}]] um2, aspect [format %.3f $shape]), channels [format %.3f $channel] um, band [format %.3f $band] um"
puts "floorplan: free area [format %.1f $free_area] um2 planned"
if {abs($shape / $aspect - 1) > $aspect_tolerance} {
    error "floorplan: aspect [format %.3f $shape] is more than [expr {100 * $aspect_tolerance}]% off $aspect"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $inset $width [expr {$height - $inset}]] -site [$site getName]
if {[llength [$block getTrackGrids]] == 0} {
    source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

# tiles: lower row R0, upper row MX, pins toward the band. place_macro puts a block on its
# track grid, which widened the first channels to 12.006 um: a column that lands past the
# 12 um limit steps back until it fits
set channel_limit 12.0
set band_bottom [expr {$inset + $tile_height}]
set band_top [expr {$height - $inset - $tile_height}]
set column_x {}
set right 0.0
for {set i 0} {$i < 4} {incr i} {
    set x [snap_down [expr {$i * ($tile_width + $channel)}] $site_width]
    for {set try 0} {$try < 8} {incr try} {
        place_macro -macro_name u_tile$i -location [list $x $inset] -orientation R0
        set placed [microns [[[$block findInst u_tile$i] getBBox] xMin]]
        if {$i == 0 || $placed - $right <= $channel_limit} break
        [$block findInst u_tile$i] setPlacementStatus PLACED
        set x [expr {$x - 0.024}]
    }
    if {$i > 0 && $placed - $right > $channel_limit} {
        error "floorplan: the channel left of u_tile$i is [format %.3f [expr {$placed - $right}]] um"
    }
    lappend column_x $placed
    set right [expr {$placed + $tile_width}]
}
for {set k 4} {$k < 8} {incr k} {
    set x [lindex $column_x [expr {$k % 4}]]
    place_macro -macro_name u_tile$k -location [list $x $band_top] -orientation MX
    if {abs([microns [[[$block findInst u_tile$k] getBBox] xMin]] - $x) > 0.001} {
        error "floorplan: u_tile$k does not stand over u_tile[expr {$k % 4}]"
    }
}
dict for {k inst} $tiles {
    $inst setPlacementStatus FIRM
}

# srams: upright in the channels, the first of each channel at the band, the second beyond it.
# Each stands a halo from one tile with its pins toward the other, across the gap the wires use.
set sram_plan {
    0 lower {dt0 dt1} east
    1 lower {rpc0} east
    2 lower {dt2 dt3} west
    0 upper {dt4 dt5} east
    1 upper {rpc1} east
    2 upper {dt6 dt7} west
}
set sram_side {}
foreach {gap_index row keys wall} $sram_plan {
    set left [expr {[lindex $column_x $gap_index] + $tile_width}]
    set right [lindex $column_x [expr {$gap_index + 1}]]
    if {$wall eq "east"} {
        set x [snap_down [expr {$right - $sram_halo - $sram_width}] $site_width]
        set orientation R0
        set pin_side west
    } else {
        set x [snap [expr {$left + $sram_halo}] $site_width]
        set orientation MY
        set pin_side east
    }
    set depth 0
    foreach key $keys {
        if {$row eq "lower"} {
            set y [snap_down [expr {$band_bottom - $band_gap - $depth * ($sram_height + 2 * $sram_halo) - $sram_height}] $row_height]
            if {$y - $sram_halo < $inset} {
                error "floorplan: SRAM $key does not fit below the band in channel $gap_index"
            }
        } else {
            set y [snap [expr {$band_top + $band_gap + $depth * ($sram_height + 2 * $sram_halo)}] $row_height]
            if {$y + $sram_height + $sram_halo > $height - $inset} {
                error "floorplan: SRAM $key does not fit above the band in channel $gap_index"
            }
        }
        set inst [dict get $stream_sram $key]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set gap [expr {$wall eq "east" ? [microns [$box xMin]] - $left : $right - [microns [$box xMax]]}]
        dict set sram_side $key $pin_side
        incr depth
    }
    puts "floorplan: channel $gap_index $row holds [join $keys { and }] with pins $pin_side, a pin gap of [format %.3f $gap] um"
    if {$gap < $sram_halo + 4 * $site_width} {
        error "floorplan: the pin gap of [format %.3f $gap] um in channel $gap_index leaves no room for wires and rows"
    }
}
dict for {key inst} $stream_sram {
    $inst setPlacementStatus FIRM
}

# pin edges as placed
proc signal_pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set distance [dict create \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}] \
            west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}]]
        set nearest [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
        dict incr sides $nearest
    }
    return $sides
}

# the wires of an SRAM run along its channel to the band: the farthest pin sets the length
set worst_reach 0.0
dict for {key inst} $stream_sram {
    set want [dict get $sram_side $key]
    set sides [signal_pin_side $inst]
    set box [$inst getBBox]
    if {[dict keys $sides] ne $want} {
        error "floorplan: the pins of [$inst getName] face [dict keys $sides], not $want"
    }
    set reach 0.0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set reach [expr {max($reach, $y < $band_bottom ? $band_bottom - $y : $y - $band_top)}]
    }
    set worst_reach [expr {max($worst_reach, $reach)}]
    puts "floorplan: SRAM $key [$inst getName] [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) pins $sides, farthest pin [format %.2f $reach] um from the band"
}
puts "floorplan: farthest SRAM pin [format %.2f $worst_reach] um from the band"
dict for {k inst} $tiles {
    set want [expr {$k < 4 ? "north" : "south"}]
    set sides [signal_pin_side $inst]
    set box [$inst getBBox]
    puts "floorplan: tile u_tile$k [$inst getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) pins $sides"
    if {[dict keys $sides] ne $want} {
        error "floorplan: the pins of u_tile$k face [dict keys $sides], not $want"
    }
}

# routing: the tile abstract must close M1 to M6 over the tile
foreach name {M1 M2 M3 M4 M5 M6} {
    set covered 0
    foreach obstruction [$tile_master getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getName] eq $name} {
            incr covered [expr {([$obstruction xMax] - [$obstruction xMin]) * ([$obstruction yMax] - [$obstruction yMin])}]
        }
    }
    set share [expr {double($covered) / ([$tile_master getWidth] * [$tile_master getHeight])}]
    puts "floorplan: tile obstruction on $name covers [format %.1f [expr {100 * $share}]]% of the tile"
    if {$share < 0.99} {
        dict for {k inst} $tiles {
            set box [$inst getBBox]
            create_obstruction -layer $name -inst [$inst getName] -region [list \
                [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
        puts "floorplan: $name closed over the tiles by routing obstructions"
    }
}

# rows: cut here rather than by the tap command, since SRAMs and tiles keep halos of their own
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set margin [expr {round(([[$inst getMaster] getName] eq "fakeram7_256x32" ? $sram_halo : $tile_halo) * $dbu)}]
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set plain_keepouts {}
if {$plain_channels} {
    foreach {gap_index row keys wall} $sram_plan {
        set left [expr {round(([lindex $column_x $gap_index] + $tile_width) * $dbu)}]
        set right [expr {round([lindex $column_x [expr {$gap_index + 1}]] * $dbu)}]
        set ends {}
        foreach key $keys {
            set box [[dict get $stream_sram $key] getBBox]
            lappend ends [$box yMin] [$box yMax]
        }
        set margin [expr {round($sram_halo * $dbu)}]
        if {$row eq "lower"} {
            lappend plain_keepouts [list $left 0 $right [expr {[tcl::mathfunc::max {*}$ends] + $margin}]]
        } else {
            lappend plain_keepouts [list $left [expr {[tcl::mathfunc::min {*}$ends] - $margin}] $right [[$block getDieArea] yMax]]
        }
    }
    lappend keepouts {*}$plain_keepouts
}

# free area as placed: the core less the tiles and the plain channels, which hold the SRAMs with their halos
set core_box [$block getCoreArea]
set blocked_area 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq [$tile_master getName]} {
        set box [$inst getBBox]
        incr blocked_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    }
}
foreach keepout $plain_keepouts {
    lassign $keepout x0 y0 x1 y1
    set y0 [expr {max($y0, [$core_box yMin])}]
    set y1 [expr {min($y1, [$core_box yMax])}]
    incr blocked_area [expr {($x1 - $x0) * ($y1 - $y0)}]
}
set placed_free [expr {(double([$core_box dx]) * [$core_box dy] - $blocked_area) / $dbu / $dbu}]
puts "floorplan: free area [format %.1f $placed_free] um2 as placed, utilization [format %.1f [expr {100 * $cell_area / $placed_free}]]%"

set site_step [$site getWidth]
set min_sites 4
set pieces 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set blocked {}
    foreach keepout $keepouts {
        lassign $keepout x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
            lappend blocked [list $x0 $x1]
        }
    }
    set start [$box xMin]
    set free {}
    foreach span [lsort -integer -index 0 $blocked] {
        lassign $span x0 x1
        if {$x0 > $start} {
            lappend free [list $start $x0]
        }
        set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} {
        lappend free [list $start [$box xMax]]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set origin [$box xMin]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set i 0
    foreach span $free {
        lassign $span x0 x1
        set first [expr {($x0 - $origin + $site_step - 1) / $site_step}]
        set last [expr {($x1 - $origin) / $site_step}]
        if {$last - $first >= $min_sites} {
            odb::dbRow_create $block ${name}_$i $site [expr {$origin + $first * $site_step}] $y $orient HORIZONTAL \
                [expr {$last - $first}] $site_step
            incr i
            incr pieces
        }
    }
}

# taps: the narrowest tap of the first cell library, which also closes each row's ends, so a
# row too short for the tap rule still gets a tap at each end
set tap_master ""
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_WELLTAP" && ($tap_master eq "" || [$master getWidth] < [$tap_master getWidth])} {
            set tap_master $master
        }
    }
    if {$tap_master ne ""} {
        break
    }
}
set tap_master [$tap_master getName]
set tap_distance 25
puts "floorplan: taps and end caps are $tap_master"
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0

# every row has a tap at each end and none of its sites lies beyond the tap distance
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set box [$inst getBBox]
        dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set row_area 0.0
set short_rows 0
set untapped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set length [microns [expr {[$box xMax] - [$box xMin]}]]
    set row_area [expr {$row_area + $length * $row_height}]
    if {$length < 14.0} {
        incr short_rows
    }
    set centres {}
    set ends 0
    if {[dict exists $taps [$box yMin]]} {
        foreach tap [dict get $taps [$box yMin]] {
            lassign $tap x0 x1
            if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
                lappend centres [expr {($x0 + $x1) / 2}]
                if {$x0 == [$box xMin] || $x1 == [$box xMax]} {
                    incr ends
                }
            }
        }
    }
    set centres [lsort -integer $centres]
    set reach [expr {[llength $centres] ? max([lindex $centres 0] - [$box xMin], [$box xMax] - [lindex $centres end]) : [$box xMax] - [$box xMin]}]
    for {set i 1} {$i < [llength $centres]} {incr i} {
        set reach [expr {max($reach, ([lindex $centres $i] - [lindex $centres [expr {$i - 1}]]) / 2)}]
    }
    if {$ends < 2 || [microns $reach] > $tap_distance} {
        lappend untapped [$row getName]
    }
}
puts "floorplan: [llength [$block getRows]] rows from $pieces pieces, $short_rows under 14 um, [format %.1f $row_area] um2 of rows, cells at [format %.1f [expr {100 * $cell_area / $row_area}]]% of them"
if {[llength $untapped]} {
    error "floorplan: [llength $untapped] rows lack a tap at an end or within $tap_distance um, such as [lrange $untapped 0 4]"
}
