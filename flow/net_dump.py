# ============================================================================
# net_dump.py : driver and sink locations of every net after placement,
#               run inside nextpnr with --pre-route
# ============================================================================
#
# NET_DUMP names the output file. With NET_DUMP_STOP set, nextpnr stops
# after writing it, before routing. flow/net_spread.py reads the file.

import os

path = os.environ.get("NET_DUMP")
if not path:
    raise RuntimeError("net_dump: NET_DUMP is not set")


def location(cell):
    if cell is None or cell.bel is None or cell.bel == "":
        return None
    loc = ctx.getBelLocation(cell.bel)
    return f"{loc.x},{loc.y}"


with open(path + ".tmp", "w") as out:
    for name, net in ctx.nets:
        source = location(net.driver.cell)
        if source is None:
            continue
        points = [source]
        users = iter(net.users)
        while True:
            try:
                user = next(users)
            except StopIteration:
                break
            sink = location(user.cell)
            if sink is not None:
                points.append(sink)
        out.write(f"{name}\t{net.driver.cell.type}\t{' '.join(points)}\n")
os.replace(path + ".tmp", path)

if os.environ.get("NET_DUMP_STOP"):
    raise SystemExit(0)
