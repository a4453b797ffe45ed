set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set band_bottom [[[$block findInst u_tile0] getBBox] yMax]
set band_top [[[$block findInst u_tile4] getBBox] yMin]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
# the rows along each band edge hold the pin registers
set edge [expr {$edge_rows * $row}]

proc members {patterns {except {}}} {
    set found {}
    foreach inst [$::block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {$except ne "" && [regexp $except $inst_name]} continue
        foreach pattern $patterns {
            if {[regexp $pattern $inst_name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

proc area_of {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc microns {box} {
    return [lmap value $box {format %.1f [expr {$value / double($::dbu)}]}]
}

# each region is closed to all other cells, their logic too, so each box is kept to what
# its members need at the given density; a cell stays in the first region that takes it
proc keep_in {name box insts} {
    set region [odb::dbRegion_create $::block $name]
    if {$region eq "NULL"} {
        error "regions: $name exists already"
    }
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set held 0
    foreach inst $insts {
        if {[$inst getRegion] eq "NULL"} {
            $region addInst $inst
            incr held
        }
    }
    puts "regions: $name holds $held cells in [microns $box]"
}

# a unit's registers bring the plain logic of their input cones, up to other registers, blocks
# and ports: fenced alone, the registers pulled their logic apart across the band
proc with_logic {registers} {
    set found $registers
    set seen [dict create]
    foreach inst $registers {
        dict set seen [$inst getId] 1
    }
    set front $registers
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm isClocked]} continue
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} continue
                foreach driver [$net getITerms] {
                    if {![$driver isOutputSignal]} continue
                    set source [$driver getInst]
                    set master [$source getMaster]
                    if {[dict exists $seen [$source getId]] || [$master isBlock] || [$source getRegion] ne "NULL"
                        || [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]]} continue
                    dict set seen [$source getId] 1
                    lappend found $source
                    lappend next $source
                }
            }
        }
        set front $next
    }
    return $found
}

proc width_for {insts density height} {
    return [expr {round([area_of $insts] / $density / $height)}]
}

# pin registers: those that a port reaches through buffers alone stand at the band edge
# over the span of their pins
proc pin_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
                    lappend found $inst
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [[$other getMTerm] getSigType] eq "SIGNAL" && [$other getNet] ne "NULL" && [$other getNet] ne $net} {
                            lappend next [$other getNet]
                        }
                    }
                }
            }
        }
        set nets $next
    }
    return $found
}

if {$region_density > 0} {
    set groups [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp {^(s_axi_|sp_|dt_|rpc_)} $name prefix]} continue
        set box [$bterm getBBox]
        set side [expr {[$box yMin] == [$die yMin] ? "south" : "north"}]
        set group "${prefix}$side"
        if {$prefix eq "dt_" || $prefix eq "rpc_"} {
            # one group for each stretch of pins under a tile
            set group "${prefix}[expr {([$box xMin] + [$box xMax]) / 2 / ($::centre / 2)}]_$side"
        }
        dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2}] [pin_registers $bterm]]
    }
    # boxes along each edge, west to east, each moved east past the one before
    set strips {}
    dict for {group pins} $groups {
        set xs [lmap pin $pins {lindex $pin 0}]
        set insts [lsort -unique [concat {*}[lmap pin $pins {lindex $pin 1}]]]
        if {![llength $insts]} {
            puts "regions: no pin register for $group"
            continue
        }
        set left [tcl::mathfunc::min {*}$xs]
        set right [tcl::mathfunc::max {*}$xs]
        set width [width_for $insts $region_density $edge]
        if {$right - $left < $width} {
            set left [expr {($left + $right - $width) / 2}]
            set right [expr {$left + $width}]
        }
        lappend strips [list $group $left $right $insts]
    }
    set last {south 0 north 0}
    foreach strip [lsort -real -index 1 $strips] {
        lassign $strip group left right insts
        set side [expr {[string match *south $group] ? "south" : "north"}]
        if {$left < [dict get $last $side]} {
            set right [expr {$right + [dict get $last $side] - $left}]
            set left [dict get $last $side]
        }
        dict set last $side $right
        if {$side eq "south"} {
            set box [list $left $band_bottom $right [expr {$band_bottom + $edge}]]
        } else {
            set box [list $left [expr {$band_top - $edge}] $right $band_top]
        }
        keep_in pins_$group $box $insts
    }
}

# shared units at the band's centre, those whose names match a pattern of centre_units, the
# matcher's collectors aside. With no centre density they go unfenced (see the settings)
set centre_box [list $centre $band_bottom $centre $band_top]
if {$centre_density > 0} {
    set shared_registers [members $centre_units {^u_matcher\.g_collector\[}]
    if {![llength $shared_registers]} {
        error "regions: nothing matches $centre_units"
    }
    set shared [with_logic $shared_registers]
    set height [expr {$band_top - $band_bottom - 2 * $edge}]
    set half [expr {[width_for $shared $centre_density $height] / 2}]
    set centre_box [list [expr {$centre - $half}] [expr {$band_bottom + $edge}] [expr {$centre + $half}] [expr {$band_top - $edge}]]
    keep_in shared_units $centre_box $shared
}

# each tile's counters and collector in the band half beside it, moved clear of the centre
if {$region_density > 0} {
    for {set k 0} {$k < 8} {incr k} {
        set patterns [list "^u_tile_counters$k\\." "^u_counters\\.g_tile\\\[$k\\\]\\." "^u_matcher\\.g_collector\\\[$k\\\]\\."]
        set registers [members $patterns]
        if {![llength $registers]} {
            error "regions: no counters or collector of tile $k"
        }
        set insts [with_logic $registers]
        if {$k < 4} {
            set bottom [expr {$band_bottom + $edge}]
            set top $band_middle
        } else {
            set bottom $band_middle
            set top [expr {$band_top - $edge}]
        }
        set box [[$block findInst u_tile$k] getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set width [width_for $insts $region_density [expr {$top - $bottom}]]
        set left [expr {$middle - $width / 2}]
        if {$left < [lindex $centre_box 2] && $left + $width > [lindex $centre_box 0]} {
            set left [expr {$middle < $centre ? [lindex $centre_box 0] - $width : [lindex $centre_box 2]}]
        }
        keep_in tile_units_$k [list $left $bottom [expr {$left + $width}] $top] $insts
    }
}

# the channels' mouths, where the SRAMs' pin wires turn into the band, take fewer cells; these
# blockages steer global placement only and are removed after it
if {$mouth_density > 0} {
    for {set k 0} {$k < 3} {incr k} {
        set left [expr {[[[$block findInst u_tile$k] getBBox] xMax] - round($mouth_reach * $dbu)}]
        set right [expr {[[[$block findInst u_tile[expr {$k + 1}]] getBBox] xMin] + round($mouth_reach * $dbu)}]
        set blockage [odb::dbBlockage_create $block $left $band_bottom $right $band_top]
        $blockage setMaxDensity [expr {100.0 * $mouth_density}]
        puts "regions: mouth of channel $k at most [expr {round(100 * $mouth_density)}]% full in [microns [list $left $band_bottom $right $band_top]]"
    }
}

# cells whose names match pad_cells keep pad_sites free sites on each side in global placement
if {[info exists pad_cells] && $pad_cells ne ""} {
    set padded [get_cells -regexp $pad_cells]
    if {![llength $padded]} {
        error "regions: no cell matches $pad_cells"
    }
    set_placement_padding -instances $padded -left $pad_sites -right $pad_sites
    puts "regions: [llength $padded] cells matching $pad_cells keep $pad_sites free sites on each side"
}
