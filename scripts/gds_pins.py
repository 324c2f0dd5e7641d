# Copies the pin shapes of a block's top cell from datatype 16, where the DEF reader puts them, onto the
# drawn metal (datatype 20), so that the wires of the level above and the layout checks reach them.
# Run as: klayout -zz -rd gds=FILE -r scripts/gds_pins.py
import pya

METALS = range(67, 73)  # li1 and met1 to met5

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
copied = 0
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.datatype == 16 and info.layer in METALS:
        drawn = layout.layer(info.layer, 20)
        top.shapes(drawn).insert(top.shapes(index))
        copied += top.shapes(index).size()
layout.write(gds)
print(f"gds_pins: {copied} pin shapes copied to the drawn metal of {top.name}")
