# ============================================================================
# route_delays.py : nextpnr hook writing every routed net delay
# ============================================================================
#
# Run with --post-route. The JSON list goes to the file named by the
# ROUTE_DELAYS environment variable, one entry per driver and sink pin.

import json
import os

delays = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    for user in net.users:
        delays.append([net.driver.cell.name, net.driver.port, user.cell.name, user.port,
                       ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))])

with open(os.environ["ROUTE_DELAYS"], "w") as out:
    json.dump(delays, out)
