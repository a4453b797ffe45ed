set block [ord::get_db_block]
set dbu [$block getDefUnits]

set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cell_count
}
set core_area [expr {$cell_area / $utilization}]
puts [format "floorplan: %d cells, %.1f um2, core %.1f um2 at %.0f%%" $cell_count $cell_area $core_area [expr {100 * $utilization}]]

# the top's own cells as set, so that the tile's outline follows from committed files alone;
# where this build holds a synthesis of the top, its figure is printed beside it
set top_netlist [file join [file dirname [file dirname $out]] spb synth synth.v]
if {[file exists $top_netlist]} {
    set synthesized 0.0
    set stream [open $top_netlist]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S+\s*\($} $line -> name]} {
            set master [[ord::get_db] findMaster $name]
            if {$master ne "NULL" && ![$master isBlock]} {
                set synthesized [expr {$synthesized + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
        }
    }
    close $stream
    puts [format "floorplan: the top's cells %.1f um2 as set; its synthesis in this build has %.1f um2" $top_cell_area $synthesized]
} else {
    puts [format "floorplan: the top's cells %.1f um2 as set" $top_cell_area]
}

# The top is 4 tile columns and 3 channels c wide (W = 4 w + 3 c) and W / 2 tall, with
# strips e along its south and north edges. Its free area is the core W (W / 2 - 2 e) less
# eight tiles, the SRAMs with their halos, and the channels beside the tiles, which carry no
# rows up to the mouth of two halos that the SRAM stack leaves at the band. The
# tile that fills that area with the top's cells at the top's target is found by bisection
# on its width; its height follows from its own core area.
lassign $sram_size sram_width sram_height
set sram_area [expr {$sram_count * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]
set site_width [expr {54.0 / $dbu}]
set row_height [expr {270.0 / $dbu}]
set channel [expr {floor($channel_limit / $site_width + 1e-9) * $site_width}]
set top_free_target [expr {$top_cell_area / $top_utilization}]

proc top_for_tile {tile_width} {
    global core_area core_margin channel top_edge sram_area sram_height sram_halo
    set tile_height [expr {$core_area / ($tile_width - 2 * $core_margin) + 2 * $core_margin}]
    set width [expr {4 * $tile_width + 3 * $channel}]
    set height [expr {$width / 2}]
    set plain [expr {2 * $channel * (3 * ($tile_height - 2 * $sram_halo) - 5 * ($sram_height + 2 * $sram_halo))}]
    set free [expr {$width * ($height - 2 * $top_edge) - 8 * $tile_width * $tile_height - $sram_area - $plain}]
    set band [expr {$height - 2 * $top_edge - 2 * $tile_height}]
    return [list $tile_height $width $height $free $band]
}

set low [expr {sqrt($core_area) / 2}]
set high [expr {2 * sqrt($core_area)}]
for {set i 0} {$i < 60} {incr i} {
    set tile_width [expr {($low + $high) / 2}]
    if {[lindex [top_for_tile $tile_width] 3] > $top_free_target} {
        set high $tile_width
    } else {
        set low $tile_width
    }
}
lassign [top_for_tile $tile_width] tile_height top_width top_height top_free band
puts [format "floorplan: top cells %.1f um2 at %.0f%% need %.1f um2 free; channels %.3f um, edge strips %.2f um, SRAMs with halos %.1f um2" \
    $top_cell_area [expr {100 * $top_utilization}] $top_free_target $channel $top_edge $sram_area]
puts [format "floorplan: a tile of %.3f x %.3f um makes the top %.2f x %.2f um (%.0f um2) with a band of %.2f um" \
    $tile_width $tile_height $top_width $top_height [expr {$top_width * $top_height}] $band]
if {$band < $band_min} {
    error [format "floorplan: a band of %.2f um is below %.2f um" $band $band_min]
}

set aspect [expr {($tile_width - 2 * $core_margin) / ($tile_height - 2 * $core_margin)}]
if {$tile_aspect ne ""} {
    puts [format "floorplan: core width over height %.3f derived, %s as set" $aspect $tile_aspect]
    set aspect $tile_aspect
} else {
    puts [format "floorplan: core width over height %.3f" $aspect]
}

# snap to rows and sites, keeping the core area. The margin above the core is
# stretched so that the die height is 32 nm beyond a multiple of the M6 pitch: the
# grid pins then stay on the top's M6 tracks in an MX copy too.
set margin [expr {round($core_margin * $dbu)}]
set rows [expr {round(sqrt($core_area / $aspect) * $dbu / 270)}]
set sites [expr {round($core_area * $dbu * $dbu / ($rows * 270) / 54)}]
set width [expr {$sites * 54 + 2 * $margin}]
set top_margin [expr {$margin + (32 - ($rows * 270 + 2 * $margin)) % 64}]
set height [expr {$rows * 270 + $margin + $top_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] \
    -core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
        [expr {($width - $margin) / double($dbu)}] [expr {($height - $top_margin) / double($dbu)}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set die_area [expr {double($width) * $height / $dbu / $dbu}]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2, width over height %.3f), core %d rows of %d sites" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $die_area [expr {double($width) / $height}] $rows $sites]
