set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails, M5 and M6 in the band and channels, M7 straps everywhere, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# the M5 pairs and M7 straps stand in the widest gap between the tiles' clock pins, taken
# modulo their 2.7 um period over the four columns: beside a pair, tile 7's clock net
# overflowed global route
set period 2.7
set phases {}
for {set k 0} {$k < 4} {incr k} {
    lassign [[[$block findInst u_tile$k] findITerm core_clk] getAvgXY] found x y
    if {!$found} {
        error "pdn: u_tile$k has no clock pin"
    }
    lappend phases [expr {fmod(double($x) / $dbu, $period)}]
}
set phases [lsort -real $phases]
set widest 0.0
foreach low $phases high [concat [lrange $phases 1 end] [expr {[lindex $phases 0] + $period}]] {
    if {$high - $low > $widest} {
        set widest [expr {$high - $low}]
        set middle [expr {fmod(($low + $high) / 2, $period)}]
    }
}
set m5_offset [format %.3f [expr {fmod($middle - 0.096 + $period, $period)}]]
set m7_offset [format %.3f $middle]
puts "pdn: clock pins at [lmap phase $phases {format %.3f $phase}] modulo $period um; M5 offset $m5_offset, M7 offset $m7_offset"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 5.4 -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 1.9
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 1.9
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles: their M6 pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells fit_tile -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# srams: M5 straps across their M4 pins, tied to the core's M6
define_pdn_grid -name srams -macro -cells fakeram7_256x32 -voltage_domains CORE -halo 1.0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# the core runs to the die's west and east edges, and pdngen makes a pin of every grid shape
# that ends there, whatever -pins names: the rails and the M6 and M8 straps. The top is fed
# through its M9 straps alone, so the other shapes leave the supply pins.
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M9"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

# feed points: a checkerboard of 16 um bumps, each feeding its net's M9 straps beneath it at three heights
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set bump_pitch 40.0
set pad 16.0
set columns [expr {int(($width - $pad) / $bump_pitch) + 1}]
set rows [expr {int(($height - $pad) / $bump_pitch) + 1}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                dict lappend straps $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
}
set sources {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        set fed 0
        foreach strap [lsort -real -unique [dict get $straps $net]] {
            if {abs($strap - $x) <= $pad / 2} {
                foreach dy {-5.0 0.0 5.0} {
                    dict lappend sources $net [list M9 [format %.3f $strap] [format %.3f [expr {$y + $dy}]]]
                }
                incr fed
            }
        }
        if {$fed == 0} {
            error "pdn: no $net strap on M9 under the bump at ($x, $y)"
        }
        dict incr bumps $net
    }
}
foreach net {VDD VSS} {
    puts "pdn: $net fed by [dict get $bumps $net] bumps, [llength [dict get $sources $net]] points on M9, bump pitch $bump_pitch um, pads $pad um"
}
if {[info exists ::env(FLOW_OUT)]} {
    set stream [open $::env(FLOW_OUT)/power_sources.toml w]
    foreach net {VDD VSS} {
        set points {}
        foreach point [dict get $sources $net] {
            lassign $point layer x y
            lappend points "\[\"$layer\", $x, $y\]"
        }
        puts $stream "sources.$net = \[[join $points {, }]\]"
    }
    close $stream
}

# M7 carries signals over the tiles only; pdngen cuts its straps at any M7 obstruction, even one
# for signals alone, so these come after the grid, and their margin lets vias drop beside a tile
set margin 2.0
set gaps {}
set previous 0.0
for {set k 0} {$k < 4} {incr k} {
    set box [[$block findInst u_tile$k] getBBox]
    lappend gaps [list [expr {$previous + ($k > 0 ? $margin : 0)}] [expr {double([$box xMin]) / $dbu - $margin}]]
    set previous [expr {double([$box xMax]) / $dbu}]
    set lower_top [expr {double([$box yMax]) / $dbu + $margin}]
}
lappend gaps [list [expr {$previous + $margin}] $width]
set upper_bottom [expr {double([[[$block findInst u_tile4] getBBox] yMin]) / $dbu - $margin}]
create_obstruction -layer M7 -except_pg -region [list 0 $lower_top $width $upper_bottom]
foreach gap $gaps {
    lassign $gap left right
    if {$right > $left} {
        create_obstruction -layer M7 -except_pg -region [list $left 0 $right $lower_top]
        create_obstruction -layer M7 -except_pg -region [list $left $upper_bottom $right $height]
    }
}

# edge strips: no top wiring below M7 between the die edge and a tile row, so the pin wires
# over the tiles come down on M7 into the band rather than running along the edge
set strip [expr {double([[[$block findInst u_tile0] getBBox] yMin]) / $dbu}]
for {set k 0} {$k < 4} {incr k} {
    set box [[$block findInst u_tile$k] getBBox]
    set left [expr {double([$box xMin]) / $dbu}]
    set right [expr {double([$box xMax]) / $dbu}]
    foreach name {M1 M2 M3 M4 M5 M6} {
        create_obstruction -layer $name -except_pg -region [list $left 0 $right $strip]
        create_obstruction -layer $name -except_pg -region [list $left [expr {$height - $strip}] $right $height]
    }
}
puts "pdn: edge strips of [format %.3f $strip] um closed to signals on M1 to M6 over the tile columns"
