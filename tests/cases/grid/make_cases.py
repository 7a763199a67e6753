import sys

import klayout.db as db


def case(path, top_offset):
    layout = db.Layout()
    layout.dbu = 0.001
    metal1_pin = layout.layer(8, 2)
    macro = layout.create_cell("RM_IHPSG13_1P_CASE")
    macro.shapes(metal1_pin).insert(db.Box(1, 0, 501, 500))
    top = layout.create_cell("case_top")
    top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Point(10000, 10000))))
    top.shapes(metal1_pin).insert(db.Box(top_offset, 0, top_offset + 500, 500))
    layout.write(path)


folder = sys.argv[1]
case(f"{folder}/clean.gds", 0)
case(f"{folder}/off_grid.gds", 2)
