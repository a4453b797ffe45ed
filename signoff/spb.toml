include = "signoff/spb.limits.toml"
design = "design.json"

# axi_clk is divided from core_clk on the board and enters on its own pin; the two are timed together
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/flow/spb/synth/synth.v"
def = "build/flow/spb/final/final.def"
gds = "build/flow/spb/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/spb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spb/shift.sdc"]

# scan ports and every port in shift mode: the scan budget of the constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "bc0"
input_ns = [0.0, 0.5]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

[[macro]]
name = "fit_tile"
lef = "build/flow/fit_tile/views/fit_tile.lef"
gds = "build/flow/fit_tile/final/final.gds"
lib = { slow = "build/flow/fit_tile/views/fit_tile_SS.lib", typical = "build/flow/fit_tile/views/fit_tile_TT.lib", fast = "build/flow/fit_tile/views/fit_tile_FF.lib" }

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in shift mode the synchronizers are scan flops like any other, and the reset pins are held by the tester"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement; the RTL ties the scan outputs low"
