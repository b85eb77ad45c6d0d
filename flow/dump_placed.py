# nextpnr --pre-route hook: write every net's driver, sinks and estimated sink delays
import json, os
out = os.environ.get("PLACED_DUMP", "placed_nets.json")
cells = {}
for name, cell in ctx.cells:
    clk = None
    for pname in ("CLK", "CLKA", "CLKB", "WCK"):
        if pname in cell.ports and cell.ports[pname].net is not None:
            clk = cell.ports[pname].net.name
            break
    cells[name] = [cell.type, clk, str(cell.bel) if cell.bel else None]
nets = []
for name, net in ctx.nets:
    drv = net.driver
    if drv.cell is None:
        continue
    sinks = []
    for u in net.users:
        sinks.append([u.cell.name, u.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, u))])
    nets.append([name, drv.cell.name, drv.port, sinks])
with open(out, "w") as handle:
    json.dump({"cells": cells, "nets": nets}, handle)
print("dumped", len(cells), "cells", len(nets), "nets to", out)
if os.environ.get("PLACED_EXIT"):
    os._exit(0)
