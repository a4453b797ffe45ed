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

# the top is a 2:1 core of four tile columns with channels c between them, over two
# tile rows and the SRAM band, with an edge e all round. For a channel c the tile core
# is x high and x + k wide, with k = (2 band + 2e - 3c) / 4, and the top's free area
# follows. The channel is the one whose free area the top's cells fill at the target;
# the top's fill comes out lower where even the narrowest channel leaves more.
lassign $sram_size sram_width sram_height
set sram_area [expr {$sram_count * ($sram_width + 2 * $sram_halo) * ($sram_height + 2 * $sram_halo)}]

proc tile_for_channel {channel} {
    upvar core_area core_area band_height band core_margin margin sram_area sram_area top_edge edge
    set k [expr {(2 * $band + 2 * $edge - 3 * $channel) / 4}]
    set x [expr {(-$k + sqrt($k * $k + 4 * $core_area)) / 2}]
    set die_width [expr {$x + $k + 2 * $margin}]
    set die_height [expr {$x + 2 * $margin}]
    set top_height [expr {2 * $die_height + $band + 2 * $edge}]
    set free [expr {2 * $top_height * $top_height - 8 * $die_width * $die_height - $sram_area}]
    return [list $die_width $die_height $free]
}

set low $channel_min
set high $channel_limit
for {set i 0} {$i < 40} {incr i} {
    set channel [expr {($low + $high) / 2}]
    if {[lindex [tile_for_channel $channel] 2] * $top_utilization > $top_cell_area} {
        set high $channel
    } else {
        set low $channel
    }
}
lassign [tile_for_channel $channel] die_width die_height top_free
if {$tile_aspect ne ""} {
    set die_height [expr {sqrt($core_area / $tile_aspect) + 2 * $core_margin}]
}

# snap to rows and sites, keeping the core area. The margin above the core is
# stretched so that the die height is 32 nm beyond a multiple of the M6 pitch: the
# grid pins then stay on the top's M6 tracks in an MX copy too.
set row_height 270
set site_width 54
set margin [expr {round($core_margin * $dbu)}]
set rows [expr {round(($die_height - 2 * $core_margin) * $dbu / $row_height)}]
set sites [expr {round($core_area * $dbu * $dbu / ($rows * $row_height) / $site_width)}]
set width [expr {$sites * $site_width + 2 * $margin}]
set top_margin [expr {$margin + (32 - ($rows * $row_height + 2 * $margin)) % 64}]
set height [expr {$rows * $row_height + $margin + $top_margin}]
set top_height [expr {$band_height + 2 * $top_edge + 2 * $height / double($dbu)}]
set channel [expr {(2 * $top_height - 2 * $top_edge - 4 * $width / double($dbu)) / 3}]
set top_free [expr {2 * $top_height * $top_height - 8 * $width * $height / double($dbu) / $dbu - $sram_area}]
if {$channel < 0 || $channel > $channel_limit} {
    error "tile channels of [format %.1f $channel] um leave the top off 2:1"
}

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] \
    -core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
        [expr {($width - $margin) / double($dbu)}] [expr {($height - $top_margin) / double($dbu)}]]

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "floorplan: %d cells, %.1f um2, core %.1f um2 at %.0f%%, die %.3f x %.3f um" \
    $cell_count $cell_area $core_area [expr {100 * $utilization}] [expr {$width / double($dbu)}] \
    [expr {$height / double($dbu)}]]
if {$tile_aspect eq ""} {
    puts [format "floorplan: channels %.1f um, top %.1f x %.1f um, top cells at %.0f%% of %.0f um2 free" \
        $channel [expr {2 * $top_height}] $top_height [expr {100 * $top_cell_area / $top_free}] $top_free]
} else {
    puts "floorplan: width over height $tile_aspect, as the top's floorplan asks"
}
