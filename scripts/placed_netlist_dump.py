# Placed netlist dump for path estimates
#
# nextpnr --pre-route hook: write every net's driver, sinks and predicted
# delay, and every cell's type and ports, to the pickle named by PLACED_DUMP,
# then stop nextpnr, because routing is not needed for the estimate.
import os
import pickle

nets = {}
for name, net in ctx.nets:
    driver = (net.driver.cell.name, net.driver.port) if net.driver.cell is not None else None
    users = []
    for user in net.users:
        users.append((user.cell.name, user.port, ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))))
    nets[name] = (driver, users)

cells = {}
for name, cell in ctx.cells:
    ports = []
    for port_name, port in cell.ports:
        ports.append((port_name, port.net.name if port.net is not None else None, str(port.type)))
    cells[name] = (cell.type, str(cell.bel), ports)

with open(os.environ["PLACED_DUMP"], "wb") as out:
    pickle.dump({"nets": nets, "cells": cells}, out)
print(f"placed_netlist_dump: {len(cells)} cells, {len(nets)} nets")
os._exit(0)
