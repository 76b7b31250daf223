# Binds every cell to the BEL of a dump written by bel_dump.py, run inside
# nextpnr before placement.
import os
bound = skipped = missing = 0
for line in open(os.environ["BEL_REPLAY"]):
    name, bel = line.rstrip("\n").split("\t")
    if name not in ctx.cells:
        missing += 1
        continue
    cell = ctx.cells[name]
    if (cell.bel is not None and str(cell.bel) != "") or "BEL" in cell.attrs:
        skipped += 1
        continue
    ctx.bindBel(bel, cell, STRENGTH_USER)
    bound += 1
print(f"replay: bound {bound} cells, {skipped} already placed, {missing} not in the design")
