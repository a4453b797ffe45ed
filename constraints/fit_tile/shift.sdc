create_clock -name core_clk -period 4000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# shift mode: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interface.sdc]
