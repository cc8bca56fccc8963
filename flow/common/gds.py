import os
import sys

import klayout.db as db


def main():
    top, def_file, out_file = sys.argv[1:4]
    lef_files = os.environ["GDS_LEFS"].split()
    cell_gds = os.environ["GDS_CELLS"].split()
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

    # DEF WITH THE PLATFORM'S LAYER MAP
    # Every path is absolute: the technology's LEF list counts from the DEF's folder otherwise, and
    # a LEF that is not found drops its vias with no more than a warning.
    technology = db.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
    options.lefdef_config.lef_files = [os.path.abspath(name) for name in lef_files]
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(def_file, options)
    if layout.cell(top) is None:
        sys.exit(f"gds: no cell {top} in {def_file}")

    # CELL LAYOUTS
    # The DEF reader draws each cell from its LEF. Those drawings are cleared and the cells' own
    # layouts are read in their place, by name. A cleared cell is marked as a ghost, which takes the
    # first layout of its name. A cell that already has a layout keeps it: the slice's GDS holds the
    # standard cells and vias again, and adding them to the ones read before would draw every shape
    # twice.
    top_index = layout.cell(top).cell_index()
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
            cell.ghost_cell = True
    cell_options = db.LoadLayoutOptions()
    cell_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
    for name in cell_gds:
        layout.read(name, cell_options)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(top).copy_tree(layout.cell(top))

    # EMPTY AND LOOSE CELLS
    # Only the cells that the DEF places are held to having a layout: some of the kit's SRAM layouts
    # hold empty leaf cells of their own.
    errors = 0
    placed = {result.cell(index).name for index in result.cell(top).each_child_cell()}
    for cell in result.each_cell():
        if cell.name in placed and cell.is_empty():
            print(f"gds: cell {cell.name} has no layout")
            errors += 1
        elif cell.name != top and cell.parent_cells() == 0:
            print(f"gds: cell {cell.name} is not placed under {top}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, no GDS written")

    result.write(out_file)
    print(f"gds: {out_file} written, {result.cells()} cells")


main()
