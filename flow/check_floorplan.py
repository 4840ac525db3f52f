# Floorplan check for nextpnr-ecp5 --run: pack the design, apply flow/floorplan.py as the place
# and route stage does, and stop before placement. floorplan.py raises when a region receives no
# cells or a multiplier or block RAM finds no group; this script writes its result file only
# when the floorplan applied without error.
import os

FLOORPLAN = os.path.join(os.getcwd(), "flow", "floorplan.py")
RESULT = os.environ["FLOORPLAN_RESULT"]

ctx.pack()
with open(FLOORPLAN) as handle:
    exec(compile(handle.read(), FLOORPLAN, "exec"))

with open(RESULT, "w") as handle:
    handle.write("floorplan applied: %d regions, %d multipliers and block RAMs bound\n"
                 % (len(REGIONS), len(ip_bound)))
print("floorplan check: applied")
