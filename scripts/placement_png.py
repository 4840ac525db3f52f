#!/usr/bin/env python3
"""Placement picture of a routed nextpnr-ecp5 design, or of the placement dump before routing"""

import argparse
import collections
import json
import os
import re
import struct
import sys
import zlib

DEVICE = "LFE5U-85F"
DATABASE_PLACES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]
SIZE_LIMIT = 100 * 1024

BACKGROUND = (24, 24, 28)
FABRIC = (44, 44, 50)
IO_RING = (70, 70, 70)
DSP_TILE = (40, 60, 120)
EBR_TILE = (40, 110, 60)
GAP = (12, 12, 14)

# well separated colours for the groups, in order of size
PALETTE = [
    (230, 80, 70), (250, 200, 60), (80, 200, 240), (240, 130, 220), (140, 230, 100),
    (255, 150, 40), (170, 140, 255), (60, 230, 190), (250, 250, 250), (200, 120, 80),
    (120, 160, 60), (255, 110, 150), (110, 110, 255), (190, 190, 110), (0, 170, 170),
    (160, 60, 160),
]
OTHER = (150, 150, 150)

# groups shown in the key; the rest share one colour
KEY_GROUPS = 30
OTHER_GROUP = "other units"


def find_tilegrid(database):
    if database:
        places = [database]
    elif os.environ.get("TRELLIS_DB"):
        places = [os.environ["TRELLIS_DB"]]
    else:
        places = DATABASE_PLACES
    for place in places:
        path = os.path.join(place, "ECP5", DEVICE, "tilegrid.json")
        if os.path.isfile(path):
            return path
    sys.exit("error: Trellis tile grid for %s not found (looked in %s)" % (DEVICE, ", ".join(places)))


def load_grid(path):
    with open(path) as handle:
        tiles = json.load(handle)
    special = {}
    rows = cols = 0
    for name, tile in tiles.items():
        match = re.search(r"R(\d+)C(\d+)", name)
        if not match:
            continue
        row, col = int(match.group(1)), int(match.group(2))
        rows, cols = max(rows, row + 1), max(cols, col + 1)
        if tile["type"].startswith("MIB_DSP"):
            special[(col, row)] = DSP_TILE
        elif tile["type"].startswith("MIB_EBR"):
            special[(col, row)] = EBR_TILE
    if not special:
        sys.exit("error: no DSP or EBR tiles in %s" % path)
    return cols, rows, special


def read_dump(path):
    """Cells of a placement dump (name, type, column, row, index by tab) in the form of the JSON"""
    cells = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 5 or not fields[2].isdigit() or not fields[3].isdigit():
                    sys.exit("error: %s line %d is not name, type, column, row, index" % (path, number))
                cells[fields[0]] = {"type": fields[1], "attributes": {
                    "NEXTPNR_BEL": "X%s/Y%s/%s" % (fields[2], fields[3], fields[4])}}
    except OSError as error:
        sys.exit("error: cannot read %s: %s" % (path, error))
    return cells


def group_of(name, cell, depth):
    hdlname = cell.get("attributes", {}).get("hdlname", "")
    parts = hdlname.split() if hdlname else name.split(".")
    if "$tr_io" in name or cell["type"] in ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC"):
        return "pins and I/O logic"
    if cell["type"] in ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "EHXPLLL"):
        return "clock primitives"
    if len(parts) > 1:
        return ".".join(parts[:min(depth, len(parts) - 1)])
    return "top level"


def write_png(path, width, height, pixels):
    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for col in range(width):
            raw.extend(pixels[row * width + col])

    def chunk(kind, data):
        return (struct.pack(">I", len(data)) + kind + data
                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr-ecp5 --write, or the placed.cells "
                                       "dump that flow/placement_dump.py writes before routing")
    parser.add_argument("png", help="picture to write; the legend goes beside it as .txt")
    parser.add_argument("--scale", type=int, default=4, help="pixels per tile (default 4)")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels per group (default 1)")
    parser.add_argument("--db", help="Trellis database folder (default: search the usual places)")
    args = parser.parse_args()
    if args.scale < 2:
        sys.exit("error: --scale must be at least 2")

    # read the device grid and the placed cells
    grid_path = find_tilegrid(args.db)
    cols, rows, special = load_grid(grid_path)
    print("grid: %d columns by %d rows from %s" % (cols, rows, grid_path), flush=True)

    if args.routed.endswith(".cells"):
        cells = read_dump(args.routed)
    else:
        try:
            with open(args.routed) as handle:
                design = json.load(handle)
        except (OSError, ValueError) as error:
            sys.exit("error: cannot read %s: %s" % (args.routed, error))
        modules = design.get("modules", {})
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")] or list(modules.values())
        if len(tops) != 1:
            sys.exit("error: expected one top module in %s, found %d" % (args.routed, len(tops)))
        cells = tops[0].get("cells", {})

    per_tile = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
        if not match:
            unplaced += 1
            continue
        col, row = int(match.group(1)), int(match.group(2))
        if col >= cols or row >= rows:
            sys.exit("error: cell %s at %s lies outside the %s grid" % (name, bel, DEVICE))
        group = group_of(name, cell, args.depth)
        per_tile[(col, row)][group] += 1
        totals[group] += 1
    if not totals:
        sys.exit("error: %s has no placed cells (was it written after placement?)" % args.routed)
    if unplaced:
        sys.exit("error: %d cells in %s are not placed" % (unplaced, args.routed))
    print("placed cells: %d in %d tiles, %d groups" % (sum(totals.values()), len(per_tile), len(totals)),
          flush=True)

    # fold the smallest groups into one, so that the key fits below the picture
    if len(totals) > KEY_GROUPS:
        kept = {group for group, _ in totals.most_common(KEY_GROUPS - 1)}
        folded = collections.Counter()
        for group, count in totals.items():
            folded[group if group in kept else OTHER_GROUP] += count
        for tile, counts in per_tile.items():
            merged = collections.Counter()
            for group, count in counts.items():
                merged[group if group in kept else OTHER_GROUP] += count
            per_tile[tile] = merged
        print("folded %d small groups into '%s'" % (len(totals) - len(kept), OTHER_GROUP), flush=True)
        totals = folded

    # colour the groups, largest first
    colours = {}
    for index, (group, _) in enumerate(totals.most_common()):
        colours[group] = PALETTE[index] if index < len(PALETTE) else OTHER

    # paint every tile as a block with a one pixel gap
    key_rows = 2 * args.scale + 2
    width, height = cols * args.scale, rows * args.scale + key_rows
    pixels = [BACKGROUND] * (width * height)

    def block(col, row, colour, top_offset=0):
        for y in range(args.scale - 1):
            for x in range(args.scale - 1):
                pixels[(top_offset + row * args.scale + y) * width + col * args.scale + x] = colour

    for row in range(rows):
        for col in range(cols):
            if (col, row) in per_tile:
                colour = colours[per_tile[(col, row)].most_common(1)[0][0]]
            elif (col, row) in special:
                colour = special[(col, row)]
            elif row in (0, rows - 1) or col in (0, cols - 1):
                colour = IO_RING
            else:
                colour = FABRIC
            block(col, row, colour)
        for col in range(cols):
            pixels[(row * args.scale + args.scale - 1) * width + col * args.scale + args.scale - 1] = GAP

    # draw the key squares along the bottom, two tiles wide each
    key_top = rows * args.scale + 2
    legend = []
    keys = [(g, colours[g]) for g, _ in totals.most_common()] + [("DSP tile", DSP_TILE), ("EBR tile", EBR_TILE)]
    for index, (group, colour) in enumerate(keys):
        col = 1 + 3 * index
        if col + 1 >= cols:
            sys.exit("error: too many groups for the key strip, use a smaller --depth")
        for y in range(2 * args.scale - 1):
            for x in range(2 * args.scale - 1):
                pixels[(key_top + y) * width + col * args.scale + x] = colour
        count = totals.get(group, 0)
        legend.append("%-2d  #%02x%02x%02x  %-28s %s" % (index + 1, *colour, group,
                                                        "%d cells" % count if count else "background"))

    write_png(args.png, width, height, pixels)
    size = os.path.getsize(args.png)
    legend_path = os.path.splitext(args.png)[0] + ".txt"
    dsp_rows = sorted({r for (c, r), v in special.items() if v == DSP_TILE})
    ebr_rows = sorted({r for (c, r), v in special.items() if v == EBR_TILE})
    with open(legend_path, "w") as handle:
        handle.write("Placement of %s on the %s tile grid, written by scripts/placement_png.py\n"
                     % (os.path.basename(args.routed), DEVICE))
        handle.write("%d pixels per tile, column 0 at the left, row 0 at the top; DSP rows %s, EBR rows %s\n"
                     % (args.scale, dsp_rows, ebr_rows))
        handle.write("Key squares along the bottom edge, left to right:\n")
        handle.write("\n".join(legend) + "\n")
    print("wrote %s (%d x %d, %d bytes) and %s" % (args.png, width, height, size, legend_path))
    if size > SIZE_LIMIT:
        os.remove(args.png)
        sys.exit("error: %s is %d bytes, over the %d byte limit; use a smaller --scale" % (args.png, size, SIZE_LIMIT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
