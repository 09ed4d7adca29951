import sys

import klayout.db as db

sram_gds, case_gds = sys.argv[1], sys.argv[2]
sram_name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
sram_height = 191.34

layout = db.Layout()
layout.read(sram_gds)
sram = layout.cell(sram_name)
if sram is None:
    sys.exit("no cell %s in %s" % (sram_name, sram_gds))

# The LEF outline starts at the GDS origin, and its top edge is the top of the
# layout, while the layout reaches 0.225 um below the origin.
top_edge = int(round(sram_height / layout.dbu))
if sram.bbox().top != top_edge:
    sys.exit("%s tops out at %d, not at %d" % (sram_name, sram.bbox().top, top_edge))

# lower at the origin, upper mirrored onto its top edge
case = layout.create_cell("abutted_srams")
placements = [("lower", db.Trans(db.Trans.R0, 0, 0)), ("upper", db.Trans(db.Trans.M0, 0, 2 * top_edge))]
for name, trans in placements:
    instance = case.insert(db.CellInstArray(sram.cell_index(), trans))
    instance.set_property(1, name)

layout.write(case_gds)
print("wrote %s: %s" % (case_gds, ", ".join("%s %s" % (name, trans) for name, trans in placements)))
