source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
    for {set hop 0} {$hop < 32} {incr hop} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port behind net [$net getName]"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# flops go to the chains of their clock domain: to the chain of the nearest hardened
# block where the chain has one, else to slices from west to east.
set members [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_domains $domain]} {
        error "[$inst getName] is clocked by $domain, which no chain serves"
    }
    dict lappend members $domain $inst
}

set chains [dict create]
dict for {domain numbers} $scan_domains {
    set flops [expr {[dict exists $members $domain] ? [dict get $members $domain] : {}}]
    set anchored {}
    foreach chain $numbers {
        if {[dict exists $scan_blocks $chain]} {
            lappend anchored $chain
        }
    }
    if {[llength $anchored] == [llength $numbers]} {
        # nearest block first, but no chain takes more than an even share, so that chains
        # through equal blocks come out equal
        set share [expr {int(ceil(double([llength $flops]) / [llength $numbers]))}]
        set anchors [dict create]
        foreach chain $numbers {
            dict set anchors $chain [centre [$block findInst [dict get $scan_blocks $chain]]]
            dict set count $chain 0
        }
        set pairs {}
        foreach inst $flops {
            lassign [centre $inst] x y
            dict for {chain anchor} $anchors {
                lassign $anchor bx by
                lappend pairs [list [expr {abs($x - $bx) + abs($y - $by)}] $chain $inst]
            }
        }
        set taken [dict create]
        foreach pair [lsort -integer -index 0 $pairs] {
            lassign $pair distance chain inst
            if {[dict exists $taken $inst] || [dict get $count $chain] >= $share} continue
            dict set taken $inst 1
            dict incr count $chain
            dict lappend chains $chain $inst
        }
    } elseif {[llength $anchored] == 0} {
        set flops [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
        set per_chain [expr {int(ceil(double([llength $flops]) / [llength $numbers]))}]
        set i 0
        foreach chain $numbers {
            dict set chains $chain [lmap flop [lrange $flops $i [expr {$i + $per_chain - 1}]] {lindex $flop 0}]
            incr i $per_chain
        }
    } else {
        error "the chains $numbers of $domain must all have a block or none"
    }
}

# each chain walks its flops in upright strips, down one and up the next, so that it
# starts and ends at the north edge.
set strip_width [expr {round($scan_strip * $dbu)}]
proc serpentine {insts} {
    set flops [lsort -integer -index 1 [lmap inst $insts {list $inst {*}[centre $inst]}]]
    if {![llength $flops]} {
        return {}
    }
    set west [lindex $flops 0 1]
    set east [lindex $flops end 1]
    set strips [expr {max(2, 2 * round(double($east - $west) / $::strip_width / 2))}]
    set width [expr {double($east - $west + 1) / $strips}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set column {}
        foreach flop $flops {
            if {min($strips - 1, int(([lindex $flop 1] - $west) / $width)) == $strip} {
                lappend column $flop
            }
        }
        set direction [expr {$strip % 2 ? "-increasing" : "-decreasing"}]
        lappend order {*}[lmap flop [lsort -integer $direction -index 2 $column] {lindex $flop 0}]
    }
    return $order
}

# a synchronizer's first stage is followed at once by its second, the flop that its
# output reaches through buffers and inverters alone, so that no chain ends on a first
# stage and its output feeds the next stage only.
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set hop 0} {$hop < 16} {incr hop} {
        set further {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                set master [[$load getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $load
                }
                if {[regexp {^(INV|BUF|HB)} $master]} {
                    lappend further [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    error "[$inst getName] reaches no second stage"
}

set seconds [dict create]
foreach pattern $scan_sync_first {
    dict for {chain insts} $chains {
        foreach first $insts {
            if {![string match $pattern [$first getName]]} continue
            set second [next_stage $first]
            dict set seconds $first $second
            dict for {other others} $chains {
                dict set chains $other [lsearch -all -inline -not -exact $others $second]
            }
            dict lappend chains $chain $second
        }
    }
}
dict for {chain insts} $chains {
    set order [serpentine $insts]
    dict for {first second} $seconds {
        set at [lsearch -exact $order $first]
        if {$at < 0} continue
        set order [lsearch -all -inline -not -exact $order $second]
        set order [linsert $order [expr {[lsearch -exact $order $first] + 1}] $second]
    }
    dict set chains $chain $order
}

# a pin leaves its net; a tie net that then has no load goes with its tie cells
proc release {iterm} {
    set net [$iterm getNet]
    $iterm disconnect
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    foreach other [$net getITerms] {
        if {![string match TIE* [[[$other getInst] getMaster] getName]]} return
    }
    foreach other [$net getITerms] {
        odb::dbInst_destroy [$other getInst]
    }
    odb::dbNet_destroy $net
}

# the net on an output pin, made where synthesis left the pin open
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {[dict exists $scan_blocks $chain]} {
        set hard [$block findInst [dict get $scan_blocks $chain]]
        foreach {block_in block_out} $scan_block_pins {
            set iterm [$hard findITerm $block_in]
            release $iterm
            $iterm connect $net
            set net [output_net [$hard findITerm $block_out] "scan_link_${chain}_[string map {[ _ ] {}} $block_out]"]
        }
    }
    set flops [expr {[dict exists $chains $chain] ? [dict get $chains $chain] : {}}]
    foreach inst $flops {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
    }

    # the scan output leaves its tie cell for the chain's last output
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port connect $net
    foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
    puts "scan chain $chain: [llength $flops] flops[expr {[dict exists $scan_blocks $chain] ? " and [dict get $scan_blocks $chain]" : ""}]"
}

check_endpoints
save_stage
