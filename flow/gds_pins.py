import pya

# The layout's ports carry their shapes on the pin datatype alone; a copy on the drawing
# datatype lets the chip's wires and the decks see metal there.
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype != PIN_DATATYPE:
        continue
    target = layout.layer(info.layer, DRAWING_DATATYPE)
    for shape in top.shapes(index).each():
        top.shapes(target).insert(shape)
        copied += 1
if copied == 0:
    raise RuntimeError(f"no pin shape on datatype {PIN_DATATYPE} in the top cell of {gds}")
layout.write(gds)
print(f"copied {copied} pin shapes of {top.name} to datatype {DRAWING_DATATYPE}")
