# nextpnr-ecp5 --pre-route hook: writes the placement and the placer's
# predicted delay of every net arc to the file named by QLB_PLACE_DUMP, so
# that scripts/place_paths.py can list the longest register-to-register paths
# of a placement before routing ends (nextpnr prints no path before routing).
# With QLB_PLACE_DUMP_EXIT=1 the run stops after writing the file.
import json
import os

out = os.environ.get("QLB_PLACE_DUMP", "place_dump.json")
cells = {}
for name, ci in ctx.cells:
    if ci.bel is None:
        continue
    loc = ctx.getBelLocation(ci.bel)
    cells[name] = [loc.x, loc.y, loc.z, ci.type]
nets = {}
for name, ni in ctx.nets:
    drv = ni.driver
    if drv.cell is None:
        continue
    users = []
    for u in ni.users:
        if u.cell is None:
            continue
        users.append([u.cell.name, u.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(ni, u))])
    nets[name] = [drv.cell.name, drv.port, users]
with open(out, "w") as f:
    json.dump({"cells": cells, "nets": nets}, f)
print("dump_placement: %d cells, %d nets written to %s" % (len(cells), len(nets), out))
if os.environ.get("QLB_PLACE_DUMP_EXIT") == "1":
    os._exit(0)
