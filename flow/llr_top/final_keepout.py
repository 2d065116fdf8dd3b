# Keep-out check on the top's GDS

import sys

import pya

# Layers of cells and of M1 to M5, as the platform's KLayout deck reads them
# Only these count. The DEF's placement blockage streams onto a layer of its
# own (31/0) that covers the keep-out exactly.
CHECKED = {1, 2, 7, 8, 10, 11, 12, 13, 16, 17, 18, 19, 20, 21, 25, 30, 35, 40, 45, 50, 88, 97, 98, 99, 110}

layout = pya.Layout()
layout.read(gds)  # noqa: F821 - set by klayout -rd
top = layout.top_cell()
x0, y0, x1, y1 = (float(value) for value in open(box).read().split())  # noqa: F821
print(f"final_keepout: {gds}, cell {top.name}, keep-out ({x0}, {y0}) to ({x1}, {y1}) um")  # noqa: F821

# Shrink the box by one database unit, so that shapes that only abut it pass
inside = pya.DBox(x0, y0, x1, y1).enlarged(-layout.dbu, -layout.dbu)

# Add one M2 shape in the box when asked, to see the check fail
if inject == "1":  # noqa: F821
    m2 = layout.layer(20, 0)
    top.shapes(m2).insert(pya.DBox(x0 + 1.0, y0 + 1.0, x0 + 2.0, y0 + 1.018))
    print("final_keepout: one M2 shape added in the keep-out")

found = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in CHECKED:
        continue
    shapes = top.begin_shapes_rec_touching(index, inside)
    count = 0
    first = None
    while not shapes.at_end():
        shape = shapes.shape()
        if not shape.is_text():
            count += 1
            if first is None:
                first = shape.dbbox().transformed(shapes.dtrans())
        shapes.next()
    if count:
        print(f"final_keepout: layer {info.layer}/{info.datatype}: {count} shapes, first at {first}")
        found += count

if found:
    print(f"final_keepout: FAIL, {found} shapes of cells or M1 to M5 over the keep-out")
    sys.exit(1)
print("final_keepout: PASS, no cell and nothing on M1 to M5 over the keep-out")
