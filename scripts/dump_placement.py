# run inside nextpnr (--pre-route): one line per placed cell, tile x, tile y and cell name
import os

with open(os.environ.get("PLACEMENT_OUT", "placement.tsv"), "w") as out:
    for name, cell in ctx.cells:
        if cell.bel is None:
            continue
        location = ctx.getBelLocation(cell.bel)
        out.write("%d\t%d\t%s\n" % (location.x, location.y, name))
