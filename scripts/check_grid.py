import fnmatch
import sys

import klayout.db as db

# The kit's SRAMs are held as black boxes at the level that places them. Their own layout has
# Metal1 pin shapes off the 5 nm grid, which the kit's deck flags once the pipe's GDS is merged
# into the top.
KIT_MACROS = ["RM_IHPSG13_*"]
GRID_NM = 5


def off_grid(layout, top, index, excluded):
    shapes = db.RecursiveShapeIterator(layout, top, index)
    for pattern in excluded:
        shapes.unselect_cells(pattern)
    return db.Region(shapes).grid_check(GRID_NM, GRID_NM)


def main(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if round(layout.dbu * 1000) != 1:
        print(f"FAIL  {path}: database unit {layout.dbu} um, 0.001 expected")
        return 1
    top = layout.cell(top_name)
    if top is None:
        print(f"FAIL  {path}: no cell {top_name}")
        return 1
    macros = [cell.name for cell in layout.each_cell() if any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in KIT_MACROS)]
    print(f"{path}: kit macro cells left out: {', '.join(sorted(macros)) or 'none'}")

    faults = 0
    inside = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        outside = off_grid(layout, top, index, KIT_MACROS)
        every = off_grid(layout, top, index, [])
        inside += every.count() - outside.count()
        if outside.count():
            faults += outside.count()
            first = outside[0].bbox()
            print(f"FAIL  layer {info.layer}/{info.datatype}: {outside.count()} vertices off the {GRID_NM} nm grid, "
                  f"first at ({first.left * layout.dbu:.3f} {first.bottom * layout.dbu:.3f})")
    print(f"vertices off the grid inside kit macros: {inside}")
    if faults:
        print(f"GRID FAIL: {faults} vertices off the {GRID_NM} nm grid outside the kit's macros")
        return 1
    print(f"GRID PASS: every vertex outside the kit's macros on the {GRID_NM} nm grid")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
