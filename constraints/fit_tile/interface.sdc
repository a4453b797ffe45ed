# timing views are written without drivers, which would count into every arc of the view
if {![info exists ::env(FLOW_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# each tile port has a register on both sides, the top's standing beside the tile.
# outside the pin lie the top register's clock-to-output (60 ps at SS), a repeater
# and up to 40 um of wire (50 ps) and the skew between the two levels' trees
# (up to 100 ps); 300 ps covers that with margin and leaves the tile 670 ps.
set tile_port 300

# hit port
set_input_delay {*}$core -max $tile_port [get_ports {hit_valid hit_end hit_data*}]
set_input_delay {*}$core -min 0 [get_ports {hit_valid hit_end hit_data*}]

# segment port
set_input_delay {*}$core -max $tile_port [get_ports seg_ready]
set_input_delay {*}$core -min 0 [get_ports seg_ready]
set_output_delay {*}$core -max $tile_port [get_ports {seg_valid seg_data*}]
set_output_delay {*}$core -min 0 [get_ports {seg_valid seg_data*}]

# config bus and crossing strobe
set_input_delay {*}$core -max $tile_port [get_ports {cfg_valid cfg_addr* cfg_data* xing_strobe}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_addr* cfg_data* xing_strobe}]

# statistics
set_output_delay {*}$core -max $tile_port [get_ports stat_*]
set_output_delay {*}$core -min 0 [get_ports stat_*]

# reset from the top's distribution register
set_input_delay {*}$core -max $tile_port [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# scan
set_input_delay {*}$core -max $tile_port [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $tile_port [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
