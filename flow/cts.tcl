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

repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
check_buffer_tree scan_en $buffer_tree_fanout

estimate_parasitics -placement
report_corners
save_stage
check_endpoints
