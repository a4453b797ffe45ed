source flow/open.tcl

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# the database and the DEF come before extraction, which drops the router's patches
save_stage
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $out/final.v

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $out/final.spef
read_spef $out/final.spef
report_corners
write_sdc $out/final.sdc
