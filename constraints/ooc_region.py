# Block RAM region for an out-of-context run
import os

# hold every block RAM to the unit's region of the card floorplan
x0, y0, x1, y1 = (int(v) for v in os.environ.get("OOC_REGION", "0,0,30,47").split(","))
ctx.createRectangularRegion("unit", x0, y0, x1, y1)
for name, cell in ctx.cells:
    if cell.type == "DP16KD":
        ctx.constrainCellToRegion(name, "unit")
print(f"ooc region: block RAMs held to x {x0}-{x1}, y {y0}-{y1}")
