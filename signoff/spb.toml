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

[power]
# feed points: a checkerboard of 16 um bumps at a 40 um pitch, three points on each M9 strap
# under a bump, as the grid script of the floorplan lays them
sources.VDD = [
    ["M9", 20.800, 3.250], ["M9", 20.800, 8.250], ["M9", 20.800, 13.250], ["M9", 26.200, 3.250],
    ["M9", 26.200, 8.250], ["M9", 26.200, 13.250], ["M9", 31.600, 3.250], ["M9", 31.600, 8.250],
    ["M9", 31.600, 13.250], ["M9", 101.800, 3.250], ["M9", 101.800, 8.250], ["M9", 101.800, 13.250],
    ["M9", 107.200, 3.250], ["M9", 107.200, 8.250], ["M9", 107.200, 13.250], ["M9", 112.600, 3.250],
    ["M9", 112.600, 8.250], ["M9", 112.600, 13.250], ["M9", 177.400, 3.250], ["M9", 177.400, 8.250],
    ["M9", 177.400, 13.250], ["M9", 182.800, 3.250], ["M9", 182.800, 8.250], ["M9", 182.800, 13.250],
    ["M9", 188.200, 3.250], ["M9", 188.200, 8.250], ["M9", 188.200, 13.250], ["M9", 258.400, 3.250],
    ["M9", 258.400, 8.250], ["M9", 258.400, 13.250], ["M9", 263.800, 3.250], ["M9", 263.800, 8.250],
    ["M9", 263.800, 13.250], ["M9", 269.200, 3.250], ["M9", 269.200, 8.250], ["M9", 269.200, 13.250],
    ["M9", 339.400, 3.250], ["M9", 339.400, 8.250], ["M9", 339.400, 13.250], ["M9", 344.800, 3.250],
    ["M9", 344.800, 8.250], ["M9", 344.800, 13.250], ["M9", 350.200, 3.250], ["M9", 350.200, 8.250],
    ["M9", 350.200, 13.250], ["M9", 420.400, 3.250], ["M9", 420.400, 8.250], ["M9", 420.400, 13.250],
    ["M9", 425.800, 3.250], ["M9", 425.800, 8.250], ["M9", 425.800, 13.250], ["M9", 431.200, 3.250],
    ["M9", 431.200, 8.250], ["M9", 431.200, 13.250], ["M9", 58.600, 43.250], ["M9", 58.600, 48.250],
    ["M9", 58.600, 53.250], ["M9", 64.000, 43.250], ["M9", 64.000, 48.250], ["M9", 64.000, 53.250],
    ["M9", 69.400, 43.250], ["M9", 69.400, 48.250], ["M9", 69.400, 53.250], ["M9", 139.600, 43.250],
    ["M9", 139.600, 48.250], ["M9", 139.600, 53.250], ["M9", 145.000, 43.250], ["M9", 145.000, 48.250],
    ["M9", 145.000, 53.250], ["M9", 150.400, 43.250], ["M9", 150.400, 48.250], ["M9", 150.400, 53.250],
    ["M9", 220.600, 43.250], ["M9", 220.600, 48.250], ["M9", 220.600, 53.250], ["M9", 226.000, 43.250],
    ["M9", 226.000, 48.250], ["M9", 226.000, 53.250], ["M9", 231.400, 43.250], ["M9", 231.400, 48.250],
    ["M9", 231.400, 53.250], ["M9", 301.600, 43.250], ["M9", 301.600, 48.250], ["M9", 301.600, 53.250],
    ["M9", 307.000, 43.250], ["M9", 307.000, 48.250], ["M9", 307.000, 53.250], ["M9", 312.400, 43.250],
    ["M9", 312.400, 48.250], ["M9", 312.400, 53.250], ["M9", 382.600, 43.250], ["M9", 382.600, 48.250],
    ["M9", 382.600, 53.250], ["M9", 388.000, 43.250], ["M9", 388.000, 48.250], ["M9", 388.000, 53.250],
    ["M9", 458.200, 43.250], ["M9", 458.200, 48.250], ["M9", 458.200, 53.250], ["M9", 463.600, 43.250],
    ["M9", 463.600, 48.250], ["M9", 463.600, 53.250], ["M9", 469.000, 43.250], ["M9", 469.000, 48.250],
    ["M9", 469.000, 53.250], ["M9", 20.800, 83.250], ["M9", 20.800, 88.250], ["M9", 20.800, 93.250],
    ["M9", 26.200, 83.250], ["M9", 26.200, 88.250], ["M9", 26.200, 93.250], ["M9", 31.600, 83.250],
    ["M9", 31.600, 88.250], ["M9", 31.600, 93.250], ["M9", 101.800, 83.250], ["M9", 101.800, 88.250],
    ["M9", 101.800, 93.250], ["M9", 107.200, 83.250], ["M9", 107.200, 88.250], ["M9", 107.200, 93.250],
    ["M9", 112.600, 83.250], ["M9", 112.600, 88.250], ["M9", 112.600, 93.250], ["M9", 177.400, 83.250],
    ["M9", 177.400, 88.250], ["M9", 177.400, 93.250], ["M9", 182.800, 83.250], ["M9", 182.800, 88.250],
    ["M9", 182.800, 93.250], ["M9", 188.200, 83.250], ["M9", 188.200, 88.250], ["M9", 188.200, 93.250],
    ["M9", 258.400, 83.250], ["M9", 258.400, 88.250], ["M9", 258.400, 93.250], ["M9", 263.800, 83.250],
    ["M9", 263.800, 88.250], ["M9", 263.800, 93.250], ["M9", 269.200, 83.250], ["M9", 269.200, 88.250],
    ["M9", 269.200, 93.250], ["M9", 339.400, 83.250], ["M9", 339.400, 88.250], ["M9", 339.400, 93.250],
    ["M9", 344.800, 83.250], ["M9", 344.800, 88.250], ["M9", 344.800, 93.250], ["M9", 350.200, 83.250],
    ["M9", 350.200, 88.250], ["M9", 350.200, 93.250], ["M9", 420.400, 83.250], ["M9", 420.400, 88.250],
    ["M9", 420.400, 93.250], ["M9", 425.800, 83.250], ["M9", 425.800, 88.250], ["M9", 425.800, 93.250],
    ["M9", 431.200, 83.250], ["M9", 431.200, 88.250], ["M9", 431.200, 93.250], ["M9", 58.600, 123.250],
    ["M9", 58.600, 128.250], ["M9", 58.600, 133.250], ["M9", 64.000, 123.250], ["M9", 64.000, 128.250],
    ["M9", 64.000, 133.250], ["M9", 69.400, 123.250], ["M9", 69.400, 128.250], ["M9", 69.400, 133.250],
    ["M9", 139.600, 123.250], ["M9", 139.600, 128.250], ["M9", 139.600, 133.250], ["M9", 145.000, 123.250],
    ["M9", 145.000, 128.250], ["M9", 145.000, 133.250], ["M9", 150.400, 123.250], ["M9", 150.400, 128.250],
    ["M9", 150.400, 133.250], ["M9", 220.600, 123.250], ["M9", 220.600, 128.250], ["M9", 220.600, 133.250],
    ["M9", 226.000, 123.250], ["M9", 226.000, 128.250], ["M9", 226.000, 133.250], ["M9", 231.400, 123.250],
    ["M9", 231.400, 128.250], ["M9", 231.400, 133.250], ["M9", 301.600, 123.250], ["M9", 301.600, 128.250],
    ["M9", 301.600, 133.250], ["M9", 307.000, 123.250], ["M9", 307.000, 128.250], ["M9", 307.000, 133.250],
    ["M9", 312.400, 123.250], ["M9", 312.400, 128.250], ["M9", 312.400, 133.250], ["M9", 382.600, 123.250],
    ["M9", 382.600, 128.250], ["M9", 382.600, 133.250], ["M9", 388.000, 123.250], ["M9", 388.000, 128.250],
    ["M9", 388.000, 133.250], ["M9", 458.200, 123.250], ["M9", 458.200, 128.250], ["M9", 458.200, 133.250],
    ["M9", 463.600, 123.250], ["M9", 463.600, 128.250], ["M9", 463.600, 133.250], ["M9", 469.000, 123.250],
    ["M9", 469.000, 128.250], ["M9", 469.000, 133.250], ["M9", 20.800, 163.250], ["M9", 20.800, 168.250],
    ["M9", 20.800, 173.250], ["M9", 26.200, 163.250], ["M9", 26.200, 168.250], ["M9", 26.200, 173.250],
    ["M9", 31.600, 163.250], ["M9", 31.600, 168.250], ["M9", 31.600, 173.250], ["M9", 101.800, 163.250],
    ["M9", 101.800, 168.250], ["M9", 101.800, 173.250], ["M9", 107.200, 163.250], ["M9", 107.200, 168.250],
    ["M9", 107.200, 173.250], ["M9", 112.600, 163.250], ["M9", 112.600, 168.250], ["M9", 112.600, 173.250],
    ["M9", 177.400, 163.250], ["M9", 177.400, 168.250], ["M9", 177.400, 173.250], ["M9", 182.800, 163.250],
    ["M9", 182.800, 168.250], ["M9", 182.800, 173.250], ["M9", 188.200, 163.250], ["M9", 188.200, 168.250],
    ["M9", 188.200, 173.250], ["M9", 258.400, 163.250], ["M9", 258.400, 168.250], ["M9", 258.400, 173.250],
    ["M9", 263.800, 163.250], ["M9", 263.800, 168.250], ["M9", 263.800, 173.250], ["M9", 269.200, 163.250],
    ["M9", 269.200, 168.250], ["M9", 269.200, 173.250], ["M9", 339.400, 163.250], ["M9", 339.400, 168.250],
    ["M9", 339.400, 173.250], ["M9", 344.800, 163.250], ["M9", 344.800, 168.250], ["M9", 344.800, 173.250],
    ["M9", 350.200, 163.250], ["M9", 350.200, 168.250], ["M9", 350.200, 173.250], ["M9", 420.400, 163.250],
    ["M9", 420.400, 168.250], ["M9", 420.400, 173.250], ["M9", 425.800, 163.250], ["M9", 425.800, 168.250],
    ["M9", 425.800, 173.250], ["M9", 431.200, 163.250], ["M9", 431.200, 168.250], ["M9", 431.200, 173.250],
    ["M9", 58.600, 203.250], ["M9", 58.600, 208.250], ["M9", 58.600, 213.250], ["M9", 64.000, 203.250],
    ["M9", 64.000, 208.250], ["M9", 64.000, 213.250], ["M9", 69.400, 203.250], ["M9", 69.400, 208.250],
    ["M9", 69.400, 213.250], ["M9", 139.600, 203.250], ["M9", 139.600, 208.250], ["M9", 139.600, 213.250],
    ["M9", 145.000, 203.250], ["M9", 145.000, 208.250], ["M9", 145.000, 213.250], ["M9", 150.400, 203.250],
    ["M9", 150.400, 208.250], ["M9", 150.400, 213.250], ["M9", 220.600, 203.250], ["M9", 220.600, 208.250],
    ["M9", 220.600, 213.250], ["M9", 226.000, 203.250], ["M9", 226.000, 208.250], ["M9", 226.000, 213.250],
    ["M9", 231.400, 203.250], ["M9", 231.400, 208.250], ["M9", 231.400, 213.250], ["M9", 301.600, 203.250],
    ["M9", 301.600, 208.250], ["M9", 301.600, 213.250], ["M9", 307.000, 203.250], ["M9", 307.000, 208.250],
    ["M9", 307.000, 213.250], ["M9", 312.400, 203.250], ["M9", 312.400, 208.250], ["M9", 312.400, 213.250],
    ["M9", 382.600, 203.250], ["M9", 382.600, 208.250], ["M9", 382.600, 213.250], ["M9", 388.000, 203.250],
    ["M9", 388.000, 208.250], ["M9", 388.000, 213.250], ["M9", 458.200, 203.250], ["M9", 458.200, 208.250],
    ["M9", 458.200, 213.250], ["M9", 463.600, 203.250], ["M9", 463.600, 208.250], ["M9", 463.600, 213.250],
    ["M9", 469.000, 203.250], ["M9", 469.000, 208.250], ["M9", 469.000, 213.250], ["M9", 20.800, 243.250],
    ["M9", 20.800, 248.250], ["M9", 20.800, 253.250], ["M9", 26.200, 243.250], ["M9", 26.200, 248.250],
    ["M9", 26.200, 253.250], ["M9", 31.600, 243.250], ["M9", 31.600, 248.250], ["M9", 31.600, 253.250],
    ["M9", 101.800, 243.250], ["M9", 101.800, 248.250], ["M9", 101.800, 253.250], ["M9", 107.200, 243.250],
    ["M9", 107.200, 248.250], ["M9", 107.200, 253.250], ["M9", 112.600, 243.250], ["M9", 112.600, 248.250],
    ["M9", 112.600, 253.250], ["M9", 177.400, 243.250], ["M9", 177.400, 248.250], ["M9", 177.400, 253.250],
    ["M9", 182.800, 243.250], ["M9", 182.800, 248.250], ["M9", 182.800, 253.250], ["M9", 188.200, 243.250],
    ["M9", 188.200, 248.250], ["M9", 188.200, 253.250], ["M9", 258.400, 243.250], ["M9", 258.400, 248.250],
    ["M9", 258.400, 253.250], ["M9", 263.800, 243.250], ["M9", 263.800, 248.250], ["M9", 263.800, 253.250],
    ["M9", 269.200, 243.250], ["M9", 269.200, 248.250], ["M9", 269.200, 253.250], ["M9", 339.400, 243.250],
    ["M9", 339.400, 248.250], ["M9", 339.400, 253.250], ["M9", 344.800, 243.250], ["M9", 344.800, 248.250],
    ["M9", 344.800, 253.250], ["M9", 350.200, 243.250], ["M9", 350.200, 248.250], ["M9", 350.200, 253.250],
    ["M9", 420.400, 243.250], ["M9", 420.400, 248.250], ["M9", 420.400, 253.250], ["M9", 425.800, 243.250],
    ["M9", 425.800, 248.250], ["M9", 425.800, 253.250], ["M9", 431.200, 243.250], ["M9", 431.200, 248.250],
    ["M9", 431.200, 253.250],
]
sources.VSS = [
    ["M9", 61.300, 3.250], ["M9", 61.300, 8.250], ["M9", 61.300, 13.250], ["M9", 66.700, 3.250],
    ["M9", 66.700, 8.250], ["M9", 66.700, 13.250], ["M9", 72.100, 3.250], ["M9", 72.100, 8.250],
    ["M9", 72.100, 13.250], ["M9", 142.300, 3.250], ["M9", 142.300, 8.250], ["M9", 142.300, 13.250],
    ["M9", 147.700, 3.250], ["M9", 147.700, 8.250], ["M9", 147.700, 13.250], ["M9", 153.100, 3.250],
    ["M9", 153.100, 8.250], ["M9", 153.100, 13.250], ["M9", 217.900, 3.250], ["M9", 217.900, 8.250],
    ["M9", 217.900, 13.250], ["M9", 223.300, 3.250], ["M9", 223.300, 8.250], ["M9", 223.300, 13.250],
    ["M9", 228.700, 3.250], ["M9", 228.700, 8.250], ["M9", 228.700, 13.250], ["M9", 298.900, 3.250],
    ["M9", 298.900, 8.250], ["M9", 298.900, 13.250], ["M9", 304.300, 3.250], ["M9", 304.300, 8.250],
    ["M9", 304.300, 13.250], ["M9", 309.700, 3.250], ["M9", 309.700, 8.250], ["M9", 309.700, 13.250],
    ["M9", 379.900, 3.250], ["M9", 379.900, 8.250], ["M9", 379.900, 13.250], ["M9", 385.300, 3.250],
    ["M9", 385.300, 8.250], ["M9", 385.300, 13.250], ["M9", 390.700, 3.250], ["M9", 390.700, 8.250],
    ["M9", 390.700, 13.250], ["M9", 460.900, 3.250], ["M9", 460.900, 8.250], ["M9", 460.900, 13.250],
    ["M9", 466.300, 3.250], ["M9", 466.300, 8.250], ["M9", 466.300, 13.250], ["M9", 471.700, 3.250],
    ["M9", 471.700, 8.250], ["M9", 471.700, 13.250], ["M9", 18.100, 43.250], ["M9", 18.100, 48.250],
    ["M9", 18.100, 53.250], ["M9", 23.500, 43.250], ["M9", 23.500, 48.250], ["M9", 23.500, 53.250],
    ["M9", 28.900, 43.250], ["M9", 28.900, 48.250], ["M9", 28.900, 53.250], ["M9", 99.100, 43.250],
    ["M9", 99.100, 48.250], ["M9", 99.100, 53.250], ["M9", 104.500, 43.250], ["M9", 104.500, 48.250],
    ["M9", 104.500, 53.250], ["M9", 109.900, 43.250], ["M9", 109.900, 48.250], ["M9", 109.900, 53.250],
    ["M9", 180.100, 43.250], ["M9", 180.100, 48.250], ["M9", 180.100, 53.250], ["M9", 185.500, 43.250],
    ["M9", 185.500, 48.250], ["M9", 185.500, 53.250], ["M9", 190.900, 43.250], ["M9", 190.900, 48.250],
    ["M9", 190.900, 53.250], ["M9", 261.100, 43.250], ["M9", 261.100, 48.250], ["M9", 261.100, 53.250],
    ["M9", 266.500, 43.250], ["M9", 266.500, 48.250], ["M9", 266.500, 53.250], ["M9", 271.900, 43.250],
    ["M9", 271.900, 48.250], ["M9", 271.900, 53.250], ["M9", 342.100, 43.250], ["M9", 342.100, 48.250],
    ["M9", 342.100, 53.250], ["M9", 347.500, 43.250], ["M9", 347.500, 48.250], ["M9", 347.500, 53.250],
    ["M9", 352.900, 43.250], ["M9", 352.900, 48.250], ["M9", 352.900, 53.250], ["M9", 417.700, 43.250],
    ["M9", 417.700, 48.250], ["M9", 417.700, 53.250], ["M9", 423.100, 43.250], ["M9", 423.100, 48.250],
    ["M9", 423.100, 53.250], ["M9", 428.500, 43.250], ["M9", 428.500, 48.250], ["M9", 428.500, 53.250],
    ["M9", 61.300, 83.250], ["M9", 61.300, 88.250], ["M9", 61.300, 93.250], ["M9", 66.700, 83.250],
    ["M9", 66.700, 88.250], ["M9", 66.700, 93.250], ["M9", 72.100, 83.250], ["M9", 72.100, 88.250],
    ["M9", 72.100, 93.250], ["M9", 142.300, 83.250], ["M9", 142.300, 88.250], ["M9", 142.300, 93.250],
    ["M9", 147.700, 83.250], ["M9", 147.700, 88.250], ["M9", 147.700, 93.250], ["M9", 153.100, 83.250],
    ["M9", 153.100, 88.250], ["M9", 153.100, 93.250], ["M9", 217.900, 83.250], ["M9", 217.900, 88.250],
    ["M9", 217.900, 93.250], ["M9", 223.300, 83.250], ["M9", 223.300, 88.250], ["M9", 223.300, 93.250],
    ["M9", 228.700, 83.250], ["M9", 228.700, 88.250], ["M9", 228.700, 93.250], ["M9", 298.900, 83.250],
    ["M9", 298.900, 88.250], ["M9", 298.900, 93.250], ["M9", 304.300, 83.250], ["M9", 304.300, 88.250],
    ["M9", 304.300, 93.250], ["M9", 309.700, 83.250], ["M9", 309.700, 88.250], ["M9", 309.700, 93.250],
    ["M9", 379.900, 83.250], ["M9", 379.900, 88.250], ["M9", 379.900, 93.250], ["M9", 385.300, 83.250],
    ["M9", 385.300, 88.250], ["M9", 385.300, 93.250], ["M9", 390.700, 83.250], ["M9", 390.700, 88.250],
    ["M9", 390.700, 93.250], ["M9", 460.900, 83.250], ["M9", 460.900, 88.250], ["M9", 460.900, 93.250],
    ["M9", 466.300, 83.250], ["M9", 466.300, 88.250], ["M9", 466.300, 93.250], ["M9", 471.700, 83.250],
    ["M9", 471.700, 88.250], ["M9", 471.700, 93.250], ["M9", 18.100, 123.250], ["M9", 18.100, 128.250],
    ["M9", 18.100, 133.250], ["M9", 23.500, 123.250], ["M9", 23.500, 128.250], ["M9", 23.500, 133.250],
    ["M9", 28.900, 123.250], ["M9", 28.900, 128.250], ["M9", 28.900, 133.250], ["M9", 99.100, 123.250],
    ["M9", 99.100, 128.250], ["M9", 99.100, 133.250], ["M9", 104.500, 123.250], ["M9", 104.500, 128.250],
    ["M9", 104.500, 133.250], ["M9", 109.900, 123.250], ["M9", 109.900, 128.250], ["M9", 109.900, 133.250],
    ["M9", 180.100, 123.250], ["M9", 180.100, 128.250], ["M9", 180.100, 133.250], ["M9", 185.500, 123.250],
    ["M9", 185.500, 128.250], ["M9", 185.500, 133.250], ["M9", 190.900, 123.250], ["M9", 190.900, 128.250],
    ["M9", 190.900, 133.250], ["M9", 261.100, 123.250], ["M9", 261.100, 128.250], ["M9", 261.100, 133.250],
    ["M9", 266.500, 123.250], ["M9", 266.500, 128.250], ["M9", 266.500, 133.250], ["M9", 271.900, 123.250],
    ["M9", 271.900, 128.250], ["M9", 271.900, 133.250], ["M9", 342.100, 123.250], ["M9", 342.100, 128.250],
    ["M9", 342.100, 133.250], ["M9", 347.500, 123.250], ["M9", 347.500, 128.250], ["M9", 347.500, 133.250],
    ["M9", 352.900, 123.250], ["M9", 352.900, 128.250], ["M9", 352.900, 133.250], ["M9", 417.700, 123.250],
    ["M9", 417.700, 128.250], ["M9", 417.700, 133.250], ["M9", 423.100, 123.250], ["M9", 423.100, 128.250],
    ["M9", 423.100, 133.250], ["M9", 428.500, 123.250], ["M9", 428.500, 128.250], ["M9", 428.500, 133.250],
    ["M9", 61.300, 163.250], ["M9", 61.300, 168.250], ["M9", 61.300, 173.250], ["M9", 66.700, 163.250],
    ["M9", 66.700, 168.250], ["M9", 66.700, 173.250], ["M9", 72.100, 163.250], ["M9", 72.100, 168.250],
    ["M9", 72.100, 173.250], ["M9", 142.300, 163.250], ["M9", 142.300, 168.250], ["M9", 142.300, 173.250],
    ["M9", 147.700, 163.250], ["M9", 147.700, 168.250], ["M9", 147.700, 173.250], ["M9", 153.100, 163.250],
    ["M9", 153.100, 168.250], ["M9", 153.100, 173.250], ["M9", 217.900, 163.250], ["M9", 217.900, 168.250],
    ["M9", 217.900, 173.250], ["M9", 223.300, 163.250], ["M9", 223.300, 168.250], ["M9", 223.300, 173.250],
    ["M9", 228.700, 163.250], ["M9", 228.700, 168.250], ["M9", 228.700, 173.250], ["M9", 298.900, 163.250],
    ["M9", 298.900, 168.250], ["M9", 298.900, 173.250], ["M9", 304.300, 163.250], ["M9", 304.300, 168.250],
    ["M9", 304.300, 173.250], ["M9", 309.700, 163.250], ["M9", 309.700, 168.250], ["M9", 309.700, 173.250],
    ["M9", 379.900, 163.250], ["M9", 379.900, 168.250], ["M9", 379.900, 173.250], ["M9", 385.300, 163.250],
    ["M9", 385.300, 168.250], ["M9", 385.300, 173.250], ["M9", 390.700, 163.250], ["M9", 390.700, 168.250],
    ["M9", 390.700, 173.250], ["M9", 460.900, 163.250], ["M9", 460.900, 168.250], ["M9", 460.900, 173.250],
    ["M9", 466.300, 163.250], ["M9", 466.300, 168.250], ["M9", 466.300, 173.250], ["M9", 471.700, 163.250],
    ["M9", 471.700, 168.250], ["M9", 471.700, 173.250], ["M9", 18.100, 203.250], ["M9", 18.100, 208.250],
    ["M9", 18.100, 213.250], ["M9", 23.500, 203.250], ["M9", 23.500, 208.250], ["M9", 23.500, 213.250],
    ["M9", 28.900, 203.250], ["M9", 28.900, 208.250], ["M9", 28.900, 213.250], ["M9", 99.100, 203.250],
    ["M9", 99.100, 208.250], ["M9", 99.100, 213.250], ["M9", 104.500, 203.250], ["M9", 104.500, 208.250],
    ["M9", 104.500, 213.250], ["M9", 109.900, 203.250], ["M9", 109.900, 208.250], ["M9", 109.900, 213.250],
    ["M9", 180.100, 203.250], ["M9", 180.100, 208.250], ["M9", 180.100, 213.250], ["M9", 185.500, 203.250],
    ["M9", 185.500, 208.250], ["M9", 185.500, 213.250], ["M9", 190.900, 203.250], ["M9", 190.900, 208.250],
    ["M9", 190.900, 213.250], ["M9", 261.100, 203.250], ["M9", 261.100, 208.250], ["M9", 261.100, 213.250],
    ["M9", 266.500, 203.250], ["M9", 266.500, 208.250], ["M9", 266.500, 213.250], ["M9", 271.900, 203.250],
    ["M9", 271.900, 208.250], ["M9", 271.900, 213.250], ["M9", 342.100, 203.250], ["M9", 342.100, 208.250],
    ["M9", 342.100, 213.250], ["M9", 347.500, 203.250], ["M9", 347.500, 208.250], ["M9", 347.500, 213.250],
    ["M9", 352.900, 203.250], ["M9", 352.900, 208.250], ["M9", 352.900, 213.250], ["M9", 417.700, 203.250],
    ["M9", 417.700, 208.250], ["M9", 417.700, 213.250], ["M9", 423.100, 203.250], ["M9", 423.100, 208.250],
    ["M9", 423.100, 213.250], ["M9", 428.500, 203.250], ["M9", 428.500, 208.250], ["M9", 428.500, 213.250],
    ["M9", 61.300, 243.250], ["M9", 61.300, 248.250], ["M9", 61.300, 253.250], ["M9", 66.700, 243.250],
    ["M9", 66.700, 248.250], ["M9", 66.700, 253.250], ["M9", 72.100, 243.250], ["M9", 72.100, 248.250],
    ["M9", 72.100, 253.250], ["M9", 142.300, 243.250], ["M9", 142.300, 248.250], ["M9", 142.300, 253.250],
    ["M9", 147.700, 243.250], ["M9", 147.700, 248.250], ["M9", 147.700, 253.250], ["M9", 153.100, 243.250],
    ["M9", 153.100, 248.250], ["M9", 153.100, 253.250], ["M9", 217.900, 243.250], ["M9", 217.900, 248.250],
    ["M9", 217.900, 253.250], ["M9", 223.300, 243.250], ["M9", 223.300, 248.250], ["M9", 223.300, 253.250],
    ["M9", 228.700, 243.250], ["M9", 228.700, 248.250], ["M9", 228.700, 253.250], ["M9", 298.900, 243.250],
    ["M9", 298.900, 248.250], ["M9", 298.900, 253.250], ["M9", 304.300, 243.250], ["M9", 304.300, 248.250],
    ["M9", 304.300, 253.250], ["M9", 309.700, 243.250], ["M9", 309.700, 248.250], ["M9", 309.700, 253.250],
    ["M9", 379.900, 243.250], ["M9", 379.900, 248.250], ["M9", 379.900, 253.250], ["M9", 385.300, 243.250],
    ["M9", 385.300, 248.250], ["M9", 385.300, 253.250], ["M9", 390.700, 243.250], ["M9", 390.700, 248.250],
    ["M9", 390.700, 253.250], ["M9", 460.900, 243.250], ["M9", 460.900, 248.250], ["M9", 460.900, 253.250],
    ["M9", 466.300, 243.250], ["M9", 466.300, 248.250], ["M9", 466.300, 253.250], ["M9", 471.700, 243.250],
    ["M9", 471.700, 248.250], ["M9", 471.700, 253.250],
]
