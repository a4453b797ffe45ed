create_clock -name core_clk -period 150 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 0 [delete_from_list [all_inputs] [get_ports core_clk]]
set_output_delay -clock core_clk 0 [all_outputs]
