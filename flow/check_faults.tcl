source flow/open.tcl

# each check of the flow must stop a stage on a damaged copy of the design.
set block [ord::get_db_block]
set passed 0
set failed 0
proc expect_failure {name script} {
    if {[catch {uplevel #0 $script} message]} {
        puts "ok   $name fails: $message"
        incr ::passed
    } else {
        puts "FAIL $name was not caught"
        incr ::failed
    }
}

# a constraint that matches nothing
set bad_sdc $out/unmatched.sdc
set stream [open $bad_sdc w]
puts $stream "set_input_delay -clock core_clk 100 \[get_ports no_such_port\]"
close $stream
expect_failure unmatched_constraint {read_constraints $bad_sdc}

# an unconstrained endpoint: a scan input cut from its chain
set flop ""
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
set scan_input [$flop findITerm SI]
set chain_net [$scan_input getNet]
$scan_input disconnect
expect_failure unconstrained_endpoint {check_endpoints}
$scan_input connect $chain_net

# an unconnected supply pin
set supply [$flop findITerm VDD]
set supply_net [$supply getNet]
$supply disconnect
expect_failure unconnected_supply {check_supplies 0}
$supply connect $supply_net

# an illegal macro: off the grid and outside the core
read_lef $::env(FLOW_SRAM_LEF)
set sram [odb::dbInst_create $block [[ord::get_db] findMaster fakeram7_256x32] check_faults_sram]
$sram setLocation -3 7
$sram setPlacementStatus FIRM
expect_failure illegal_macro {check_macros}
odb::dbInst_destroy $sram

puts "$passed passed, $failed failed"
if {$failed} {
    error "$failed flow checks did not catch their fault"
}
