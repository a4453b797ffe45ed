# the board holds the two clock pins within 50 ps of each other, and ideally aligned
# clocks would hide a hold miss at the boundary: add 50 ps both ways, setup and hold.
set_clock_uncertainty -from core_clk -to axi_clk -setup 80
set_clock_uncertainty -from axi_clk -to core_clk -setup 80
set_clock_uncertainty -from core_clk -to axi_clk -hold 58
set_clock_uncertainty -from axi_clk -to core_clk -hold 58

# The core side's configuration copies (registers named copy_*) are loaded through gates that
# close at every axi_clk edge where the active set takes a value, so each copy takes a value
# that has stood for at least one core cycle, and no hold check from the active set applies.
# The bench asserts it at every axi_clk edge of every run; setup stays timed.
set_false_path -hold -from [get_cells {u_axi_regs.g_active*}] -to [get_cells {*.copy_*}]
