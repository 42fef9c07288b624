# Cell locations of a routed design, run by nextpnr-ecp5 --post-route
import os

# write one line per placed cell: x, y, cell type, cell name
path = os.environ.get("PLACEMENT_CSV", "placement.csv")
with open(path, "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        loc = ctx.getBelLocation(cell.bel)
        out.write(f"{loc.x},{loc.y},{cell.type},{name}\n")
print(f"placement: wrote {path}")
