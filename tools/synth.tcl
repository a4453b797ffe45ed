set out $::env(SYNTH_OUT)
file mkdir $out

# slow corner, every threshold flavour; the macros' views come last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

foreach lef $::env(SYNTH_LEFS) {
    read_lef $lef
}

set_thread_count $::env(SYNTH_THREADS)

# scan chains are stitched after placement, so each scan output gets its own tie cell to cut
set_tie_cells -per_port

# registers keep their names and polarity, which sign-off's register-by-register check needs
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$::env(SYNTH_FILES)

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
