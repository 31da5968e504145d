import pya


# KLayout ends with status 0 on sys.exit, so a fault is raised: that ends the run with status 1.
def fail(message):
    raise RuntimeError(f"GDS: {message}")


def names_in(path):
    layout = pya.Layout()
    layout.read(path)
    return {cell.name for cell in layout.each_cell()}


# READ THE DEF
# The platform's technology gives the layer map; the LEF files are named in full, since the technology's own
# paths count from the DEF's folder.
technology = pya.Technology()
technology.load(tech_file)  # noqa: F821
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()  # noqa: F821
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)  # noqa: F821
top = layout.cell(design)  # noqa: F821
if top is None:
    fail(f"no cell {design} in {def_file}")  # noqa: F821

# CELLS FROM THE KIT
# Cells drawn from their LEF are emptied and take the kit's layout. Black boxes stay empty: only their pins,
# in the LEF, stand for them.
kit_cells = set()
for path in gds_files.split():  # noqa: F821
    kit_cells |= names_in(path)
boxes = set(black_boxes.split())  # noqa: F821
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(used - kit_cells - boxes - {name for name in used if name.startswith("VIA")})
if missing:
    fail(f"no layout for {', '.join(missing)}")
for cell in layout.each_cell():
    if cell.name in kit_cells or cell.name in boxes:
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)

# PORTS
# The ports' pin shapes are drawn metal too, so that the top's wires meet metal at the bank's edge.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        top.shapes(layout.layer(info.layer, 0)).insert(top.shapes(index))

# WRITE THE TOP CELL AND WHAT IT USES
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)  # noqa: F821
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]  # noqa: F821
if orphans:
    fail(f"cells that nothing places: {', '.join(orphans)}")
result.write(out_file)  # noqa: F821
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
print(f"GDS: {out_file} with {sum(1 for _ in result.each_cell())} cells; empty, as black boxes: {', '.join(empty) or 'none'}")  # noqa: F821
