source flow/open.tcl

estimate_parasitics -placement
buffer_ports
foreach script $port_buffer_scripts {
    source $script
}
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

check_endpoints
save_stage
