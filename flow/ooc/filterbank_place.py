# Filterbank multiplier and block RAM sites of the image floorplan
UNIT = "u_filterbank."
exec(open("flow/floorplan.py").read())
