# ============================================================================
# place_dump.py : cell locations after placement, run inside nextpnr
# ============================================================================

import os

path = os.environ.get("PLACE_DUMP")
if not path:
    raise RuntimeError("place_dump: PLACE_DUMP is not set")

with open(path + ".tmp", "w") as out:
    width = height = 0
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        width, height = max(width, loc.x + 1), max(height, loc.y + 1)
    out.write(f"grid\t{width}\t{height}\n")
    for name, cell in ctx.cells:
        if cell.bel is None or cell.bel == "":
            continue
        loc = ctx.getBelLocation(cell.bel)
        driven = []
        for _, port in cell.ports:
            if port.net is not None and port.type == PortType.PORT_OUT:
                driven.append(port.net.name)
        out.write(f"cell\t{cell.type}\t{loc.x}\t{loc.y}\t{name}\t{' '.join(driven[:2])}\n")
os.replace(path + ".tmp", path)
