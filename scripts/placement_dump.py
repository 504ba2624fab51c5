# Placement dump for the floorplan summary, run by nextpnr before routing

import os

out = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(out, "w") as handle:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        handle.write(f"{name},{cell.type},{loc.x},{loc.y}\n")
