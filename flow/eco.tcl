source flow/open.tcl

set block [ord::get_db_block]
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the routed wires at both corners
# the timer takes the extracted wires only once they are read back as SPEF: straight from
# the extraction, the slow corner showed the fast delays and 97 ps of false hold misses
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/routed.spef
read_spef $out/routed.spef
puts "eco: before repair"
report_corners

# placed cells are locked, so that only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

# the extracted wires of the first routed top cost setup some 25 ps against global route.
# hold keeps a small margin here: the flow's own, met on estimated wires, took 8,616 buffers
set eco_setup_margin 10
set eco_hold_margin 5

# each signal net's pins, so that a net that a removed buffer joins is routed again
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins $block]

global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
# on the first routed top of this outline, 19 hold misses took 1,232 buffers here. They come
# out again where the flow's own margin holds without them: at the ECO's margin alone, sign-off
# found three SRAM ends 3.9 ps short
if {$hold_buffer_recovery} {
    recover_hold_buffers $hold_margin
}
detailed_placement

# the nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getOrigin]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name names} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
        dict set touched $name [$block findNet $name]
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt
if {[file exists $out/congestion.rpt] && [file size $out/congestion.rpt]} {
    save_stage
    error "global route overflows after the repair, see $out/congestion.rpt"
}
check_placement -verbose

detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
save_stage
if {$violations} {
    error "$violations router violations remain, see $out/drc.rpt"
}
