# Routed arcs dump
import os

# Write every routed connection with its cells, sites and delay, since the
# timing report names only the worst path of each clock
path = os.environ["ARCS"]
print("arcs: writing %s" % path)
count = 0
with open(path, "w") as out:
    for name, net in ctx.nets:
        driver = net.driver
        if driver.cell is None:
            continue
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f\n" % (
                name, driver.cell.name, driver.cell.type, driver.port, driver.cell.bel,
                user.cell.name, user.cell.type, user.port, user.cell.bel, delay))
            count += 1
print("arcs: %d connections" % count)
