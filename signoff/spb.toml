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
    ["M9", 4.600, 3.250], ["M9", 4.600, 8.250], ["M9", 4.600, 13.250], ["M9", 10.000, 3.250],
    ["M9", 10.000, 8.250], ["M9", 10.000, 13.250], ["M9", 15.400, 3.250], ["M9", 15.400, 8.250],
    ["M9", 15.400, 13.250], ["M9", 85.600, 3.250], ["M9", 85.600, 8.250], ["M9", 85.600, 13.250],
    ["M9", 91.000, 3.250], ["M9", 91.000, 8.250], ["M9", 91.000, 13.250], ["M9", 96.400, 3.250],
    ["M9", 96.400, 8.250], ["M9", 96.400, 13.250], ["M9", 166.600, 3.250], ["M9", 166.600, 8.250],
    ["M9", 166.600, 13.250], ["M9", 172.000, 3.250], ["M9", 172.000, 8.250], ["M9", 172.000, 13.250],
    ["M9", 177.400, 3.250], ["M9", 177.400, 8.250], ["M9", 177.400, 13.250], ["M9", 247.600, 3.250],
    ["M9", 247.600, 8.250], ["M9", 247.600, 13.250], ["M9", 253.000, 3.250], ["M9", 253.000, 8.250],
    ["M9", 253.000, 13.250], ["M9", 258.400, 3.250], ["M9", 258.400, 8.250], ["M9", 258.400, 13.250],
    ["M9", 328.600, 3.250], ["M9", 328.600, 8.250], ["M9", 328.600, 13.250], ["M9", 334.000, 3.250],
    ["M9", 334.000, 8.250], ["M9", 334.000, 13.250], ["M9", 339.400, 3.250], ["M9", 339.400, 8.250],
    ["M9", 339.400, 13.250], ["M9", 404.200, 3.250], ["M9", 404.200, 8.250], ["M9", 404.200, 13.250],
    ["M9", 409.600, 3.250], ["M9", 409.600, 8.250], ["M9", 409.600, 13.250], ["M9", 415.000, 3.250],
    ["M9", 415.000, 8.250], ["M9", 415.000, 13.250], ["M9", 485.200, 3.250], ["M9", 485.200, 8.250],
    ["M9", 485.200, 13.250], ["M9", 490.600, 3.250], ["M9", 490.600, 8.250], ["M9", 490.600, 13.250],
    ["M9", 496.000, 3.250], ["M9", 496.000, 8.250], ["M9", 496.000, 13.250], ["M9", 47.800, 43.250],
    ["M9", 47.800, 48.250], ["M9", 47.800, 53.250], ["M9", 53.200, 43.250], ["M9", 53.200, 48.250],
    ["M9", 53.200, 53.250], ["M9", 58.600, 43.250], ["M9", 58.600, 48.250], ["M9", 58.600, 53.250],
    ["M9", 128.800, 43.250], ["M9", 128.800, 48.250], ["M9", 128.800, 53.250], ["M9", 134.200, 43.250],
    ["M9", 134.200, 48.250], ["M9", 134.200, 53.250], ["M9", 139.600, 43.250], ["M9", 139.600, 48.250],
    ["M9", 139.600, 53.250], ["M9", 204.400, 43.250], ["M9", 204.400, 48.250], ["M9", 204.400, 53.250],
    ["M9", 209.800, 43.250], ["M9", 209.800, 48.250], ["M9", 209.800, 53.250], ["M9", 215.200, 43.250],
    ["M9", 215.200, 48.250], ["M9", 215.200, 53.250], ["M9", 285.400, 43.250], ["M9", 285.400, 48.250],
    ["M9", 285.400, 53.250], ["M9", 290.800, 43.250], ["M9", 290.800, 48.250], ["M9", 290.800, 53.250],
    ["M9", 296.200, 43.250], ["M9", 296.200, 48.250], ["M9", 296.200, 53.250], ["M9", 366.400, 43.250],
    ["M9", 366.400, 48.250], ["M9", 366.400, 53.250], ["M9", 371.800, 43.250], ["M9", 371.800, 48.250],
    ["M9", 371.800, 53.250], ["M9", 377.200, 43.250], ["M9", 377.200, 48.250], ["M9", 377.200, 53.250],
    ["M9", 447.400, 43.250], ["M9", 447.400, 48.250], ["M9", 447.400, 53.250], ["M9", 452.800, 43.250],
    ["M9", 452.800, 48.250], ["M9", 452.800, 53.250], ["M9", 458.200, 43.250], ["M9", 458.200, 48.250],
    ["M9", 458.200, 53.250], ["M9", 4.600, 83.250], ["M9", 4.600, 88.250], ["M9", 4.600, 93.250],
    ["M9", 10.000, 83.250], ["M9", 10.000, 88.250], ["M9", 10.000, 93.250], ["M9", 15.400, 83.250],
    ["M9", 15.400, 88.250], ["M9", 15.400, 93.250], ["M9", 85.600, 83.250], ["M9", 85.600, 88.250],
    ["M9", 85.600, 93.250], ["M9", 91.000, 83.250], ["M9", 91.000, 88.250], ["M9", 91.000, 93.250],
    ["M9", 96.400, 83.250], ["M9", 96.400, 88.250], ["M9", 96.400, 93.250], ["M9", 166.600, 83.250],
    ["M9", 166.600, 88.250], ["M9", 166.600, 93.250], ["M9", 172.000, 83.250], ["M9", 172.000, 88.250],
    ["M9", 172.000, 93.250], ["M9", 177.400, 83.250], ["M9", 177.400, 88.250], ["M9", 177.400, 93.250],
    ["M9", 247.600, 83.250], ["M9", 247.600, 88.250], ["M9", 247.600, 93.250], ["M9", 253.000, 83.250],
    ["M9", 253.000, 88.250], ["M9", 253.000, 93.250], ["M9", 258.400, 83.250], ["M9", 258.400, 88.250],
    ["M9", 258.400, 93.250], ["M9", 328.600, 83.250], ["M9", 328.600, 88.250], ["M9", 328.600, 93.250],
    ["M9", 334.000, 83.250], ["M9", 334.000, 88.250], ["M9", 334.000, 93.250], ["M9", 339.400, 83.250],
    ["M9", 339.400, 88.250], ["M9", 339.400, 93.250], ["M9", 404.200, 83.250], ["M9", 404.200, 88.250],
    ["M9", 404.200, 93.250], ["M9", 409.600, 83.250], ["M9", 409.600, 88.250], ["M9", 409.600, 93.250],
    ["M9", 415.000, 83.250], ["M9", 415.000, 88.250], ["M9", 415.000, 93.250], ["M9", 485.200, 83.250],
    ["M9", 485.200, 88.250], ["M9", 485.200, 93.250], ["M9", 490.600, 83.250], ["M9", 490.600, 88.250],
    ["M9", 490.600, 93.250], ["M9", 496.000, 83.250], ["M9", 496.000, 88.250], ["M9", 496.000, 93.250],
    ["M9", 47.800, 123.250], ["M9", 47.800, 128.250], ["M9", 47.800, 133.250], ["M9", 53.200, 123.250],
    ["M9", 53.200, 128.250], ["M9", 53.200, 133.250], ["M9", 58.600, 123.250], ["M9", 58.600, 128.250],
    ["M9", 58.600, 133.250], ["M9", 128.800, 123.250], ["M9", 128.800, 128.250], ["M9", 128.800, 133.250],
    ["M9", 134.200, 123.250], ["M9", 134.200, 128.250], ["M9", 134.200, 133.250], ["M9", 139.600, 123.250],
    ["M9", 139.600, 128.250], ["M9", 139.600, 133.250], ["M9", 204.400, 123.250], ["M9", 204.400, 128.250],
    ["M9", 204.400, 133.250], ["M9", 209.800, 123.250], ["M9", 209.800, 128.250], ["M9", 209.800, 133.250],
    ["M9", 215.200, 123.250], ["M9", 215.200, 128.250], ["M9", 215.200, 133.250], ["M9", 285.400, 123.250],
    ["M9", 285.400, 128.250], ["M9", 285.400, 133.250], ["M9", 290.800, 123.250], ["M9", 290.800, 128.250],
    ["M9", 290.800, 133.250], ["M9", 296.200, 123.250], ["M9", 296.200, 128.250], ["M9", 296.200, 133.250],
    ["M9", 366.400, 123.250], ["M9", 366.400, 128.250], ["M9", 366.400, 133.250], ["M9", 371.800, 123.250],
    ["M9", 371.800, 128.250], ["M9", 371.800, 133.250], ["M9", 377.200, 123.250], ["M9", 377.200, 128.250],
    ["M9", 377.200, 133.250], ["M9", 447.400, 123.250], ["M9", 447.400, 128.250], ["M9", 447.400, 133.250],
    ["M9", 452.800, 123.250], ["M9", 452.800, 128.250], ["M9", 452.800, 133.250], ["M9", 458.200, 123.250],
    ["M9", 458.200, 128.250], ["M9", 458.200, 133.250], ["M9", 4.600, 163.250], ["M9", 4.600, 168.250],
    ["M9", 4.600, 173.250], ["M9", 10.000, 163.250], ["M9", 10.000, 168.250], ["M9", 10.000, 173.250],
    ["M9", 15.400, 163.250], ["M9", 15.400, 168.250], ["M9", 15.400, 173.250], ["M9", 85.600, 163.250],
    ["M9", 85.600, 168.250], ["M9", 85.600, 173.250], ["M9", 91.000, 163.250], ["M9", 91.000, 168.250],
    ["M9", 91.000, 173.250], ["M9", 96.400, 163.250], ["M9", 96.400, 168.250], ["M9", 96.400, 173.250],
    ["M9", 166.600, 163.250], ["M9", 166.600, 168.250], ["M9", 166.600, 173.250], ["M9", 172.000, 163.250],
    ["M9", 172.000, 168.250], ["M9", 172.000, 173.250], ["M9", 177.400, 163.250], ["M9", 177.400, 168.250],
    ["M9", 177.400, 173.250], ["M9", 247.600, 163.250], ["M9", 247.600, 168.250], ["M9", 247.600, 173.250],
    ["M9", 253.000, 163.250], ["M9", 253.000, 168.250], ["M9", 253.000, 173.250], ["M9", 258.400, 163.250],
    ["M9", 258.400, 168.250], ["M9", 258.400, 173.250], ["M9", 328.600, 163.250], ["M9", 328.600, 168.250],
    ["M9", 328.600, 173.250], ["M9", 334.000, 163.250], ["M9", 334.000, 168.250], ["M9", 334.000, 173.250],
    ["M9", 339.400, 163.250], ["M9", 339.400, 168.250], ["M9", 339.400, 173.250], ["M9", 404.200, 163.250],
    ["M9", 404.200, 168.250], ["M9", 404.200, 173.250], ["M9", 409.600, 163.250], ["M9", 409.600, 168.250],
    ["M9", 409.600, 173.250], ["M9", 415.000, 163.250], ["M9", 415.000, 168.250], ["M9", 415.000, 173.250],
    ["M9", 485.200, 163.250], ["M9", 485.200, 168.250], ["M9", 485.200, 173.250], ["M9", 490.600, 163.250],
    ["M9", 490.600, 168.250], ["M9", 490.600, 173.250], ["M9", 496.000, 163.250], ["M9", 496.000, 168.250],
    ["M9", 496.000, 173.250], ["M9", 47.800, 203.250], ["M9", 47.800, 208.250], ["M9", 47.800, 213.250],
    ["M9", 53.200, 203.250], ["M9", 53.200, 208.250], ["M9", 53.200, 213.250], ["M9", 58.600, 203.250],
    ["M9", 58.600, 208.250], ["M9", 58.600, 213.250], ["M9", 128.800, 203.250], ["M9", 128.800, 208.250],
    ["M9", 128.800, 213.250], ["M9", 134.200, 203.250], ["M9", 134.200, 208.250], ["M9", 134.200, 213.250],
    ["M9", 139.600, 203.250], ["M9", 139.600, 208.250], ["M9", 139.600, 213.250], ["M9", 204.400, 203.250],
    ["M9", 204.400, 208.250], ["M9", 204.400, 213.250], ["M9", 209.800, 203.250], ["M9", 209.800, 208.250],
    ["M9", 209.800, 213.250], ["M9", 215.200, 203.250], ["M9", 215.200, 208.250], ["M9", 215.200, 213.250],
    ["M9", 285.400, 203.250], ["M9", 285.400, 208.250], ["M9", 285.400, 213.250], ["M9", 290.800, 203.250],
    ["M9", 290.800, 208.250], ["M9", 290.800, 213.250], ["M9", 296.200, 203.250], ["M9", 296.200, 208.250],
    ["M9", 296.200, 213.250], ["M9", 366.400, 203.250], ["M9", 366.400, 208.250], ["M9", 366.400, 213.250],
    ["M9", 371.800, 203.250], ["M9", 371.800, 208.250], ["M9", 371.800, 213.250], ["M9", 377.200, 203.250],
    ["M9", 377.200, 208.250], ["M9", 377.200, 213.250], ["M9", 447.400, 203.250], ["M9", 447.400, 208.250],
    ["M9", 447.400, 213.250], ["M9", 452.800, 203.250], ["M9", 452.800, 208.250], ["M9", 452.800, 213.250],
    ["M9", 458.200, 203.250], ["M9", 458.200, 208.250], ["M9", 458.200, 213.250], ["M9", 4.600, 243.250],
    ["M9", 4.600, 248.250], ["M9", 4.600, 253.250], ["M9", 10.000, 243.250], ["M9", 10.000, 248.250],
    ["M9", 10.000, 253.250], ["M9", 15.400, 243.250], ["M9", 15.400, 248.250], ["M9", 15.400, 253.250],
    ["M9", 85.600, 243.250], ["M9", 85.600, 248.250], ["M9", 85.600, 253.250], ["M9", 91.000, 243.250],
    ["M9", 91.000, 248.250], ["M9", 91.000, 253.250], ["M9", 96.400, 243.250], ["M9", 96.400, 248.250],
    ["M9", 96.400, 253.250], ["M9", 166.600, 243.250], ["M9", 166.600, 248.250], ["M9", 166.600, 253.250],
    ["M9", 172.000, 243.250], ["M9", 172.000, 248.250], ["M9", 172.000, 253.250], ["M9", 177.400, 243.250],
    ["M9", 177.400, 248.250], ["M9", 177.400, 253.250], ["M9", 247.600, 243.250], ["M9", 247.600, 248.250],
    ["M9", 247.600, 253.250], ["M9", 253.000, 243.250], ["M9", 253.000, 248.250], ["M9", 253.000, 253.250],
    ["M9", 258.400, 243.250], ["M9", 258.400, 248.250], ["M9", 258.400, 253.250], ["M9", 328.600, 243.250],
    ["M9", 328.600, 248.250], ["M9", 328.600, 253.250], ["M9", 334.000, 243.250], ["M9", 334.000, 248.250],
    ["M9", 334.000, 253.250], ["M9", 339.400, 243.250], ["M9", 339.400, 248.250], ["M9", 339.400, 253.250],
    ["M9", 404.200, 243.250], ["M9", 404.200, 248.250], ["M9", 404.200, 253.250], ["M9", 409.600, 243.250],
    ["M9", 409.600, 248.250], ["M9", 409.600, 253.250], ["M9", 415.000, 243.250], ["M9", 415.000, 248.250],
    ["M9", 415.000, 253.250], ["M9", 485.200, 243.250], ["M9", 485.200, 248.250], ["M9", 485.200, 253.250],
    ["M9", 490.600, 243.250], ["M9", 490.600, 248.250], ["M9", 490.600, 253.250], ["M9", 496.000, 243.250],
    ["M9", 496.000, 248.250], ["M9", 496.000, 253.250],
]
sources.VSS = [
    ["M9", 45.100, 3.250], ["M9", 45.100, 8.250], ["M9", 45.100, 13.250], ["M9", 50.500, 3.250],
    ["M9", 50.500, 8.250], ["M9", 50.500, 13.250], ["M9", 55.900, 3.250], ["M9", 55.900, 8.250],
    ["M9", 55.900, 13.250], ["M9", 126.100, 3.250], ["M9", 126.100, 8.250], ["M9", 126.100, 13.250],
    ["M9", 131.500, 3.250], ["M9", 131.500, 8.250], ["M9", 131.500, 13.250], ["M9", 136.900, 3.250],
    ["M9", 136.900, 8.250], ["M9", 136.900, 13.250], ["M9", 207.100, 3.250], ["M9", 207.100, 8.250],
    ["M9", 207.100, 13.250], ["M9", 212.500, 3.250], ["M9", 212.500, 8.250], ["M9", 212.500, 13.250],
    ["M9", 217.900, 3.250], ["M9", 217.900, 8.250], ["M9", 217.900, 13.250], ["M9", 288.100, 3.250],
    ["M9", 288.100, 8.250], ["M9", 288.100, 13.250], ["M9", 293.500, 3.250], ["M9", 293.500, 8.250],
    ["M9", 293.500, 13.250], ["M9", 298.900, 3.250], ["M9", 298.900, 8.250], ["M9", 298.900, 13.250],
    ["M9", 369.100, 3.250], ["M9", 369.100, 8.250], ["M9", 369.100, 13.250], ["M9", 374.500, 3.250],
    ["M9", 374.500, 8.250], ["M9", 374.500, 13.250], ["M9", 379.900, 3.250], ["M9", 379.900, 8.250],
    ["M9", 379.900, 13.250], ["M9", 444.700, 3.250], ["M9", 444.700, 8.250], ["M9", 444.700, 13.250],
    ["M9", 450.100, 3.250], ["M9", 450.100, 8.250], ["M9", 450.100, 13.250], ["M9", 455.500, 3.250],
    ["M9", 455.500, 8.250], ["M9", 455.500, 13.250], ["M9", 7.300, 43.250], ["M9", 7.300, 48.250],
    ["M9", 7.300, 53.250], ["M9", 12.700, 43.250], ["M9", 12.700, 48.250], ["M9", 12.700, 53.250],
    ["M9", 18.100, 43.250], ["M9", 18.100, 48.250], ["M9", 18.100, 53.250], ["M9", 88.300, 43.250],
    ["M9", 88.300, 48.250], ["M9", 88.300, 53.250], ["M9", 93.700, 43.250], ["M9", 93.700, 48.250],
    ["M9", 93.700, 53.250], ["M9", 99.100, 43.250], ["M9", 99.100, 48.250], ["M9", 99.100, 53.250],
    ["M9", 169.300, 43.250], ["M9", 169.300, 48.250], ["M9", 169.300, 53.250], ["M9", 174.700, 43.250],
    ["M9", 174.700, 48.250], ["M9", 174.700, 53.250], ["M9", 244.900, 43.250], ["M9", 244.900, 48.250],
    ["M9", 244.900, 53.250], ["M9", 250.300, 43.250], ["M9", 250.300, 48.250], ["M9", 250.300, 53.250],
    ["M9", 255.700, 43.250], ["M9", 255.700, 48.250], ["M9", 255.700, 53.250], ["M9", 325.900, 43.250],
    ["M9", 325.900, 48.250], ["M9", 325.900, 53.250], ["M9", 331.300, 43.250], ["M9", 331.300, 48.250],
    ["M9", 331.300, 53.250], ["M9", 336.700, 43.250], ["M9", 336.700, 48.250], ["M9", 336.700, 53.250],
    ["M9", 406.900, 43.250], ["M9", 406.900, 48.250], ["M9", 406.900, 53.250], ["M9", 412.300, 43.250],
    ["M9", 412.300, 48.250], ["M9", 412.300, 53.250], ["M9", 417.700, 43.250], ["M9", 417.700, 48.250],
    ["M9", 417.700, 53.250], ["M9", 487.900, 43.250], ["M9", 487.900, 48.250], ["M9", 487.900, 53.250],
    ["M9", 493.300, 43.250], ["M9", 493.300, 48.250], ["M9", 493.300, 53.250], ["M9", 498.700, 43.250],
    ["M9", 498.700, 48.250], ["M9", 498.700, 53.250], ["M9", 45.100, 83.250], ["M9", 45.100, 88.250],
    ["M9", 45.100, 93.250], ["M9", 50.500, 83.250], ["M9", 50.500, 88.250], ["M9", 50.500, 93.250],
    ["M9", 55.900, 83.250], ["M9", 55.900, 88.250], ["M9", 55.900, 93.250], ["M9", 126.100, 83.250],
    ["M9", 126.100, 88.250], ["M9", 126.100, 93.250], ["M9", 131.500, 83.250], ["M9", 131.500, 88.250],
    ["M9", 131.500, 93.250], ["M9", 136.900, 83.250], ["M9", 136.900, 88.250], ["M9", 136.900, 93.250],
    ["M9", 207.100, 83.250], ["M9", 207.100, 88.250], ["M9", 207.100, 93.250], ["M9", 212.500, 83.250],
    ["M9", 212.500, 88.250], ["M9", 212.500, 93.250], ["M9", 217.900, 83.250], ["M9", 217.900, 88.250],
    ["M9", 217.900, 93.250], ["M9", 288.100, 83.250], ["M9", 288.100, 88.250], ["M9", 288.100, 93.250],
    ["M9", 293.500, 83.250], ["M9", 293.500, 88.250], ["M9", 293.500, 93.250], ["M9", 298.900, 83.250],
    ["M9", 298.900, 88.250], ["M9", 298.900, 93.250], ["M9", 369.100, 83.250], ["M9", 369.100, 88.250],
    ["M9", 369.100, 93.250], ["M9", 374.500, 83.250], ["M9", 374.500, 88.250], ["M9", 374.500, 93.250],
    ["M9", 379.900, 83.250], ["M9", 379.900, 88.250], ["M9", 379.900, 93.250], ["M9", 444.700, 83.250],
    ["M9", 444.700, 88.250], ["M9", 444.700, 93.250], ["M9", 450.100, 83.250], ["M9", 450.100, 88.250],
    ["M9", 450.100, 93.250], ["M9", 455.500, 83.250], ["M9", 455.500, 88.250], ["M9", 455.500, 93.250],
    ["M9", 7.300, 123.250], ["M9", 7.300, 128.250], ["M9", 7.300, 133.250], ["M9", 12.700, 123.250],
    ["M9", 12.700, 128.250], ["M9", 12.700, 133.250], ["M9", 18.100, 123.250], ["M9", 18.100, 128.250],
    ["M9", 18.100, 133.250], ["M9", 88.300, 123.250], ["M9", 88.300, 128.250], ["M9", 88.300, 133.250],
    ["M9", 93.700, 123.250], ["M9", 93.700, 128.250], ["M9", 93.700, 133.250], ["M9", 99.100, 123.250],
    ["M9", 99.100, 128.250], ["M9", 99.100, 133.250], ["M9", 169.300, 123.250], ["M9", 169.300, 128.250],
    ["M9", 169.300, 133.250], ["M9", 174.700, 123.250], ["M9", 174.700, 128.250], ["M9", 174.700, 133.250],
    ["M9", 244.900, 123.250], ["M9", 244.900, 128.250], ["M9", 244.900, 133.250], ["M9", 250.300, 123.250],
    ["M9", 250.300, 128.250], ["M9", 250.300, 133.250], ["M9", 255.700, 123.250], ["M9", 255.700, 128.250],
    ["M9", 255.700, 133.250], ["M9", 325.900, 123.250], ["M9", 325.900, 128.250], ["M9", 325.900, 133.250],
    ["M9", 331.300, 123.250], ["M9", 331.300, 128.250], ["M9", 331.300, 133.250], ["M9", 336.700, 123.250],
    ["M9", 336.700, 128.250], ["M9", 336.700, 133.250], ["M9", 406.900, 123.250], ["M9", 406.900, 128.250],
    ["M9", 406.900, 133.250], ["M9", 412.300, 123.250], ["M9", 412.300, 128.250], ["M9", 412.300, 133.250],
    ["M9", 417.700, 123.250], ["M9", 417.700, 128.250], ["M9", 417.700, 133.250], ["M9", 487.900, 123.250],
    ["M9", 487.900, 128.250], ["M9", 487.900, 133.250], ["M9", 493.300, 123.250], ["M9", 493.300, 128.250],
    ["M9", 493.300, 133.250], ["M9", 498.700, 123.250], ["M9", 498.700, 128.250], ["M9", 498.700, 133.250],
    ["M9", 45.100, 163.250], ["M9", 45.100, 168.250], ["M9", 45.100, 173.250], ["M9", 50.500, 163.250],
    ["M9", 50.500, 168.250], ["M9", 50.500, 173.250], ["M9", 55.900, 163.250], ["M9", 55.900, 168.250],
    ["M9", 55.900, 173.250], ["M9", 126.100, 163.250], ["M9", 126.100, 168.250], ["M9", 126.100, 173.250],
    ["M9", 131.500, 163.250], ["M9", 131.500, 168.250], ["M9", 131.500, 173.250], ["M9", 136.900, 163.250],
    ["M9", 136.900, 168.250], ["M9", 136.900, 173.250], ["M9", 207.100, 163.250], ["M9", 207.100, 168.250],
    ["M9", 207.100, 173.250], ["M9", 212.500, 163.250], ["M9", 212.500, 168.250], ["M9", 212.500, 173.250],
    ["M9", 217.900, 163.250], ["M9", 217.900, 168.250], ["M9", 217.900, 173.250], ["M9", 288.100, 163.250],
    ["M9", 288.100, 168.250], ["M9", 288.100, 173.250], ["M9", 293.500, 163.250], ["M9", 293.500, 168.250],
    ["M9", 293.500, 173.250], ["M9", 298.900, 163.250], ["M9", 298.900, 168.250], ["M9", 298.900, 173.250],
    ["M9", 369.100, 163.250], ["M9", 369.100, 168.250], ["M9", 369.100, 173.250], ["M9", 374.500, 163.250],
    ["M9", 374.500, 168.250], ["M9", 374.500, 173.250], ["M9", 379.900, 163.250], ["M9", 379.900, 168.250],
    ["M9", 379.900, 173.250], ["M9", 444.700, 163.250], ["M9", 444.700, 168.250], ["M9", 444.700, 173.250],
    ["M9", 450.100, 163.250], ["M9", 450.100, 168.250], ["M9", 450.100, 173.250], ["M9", 455.500, 163.250],
    ["M9", 455.500, 168.250], ["M9", 455.500, 173.250], ["M9", 7.300, 203.250], ["M9", 7.300, 208.250],
    ["M9", 7.300, 213.250], ["M9", 12.700, 203.250], ["M9", 12.700, 208.250], ["M9", 12.700, 213.250],
    ["M9", 18.100, 203.250], ["M9", 18.100, 208.250], ["M9", 18.100, 213.250], ["M9", 88.300, 203.250],
    ["M9", 88.300, 208.250], ["M9", 88.300, 213.250], ["M9", 93.700, 203.250], ["M9", 93.700, 208.250],
    ["M9", 93.700, 213.250], ["M9", 99.100, 203.250], ["M9", 99.100, 208.250], ["M9", 99.100, 213.250],
    ["M9", 169.300, 203.250], ["M9", 169.300, 208.250], ["M9", 169.300, 213.250], ["M9", 174.700, 203.250],
    ["M9", 174.700, 208.250], ["M9", 174.700, 213.250], ["M9", 244.900, 203.250], ["M9", 244.900, 208.250],
    ["M9", 244.900, 213.250], ["M9", 250.300, 203.250], ["M9", 250.300, 208.250], ["M9", 250.300, 213.250],
    ["M9", 255.700, 203.250], ["M9", 255.700, 208.250], ["M9", 255.700, 213.250], ["M9", 325.900, 203.250],
    ["M9", 325.900, 208.250], ["M9", 325.900, 213.250], ["M9", 331.300, 203.250], ["M9", 331.300, 208.250],
    ["M9", 331.300, 213.250], ["M9", 336.700, 203.250], ["M9", 336.700, 208.250], ["M9", 336.700, 213.250],
    ["M9", 406.900, 203.250], ["M9", 406.900, 208.250], ["M9", 406.900, 213.250], ["M9", 412.300, 203.250],
    ["M9", 412.300, 208.250], ["M9", 412.300, 213.250], ["M9", 417.700, 203.250], ["M9", 417.700, 208.250],
    ["M9", 417.700, 213.250], ["M9", 487.900, 203.250], ["M9", 487.900, 208.250], ["M9", 487.900, 213.250],
    ["M9", 493.300, 203.250], ["M9", 493.300, 208.250], ["M9", 493.300, 213.250], ["M9", 498.700, 203.250],
    ["M9", 498.700, 208.250], ["M9", 498.700, 213.250], ["M9", 45.100, 243.250], ["M9", 45.100, 248.250],
    ["M9", 45.100, 253.250], ["M9", 50.500, 243.250], ["M9", 50.500, 248.250], ["M9", 50.500, 253.250],
    ["M9", 55.900, 243.250], ["M9", 55.900, 248.250], ["M9", 55.900, 253.250], ["M9", 126.100, 243.250],
    ["M9", 126.100, 248.250], ["M9", 126.100, 253.250], ["M9", 131.500, 243.250], ["M9", 131.500, 248.250],
    ["M9", 131.500, 253.250], ["M9", 136.900, 243.250], ["M9", 136.900, 248.250], ["M9", 136.900, 253.250],
    ["M9", 207.100, 243.250], ["M9", 207.100, 248.250], ["M9", 207.100, 253.250], ["M9", 212.500, 243.250],
    ["M9", 212.500, 248.250], ["M9", 212.500, 253.250], ["M9", 217.900, 243.250], ["M9", 217.900, 248.250],
    ["M9", 217.900, 253.250], ["M9", 288.100, 243.250], ["M9", 288.100, 248.250], ["M9", 288.100, 253.250],
    ["M9", 293.500, 243.250], ["M9", 293.500, 248.250], ["M9", 293.500, 253.250], ["M9", 298.900, 243.250],
    ["M9", 298.900, 248.250], ["M9", 298.900, 253.250], ["M9", 369.100, 243.250], ["M9", 369.100, 248.250],
    ["M9", 369.100, 253.250], ["M9", 374.500, 243.250], ["M9", 374.500, 248.250], ["M9", 374.500, 253.250],
    ["M9", 379.900, 243.250], ["M9", 379.900, 248.250], ["M9", 379.900, 253.250], ["M9", 444.700, 243.250],
    ["M9", 444.700, 248.250], ["M9", 444.700, 253.250], ["M9", 450.100, 243.250], ["M9", 450.100, 248.250],
    ["M9", 450.100, 253.250], ["M9", 455.500, 243.250], ["M9", 455.500, 248.250], ["M9", 455.500, 253.250],
]
