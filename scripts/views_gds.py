# GDS for hand-off

import os
import shutil
import sys

import pya

# Read the settings of klayout -rd
source = globals().get("source", "")
output = globals().get("output", "")
design = globals().get("design", "")
size = globals().get("size", "")
children = globals().get("children", "")
partition = globals().get("partition", "")
report = globals().get("report", "")


def progress(text):
    print(f"views_gds: {text}", flush=True)


def fail(text):
    print(f"views_gds: FAIL {text}", flush=True)
    sys.exit(1)


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def contents(layout, cell):
    """Shapes by layer and instances by child cell, one level deep"""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    instances = {}
    for instance in cell.each_inst():
        name = instance.cell.name
        instances[name] = instances.get(name, 0) + instance.size()
    return shapes, instances


for key in ("source", "output", "design", "size"):
    if not globals().get(key):
        fail(f"{key} is not set")

# Copy the flow's GDS
progress(f"copying {source}")
try:
    os.makedirs(os.path.dirname(output), exist_ok=True)
    shutil.copyfile(source, output)
except OSError as error:
    fail(f"cannot copy {source}: {error}")

# Check the top cell and its outline
layout = read(output)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"{output} has top cells {tops}, expected {design} alone")
top = layout.top_cell()
width, height = (float(value) for value in size.split())
box = top.dbbox()
if abs(box.left) > layout.dbu or abs(box.bottom) > layout.dbu \
        or abs(box.width() - width) > layout.dbu or abs(box.height() - height) > layout.dbu:
    fail(f"{design} spans {box}, the die is {width} x {height} um")

# Check the macros placed in it
shapes, instances = contents(layout, top)
empty = []
for entry in children.split():
    name, expected = entry.split(":")
    found = instances.get(name, 0)
    if found != int(expected):
        fail(f"{design} places {found} instances of {name}, expected {expected}")
    if layout.cell(name).is_empty():
        empty.append(name)
progress(f"{design}, {box.width():.3f} x {box.height():.3f} um, {sum(instances.values())} instances"
         f" of {len(instances)} cells, {sum(shapes.values())} shapes of its own")
if empty:
    progress(f"cells without layout: {' '.join(empty)}")

# Compare the partition cell with the partition's own GDS
if partition:
    own = read(partition)
    name = own.top_cell().name
    merged = layout.cell(name)
    if merged is None:
        fail(f"{output} has no cell {name}")
    if contents(layout, merged) != contents(own, own.top_cell()):
        fail(f"cell {name} in {output} differs from the top cell of {partition}")
    progress(f"cell {name} matches {partition}")

if report:
    os.makedirs(os.path.dirname(report), exist_ok=True)
    with open(report, "w") as handle:
        handle.write(f"empty_cells {' '.join(empty) or 'none'}\n")
progress(f"PASS {output}")
