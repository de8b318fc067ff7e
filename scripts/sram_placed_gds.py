"""Writes a GDS whose top cell holds the kit's SRAM twice, as the block places
it (unrotated and mirrored), with nothing else, for DRC runs on the macro in
context.

    sram_placed_gds.py SRAM_GDS OUT_GDS
"""
import sys

import klayout.db as db

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
macro = layout.cell(MACRO)
if macro is None:
    sys.exit(f"sram_placed_gds: no cell {MACRO} in {source}")

height = macro.dbbox().height()
top = layout.create_cell("sram_placed")
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(0, 400))))
top.insert(db.DCellInstArray(macro.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(800, height))))
layout.write(target)
print(f"sram_placed_gds: {MACRO} placed twice in sram_placed, {top.dbbox()}")
