source flow/open.tcl

set block [ord::get_db_block]

# the platform prices clock wires at 51 ohm/um; the tree runs on M5, at 19
set_wire_rc -clock -layer $clock_wire_layer

# macros on one tree with the blocks would be clocked well before the registers: their
# clock pins leave the net while the tree is built, and join the register tree after it
set detached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $clock_detached $master]} continue
    set iterm [$inst findITerm [dict get $clock_detached $master]]
    lappend detached $iterm [[$iterm getNet] getName]
    $iterm disconnect
}

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# leaf nets of a clock: those that reach scan flops through tree buffers alone
proc register_leaves {port} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set leaves {}
    while {[llength $nets]} {
        set further {}
        foreach net $nets {
            set leaf 0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master]} {
                    set leaf 1
                } elseif {[string match BUF* $master]} {
                    lappend further [[$load findITerm Y] getNet]
                }
            }
            if {$leaf} {
                lappend leaves $net
            }
        }
        set nets $further
    }
    return $leaves
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "clock net [$net getName] has no driver"
}

# each detached pin gets a twin of the nearest leaf buffer, fed from the same net, so that
# it stands as deep in the tree as the registers around it
set twins 0
foreach {iterm port} $detached {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach net [register_leaves $port] {
        lassign [[[leaf_driver $net] findITerm Y] getAvgXY] found dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [leaf_driver $net]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no register leaf of $port for [[$iterm getInst] getName]"
    }
    set twin [odb::dbInst_create $block [$best getMaster] clock_twin_$twins]
    [$twin findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clock_twin_net_$twins]
    $net setSigType CLOCK
    [$twin findITerm Y] connect $net
    $iterm connect $net
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    incr twins
    puts [format "clock pin %s/%s on a twin of %s, which stands %.1f um away" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double([$block getDefUnits])}]]
}
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# mean clock arrival of a sample of a clock's registers at one corner, early and late averaged
proc mean_latency {clock scene} {
    set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    set step [expr {max(1, [llength $pins] / 400)}]
    set times {}
    for {set i 0} {$i < [llength $pins]} {incr i $step} {
        set pin [lindex $pins $i]
        if {[get_property [$pin instance] is_macro]} continue
        with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
        if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        error "no arrival found at the registers of $clock"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# a tree that comes early is delayed at its root by a chain of buffers beside its port, until
# its registers' mean arrival at the slow corner meets that of the tree it is timed against
foreach {early late} $clock_balance {
    set port [$block findBTerm $early]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set y [expr {min([$box yMin], [$core yMax]) / double([$block getDefUnits])}]
    set gap [expr {[mean_latency $late $corner] - [mean_latency $early $corner]}]
    set added 0
    while {$gap > $clock_balance_margin && $added < 32} {
        insert_buffer -net [[$port getNet] getName] -buffer_cell $clock_delay_cell -location [list $x $y] \
            -buffer_name ${early}_delay -net_name ${early}_delay_net
        estimate_parasitics -placement
        set gap [expr {[mean_latency $late $corner] - [mean_latency $early $corner]}]
        incr added
    }
    puts [format "%s follows %s with %d delay buffers, %.1f ps apart at %s" $early $late $added [expr {-$gap}] $corner]
}

# the chains were stitched by location before the tree stood, so that most links joined two
# leaves and took hold buffers; each chain now keeps its flops but walks them leaf by leaf
# repair may have put buffers and pairs of inverters between a flop and the next scan input
proc chain_sinks {net} {
    set sinks {}
    set nets [list [list $net 0]]
    for {set hop 0} {$hop < 16 && [llength $nets]} {incr hop} {
        set further {}
        foreach pair $nets {
            lassign $pair net inverted
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && !$inverted} {
                    lappend sinks [list port $bterm $net]
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([string match SDFH* $master] && $pin eq "SI") || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
                    if {$inverted} {
                        error "scan input [$inst getName]/$pin takes an inverted scan output"
                    }
                    lappend sinks [list pin $iterm]
                } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                    set flip [expr {[string match INV* $master] ? !$inverted : $inverted}]
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend further [list [$out getNet] $flip]
                        }
                    }
                }
            }
        }
        set nets $further
    }
    return $sinks
}

proc chain_of {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while 1 {
        set sinks [chain_sinks $net]
        if {[llength $sinks] != 1} {
            error "scan chain $chain forks or stops at net [$net getName]: [llength $sinks] scan sinks"
        }
        lassign [lindex $sinks 0] kind sink port_net
        if {$kind eq "port"} {
            if {[$sink getName] ne "scan_out\[$chain\]"} {
                error "scan chain $chain ends at [$sink getName]"
            }
            return [list $flops $port_net]
        }
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [[$sink getMTerm] getName]
            set at [lsearch -exact $::scan_block_pins $pin]
            if {$at < 0 || [llength $flops]} {
                error "scan chain $chain meets [$inst getName]/$pin out of order"
            }
            set net [[$inst findITerm [lindex $::scan_block_pins [expr {$at + 1}]]] getNet]
        } else {
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {[llength $flops] > 100000} {
            error "scan chain $chain loops"
        }
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# a leaf may follow one that the clock reaches later, or one no more than this much earlier
set scan_leaf_step 2.0

# the chain is built back from its exit, so that its last flop stands near the scan output
proc leaf_order {flops exit} {
    set units {}
    set bound {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set inst [lindex $flops $i]
        lappend units $inst
        # a synchronizer's second stage stays right behind its first
        foreach pattern $::scan_sync_first {
            if {[string match $pattern [$inst getName]] && $i + 1 < [llength $flops]} {
                incr i
                dict set bound $inst [lindex $flops $i]
            }
        }
    }
    set leaves [dict create]
    foreach inst $units {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set arrival [dict create]
    dict for {net insts} $leaves {
        set times {}
        foreach inst $insts {
            lappend times [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
        dict set arrival $net [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }

    # leaves in turn, nearest first among those that keep hold, each walked nearest first
    set order {}
    set here $exit
    set now ""
    while {[dict size $leaves]} {
        set best ""
        set fallback ""
        dict for {net insts} $leaves {
            set distance ""
            foreach inst $insts {
                lassign [centre_of $inst] x y
                set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$distance eq "" || $d < $distance} {
                    set distance $d
                }
            }
            set time [dict get $arrival $net]
            if {$now eq "" || $time >= $now - $::scan_leaf_step} {
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            } elseif {$fallback eq "" || $time > $fallback_time} {
                set fallback $net
                set fallback_time $time
            }
        }
        if {$best eq ""} {
            set best $fallback
        }
        set insts [dict get $leaves $best]
        dict unset leaves $best
        set now [dict get $arrival $best]
        while {[llength $insts]} {
            set nearest 0
            set nearest_distance ""
            for {set i 0} {$i < [llength $insts]} {incr i} {
                lassign [centre_of [lindex $insts $i]] x y
                set d [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$nearest_distance eq "" || $d < $nearest_distance} {
                    set nearest $i
                    set nearest_distance $d
                }
            }
            set inst [lindex $insts $nearest]
            set insts [lreplace $insts $nearest $nearest]
            if {[dict exists $bound $inst]} {
                lappend order [dict get $bound $inst]
            }
            lappend order $inst
            set here [centre_of $inst]
        }
    }
    return [lreverse $order]
}

# scan-only buffers left without loads go
proc drop_loadless {insts} {
    set dropped 0
    while {[llength $insts]} {
        set further {}
        foreach inst $insts {
            set out ""
            set in ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    set out [$iterm getNet]
                } elseif {[$iterm isInputSignal]} {
                    set in [$iterm getNet]
                }
            }
            if {$out ne "" && $out ne "NULL" && ([llength [$out getBTerms]] || [llength [$out getITerms]] > 1)} continue
            if {$out ne "" && $out ne "NULL"} {
                odb::dbNet_destroy $out
            }
            odb::dbInst_destroy $inst
            incr dropped
            if {$in eq "" || $in eq "NULL"} continue
            set driver ""
            set loads 0
            foreach iterm [$in getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {!$loads && ![llength [$in getBTerms]] && $driver ne "" && [regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
                lappend further $driver
            }
        }
        set insts [lsort -unique $further]
    }
    return $dropped
}

# a level's settings turn the new order on with scan_leaf_order 1. The tile keeps its stitched
# order: re-ordered along its leaves, its global route overflowed in a clean build
if {[info exists scan_leaf_order] && $scan_leaf_order} {
    set scan_wire_before 0
    set scan_wire_after 0
    set dropped 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lassign [chain_of $chain] flops tail_net
        if {![llength $flops]} continue
        set first [lindex $flops 0]
        set entry [[$first findITerm SI] getNet]
        set last [lindex $flops end]

        # the pin that the last flop feeds towards scan_out, back from the port through buffers
        set qn [[$last findITerm QN] getNet]
        set tail [$block findBTerm "scan_out\[$chain\]"]
        set tail_is_port 1
        set net $tail_net
        while {$net ne $qn} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
                error "scan chain $chain: no buffer path from [$last getName] to scan_out"
            }
            set tail [$driver findITerm A]
            set tail_is_port 0
            set net [$tail getNet]
        }

        if {$tail_is_port} {
            set box [$tail getBBox]
            set exit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        } else {
            set exit [centre_of [$tail getInst]]
        }
        set order [leaf_order $flops $exit]
        # the chain's last flop stays last: the buffers between it and scan_out may be shared with
        # functional loads (a repair's slew buffer was), and moving their input to another flop
        # changed the logic, which the sign-off's equivalence check found
        # (with the synchroniser's first stage before it, where the last flop is a second stage)
        set ending [list $last]
        if {[llength $flops] > 1} {
            foreach pattern $::scan_sync_first {
                if {[string match $pattern [[lindex $flops end-1] getName]]} {
                    set ending [list [lindex $flops end-1] $last]
                }
            }
        }
        if {[lrange $order end-[expr {[llength $ending] - 1}] end] ne $ending} {
            set rest {}
            foreach inst $order {
                if {[lsearch -exact $ending $inst] < 0} {
                    lappend rest $inst
                }
            }
            set order [concat $rest $ending]
        }
        if {[lsort $order] ne [lsort $flops]} {
            error "scan chain $chain lost flops in its new order"
        }

        set loose {}
        set previous ""
        foreach inst $order {
            set si [$inst findITerm SI]
            set old [$si getNet]
            set net [expr {$previous eq "" ? $entry : [[$previous findITerm QN] getNet]}]
            if {$old ne $net} {
                foreach iterm [$old getITerms] {
                    if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                        lappend loose [$iterm getInst]
                    }
                }
                $si disconnect
                $si connect $net
            }
            if {$previous ne ""} {
                lassign [centre_of $previous] x0 y0
                lassign [centre_of $inst] x1 y1
                set scan_wire_after [expr {$scan_wire_after + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
        }
        set net [[$previous findITerm QN] getNet]
        if {$tail_is_port} {
            # the port's net keeps the port's name, which the netlist writer expects
            set old [$tail getNet]
            $tail connect $net
            if {$old ne $net && [$old getName] eq [$tail getName]} {
                set name [$net getName]
                $old rename ${name}_scan_swap
                $net rename [$tail getName]
                $old rename $name
            }
        } elseif {[$tail getNet] ne $net} {
            $tail disconnect
            $tail connect $net
        }
        for {set i 1} {$i < [llength $flops]} {incr i} {
            lassign [centre_of [lindex $flops [expr {$i - 1}]]] x0 y0
            lassign [centre_of [lindex $flops $i]] x1 y1
            set scan_wire_before [expr {$scan_wire_before + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        incr dropped [drop_loadless [lsort -unique $loose]]

        lassign [chain_of $chain] again
        if {[llength $again] != [llength $flops] || [lsort $again] ne [lsort $flops]} {
            error "scan chain $chain holds [llength $again] flops after the new order, [llength $flops] before"
        }
        set leaves [llength [lsort -unique [lmap inst $order {[$inst findITerm CLK] getNet}]]]
        set joins 0
        for {set i 1} {$i < [llength $order]} {incr i} {
            if {[[[lindex $order [expr {$i - 1}]] findITerm CLK] getNet] ne [[[lindex $order $i] findITerm CLK] getNet]} {
                incr joins
            }
        }
        puts "scan chain $chain: [llength $order] flops on $leaves leaves, $joins links between leaves"
    }
    set dbu [$block getDefUnits]
    puts [format "scan links: %.0f um before, %.0f um after, %d scan buffers dropped" \
        [expr {double($scan_wire_before) / $dbu}] [expr {double($scan_wire_after) / $dbu}] $dropped]
    estimate_parasitics -placement
}

repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
if {$hold_buffer_recovery} {
    recover_hold_buffers $hold_margin
}

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_buffer_tree scan_en $buffer_tree_fanout

estimate_parasitics -placement
report_corners
save_stage
check_endpoints
