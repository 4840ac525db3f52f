# Placement regions for nextpnr-ecp5 --pre-place

# Each unit gets a band of columns over the full height, so that it reaches the multipliers of
# all three DSP rows and the block RAM of all four EBR rows. The bands follow the signal path
# from the link pins on the left edge to the DAC pins on the right edge, and neighbours overlap
# so that the placer can still balance them. Cells of the top level, the registers, the commit
# control, the pulse builder and the capture buffer are left free. The clk_ts logic gets a small
# box of its own beside the DAC FIFO, because at 245.76 MHz it cannot span the die.
# (first column, first row, last column, last row) in tile coordinates
REGIONS = [
    ("link", (2, 30, 30, 93), ["u_link_rx.", "u_link_io.", "u_slot_fifo.", "u_link_monitor."]),
    ("gain", (2, 2, 45, 93), ["u_slot_gain."]),
    ("filterbank", (20, 2, 85, 93), ["u_filterbank."]),
    ("stage1", (50, 2, 101, 93), ["g_stage[0]."]),
    ("stage2", (70, 2, 124, 93), ["g_stage[1]."]),
    ("output", (90, 2, 124, 93), ["u_output_chain.", "u_dac_fifo.", "u_dac_tx."]),
    ("timebase", (96, 36, 124, 62), ["u_timebase.", "u_rst_ts.", "u_align_inputs.", "u_ts_settings.",
                                     "align_request_ts", "link_open_ts", "link_seen_up", "settle"]),
]

# cells that the packer or the global router places
FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB",
               "ECLKBRIDGECS", "CLKDIVF", "TRELLIS_ECLKBUF", "DELAYF", "DELAYG"}


def region_of(name):
    for region, _, prefixes in REGIONS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return region
    return None


for region, (x0, y0, x1, y1), _ in REGIONS:
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell

# Join carry cells into their chains. The packer renames every CCU2C, so a chain takes the
# unit that most of its nets and the flip-flops it drives belong to, and all of it goes to
# one region; a chain split between regions cannot be legalized.
parent = {}


def root(name):
    while parent.get(name, name) != name:
        name = parent[name]
    return name


for name, cell in cells.items():
    if cell.type != "TRELLIS_COMB":
        continue
    for port, info in cell.ports:
        if port == "FCO" and info.net is not None:
            for user in info.net.users:
                if user.port == "FCI":
                    parent[root(user.cell.name)] = root(name)

votes = {}
members = {}
for name in list(parent.keys()) + list(set(parent.values())):
    chain = root(name)
    members.setdefault(chain, set()).add(name)

for chain, names in members.items():
    tally = {}
    for name in list(names):
        cell = cells[name]
        for port, info in cell.ports:
            if info.net is None:
                continue
            region = region_of(info.net.name)
            if region is not None:
                tally[region] = tally.get(region, 0) + 1
            if port in ("F", "F1"):
                for user in info.net.users:
                    if user.cell.type == "TRELLIS_FF":
                        names.add(user.cell.name)
    votes[chain] = max(tally, key=tally.get) if tally else None

assigned = {}
for chain, names in members.items():
    for name in names:
        assigned[name] = votes[chain]

counts = {region: 0 for region, _, _ in REGIONS}
for name, cell in cells.items():
    if cell.type in FIXED_TYPES:
        continue
    region = assigned[name] if name in assigned else region_of(name)
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        counts[region] += 1

for region, box, _ in REGIONS:
    print("floorplan: %-10s columns %3d-%3d rows %2d-%2d, %6d cells" % (region, box[0], box[2], box[1], box[3],
                                                                     counts[region]))
print("floorplan: %d carry chains, %d without a unit" % (len(members),
                                                        sum(1 for v in votes.values() if v is None)))
if not all(counts.values()):
    raise RuntimeError("floorplan: a region received no cells, so a unit was renamed")
