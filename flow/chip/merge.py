import os

import klayout.db as db

# chip layout from the routed DEF, with the abstracts' cells taken from their GDS
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.environ["MAP"]
lefdef.lef_files = os.environ["LEFS"].split()
lefdef.read_lef_with_def = False
chip = db.Layout()
chip.read(os.environ["DEF"], options)
top = chip.top_cell()

# replace each abstract by its cell from the kit's or the partition's GDS
replaced = set()
for gds in os.environ["GDS_FILES"].split():
    library = db.Layout()
    library.read(gds)
    for cell in list(chip.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name in replaced:
            continue
        source = library.cell(cell.name)
        if source is None:
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced.add(cell.name)

# an abstract without a GDS (the partition before it is routed) stays an empty outline
missing = []
for instance in top.each_inst():
    name = instance.cell.name
    if name not in replaced and name not in missing and not name.startswith("VIA_"):
        instance.cell.clear()
        missing.append(name)
for name in missing:
    print(f"no GDS for {name}: left empty")

chip.write(os.environ["OUT"])
print(f"merged {len(replaced)} cells into {top.name}")
