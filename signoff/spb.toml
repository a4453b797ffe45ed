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

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are 32-bit words at byte addresses, and the interface specification ignores address bits 1:0"

[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement; the RTL ties the scan outputs low. Stitching also wires each tile's scan inputs into its chain, where the RTL ties them low; a tile reads them only while scan_en is high"

[power]
# feed points: a checkerboard of 16 um bumps at a 40 um pitch, three points on each M9 strap
# under a bump, as the grid script of the floorplan lays them. The two lists below are
# generated: scripts/power_sources.py --update copies them from the floorplan's
# power_sources.toml, and make check-power-sources holds them equal
sources.VDD = [
    ["M9", 20.800, 9.460], ["M9", 20.800, 14.460], ["M9", 20.800, 19.460], ["M9", 26.200, 9.460],
    ["M9", 26.200, 14.460], ["M9", 26.200, 19.460], ["M9", 31.600, 9.460], ["M9", 31.600, 14.460],
    ["M9", 31.600, 19.460], ["M9", 101.800, 9.460], ["M9", 101.800, 14.460], ["M9", 101.800, 19.460],
    ["M9", 107.200, 9.460], ["M9", 107.200, 14.460], ["M9", 107.200, 19.460], ["M9", 112.600, 9.460],
    ["M9", 112.600, 14.460], ["M9", 112.600, 19.460], ["M9", 182.800, 9.460], ["M9", 182.800, 14.460],
    ["M9", 182.800, 19.460], ["M9", 188.200, 9.460], ["M9", 188.200, 14.460], ["M9", 188.200, 19.460],
    ["M9", 193.600, 9.460], ["M9", 193.600, 14.460], ["M9", 193.600, 19.460], ["M9", 263.800, 9.460],
    ["M9", 263.800, 14.460], ["M9", 263.800, 19.460], ["M9", 269.200, 9.460], ["M9", 269.200, 14.460],
    ["M9", 269.200, 19.460], ["M9", 274.600, 9.460], ["M9", 274.600, 14.460], ["M9", 274.600, 19.460],
    ["M9", 339.400, 9.460], ["M9", 339.400, 14.460], ["M9", 339.400, 19.460], ["M9", 344.800, 9.460],
    ["M9", 344.800, 14.460], ["M9", 344.800, 19.460], ["M9", 350.200, 9.460], ["M9", 350.200, 14.460],
    ["M9", 350.200, 19.460], ["M9", 420.400, 9.460], ["M9", 420.400, 14.460], ["M9", 420.400, 19.460],
    ["M9", 425.800, 9.460], ["M9", 425.800, 14.460], ["M9", 425.800, 19.460], ["M9", 431.200, 9.460],
    ["M9", 431.200, 14.460], ["M9", 431.200, 19.460], ["M9", 501.400, 9.460], ["M9", 501.400, 14.460],
    ["M9", 501.400, 19.460], ["M9", 506.800, 9.460], ["M9", 506.800, 14.460], ["M9", 506.800, 19.460],
    ["M9", 512.200, 9.460], ["M9", 512.200, 14.460], ["M9", 512.200, 19.460], ["M9", 64.000, 49.460],
    ["M9", 64.000, 54.460], ["M9", 64.000, 59.460], ["M9", 69.400, 49.460], ["M9", 69.400, 54.460],
    ["M9", 69.400, 59.460], ["M9", 74.800, 49.460], ["M9", 74.800, 54.460], ["M9", 74.800, 59.460],
    ["M9", 139.600, 49.460], ["M9", 139.600, 54.460], ["M9", 139.600, 59.460], ["M9", 145.000, 49.460],
    ["M9", 145.000, 54.460], ["M9", 145.000, 59.460], ["M9", 150.400, 49.460], ["M9", 150.400, 54.460],
    ["M9", 150.400, 59.460], ["M9", 220.600, 49.460], ["M9", 220.600, 54.460], ["M9", 220.600, 59.460],
    ["M9", 226.000, 49.460], ["M9", 226.000, 54.460], ["M9", 226.000, 59.460], ["M9", 231.400, 49.460],
    ["M9", 231.400, 54.460], ["M9", 231.400, 59.460], ["M9", 301.600, 49.460], ["M9", 301.600, 54.460],
    ["M9", 301.600, 59.460], ["M9", 307.000, 49.460], ["M9", 307.000, 54.460], ["M9", 307.000, 59.460],
    ["M9", 312.400, 49.460], ["M9", 312.400, 54.460], ["M9", 312.400, 59.460], ["M9", 382.600, 49.460],
    ["M9", 382.600, 54.460], ["M9", 382.600, 59.460], ["M9", 388.000, 49.460], ["M9", 388.000, 54.460],
    ["M9", 388.000, 59.460], ["M9", 393.400, 49.460], ["M9", 393.400, 54.460], ["M9", 393.400, 59.460],
    ["M9", 463.600, 49.460], ["M9", 463.600, 54.460], ["M9", 463.600, 59.460], ["M9", 469.000, 49.460],
    ["M9", 469.000, 54.460], ["M9", 469.000, 59.460], ["M9", 474.400, 49.460], ["M9", 474.400, 54.460],
    ["M9", 474.400, 59.460], ["M9", 20.800, 89.460], ["M9", 20.800, 94.460], ["M9", 20.800, 99.460],
    ["M9", 26.200, 89.460], ["M9", 26.200, 94.460], ["M9", 26.200, 99.460], ["M9", 31.600, 89.460],
    ["M9", 31.600, 94.460], ["M9", 31.600, 99.460], ["M9", 101.800, 89.460], ["M9", 101.800, 94.460],
    ["M9", 101.800, 99.460], ["M9", 107.200, 89.460], ["M9", 107.200, 94.460], ["M9", 107.200, 99.460],
    ["M9", 112.600, 89.460], ["M9", 112.600, 94.460], ["M9", 112.600, 99.460], ["M9", 182.800, 89.460],
    ["M9", 182.800, 94.460], ["M9", 182.800, 99.460], ["M9", 188.200, 89.460], ["M9", 188.200, 94.460],
    ["M9", 188.200, 99.460], ["M9", 193.600, 89.460], ["M9", 193.600, 94.460], ["M9", 193.600, 99.460],
    ["M9", 263.800, 89.460], ["M9", 263.800, 94.460], ["M9", 263.800, 99.460], ["M9", 269.200, 89.460],
    ["M9", 269.200, 94.460], ["M9", 269.200, 99.460], ["M9", 274.600, 89.460], ["M9", 274.600, 94.460],
    ["M9", 274.600, 99.460], ["M9", 339.400, 89.460], ["M9", 339.400, 94.460], ["M9", 339.400, 99.460],
    ["M9", 344.800, 89.460], ["M9", 344.800, 94.460], ["M9", 344.800, 99.460], ["M9", 350.200, 89.460],
    ["M9", 350.200, 94.460], ["M9", 350.200, 99.460], ["M9", 420.400, 89.460], ["M9", 420.400, 94.460],
    ["M9", 420.400, 99.460], ["M9", 425.800, 89.460], ["M9", 425.800, 94.460], ["M9", 425.800, 99.460],
    ["M9", 431.200, 89.460], ["M9", 431.200, 94.460], ["M9", 431.200, 99.460], ["M9", 501.400, 89.460],
    ["M9", 501.400, 94.460], ["M9", 501.400, 99.460], ["M9", 506.800, 89.460], ["M9", 506.800, 94.460],
    ["M9", 506.800, 99.460], ["M9", 512.200, 89.460], ["M9", 512.200, 94.460], ["M9", 512.200, 99.460],
    ["M9", 64.000, 129.460], ["M9", 64.000, 134.460], ["M9", 64.000, 139.460], ["M9", 69.400, 129.460],
    ["M9", 69.400, 134.460], ["M9", 69.400, 139.460], ["M9", 74.800, 129.460], ["M9", 74.800, 134.460],
    ["M9", 74.800, 139.460], ["M9", 139.600, 129.460], ["M9", 139.600, 134.460], ["M9", 139.600, 139.460],
    ["M9", 145.000, 129.460], ["M9", 145.000, 134.460], ["M9", 145.000, 139.460], ["M9", 150.400, 129.460],
    ["M9", 150.400, 134.460], ["M9", 150.400, 139.460], ["M9", 220.600, 129.460], ["M9", 220.600, 134.460],
    ["M9", 220.600, 139.460], ["M9", 226.000, 129.460], ["M9", 226.000, 134.460], ["M9", 226.000, 139.460],
    ["M9", 231.400, 129.460], ["M9", 231.400, 134.460], ["M9", 231.400, 139.460], ["M9", 301.600, 129.460],
    ["M9", 301.600, 134.460], ["M9", 301.600, 139.460], ["M9", 307.000, 129.460], ["M9", 307.000, 134.460],
    ["M9", 307.000, 139.460], ["M9", 312.400, 129.460], ["M9", 312.400, 134.460], ["M9", 312.400, 139.460],
    ["M9", 382.600, 129.460], ["M9", 382.600, 134.460], ["M9", 382.600, 139.460], ["M9", 388.000, 129.460],
    ["M9", 388.000, 134.460], ["M9", 388.000, 139.460], ["M9", 393.400, 129.460], ["M9", 393.400, 134.460],
    ["M9", 393.400, 139.460], ["M9", 463.600, 129.460], ["M9", 463.600, 134.460], ["M9", 463.600, 139.460],
    ["M9", 469.000, 129.460], ["M9", 469.000, 134.460], ["M9", 469.000, 139.460], ["M9", 474.400, 129.460],
    ["M9", 474.400, 134.460], ["M9", 474.400, 139.460], ["M9", 20.800, 169.460], ["M9", 20.800, 174.460],
    ["M9", 20.800, 179.460], ["M9", 26.200, 169.460], ["M9", 26.200, 174.460], ["M9", 26.200, 179.460],
    ["M9", 31.600, 169.460], ["M9", 31.600, 174.460], ["M9", 31.600, 179.460], ["M9", 101.800, 169.460],
    ["M9", 101.800, 174.460], ["M9", 101.800, 179.460], ["M9", 107.200, 169.460], ["M9", 107.200, 174.460],
    ["M9", 107.200, 179.460], ["M9", 112.600, 169.460], ["M9", 112.600, 174.460], ["M9", 112.600, 179.460],
    ["M9", 182.800, 169.460], ["M9", 182.800, 174.460], ["M9", 182.800, 179.460], ["M9", 188.200, 169.460],
    ["M9", 188.200, 174.460], ["M9", 188.200, 179.460], ["M9", 193.600, 169.460], ["M9", 193.600, 174.460],
    ["M9", 193.600, 179.460], ["M9", 263.800, 169.460], ["M9", 263.800, 174.460], ["M9", 263.800, 179.460],
    ["M9", 269.200, 169.460], ["M9", 269.200, 174.460], ["M9", 269.200, 179.460], ["M9", 274.600, 169.460],
    ["M9", 274.600, 174.460], ["M9", 274.600, 179.460], ["M9", 339.400, 169.460], ["M9", 339.400, 174.460],
    ["M9", 339.400, 179.460], ["M9", 344.800, 169.460], ["M9", 344.800, 174.460], ["M9", 344.800, 179.460],
    ["M9", 350.200, 169.460], ["M9", 350.200, 174.460], ["M9", 350.200, 179.460], ["M9", 420.400, 169.460],
    ["M9", 420.400, 174.460], ["M9", 420.400, 179.460], ["M9", 425.800, 169.460], ["M9", 425.800, 174.460],
    ["M9", 425.800, 179.460], ["M9", 431.200, 169.460], ["M9", 431.200, 174.460], ["M9", 431.200, 179.460],
    ["M9", 501.400, 169.460], ["M9", 501.400, 174.460], ["M9", 501.400, 179.460], ["M9", 506.800, 169.460],
    ["M9", 506.800, 174.460], ["M9", 506.800, 179.460], ["M9", 512.200, 169.460], ["M9", 512.200, 174.460],
    ["M9", 512.200, 179.460], ["M9", 64.000, 209.460], ["M9", 64.000, 214.460], ["M9", 64.000, 219.460],
    ["M9", 69.400, 209.460], ["M9", 69.400, 214.460], ["M9", 69.400, 219.460], ["M9", 74.800, 209.460],
    ["M9", 74.800, 214.460], ["M9", 74.800, 219.460], ["M9", 139.600, 209.460], ["M9", 139.600, 214.460],
    ["M9", 139.600, 219.460], ["M9", 145.000, 209.460], ["M9", 145.000, 214.460], ["M9", 145.000, 219.460],
    ["M9", 150.400, 209.460], ["M9", 150.400, 214.460], ["M9", 150.400, 219.460], ["M9", 220.600, 209.460],
    ["M9", 220.600, 214.460], ["M9", 220.600, 219.460], ["M9", 226.000, 209.460], ["M9", 226.000, 214.460],
    ["M9", 226.000, 219.460], ["M9", 231.400, 209.460], ["M9", 231.400, 214.460], ["M9", 231.400, 219.460],
    ["M9", 301.600, 209.460], ["M9", 301.600, 214.460], ["M9", 301.600, 219.460], ["M9", 307.000, 209.460],
    ["M9", 307.000, 214.460], ["M9", 307.000, 219.460], ["M9", 312.400, 209.460], ["M9", 312.400, 214.460],
    ["M9", 312.400, 219.460], ["M9", 382.600, 209.460], ["M9", 382.600, 214.460], ["M9", 382.600, 219.460],
    ["M9", 388.000, 209.460], ["M9", 388.000, 214.460], ["M9", 388.000, 219.460], ["M9", 393.400, 209.460],
    ["M9", 393.400, 214.460], ["M9", 393.400, 219.460], ["M9", 463.600, 209.460], ["M9", 463.600, 214.460],
    ["M9", 463.600, 219.460], ["M9", 469.000, 209.460], ["M9", 469.000, 214.460], ["M9", 469.000, 219.460],
    ["M9", 474.400, 209.460], ["M9", 474.400, 214.460], ["M9", 474.400, 219.460], ["M9", 20.800, 249.460],
    ["M9", 20.800, 254.460], ["M9", 20.800, 259.460], ["M9", 26.200, 249.460], ["M9", 26.200, 254.460],
    ["M9", 26.200, 259.460], ["M9", 31.600, 249.460], ["M9", 31.600, 254.460], ["M9", 31.600, 259.460],
    ["M9", 101.800, 249.460], ["M9", 101.800, 254.460], ["M9", 101.800, 259.460], ["M9", 107.200, 249.460],
    ["M9", 107.200, 254.460], ["M9", 107.200, 259.460], ["M9", 112.600, 249.460], ["M9", 112.600, 254.460],
    ["M9", 112.600, 259.460], ["M9", 182.800, 249.460], ["M9", 182.800, 254.460], ["M9", 182.800, 259.460],
    ["M9", 188.200, 249.460], ["M9", 188.200, 254.460], ["M9", 188.200, 259.460], ["M9", 193.600, 249.460],
    ["M9", 193.600, 254.460], ["M9", 193.600, 259.460], ["M9", 263.800, 249.460], ["M9", 263.800, 254.460],
    ["M9", 263.800, 259.460], ["M9", 269.200, 249.460], ["M9", 269.200, 254.460], ["M9", 269.200, 259.460],
    ["M9", 274.600, 249.460], ["M9", 274.600, 254.460], ["M9", 274.600, 259.460], ["M9", 339.400, 249.460],
    ["M9", 339.400, 254.460], ["M9", 339.400, 259.460], ["M9", 344.800, 249.460], ["M9", 344.800, 254.460],
    ["M9", 344.800, 259.460], ["M9", 350.200, 249.460], ["M9", 350.200, 254.460], ["M9", 350.200, 259.460],
    ["M9", 420.400, 249.460], ["M9", 420.400, 254.460], ["M9", 420.400, 259.460], ["M9", 425.800, 249.460],
    ["M9", 425.800, 254.460], ["M9", 425.800, 259.460], ["M9", 431.200, 249.460], ["M9", 431.200, 254.460],
    ["M9", 431.200, 259.460], ["M9", 501.400, 249.460], ["M9", 501.400, 254.460], ["M9", 501.400, 259.460],
    ["M9", 506.800, 249.460], ["M9", 506.800, 254.460], ["M9", 506.800, 259.460], ["M9", 512.200, 249.460],
    ["M9", 512.200, 254.460], ["M9", 512.200, 259.460],
]
sources.VSS = [
    ["M9", 61.300, 9.460], ["M9", 61.300, 14.460], ["M9", 61.300, 19.460], ["M9", 66.700, 9.460],
    ["M9", 66.700, 14.460], ["M9", 66.700, 19.460], ["M9", 72.100, 9.460], ["M9", 72.100, 14.460],
    ["M9", 72.100, 19.460], ["M9", 142.300, 9.460], ["M9", 142.300, 14.460], ["M9", 142.300, 19.460],
    ["M9", 147.700, 9.460], ["M9", 147.700, 14.460], ["M9", 147.700, 19.460], ["M9", 153.100, 9.460],
    ["M9", 153.100, 14.460], ["M9", 153.100, 19.460], ["M9", 223.300, 9.460], ["M9", 223.300, 14.460],
    ["M9", 223.300, 19.460], ["M9", 228.700, 9.460], ["M9", 228.700, 14.460], ["M9", 228.700, 19.460],
    ["M9", 234.100, 9.460], ["M9", 234.100, 14.460], ["M9", 234.100, 19.460], ["M9", 298.900, 9.460],
    ["M9", 298.900, 14.460], ["M9", 298.900, 19.460], ["M9", 304.300, 9.460], ["M9", 304.300, 14.460],
    ["M9", 304.300, 19.460], ["M9", 309.700, 9.460], ["M9", 309.700, 14.460], ["M9", 309.700, 19.460],
    ["M9", 379.900, 9.460], ["M9", 379.900, 14.460], ["M9", 379.900, 19.460], ["M9", 385.300, 9.460],
    ["M9", 385.300, 14.460], ["M9", 385.300, 19.460], ["M9", 390.700, 9.460], ["M9", 390.700, 14.460],
    ["M9", 390.700, 19.460], ["M9", 460.900, 9.460], ["M9", 460.900, 14.460], ["M9", 460.900, 19.460],
    ["M9", 466.300, 9.460], ["M9", 466.300, 14.460], ["M9", 466.300, 19.460], ["M9", 471.700, 9.460],
    ["M9", 471.700, 14.460], ["M9", 471.700, 19.460], ["M9", 23.500, 49.460], ["M9", 23.500, 54.460],
    ["M9", 23.500, 59.460], ["M9", 28.900, 49.460], ["M9", 28.900, 54.460], ["M9", 28.900, 59.460],
    ["M9", 34.300, 49.460], ["M9", 34.300, 54.460], ["M9", 34.300, 59.460], ["M9", 99.100, 49.460],
    ["M9", 99.100, 54.460], ["M9", 99.100, 59.460], ["M9", 104.500, 49.460], ["M9", 104.500, 54.460],
    ["M9", 104.500, 59.460], ["M9", 109.900, 49.460], ["M9", 109.900, 54.460], ["M9", 109.900, 59.460],
    ["M9", 180.100, 49.460], ["M9", 180.100, 54.460], ["M9", 180.100, 59.460], ["M9", 185.500, 49.460],
    ["M9", 185.500, 54.460], ["M9", 185.500, 59.460], ["M9", 190.900, 49.460], ["M9", 190.900, 54.460],
    ["M9", 190.900, 59.460], ["M9", 261.100, 49.460], ["M9", 261.100, 54.460], ["M9", 261.100, 59.460],
    ["M9", 266.500, 49.460], ["M9", 266.500, 54.460], ["M9", 266.500, 59.460], ["M9", 271.900, 49.460],
    ["M9", 271.900, 54.460], ["M9", 271.900, 59.460], ["M9", 342.100, 49.460], ["M9", 342.100, 54.460],
    ["M9", 342.100, 59.460], ["M9", 347.500, 49.460], ["M9", 347.500, 54.460], ["M9", 347.500, 59.460],
    ["M9", 352.900, 49.460], ["M9", 352.900, 54.460], ["M9", 352.900, 59.460], ["M9", 423.100, 49.460],
    ["M9", 423.100, 54.460], ["M9", 423.100, 59.460], ["M9", 428.500, 49.460], ["M9", 428.500, 54.460],
    ["M9", 428.500, 59.460], ["M9", 433.900, 49.460], ["M9", 433.900, 54.460], ["M9", 433.900, 59.460],
    ["M9", 504.100, 49.460], ["M9", 504.100, 54.460], ["M9", 504.100, 59.460], ["M9", 509.500, 49.460],
    ["M9", 509.500, 54.460], ["M9", 509.500, 59.460], ["M9", 61.300, 89.460], ["M9", 61.300, 94.460],
    ["M9", 61.300, 99.460], ["M9", 66.700, 89.460], ["M9", 66.700, 94.460], ["M9", 66.700, 99.460],
    ["M9", 72.100, 89.460], ["M9", 72.100, 94.460], ["M9", 72.100, 99.460], ["M9", 142.300, 89.460],
    ["M9", 142.300, 94.460], ["M9", 142.300, 99.460], ["M9", 147.700, 89.460], ["M9", 147.700, 94.460],
    ["M9", 147.700, 99.460], ["M9", 153.100, 89.460], ["M9", 153.100, 94.460], ["M9", 153.100, 99.460],
    ["M9", 223.300, 89.460], ["M9", 223.300, 94.460], ["M9", 223.300, 99.460], ["M9", 228.700, 89.460],
    ["M9", 228.700, 94.460], ["M9", 228.700, 99.460], ["M9", 234.100, 89.460], ["M9", 234.100, 94.460],
    ["M9", 234.100, 99.460], ["M9", 298.900, 89.460], ["M9", 298.900, 94.460], ["M9", 298.900, 99.460],
    ["M9", 304.300, 89.460], ["M9", 304.300, 94.460], ["M9", 304.300, 99.460], ["M9", 309.700, 89.460],
    ["M9", 309.700, 94.460], ["M9", 309.700, 99.460], ["M9", 379.900, 89.460], ["M9", 379.900, 94.460],
    ["M9", 379.900, 99.460], ["M9", 385.300, 89.460], ["M9", 385.300, 94.460], ["M9", 385.300, 99.460],
    ["M9", 390.700, 89.460], ["M9", 390.700, 94.460], ["M9", 390.700, 99.460], ["M9", 460.900, 89.460],
    ["M9", 460.900, 94.460], ["M9", 460.900, 99.460], ["M9", 466.300, 89.460], ["M9", 466.300, 94.460],
    ["M9", 466.300, 99.460], ["M9", 471.700, 89.460], ["M9", 471.700, 94.460], ["M9", 471.700, 99.460],
    ["M9", 23.500, 129.460], ["M9", 23.500, 134.460], ["M9", 23.500, 139.460], ["M9", 28.900, 129.460],
    ["M9", 28.900, 134.460], ["M9", 28.900, 139.460], ["M9", 34.300, 129.460], ["M9", 34.300, 134.460],
    ["M9", 34.300, 139.460], ["M9", 99.100, 129.460], ["M9", 99.100, 134.460], ["M9", 99.100, 139.460],
    ["M9", 104.500, 129.460], ["M9", 104.500, 134.460], ["M9", 104.500, 139.460], ["M9", 109.900, 129.460],
    ["M9", 109.900, 134.460], ["M9", 109.900, 139.460], ["M9", 180.100, 129.460], ["M9", 180.100, 134.460],
    ["M9", 180.100, 139.460], ["M9", 185.500, 129.460], ["M9", 185.500, 134.460], ["M9", 185.500, 139.460],
    ["M9", 190.900, 129.460], ["M9", 190.900, 134.460], ["M9", 190.900, 139.460], ["M9", 261.100, 129.460],
    ["M9", 261.100, 134.460], ["M9", 261.100, 139.460], ["M9", 266.500, 129.460], ["M9", 266.500, 134.460],
    ["M9", 266.500, 139.460], ["M9", 271.900, 129.460], ["M9", 271.900, 134.460], ["M9", 271.900, 139.460],
    ["M9", 342.100, 129.460], ["M9", 342.100, 134.460], ["M9", 342.100, 139.460], ["M9", 347.500, 129.460],
    ["M9", 347.500, 134.460], ["M9", 347.500, 139.460], ["M9", 352.900, 129.460], ["M9", 352.900, 134.460],
    ["M9", 352.900, 139.460], ["M9", 423.100, 129.460], ["M9", 423.100, 134.460], ["M9", 423.100, 139.460],
    ["M9", 428.500, 129.460], ["M9", 428.500, 134.460], ["M9", 428.500, 139.460], ["M9", 433.900, 129.460],
    ["M9", 433.900, 134.460], ["M9", 433.900, 139.460], ["M9", 504.100, 129.460], ["M9", 504.100, 134.460],
    ["M9", 504.100, 139.460], ["M9", 509.500, 129.460], ["M9", 509.500, 134.460], ["M9", 509.500, 139.460],
    ["M9", 61.300, 169.460], ["M9", 61.300, 174.460], ["M9", 61.300, 179.460], ["M9", 66.700, 169.460],
    ["M9", 66.700, 174.460], ["M9", 66.700, 179.460], ["M9", 72.100, 169.460], ["M9", 72.100, 174.460],
    ["M9", 72.100, 179.460], ["M9", 142.300, 169.460], ["M9", 142.300, 174.460], ["M9", 142.300, 179.460],
    ["M9", 147.700, 169.460], ["M9", 147.700, 174.460], ["M9", 147.700, 179.460], ["M9", 153.100, 169.460],
    ["M9", 153.100, 174.460], ["M9", 153.100, 179.460], ["M9", 223.300, 169.460], ["M9", 223.300, 174.460],
    ["M9", 223.300, 179.460], ["M9", 228.700, 169.460], ["M9", 228.700, 174.460], ["M9", 228.700, 179.460],
    ["M9", 234.100, 169.460], ["M9", 234.100, 174.460], ["M9", 234.100, 179.460], ["M9", 298.900, 169.460],
    ["M9", 298.900, 174.460], ["M9", 298.900, 179.460], ["M9", 304.300, 169.460], ["M9", 304.300, 174.460],
    ["M9", 304.300, 179.460], ["M9", 309.700, 169.460], ["M9", 309.700, 174.460], ["M9", 309.700, 179.460],
    ["M9", 379.900, 169.460], ["M9", 379.900, 174.460], ["M9", 379.900, 179.460], ["M9", 385.300, 169.460],
    ["M9", 385.300, 174.460], ["M9", 385.300, 179.460], ["M9", 390.700, 169.460], ["M9", 390.700, 174.460],
    ["M9", 390.700, 179.460], ["M9", 460.900, 169.460], ["M9", 460.900, 174.460], ["M9", 460.900, 179.460],
    ["M9", 466.300, 169.460], ["M9", 466.300, 174.460], ["M9", 466.300, 179.460], ["M9", 471.700, 169.460],
    ["M9", 471.700, 174.460], ["M9", 471.700, 179.460], ["M9", 23.500, 209.460], ["M9", 23.500, 214.460],
    ["M9", 23.500, 219.460], ["M9", 28.900, 209.460], ["M9", 28.900, 214.460], ["M9", 28.900, 219.460],
    ["M9", 34.300, 209.460], ["M9", 34.300, 214.460], ["M9", 34.300, 219.460], ["M9", 99.100, 209.460],
    ["M9", 99.100, 214.460], ["M9", 99.100, 219.460], ["M9", 104.500, 209.460], ["M9", 104.500, 214.460],
    ["M9", 104.500, 219.460], ["M9", 109.900, 209.460], ["M9", 109.900, 214.460], ["M9", 109.900, 219.460],
    ["M9", 180.100, 209.460], ["M9", 180.100, 214.460], ["M9", 180.100, 219.460], ["M9", 185.500, 209.460],
    ["M9", 185.500, 214.460], ["M9", 185.500, 219.460], ["M9", 190.900, 209.460], ["M9", 190.900, 214.460],
    ["M9", 190.900, 219.460], ["M9", 261.100, 209.460], ["M9", 261.100, 214.460], ["M9", 261.100, 219.460],
    ["M9", 266.500, 209.460], ["M9", 266.500, 214.460], ["M9", 266.500, 219.460], ["M9", 271.900, 209.460],
    ["M9", 271.900, 214.460], ["M9", 271.900, 219.460], ["M9", 342.100, 209.460], ["M9", 342.100, 214.460],
    ["M9", 342.100, 219.460], ["M9", 347.500, 209.460], ["M9", 347.500, 214.460], ["M9", 347.500, 219.460],
    ["M9", 352.900, 209.460], ["M9", 352.900, 214.460], ["M9", 352.900, 219.460], ["M9", 423.100, 209.460],
    ["M9", 423.100, 214.460], ["M9", 423.100, 219.460], ["M9", 428.500, 209.460], ["M9", 428.500, 214.460],
    ["M9", 428.500, 219.460], ["M9", 433.900, 209.460], ["M9", 433.900, 214.460], ["M9", 433.900, 219.460],
    ["M9", 504.100, 209.460], ["M9", 504.100, 214.460], ["M9", 504.100, 219.460], ["M9", 509.500, 209.460],
    ["M9", 509.500, 214.460], ["M9", 509.500, 219.460], ["M9", 61.300, 249.460], ["M9", 61.300, 254.460],
    ["M9", 61.300, 259.460], ["M9", 66.700, 249.460], ["M9", 66.700, 254.460], ["M9", 66.700, 259.460],
    ["M9", 72.100, 249.460], ["M9", 72.100, 254.460], ["M9", 72.100, 259.460], ["M9", 142.300, 249.460],
    ["M9", 142.300, 254.460], ["M9", 142.300, 259.460], ["M9", 147.700, 249.460], ["M9", 147.700, 254.460],
    ["M9", 147.700, 259.460], ["M9", 153.100, 249.460], ["M9", 153.100, 254.460], ["M9", 153.100, 259.460],
    ["M9", 223.300, 249.460], ["M9", 223.300, 254.460], ["M9", 223.300, 259.460], ["M9", 228.700, 249.460],
    ["M9", 228.700, 254.460], ["M9", 228.700, 259.460], ["M9", 234.100, 249.460], ["M9", 234.100, 254.460],
    ["M9", 234.100, 259.460], ["M9", 298.900, 249.460], ["M9", 298.900, 254.460], ["M9", 298.900, 259.460],
    ["M9", 304.300, 249.460], ["M9", 304.300, 254.460], ["M9", 304.300, 259.460], ["M9", 309.700, 249.460],
    ["M9", 309.700, 254.460], ["M9", 309.700, 259.460], ["M9", 379.900, 249.460], ["M9", 379.900, 254.460],
    ["M9", 379.900, 259.460], ["M9", 385.300, 249.460], ["M9", 385.300, 254.460], ["M9", 385.300, 259.460],
    ["M9", 390.700, 249.460], ["M9", 390.700, 254.460], ["M9", 390.700, 259.460], ["M9", 460.900, 249.460],
    ["M9", 460.900, 254.460], ["M9", 460.900, 259.460], ["M9", 466.300, 249.460], ["M9", 466.300, 254.460],
    ["M9", 466.300, 259.460], ["M9", 471.700, 249.460], ["M9", 471.700, 254.460], ["M9", 471.700, 259.460],
]
