import os
import re
import sys

import klayout.db as db

# Writes unchanged.gds (the source read and written back), metal.gds (one Metal2 box added) and
# moved.gds (one standard cell instance moved by one site). Without a source, the source is case.gds: a few of the kit's cells
# placed in one row, read from the kit at run time.
KIT_CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
CASE_CELLS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_dfrbp_1", "sg13g2_xor2_1"]
SITE_UM = 0.48
MOVABLE = re.compile(r"^sg13g2_(inv|buf|nand2|nor2|xor2|dfrbp|sdfrbp|a21oi|mux2)_\d+$")


def kit_case(path):
    kit = db.Layout()
    kit.read(KIT_CELLS)
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell("xor_case")
    x = 0
    for name in CASE_CELLS:
        source = kit.cell(name)
        if source is None:
            sys.exit(f"{KIT_CELLS} has no cell {name}")
        cell = layout.create_cell(name)
        cell.copy_tree(source)
        top.insert(db.CellInstArray(cell.cell_index(), db.Trans(x, 0)))
        x += source.bbox().width() + int(round(10 * SITE_UM / kit.dbu))
    layout.write(path)
    return path


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: make_case.py OUT_DIR [SOURCE_GDS]")
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    source = sys.argv[2] if len(sys.argv) == 3 else kit_case(os.path.join(folder, "case.gds"))

    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    layout.write(os.path.join(folder, "unchanged.gds"))

    extra = top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, int(round(2 / layout.dbu)), int(round(0.2 / layout.dbu))))
    layout.write(os.path.join(folder, "metal.gds"))
    top.shapes(layout.layer(10, 0)).erase(extra)

    moved = None
    for instance in top.each_inst():
        if MOVABLE.match(instance.cell.name) and not instance.is_regular_array():
            moved = instance
            break
    if moved is None:
        sys.exit(f"{source}: no standard cell instance to move in {top.name}")
    box = moved.dbbox()
    moved.transform(db.Trans(int(round(SITE_UM / layout.dbu)), 0))
    layout.write(os.path.join(folder, "moved.gds"))
    print(f"{source}: moved {moved.cell.name} at ({box.left:.3f} {box.bottom:.3f}) by {SITE_UM} um in x")


if __name__ == "__main__":
    main()
