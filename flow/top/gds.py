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

# CELLS FROM THE KIT AND THE BANK
# Cells drawn from their LEF are emptied and take the kit's layout, and the bank takes its own GDS. The bank's
# GDS holds the kit's cells too; those overwrite the same cells of the kit, not add to them.
kit_cells = set()
for path in gds_files.split():  # noqa: F821
    kit_cells |= names_in(path)
if block not in names_in(block_gds):  # noqa: F821
    fail(f"no cell {block} in {block_gds}")  # noqa: F821
used = {layout.cell(index).name for index in top.each_child_cell()}
missing = sorted(used - kit_cells - {block} - {name for name in used if name.startswith("VIA")})  # noqa: F821
if missing:
    fail(f"no layout for {', '.join(missing)}")
for cell in layout.each_cell():
    if cell.name in kit_cells or cell.name == block:  # noqa: F821
        cell.clear()
for path in gds_files.split():  # noqa: F821
    layout.read(path)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
layout.read(block_gds, block_options)  # noqa: F821
bank = layout.cell(block)  # noqa: F821
if bank.is_empty() or bank.bbox().empty():
    fail(f"{block} is empty after reading {block_gds}")  # noqa: F821

# PORTS
# The top's pin shapes are drawn metal too, so that wires and bump straps meet metal at the die's edge.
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
renamed = sorted(cell.name for cell in result.each_cell() if "$" in cell.name)
if renamed:
    fail(f"cells that came twice under one name: {', '.join(renamed[:5])}")
result.write(out_file)  # noqa: F821
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty())
print(f"GDS: {out_file} with {sum(1 for _ in result.each_cell())} cells; empty, as black boxes: {', '.join(empty) or 'none'}")  # noqa: F821
