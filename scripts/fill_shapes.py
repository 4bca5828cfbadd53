import argparse
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="metal fill of the chip that lies over the partition, in the partition's coordinates")
parser.add_argument("gds", help="the chip's filled GDS")
parser.add_argument("--def", dest="def_file", required=True, help="the partition's DEF, for its die area")
parser.add_argument("--partition", default="fsi_core")
parser.add_argument("--layer", action="append", default=[], metavar="NAME:NUMBER",
                    help="a metal layer by its LEF name and GDS number; fill is datatype 22")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.gds)
top = layout.top_cell()

placements = [instance for instance in top.each_inst() if instance.cell.name == arguments.partition]
if len(placements) != 1:
    sys.exit(f"fill_shapes: {len(placements)} instances of {arguments.partition} in {arguments.gds}")
placement = placements[0]
to_partition = placement.cplx_trans.inverted()

# the die area of the DEF rather than the cell's extent, which the pins and straps overhang
die = None
dbu_per_micron = None
with open(arguments.def_file) as def_file:
    for line in def_file:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        elif line.startswith("DIEAREA") and dbu_per_micron:
            numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:5]]
            die = db.DBox(*[number / dbu_per_micron for number in numbers])
            break
if die is None or die.empty():
    sys.exit(f"fill_shapes: no units or die area in {arguments.def_file}")
outline = db.Region(die.to_itype(layout.dbu))

# rows of LEF layer name and box in database units of the partition's DEF
written = 0
with open(arguments.output, "w") as output:
    output.write(f"# fill of {arguments.gds} over {arguments.partition}, die area {die}\n")
    for pair in arguments.layer:
        name, number = pair.split(":")
        fill = db.Region(top.begin_shapes_rec_overlapping(layout.layer(int(number), 22), placement.bbox()))
        if fill.is_empty():
            sys.exit(f"fill_shapes: no fill on {name} ({number}/22)")

        # back into the partition's frame, clipped to its outline
        fill.transform(to_partition)
        fill &= outline
        boxes = fill.decompose_trapezoids_to_region(db.Polygon.TD_simple)
        count = 0
        scale = layout.dbu * dbu_per_micron
        for polygon in boxes.each():
            if not polygon.is_box():
                sys.exit(f"fill_shapes: {name} left a piece that is not a box: {polygon}")
            box = polygon.bbox()
            output.write(f"{name} {round(box.left * scale)} {round(box.bottom * scale)} "
                         f"{round(box.right * scale)} {round(box.top * scale)}\n")
            count += 1
        area = fill.area() * layout.dbu * layout.dbu
        print(f"{name}: {count} boxes, {area:.0f} um2 over {arguments.partition}")
        written += count

print(f"fill_shapes: {written} boxes in {arguments.output}")
