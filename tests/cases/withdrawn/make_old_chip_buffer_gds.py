#!/usr/bin/env python3
# writes old_chip_buffer.gds beside this script, and both are committed
from pathlib import Path

import klayout.db as db

WITHDRAWN = "RM_IHPSG13_1P_512x64_c2_bm_bist"

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("old_chip_buffer")
macro = layout.create_cell(WITHDRAWN)
top.insert(db.CellInstArray(macro.cell_index(), db.Trans(db.Vector(10000, 10000))))

options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = "made by make_old_chip_buffer_gds.py"
options.gds2_write_timestamps = False
layout.write(str(Path(__file__).with_name("old_chip_buffer.gds")), options)
