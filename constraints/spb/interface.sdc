# timing views are written without drivers, which would count into every arc of the view
if {![info exists ::env(FLOW_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the SRAMs have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# The flow's repair keeps core_clk's port paths clear of the difference between this
# reference, which counts the top's registers alone, and that of the whole block with its
# tiles' registers, which lands earlier. Sign-off reads no margin.
lassign {0 0} input_hold_margin output_setup_margin
if {[info exists ::env(FLOW_PORT_MARGIN)]} {
    lassign $::env(FLOW_PORT_MARGIN) input_hold_margin output_setup_margin
}

# hit and cluster streams
set_input_delay {*}$core -max 500 [get_ports {dt_valid* dt_data* rpc_valid* rpc_data*}]
set_input_delay {*}$core -min [expr {-$input_hold_margin}] [get_ports {dt_valid* dt_data* rpc_valid* rpc_data*}]
set_output_delay {*}$core -max [expr {450 + $output_setup_margin}] [get_ports {dt_ready* rpc_ready*}]
set_output_delay {*}$core -min 0 [get_ports {dt_ready* rpc_ready*}]

# bunch-crossing marker
set_input_delay {*}$core -max 500 [get_ports bc0]
set_input_delay {*}$core -min [expr {-$input_hold_margin}] [get_ports bc0]

# superprimitive link
set_input_delay {*}$core -max 500 [get_ports sp_ready]
set_input_delay {*}$core -min [expr {-$input_hold_margin}] [get_ports sp_ready]
set_output_delay {*}$core -max [expr {450 + $output_setup_margin}] [get_ports {sp_valid sp_data*}]
set_output_delay {*}$core -min 0 [get_ports {sp_valid sp_data*}]

# AXI4-Lite slave
set_input_delay {*}$axi -max 800 [get_ports s_axi_* -filter "direction == input"]
set_input_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == input"]
set_output_delay {*}$axi -max 800 [get_ports s_axi_* -filter "direction == output"]
set_output_delay {*}$axi -min 0 [get_ports s_axi_* -filter "direction == output"]

# resets: asynchronous at the pins, so their delay counts from the clock's edge and not from
# the tree, whose latency would else count into the bound below
set_input_delay -clock core_clk -max 0 [get_ports core_rst_n]
set_input_delay -clock core_clk -min 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk -max 0 [get_ports axi_rst_n]
set_input_delay -clock axi_clk -min 0 [get_ports axi_rst_n]
# both resets are asynchronous at the pins and enter two-stage synchronizers: bound the wire to the first stage
set_max_delay -ignore_clock_latency 400 -from [get_ports {core_rst_n axi_rst_n}]
# an asynchronous pin has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# scan, chains 0 to 7 on core_clk and chain 8 on axi_clk
set_input_delay {*}$core -max 300 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -min [expr {-$input_hold_margin}] [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$axi -max 300 [get_ports {scan_in[8]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$core -max [expr {300 + $output_setup_margin}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$axi -max 300 [get_ports {scan_out[8]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[8]}]
