# Pins stream to their own datatype; the deck reads metal on the drawing datatype only,
# so each pin shape of the top cell is drawn there too.
import pya

DRAWING, PIN = 0, 251

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != PIN:
        continue
    target = layout.layer(info.layer, DRAWING)
    for shape in top.shapes(index).each():
        top.shapes(target).insert(shape)
        copied += 1
if copied == 0:
    raise SystemExit(f"no pin shapes on datatype {PIN} in {gds}")
layout.write(gds)
print(f"{copied} pin shapes of {top.name} drawn on datatype {DRAWING}")
