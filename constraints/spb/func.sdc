create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name axi_clk -period 2000 [get_ports axi_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk axi_clk}]

source [file join [file dirname [info script]] crossing.sdc]

# the flow reads this file with scan_en free, so that repair also sees the shift paths
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # functional mode: scan shift is off
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en changes only between shift and capture, at the shift clock of four periods
    set_multicycle_path 4 -setup -from [get_ports scan_en]
    # hold stays at the launch edge
    set_multicycle_path 3 -hold -end -from [get_ports scan_en]
}

source [file join [file dirname [info script]] interface.sdc]
