source flow/open.tcl

# the views are timed without drivers at the ports: a driver on the clock port would
# count into every arc of the view. The routed block brings its own parasitics.
if {[file exists [file rootname $::env(FLOW_IN)].spef]} {
    read_spef [file rootname $::env(FLOW_IN)].spef
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
