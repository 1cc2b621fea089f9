"""Writes the die, the macros and every placed standard cell of a database as boxes, one line each.

Usage: openroad -no_init -no_splash -python -exit scripts/layout_boxes.py DB OUT
"""
import sys

from openroad import Design, Tech

database, out = sys.argv[-2], sys.argv[-1]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()

groups = (("u_accum_rf", "register_file"), ("u_warp", "warp"), ("u_splat", "splat"),
          ("u_normalizer", "normalizer"), ("u_hfilter", "hfilter"), ("u_vfilter", "vfilter"),
          ("u_interleave", "interleave"))

with open(out, "w") as boxes:
    die = block.getDieArea()
    print("die", die.xMin() / scale, die.yMin() / scale, die.xMax() / scale, die.yMax() / scale, file=boxes)
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.isBlock():
            group = "macro"
        elif master.isCore() and not master.isFiller() and not master.getName().startswith("TAPCELL"):
            name = inst.getName()
            group = next((label for prefix, label in groups if name.startswith(prefix)), "other")
        else:
            continue
        box = inst.getBBox()
        print(group, box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale, file=boxes)
