import os

import klayout.db as db

layout = db.Layout()
layout.read(os.environ["IN"])
top = layout.top_cell()
dbu = layout.dbu
partition_name = os.environ.get("PARTITION", "fsi_core")
memory_prefix = os.environ.get("MEMORY_PREFIX", "RM_IHPSG13")


def um(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def shapes(number, datatype, skipped):
    iterator = top.begin_shapes_rec(layer(number, datatype))
    if skipped:
        iterator.unselect_cells(list(skipped))
    return db.Region(iterator)


inside_seal = shapes(39, 0, set()).holes()
if inside_seal.is_empty():
    raise SystemExit("no seal ring in the layout")

# Pads, bond pads and the partition stay as drawn on the device layers. The metal layers
# are filled over the partition too, since it carries no metal fill of its own, but never
# over its memories.
pad_outlines = db.Region()
pad_cells = set()
partition_outline = db.Region()
partition_cells = set()
memory_outlines = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith(("VIA_", "sg13g2_antenna", "sealring")):
        continue
    if name == partition_name:
        partition_outline.insert(instance.bbox())
        partition_cells.add(instance.cell.cell_index())
        inner = instance.cell.begin_instances_rec()
        while not inner.at_end():
            if inner.inst_cell().name.startswith(memory_prefix):
                box = inner.inst_cell().bbox().transformed(inner.trans() * inner.inst_trans())
                memory_outlines.insert(box.transformed(instance.trans))
            inner.next()
    else:
        pad_outlines.insert(instance.bbox())
        pad_cells.add(instance.cell.cell_index())

device_free = inside_seal - (pad_outlines + partition_outline).sized(um(2.0))
metal_free = inside_seal - (pad_outlines + memory_outlines).sized(um(2.0))
print(f"free area {device_free.area() * dbu * dbu / 1e6:.3f} mm2 for Activ and GatPoly, "
      f"{metal_free.area() * dbu * dbu / 1e6:.3f} mm2 for metal")
print(f"{memory_outlines.merged().count()} memories kept clear")

# the kit's filler shapes, spacings and keep-outs
fills = [
    # name, layers, shape width, height, pitch x, y, keep-out layers with their distances
    ("ActivGatPoly", (1, 5), 3.4, 3.4, 5.0, 5.0,
     [((1, 0), 1.1), ((5, 0), 1.1), ((6, 0), 1.1), ((7, 0), 1.1), ((14, 0), 1.1), ((28, 0), 1.1), ((31, 0), 1.1), ((32, 0), 1.1)]),
    ("Activ", (1,), 3.4, 3.4, 5.0, 5.0, [((1, 0), 0.42), ((5, 0), 1.1), ((6, 0), 1.1), ((31, 0), 1.0)]),
    ("Metal1", (8,), 5.0, 5.0, 7.0, 7.0, [((8, 0), 1.5)]),
    ("Metal2", (10,), 5.0, 5.0, 7.0, 7.0, [((10, 0), 1.5)]),
    ("Metal3", (30,), 5.0, 5.0, 7.0, 7.0, [((30, 0), 1.5)]),
    ("Metal4", (50,), 5.0, 5.0, 7.0, 7.0, [((50, 0), 1.5)]),
    ("Metal5", (67,), 5.0, 5.0, 7.0, 7.0, [((67, 0), 1.5)]),
    ("TopMetal1", (126,), 5.0, 10.0, 8.05, 13.05, [((126, 0), 3.0)]),
    ("TopMetal2", (134,), 5.0, 10.0, 8.05, 13.05, [((134, 0), 3.0)]),
]

# GatPoly fill covers an Activ tile with 0.2 um to spare. It is needed for the global
# GatPoly density, which the partition's gates alone do not reach, and it must stay
# 1.1 um from every device shape, so those tiles are placed first with the wider keep-outs.
cap = 0.2
device_filled = db.Region()
for name, numbers, width, height, pitch_x, pitch_y, keep_outs in fills:
    device = numbers[0] == 1
    region = (device_free if device else metal_free).dup()
    skipped = pad_cells | partition_cells if device else pad_cells
    for (keep_number, keep_datatype), distance in keep_outs:
        region -= shapes(keep_number, keep_datatype, skipped).sized(um(distance))
    if device:
        region -= device_filled
    cell = layout.create_cell(f"fill_{name}")
    margin_x = (pitch_x - width) / 2
    margin_y = (pitch_y - height) / 2
    cell.shapes(layer(numbers[0], 22)).insert(db.Box(um(margin_x), um(margin_y), um(margin_x + width), um(margin_y + height)))
    if 5 in numbers:
        cell.shapes(layer(5, 22)).insert(db.Box(um(margin_x - cap), um(margin_y - cap), um(margin_x + width + cap), um(margin_y + height + cap)))
    before = top.child_instances()
    top.fill_region(region, cell.cell_index(), db.Box(0, 0, um(pitch_x), um(pitch_y)), None)
    print(f"{name}: {top.child_instances() - before} fill arrays")
    if device:
        device_filled += shapes(1, 22, pad_cells | partition_cells)

layout.write(os.environ["OUT"])
