# Moves the fill that the DEF reader puts in a cell of its own (TOP_DEF_FILL) into the block's top cell, and
# holds each fill layer of the GDS to the DEF's FILLS, shape for shape, on the kit's fill datatype.
# Run as: klayout -zz -rd gds=FILE -rd def_file=FILE -r scripts/gds_fill.py
import re
import sys
import pya

# KLayout ends with status 0 on sys.exit with a message, so a failure prints its line and exits with 1.
def fail(message):
    print(f"gds_fill: FAIL {message}")
    sys.exit(1)


FILL_LAYERS = {"li1": (56, 28), "met1": (36, 28), "met2": (41, 28), "met3": (34, 28), "met4": (51, 28), "met5": (59, 28)}

# Fill shapes of the DEF by layer
expected = {}
with open(def_file) as lines:
    in_fills = False
    layer = None
    for line in lines:
        if line.startswith("FILLS "):
            in_fills = True
        elif line.startswith("END FILLS"):
            break
        elif in_fills:
            match = re.search(r"LAYER (\S+)", line)
            if match:
                layer = match.group(1)
            rects = len(re.findall(r"RECT", line))
            if rects and layer not in FILL_LAYERS:
                fail(f"fill on {layer}, which has no fill layer in the kit")
            expected[layer] = expected.get(layer, 0) + rects

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

# The reader's fill cell, flattened into the top cell
fill_cell = layout.cell(f"{top.name}_DEF_FILL")
if fill_cell is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill_cell.cell_index():
            instance.flatten()
    layout.delete_cell(fill_cell.cell_index())

found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = top.shapes(index).size()
    for name, (number, datatype) in FILL_LAYERS.items():
        if (info.layer, info.datatype) == (number, datatype) and count:
            found[name] = count
    if info.name.endswith(".FILL") or (info.datatype == 28 and (info.layer, 28) not in FILL_LAYERS.values() and count):
        fail(f"{count} shapes on {info}, not a fill layer of the kit")

failed = False
for name in sorted(set(expected) | set(found)):
    number, datatype = FILL_LAYERS[name]
    line = f"{name} {number}/{datatype}: {found.get(name, 0)} shapes, DEF {expected.get(name, 0)}"
    if found.get(name, 0) != expected.get(name, 0):
        print(f"gds_fill: FAIL {line}")
        failed = True
    else:
        print(f"gds_fill: {line}")
if failed:
    sys.exit(1)
layout.write(gds)
print(f"gds_fill: {sum(found.values())} fill shapes in the top cell of {top.name}")
