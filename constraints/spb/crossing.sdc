# the board holds the two clock pins within 50 ps of each other, and ideally aligned
# clocks would hide a hold miss at the boundary: add 50 ps both ways, setup and hold.
set_clock_uncertainty -from core_clk -to axi_clk -setup 80
set_clock_uncertainty -from axi_clk -to core_clk -setup 80
set_clock_uncertainty -from core_clk -to axi_clk -hold 58
set_clock_uncertainty -from axi_clk -to core_clk -hold 58
