source flow/open.tcl

foreach script $floorplan_scripts {
    source $script
}
set_routing_layers -signal $signal_layers -clock $clock_layers

check_supplies
check_macros
check_endpoints
save_stage
