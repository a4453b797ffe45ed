source flow/open.tcl

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

check_endpoints
save_stage
