#!/usr/bin/env python3
"""usage: sram_edges.py MASTER... (from the kit's SRAM GDS and LEF)"""
import os
import re
import sys

import klayout.db as db

LAYERS = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (7, 0): "nSD", (14, 0): "pSD", (31, 0): "NWell",
    (8, 0): "Metal1", (19, 0): "Via1", (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3",
    (49, 0): "Via3", (50, 0): "Metal4", (66, 0): "Via4", (67, 0): "Metal5",
    (125, 0): "TopVia1", (126, 0): "TopMetal1",
}

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
masters = sys.argv[1:]
if not masters:
    sys.exit("FAIL no master given")

print(f"{'master':<34} {'layer':<10} {'left':>7} {'right':>7} {'bottom':>7} {'top':>7}")
for master in masters:
    lef = open(os.path.join(kit, "lef", master + ".lef")).read()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", lef)
    if not size:
        sys.exit(f"FAIL no SIZE in the LEF of {master}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(os.path.join(kit, "gds", master + ".gds"))
    top = layout.cell(master)
    if top is None:
        sys.exit(f"FAIL no cell {master} in its GDS")
    found = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = LAYERS.get((info.layer, info.datatype))
        if name is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox()
        dbu = layout.dbu
        found += 1
        print(f"{master:<34} {name:<10} {box.left * dbu:>7.3f} {width - box.right * dbu:>7.3f} "
              f"{box.bottom * dbu:>7.3f} {height - box.top * dbu:>7.3f}")
    if not found:
        sys.exit(f"FAIL no drawn layer found in {master}")
