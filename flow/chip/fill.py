import os

import klayout.db as db
import klayout.tl as tl

layout = db.Layout()
layout.read(os.environ["IN"])
top = layout.top_cell()
dbu = layout.dbu
threads = int(os.environ.get("THREADS", "1"))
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
# are filled over the partition too, since it carries no metal fill of its own, but
# Metal1 to Metal4 never over its memories.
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
        for inner in instance.cell.each_inst():
            if inner.cell.name.startswith(memory_prefix):
                memory_outlines.insert(inner.bbox().transformed(instance.trans))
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
    ("TopMetal1", (126,), 5.0, 10.0, 8.05, 13.05, [((126, 0), 3.0), ((26, 0), 4.9)]),
    ("TopMetal2", (134,), 5.0, 10.0, 8.05, 13.05, [((134, 0), 3.0), ((26, 0), 4.9)]),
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

# Metal1 to Metal5 are filled in two tiers on one grid of 5.0 um cells with 0.42 um
# lanes between them. A cell well clear of drawn metal gets one square, which sets the
# density of open areas. What is left is cut across the routing direction into strips,
# which reach the small gaps between the partition's wires.
cut = 0.42
cell_size = 5.0
pitch = cell_size + cut
die = top.bbox()
lanes_x = db.Region()
lanes_y = db.Region()
for step in range(die.width() // um(pitch) + 2):
    lanes_x.insert(db.Box(um(step * pitch - cut / 2), die.bottom, um(step * pitch + cut / 2), die.top))
for step in range(die.height() // um(pitch) + 2):
    lanes_y.insert(db.Box(die.left, um(step * pitch - cut / 2), die.right, um(step * pitch + cut / 2)))

# A piece near a tile's edge depends on cells and strips up to about 17 um away, so the
# frame must be wider than that, or two tiles cut the same piece differently at their
# seam. Pieces that come out of the cuts with a neck or a gap under the kit's limits
# are trimmed twice and then dropped. The trim is snapped to the 5 nm grid, because
# the markers of the checks stick out by one database unit.
tile_script = """
var frame = _tile.sized(border);
var free = (area & frame) - metal.sized(strip_keep);
var cells = (free.sized(strip_keep - square_keep) - lanes_x - lanes_y).with_area(cell_area, nil, false);
var along = vertical ? lanes_y : lanes_x;
var across = vertical ? lanes_x : lanes_y;
var rest = free - cells.sized(square_gap) - along;
var pieces = rest.sized(-half_width).sized(half_width);
var wide = vertical ? pieces.with_bbox_width(cell_size + 1, nil, false) : pieces.with_bbox_height(cell_size + 1, nil, false);
pieces = (pieces - wide) + (wide - across).sized(-half_width).sized(half_width);
var faults = (pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)).extents;
pieces = (pieces - faults.sized(space).snapped(grid, grid)).sized(-half_width).sized(half_width);
faults = (pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)).extents;
pieces = (pieces - faults.sized(space).snapped(grid, grid)).sized(-half_width).sized(half_width);
faults = (pieces.width_check(width).polygons(1) + pieces.space_check(space).polygons(1)).extents;
_output(fill, cells.sized(-square_inset) + (pieces - pieces.interacting(faults)));
_output(drawn, metal.merged.area(_tile.bbox));
"""

# Metal2 carries the least drawn metal, so its squares are larger and its strips come
# closer to the wires and the squares.
metal_fills = [
    # name, layer, vertical routing, over memories, square size, strip gap to squares, strip keep-out
    ("Metal1", 8, False, False, 3.4, 3.0, 0.8),
    ("Metal2", 10, True, False, 4.0, 0.42, 0.45),
    ("Metal3", 30, False, False, 3.4, 3.0, 0.8),
    ("Metal4", 50, True, False, 3.4, 3.0, 0.8),
    ("Metal5", 67, False, True, 3.4, 3.0, 0.8),
]
square_keep = 1.4
frame = 25.0
die_area = die.area() * dbu * dbu
for name, number, vertical, over_memories, square, square_gap, strip_keep in metal_fills:
    area = inside_seal - pad_outlines.sized(um(2.0))
    if not over_memories:
        area -= memory_outlines.sized(um(2.0))
    for blocked, distance in (((number, 23), 0.0), ((number, 24), 0.0), ((160, 0), 0.0), ((26, 0), 1.0)):
        area -= shapes(*blocked, set()).sized(um(distance))

    metal = top.begin_shapes_rec(layer(number, 0))
    fill = db.Region()
    drawn = tl.Value(0.0)
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.threads = threads
    processor.tile_size(300.0, 300.0)
    processor.tile_origin(0.0, 0.0)
    processor.tile_border(frame, frame)
    processor.input("metal", metal)
    processor.input("area", area)
    processor.input("lanes_x", lanes_x)
    processor.input("lanes_y", lanes_y)
    processor.var("vertical", vertical)
    processor.var("border", um(frame))
    processor.var("strip_keep", um(strip_keep))
    processor.var("square_keep", um(square_keep))
    processor.var("square_gap", um(square_gap))
    processor.var("square_inset", um((cell_size - square) / 2))
    processor.var("cell_size", um(cell_size))
    processor.var("cell_area", um(cell_size) * um(cell_size))
    processor.var("half_width", um(0.5))
    processor.var("width", um(1.0))
    processor.var("space", um(0.42))
    processor.var("grid", um(0.005))
    processor.output("fill", fill)
    processor.output("drawn", drawn)
    processor.queue(tile_script)
    processor.execute(f"{name} fill")

    fill.merge()
    cell = layout.create_cell(f"fill_{name}")
    cell.shapes(layer(number, 22)).insert(fill)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))
    density = (drawn.value + fill.area()) * dbu * dbu / die_area
    print(f"{name}: {fill.count()} fill shapes, {100 * density:.1f}% with drawn metal")

layout.write(os.environ["OUT"])
