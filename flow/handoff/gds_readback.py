import sys

import klayout.db as db


def read(name):
    layout = db.Layout()
    layout.read(name)
    return layout


def fingerprint(layout, cell):
    """The cell's own shapes and instances, its box and the names of every cell below it."""
    shapes = total_shapes(layout, cell)
    below = sorted(layout.cell(index).name for index in cell.called_cells())
    return cell.dbbox().to_s(), shapes, cell.child_instances(), below


def total_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def main():
    top, gds_file = sys.argv[1:3]
    block, block_gds, placements = (sys.argv[3], sys.argv[4], int(sys.argv[5])) if len(sys.argv) == 6 else (None, None, 0)
    errors = []

    # TOP CELL
    layout = read(gds_file)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        errors.append(f"top cells {tops}, {top} expected")
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"gds: {gds_file} holds no cell {top}")

    # UNDEFINED CELLS
    # A cell that is referenced but has no structure in the file is read as a ghost cell.
    ghosts = [other.name for other in layout.each_cell() if other.is_ghost_cell()]
    if ghosts:
        errors.append(f"{len(ghosts)} cells referenced but not defined: {' '.join(sorted(ghosts)[:10])}")
    empty = [layout.cell(index).name for index in cell.each_child_cell() if layout.cell(index).is_empty()]
    if empty:
        errors.append(f"{len(empty)} placed cells without layout: {' '.join(sorted(empty)[:10])}")
    box = cell.dbbox()
    print(f"gds {top}: {gds_file}, {layout.cells()} cells, {len(ghosts)} undefined, {len(empty)} placed without layout")
    print(f"gds {top}: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, {cell.child_instances()} instances")

    # BLOCK INSTANCES
    # The block's cell inside the merged file must be placed as often as the level holds it, and must
    # hold the same drawing as the block's own file.
    if block:
        inner = layout.cell(block)
        if inner is None:
            errors.append(f"no cell {block} in {gds_file}")
        else:
            count = sum(1 for instance in cell.each_inst() if instance.cell.name == block)
            print(f"gds {top}: {block} placed {count} times")
            if count != placements:
                errors.append(f"{block} placed {count} times, {placements} expected")
            own = read(block_gds)
            own_cell = own.cell(block)
            if own_cell is None:
                errors.append(f"no cell {block} in {block_gds}")
            else:
                merged = fingerprint(layout, inner)
                alone = fingerprint(own, own_cell)
                print(f"gds {top}: {block} inside holds {merged[1]} shapes, {merged[2]} instances and "
                      f"{len(merged[3])} cells below it; {block_gds} holds {alone[1]}, {alone[2]} and {len(alone[3])}")
                if merged != alone:
                    errors.append(f"{block} inside {gds_file} differs from {block_gds}")

                # Reading two files that both hold a cell adds their shapes in one cell, so a cell that
                # both levels use can hold its shapes twice. That is noted, not failed.
                doubled = [name for name in merged[3] if own.cell(name) is not None
                           and total_shapes(layout, layout.cell(name)) != total_shapes(own, own.cell(name))]
                print(f"gds {top}: {len(doubled)} cells below {block} hold other shape counts than in {block_gds}"
                      + (f": {' '.join(doubled[:10])}" if doubled else ""))

    for error in errors:
        print(f"gds {top}: {error}")
    if errors:
        sys.exit(f"gds {top}: does not read back")
    print(f"gds {top}: read back")


main()
