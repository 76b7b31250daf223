# Dumps every placed cell's BEL, run inside nextpnr before routing.
import os
path = os.environ["BEL_DUMP"]
with open(path + ".tmp", "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is not None and cell.bel != "":
            out.write(f"{name}\t{cell.bel}\n")
os.replace(path + ".tmp", path)
