include = "signoff/fit_tile.limits.toml"
design = "designs/fit_tile.json"

[files]
synth = "build/flow/fit_tile/synth/synth.v"
def = "build/flow/fit_tile/final/final.def"
gds = "build/flow/fit_tile/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fit_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fit_tile/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after placement; the RTL ties the scan outputs low"

# Each tile port has a register on both sides, the top's standing beside the tile:
# outside the pin lie that register's clock-to-output, a repeater and up to 40 um of
# wire, and the skew between the two levels' trees.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2

[[allow]]
what = "unread_input"
names = ["hit_data[12]", "hit_data[13]", "hit_data[14]", "hit_data[15]", "hit_data[16]"]
reason = "the hit port carries the hit word whole; the tile takes a hit's crossing from its batch marker, whose number uses bits 11:0, and of the hit keeps only phase, layer and cell, so bits 16:12 are read by nothing"
