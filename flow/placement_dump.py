# nextpnr-ecp5 --pre-route script: write every placed cell and every net's bounding box
#
# PLACEMENT_DUMP names the output prefix: PREFIX.cells holds name, type, column, row and z of
# each placed cell, PREFIX.nets the name, fanout, bounding box (first column, first row, last
# column, last row) and driver cell of each net with a driver and a user. scripts/box_load.py
# reads them. It runs before routing, so a run whose router does not converge still has them.
import os

prefix = os.environ["PLACEMENT_DUMP"]
with open(prefix + ".cells", "w") as out:
    for name, cell in ctx.cells:
        location = ctx.getBelLocation(cell.bel)
        out.write("%s\t%s\t%d\t%d\t%d\n" % (name, cell.type, location.x, location.y, location.z))
with open(prefix + ".nets", "w") as out:
    for name, net in ctx.nets:
        driver = net.driver.cell
        if driver is None:
            continue
        points = [ctx.getBelLocation(driver.bel)]
        # the users' iterator cannot be iterated again, as a comprehension would
        for user in net.users:
            points.append(ctx.getBelLocation(user.cell.bel))
        if len(points) < 2:
            continue
        xs = [p.x for p in points]
        ys = [p.y for p in points]
        out.write("%s\t%d\t%d\t%d\t%d\t%d\t%s\n" % (name, len(points) - 1, min(xs), min(ys), max(xs),
                                                  max(ys), driver.name))
print("placement dump written to %s.cells and %s.nets" % (prefix, prefix))
