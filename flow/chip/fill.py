import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["IN"])
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# cells that take no fill are also skipped when the keep-outs are gathered
skipped = set()


def shapes(number, datatype=0):
    iterator = top.begin_shapes_rec(layer(number, datatype))
    if skipped:
        iterator.unselect_cells(list(skipped))
    return db.Region(iterator)


# fill only inside the seal ring, and never inside a pad, a bond pad or the partition:
# each of these carries its own fill or must stay as the kit drew it
inside_seal = shapes(39).holes()
if inside_seal.is_empty():
    raise SystemExit("no seal ring in the layout")
outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith(("VIA_", "sg13g2_antenna", "sealring")):
        outlines.insert(instance.bbox())
        skipped.add(instance.cell.cell_index())
free = inside_seal - outlines.sized(um(2.0))
print(f"free area {free.area() * dbu * dbu / 1e6:.3f} mm2")

# the kit's filler shapes, spacings and keep-outs
fills = [
    # name, layer, shape width, height, pitch x, y, keep-out layers with their distances
    ("Activ", 1, 3.4, 3.4, 5.0, 5.0, [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0)]),
    ("Metal1", 8, 5.0, 5.0, 7.0, 7.0, [((8, 0), 1.5)]),
    ("Metal2", 10, 5.0, 5.0, 7.0, 7.0, [((10, 0), 1.5)]),
    ("Metal3", 30, 5.0, 5.0, 7.0, 7.0, [((30, 0), 1.5)]),
    ("Metal4", 50, 5.0, 5.0, 7.0, 7.0, [((50, 0), 1.5)]),
    ("Metal5", 67, 5.0, 5.0, 7.0, 7.0, [((67, 0), 1.5)]),
    ("TopMetal1", 126, 5.0, 10.0, 8.05, 13.05, [((126, 0), 3.0)]),
    ("TopMetal2", 134, 5.0, 10.0, 8.05, 13.05, [((134, 0), 3.0)]),
]

for name, number, width, height, pitch_x, pitch_y, keep_outs in fills:
    region = free.dup()
    for (keep_number, keep_datatype), distance in keep_outs:
        region -= shapes(keep_number, keep_datatype).sized(um(distance))
    cell = layout.create_cell(f"fill_{name}")
    margin_x = (pitch_x - width) / 2
    margin_y = (pitch_y - height) / 2
    cell.shapes(layer(number, 22)).insert(db.Box(um(margin_x), um(margin_y), um(margin_x + width), um(margin_y + height)))
    before = top.child_instances()
    top.fill_region(region, cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), None)
    print(f"{name}: {top.child_instances() - before} fill arrays")

layout.write(os.environ["OUT"])
