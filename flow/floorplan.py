# ============================================================================
# floorplan.py : placement regions of the parse lanes, run inside nextpnr
# ============================================================================

import re

# Tiles, inclusive. Each lane gets a quarter of the device, which holds at
# least 52 block RAMs and a row of multipliers, so that its compaction and
# casters cannot spread across the die.
REGIONS = {
    "0": (3, 47, 63, 93),
    "1": (3, 2, 63, 46),
    "2": (64, 2, 124, 46),
    "3": (64, 47, 124, 93),
}

for lane, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(f"lane{lane}", x0, y0, x1, y1)

constrained = {lane: 0 for lane in REGIONS}
for name, cell in ctx.cells:
    match = re.match(r"g_lane\[(\d)\]\.", name)
    if match and match.group(1) in REGIONS:
        ctx.constrainCellToRegion(name, f"lane{match.group(1)}")
        constrained[match.group(1)] += 1

for lane, count in constrained.items():
    if count == 0:
        raise RuntimeError(f"floorplan: no cell of lane {lane} found")
    print(f"floorplan: lane {lane}, {count} cells in region lane{lane}")
