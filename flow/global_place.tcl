source flow/open.tcl

global_placement -timing_driven -density $place_density

check_supplies 0
save_stage
