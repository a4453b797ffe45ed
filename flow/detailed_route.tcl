source flow/open.tcl

# the route depends on the thread count, so it is pinned
set_thread_count $route_threads
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $out/drc.rpt -droute_end_iter $route_iterations -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
save_stage
if {$violations} {
    error "$violations router violations remain, see $out/drc.rpt"
}
