# Placement regions and multiplier and block RAM sites for nextpnr-ecp5 --pre-place

# Each unit gets a band of columns over the full height, so that it reaches the multipliers of
# all three DSP rows and the block RAM of all four EBR rows. The bands follow the signal path
# from the link pins on the left edge to the DAC pins on the right edge, and neighbours overlap
# so that the placer can still balance them. The registers, the read-back and the SPI port get a
# box right of the link's corner, the datapath control one between it and the slot gain, and the
# pulse builder one between the stages, and the capture buffer one over its block RAMs. Cells of
# the top level are left free. The clk_ts logic gets a small box of its own beside the DAC FIFO,
# because at 245.76 MHz it cannot span the die.
#
# The static placer spreads the logic without regard to regions and to the few rows that hold
# multipliers and block RAM, and then moves every multiplier and block RAM to a legal site at
# once, which raised its wire length estimate from 406,000 to 620,000 in run F1 of the second
# place and route record. So the
# multipliers and block RAMs are bound here, before placement, in groups that follow the bands
# (IP_GROUPS), and the placer spreads the logic around them.
# Each lane aligner keeps to a box of columns 2 to 26 and 25 rows around the row that the
# placer gave most of its cells in run U57 seed 1. Left free, a lane's cells spread over about
# 30 columns and 25 to 45 rows, and routes inside one lane of 2 to 6 ns set the clk_link limit
# of seeds 2 and 3 of runs U56, U57 and U61. The boxes overlap, and each holds about ten times
# a lane's logic.
LANE_ROWS = [68, 65, 60, 67, 68, 64, 66, 71, 75, 74, 77, 75, 74, 80, 80, 84, 89, 91, 91, 91]
LANE_REGIONS = [("lane%d" % lane, (2, max(30, row - 12), 26, min(93, row + 12)),
                 ["u_link_rx.g_lane[%d].u_aligner." % lane])
                for lane, row in enumerate(LANE_ROWS)]

# (first column, first row, last column, last row) in tile coordinates
REGIONS = [
    *LANE_REGIONS,
    # The link box reaches ten columns into the sparse control and commit boxes, which hold
    # about 2.8 and 1.1 cells per tile, for the lane aligners' look a frame back. Without them
    # router2 did not converge on the release netlist (run U52).
    ("link", (2, 30, 40, 93), ["u_link_rx.", "u_link_io.", "u_slot_fifo.", "u_link_monitor.",
                               "u_rst_link.", "rst_link", "u_link_enable.", "dp_start_fifo"]),
    # The slot gain stays above the link's corner (rows 67 to 93 of columns 2 to 30), where the
    # frame hold's sample selection needed the routing before it shifted its columns: router2's
    # overuse in the runs that did not converge lay in columns 8 to 31, rows 64 to 95. The
    # slot gain's own copies of the settings and the target take its band.
    ("gain", (2, 2, 45, 66), ["u_slot_gain.", "dp_start_gain", "block_length_gain",
                              "manual_gain_gain", "feedback_enable_gain", "target_value"]),
    # The registers, the read-back, the datapath settings and the SPI port sit right of the
    # link's corner, where the placer had put most of them, and no longer share the corner.
    ("control", (32, 50, 72, 93), ["u_regs.", "u_readback.", "u_dp_settings.", "u_spi."]),
    # The datapath control writes the slot gain's tables and commit, so it sits between the
    # slot gain and the control box. In the control box its routes into the slot gain limited
    # clk_dp on three seeds (runs U24b and U27).
    ("commit", (24, 40, 56, 76), ["u_dp_control."]),
    ("filterbank", (20, 2, 85, 93), ["u_filterbank.", "dp_start_filterbank", "g_filterbank_rst"]),
    ("stage1", (50, 2, 101, 93), ["g_stage[0]."]),
    # The pulse builder sits over its multipliers and block RAMs, between the two stages that it
    # writes. Left free, it spread from column 75 to column 123 (clk_dp limit of run U14 seed 3).
    ("builder", (84, 50, 110, 93), ["u_pulse_builder."]),
    ("stage2", (70, 2, 124, 93), ["g_stage[1]."]),
    # The DAC FIFO's tag check, its lap and run state and the tags themselves sit together at
    # the middle of the DAC pins, so that its four levels of compare stay local and only the
    # clear of the read registers spans the pins. The rest of the read side and the
    # transmitter feed the DAC pins (column 126, rows 11 to 83) and take the rotation and
    # start from the timebase box.
    ("dac_check", (112, 38, 124, 56), ["u_dac_fifo.check_", "u_dac_fifo.error", "u_dac_fifo.tag",
                                       "u_dac_fifo.rd_run", "u_dac_fifo.rd_first",
                                       "u_dac_fifo.rd_lap", "u_dac_fifo.rd_zero"]),
    ("dac", (110, 10, 124, 84), ["u_dac_fifo.", "u_dac_tx."]),
    ("output", (90, 2, 124, 93), ["u_output_chain.", "dp_start_output", "ramp_step_output",
                                "alignment_output"]),
    # The status synchronizers' last flops take the top-level names of their outputs.
    ("timebase", (96, 36, 124, 62), ["u_timebase.", "u_rst_ts.", "rst_ts", "u_ts_settings.",
                                     "ts_aligned", "ts_drift_alarm"]),
    # The capture buffer's write enable and write row reach all 54 of its block RAMs, which
    # take columns 40 to 105 of rows 70 and 82. Left free, its logic spread from the bottom
    # edge to row 40, and its write enable took a route of 7.69 ns into a block RAM 33 columns
    # away (run U40 seed 2).
    ("capture", (38, 64, 106, 93), ["u_capture."]),
    # the clk_ctl flops that stop and restart each edge clock, next to its ECLKSYNCB (DAC side
    # at column 126, row 46; link side at column 0, row 47), so that the stop route stays
    # shorter than one edge clock period (Clocks, Divider phase)
    ("dac_clock_control", (118, 40, 124, 52), ["u_supervisor.dac_eclk_stop", "u_supervisor.dac_div_rst"]),
    ("link_clock_control", (2, 40, 8, 54), ["u_supervisor.link_eclk_stop", "u_supervisor.link_div_rst"]),
]

# cells that the packer or the global router places
FIXED_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "DCSC", "EHXPLLL", "ECLKSYNCB",
               "ECLKBRIDGECS", "CLKDIVF", "TRELLIS_ECLKBUF", "DELAYF", "DELAYG"}


def region_of(name):
    for region, _, prefixes in REGIONS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return region
    return None



# Multiplier and block RAM sites by unit: (cell name prefix, bel type, rows, first column, last
# column). A group takes the free sites of its rows in its columns, nearest to their middle
# first, then the nearest free sites anywhere. Multipliers sit in rows 10, 34 and 58, block RAMs
# in rows 22, 46, 70 and 82. The capture buffer, which only taps the datapath, takes row 82 and
# the rest of row 70, away from the filterbank and the cancellation stages, nearest to column
# 72 first, so that its box lies over them. The link receiver's delay line takes row 70 below
# the frame hold, because row 82 left of the capture buffer holds the frame hold and the slot
# FIFO alone.
IP_GROUPS = [
    ("u_slot_gain.g_unit[0].", "MULT18X18D", [34], 4, 22),
    ("u_slot_gain.g_unit[0].", "DP16KD", [46], 4, 22),
    ("u_slot_gain.g_unit[1].", "MULT18X18D", [58], 4, 22),
    ("u_slot_gain.g_unit[1].", "DP16KD", [46], 4, 22),
    ("u_slot_gain.g_unit[2].", "MULT18X18D", [10], 4, 22),
    ("u_slot_gain.g_unit[2].", "DP16KD", [22], 4, 22),
    ("u_link_rx.u_past", "DP16KD", [70], 4, 14),
    ("u_link_rx.", "DP16KD", [82], 4, 12),
    ("u_slot_fifo.", "DP16KD", [82], 12, 22),
    ("u_filterbank.u_ifft.", "MULT18X18D", [10], 24, 84),
    ("u_filterbank.g_polyphase[0].", "MULT18X18D", [34, 58], 24, 42),
    ("u_filterbank.g_polyphase[0].u_polyphase.g_tap", "DP16KD", [46], 24, 42),
    ("u_filterbank.g_polyphase[0].u_polyphase.g_coefficient", "DP16KD", [22], 24, 42),
    ("u_filterbank.g_polyphase[1].", "MULT18X18D", [34, 58], 42, 60),
    ("u_filterbank.g_polyphase[1].u_polyphase.g_tap", "DP16KD", [46], 42, 60),
    ("u_filterbank.g_polyphase[1].u_polyphase.g_coefficient", "DP16KD", [22], 42, 60),
    ("u_filterbank.g_polyphase[2].", "MULT18X18D", [34, 58], 60, 78),
    ("u_filterbank.g_polyphase[2].u_polyphase.g_tap", "DP16KD", [46], 60, 78),
    ("u_filterbank.g_polyphase[2].u_polyphase.g_coefficient", "DP16KD", [22], 60, 78),
    ("g_stage[0].", "MULT18X18D", [34, 58], 78, 96),
    ("g_stage[0].", "DP16KD", [46], 78, 100),
    ("u_pulse_builder.", "MULT18X18D", [58], 96, 104),
    ("u_pulse_builder.", "DP16KD", [70], 88, 100),
    ("g_stage[1].", "MULT18X18D", [10], 86, 122),
    ("g_stage[1].", "DP16KD", [22], 86, 122),
    ("u_output_chain.", "MULT18X18D", [34, 58], 100, 122),
    ("u_capture.", "DP16KD", [82, 70], 22, 122),
]

# An out-of-context run of one unit names its instance in UNIT before it runs this file. Only
# that unit's multipliers and block RAMs are then bound, under the unit's own cell names, and
# no region is made.
UNIT = globals().get("UNIT")
if UNIT is not None:
    IP_GROUPS = [(prefix[len(UNIT):], kind, rows, first, last)
                 for prefix, kind, rows, first, last in IP_GROUPS if prefix.startswith(UNIT)]

ip_sites = {}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind in ("MULT18X18D", "DP16KD"):
        location = ctx.getBelLocation(bel)
        ip_sites[bel] = (kind, location.x, location.y)

ip_cells = {}
for name, cell in ctx.cells:
    if cell.type in ("MULT18X18D", "DP16KD"):
        ip_cells[name] = cell

ip_bound = set()
chosen = {}
ip_taken = set()
for prefix, kind, rows, first, last in IP_GROUPS:
    group = sorted(n for n in ip_cells if n.startswith(prefix) and n not in ip_bound
                   and ip_cells[n].type == kind)
    middle_x = (first + last) / 2.0
    middle_y = sum(rows) / float(len(rows))
    inside = [b for b, (k, x, y) in ip_sites.items()
              if k == kind and y in rows and first <= x <= last and b not in ip_taken]
    inside.sort(key=lambda b: (abs(ip_sites[b][1] - middle_x), ip_sites[b][2]))
    outside = [b for b, (k, x, y) in ip_sites.items() if k == kind and b not in ip_taken
               and b not in inside]
    outside.sort(key=lambda b: abs(ip_sites[b][1] - middle_x) + abs(ip_sites[b][2] - middle_y))
    candidates = inside + outside
    placed = 0
    for name in group:
        for bel in candidates:
            if bel in ip_taken or not ctx.checkBelAvail(bel):
                continue
            ctx.bindBel(bel, ip_cells[name], STRENGTH_USER)
            if not ctx.isBelLocationValid(bel, False):
                ctx.unbindBel(bel)
                continue
            ip_taken.add(bel)
            ip_bound.add(name)
            chosen[name] = ip_sites[bel]
            placed += 1
            break
    spill = sum(1 for n in group if n in ip_bound and
                not (chosen[n][2] in rows and first <= chosen[n][1] <= last))
    print("floorplan: %-55s %-10s %3d bound, %2d outside the box" % (prefix, kind, placed, spill))

unbound = [n for n in ip_cells if n not in ip_bound]
if unbound:
    raise RuntimeError("floorplan: %d multipliers or block RAMs without a group, e.g. %s" % (len(unbound), unbound[0]))

# The frame-start toggle and its two samplers take one row, so that the toggle's route reaches
# both samplers from one wire and their arrivals stay within the spread limit (Fixed latency,
# Spread). From column 30 the route's six-tile wires end at column 108, whose two-tile wire
# feeds columns 109 and 110 alike. The samplers cannot share a tile, because nextpnr keeps one
# clock polarity per tile. A box of 2 by 2 tiles left the route and the legaliser free (run
# U46), and samplers one column or three tiles apart took an extra hop to one of them. Binding
# the cells leaves the legaliser nothing to search. The toggle's flip-flop takes its next-state
# LUT with it.
SAMPLER_SITES = [
    ("u_link_rx.toggle_TRELLIS_FF_Q", "X30/Y49/SLICEA.FF0"),
    ("u_link_rx.toggle_TRELLIS_FF_Q_DI_LUT4_Z", "X30/Y49/SLICEA.K0"),
    ("u_timebase.fs_pos_meta_TRELLIS_FF_Q", "X109/Y49/SLICEA.FF0"),
    ("u_timebase.fs_neg_meta_TRELLIS_FF_Q", "X110/Y49/SLICEA.FF0"),
]

sampler_bound = set()
if UNIT is None:
    for name, site in SAMPLER_SITES:
        sampler = None
        for cell_name, cell in ctx.cells:
            if cell_name == name:
                sampler = cell
        if sampler is None:
            raise RuntimeError("floorplan: frame-start cell %s not found" % name)
        ctx.bindBel(site, sampler, STRENGTH_USER)
        if not ctx.isBelLocationValid(site, False):
            raise RuntimeError("floorplan: frame-start cell %s not legal at %s" % (name, site))
        sampler_bound.add(name)
        print("floorplan: %-55s bound at %s" % (name, site))

if UNIT is None:
    for region, (x0, y0, x1, y1), _ in REGIONS:
        ctx.createRectangularRegion(region, x0, y0, x1, y1)

    cells = {}
    for name, cell in ctx.cells:
        cells[name] = cell

    # Join the cells that must share slices into groups, and give each group one region. A carry
    # chain takes the unit that most of its nets belong to, because the packer renames every
    # CCU2C, and with it the flip-flops its sums drive. The other groups are a flip-flop on the
    # direct input (DI) of its LUT, a wide-function multiplexer and its LUTs, and a LUT RAM's write
    # port and its LUTs; they take the region that most of their cells' names give, a flip-flop
    # counting twice. Synthesis names a LUT after any net it merged, so a LUT can carry another
    # unit's name. A group split between two regions that do not overlap has no legal site, and
    # the static placer's strict legalisation then searches for one without end.
    SLICE_PORTS = {"TRELLIS_FF": ("DI",),
                   "TRELLIS_COMB": ("FCI", "FXA", "FXB", "WD0", "WD1", "WAD0", "WAD1", "WAD2", "WAD3",
                                    "WCK", "WRE")}
    parent = {}


    def root(name):
        while parent.get(name, name) != name:
            name = parent[name]
        return name


    def join(first, second):
        a, b = root(first), root(second)
        if a != b:
            parent[b] = a


    chain_cells = set()
    for name, cell in cells.items():
        for port, info in cell.ports:
            if port not in SLICE_PORTS.get(cell.type, ()) or info.net is None:
                continue
            driver = info.net.driver.cell if info.net.driver is not None else None
            if driver is None or driver.type not in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                continue
            join(driver.name, name)
            if port == "FCI":
                chain_cells.update((name, driver.name))

    for name in list(chain_cells):
        for port, info in cells[name].ports:
            if port in ("F0", "F1", "F") and info.net is not None:
                for user in info.net.users:
                    if user.cell.type == "TRELLIS_FF":
                        join(name, user.cell.name)

    groups = {}
    for name in list(parent.keys()):
        groups.setdefault(root(name), set()).add(name)
    for group_root in list(groups):
        groups[group_root].add(group_root)

    assigned = {}
    chains = 0
    chains_without_unit = 0
    regrouped = 0
    for group_root, names in groups.items():
        tally = {}
        chained = [name for name in names if name in chain_cells]
        if chained:
            for name in chained:
                for port, info in cells[name].ports:
                    region = region_of(info.net.name) if info.net is not None else None
                    if region is not None:
                        tally[region] = tally.get(region, 0) + 1
        else:
            for name in names:
                region = region_of(name)
                if region is not None:
                    tally[region] = tally.get(region, 0) + (2 if cells[name].type == "TRELLIS_FF" else 1)
        region = max(sorted(tally), key=tally.get) if tally else None
        if chained:
            chains += 1
            chains_without_unit += region is None
        else:
            regrouped += sum(1 for name in names if region_of(name) != region)
        for name in names:
            assigned[name] = region

    counts = {region: 0 for region, _, _ in REGIONS}
    for name, cell in cells.items():
        if cell.type in FIXED_TYPES or name in ip_bound or name in sampler_bound:
            continue
        region = assigned[name] if name in assigned else region_of(name)
        if region is not None:
            ctx.constrainCellToRegion(name, region)
            counts[region] += 1

    for region, box, _ in REGIONS:
        print("floorplan: %-10s columns %3d-%3d rows %2d-%2d, %6d cells" % (region, box[0], box[2], box[1], box[3],
                                                                         counts[region]))
    print("floorplan: %d carry chains, %d without a unit" % (chains, chains_without_unit))
    print("floorplan: %d other slice groups, %d of their cells moved to the group's region"
          % (len(groups) - chains, regrouped))
    if not all(counts.values()):
        raise RuntimeError("floorplan: a region received no cells, so a unit was renamed")
