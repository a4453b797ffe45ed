source flow/open.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# the router accepts a route that detailed routing may still close; here none may overflow,
# and its report is written only where some gcell does. Without -allow_congestion an overflow
# ends the command before the stage is saved, so the overflow is judged here instead
file delete $out/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose -allow_congestion
if {[file exists $out/congestion.rpt] && [file size $out/congestion.rpt]} {
    write_guides $out/global_route.guide
    save_stage
    error "global route overflows, see $out/congestion.rpt"
}

# repair on the routes' wires, at both corners, then route the changes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_wire_length $max_wire_length
# a level may keep more setup here for what the extraction of the routed wires takes
if {[info exists route_setup_margin]} {
    repair_timing -setup -setup_margin $route_setup_margin
} else {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin
if {$hold_buffer_recovery} {
    recover_hold_buffers $hold_margin
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
if {[file exists $out/congestion_repaired.rpt] && [file size $out/congestion_repaired.rpt]} {
    save_stage
    error "global route overflows after repair, see $out/congestion_repaired.rpt"
}
write_guides $out/global_route.guide
check_placement -verbose

estimate_parasitics -global_routing
report_corners

# the kit has no antenna rules, so this must find nothing
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
    error "$antennas nets break the antenna rules"
}

save_stage
check_endpoints
