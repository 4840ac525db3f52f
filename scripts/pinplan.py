#!/usr/bin/env python3
"""Pin and bank plan generator"""

import argparse
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"
DATABASE_PLACES = ["/usr/local/share/trellis/database", "/usr/share/trellis/database"]

VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5", 8: "3.3"}
STANDARD_VCCIO = {"LVCMOS33": "3.3", "LVDS": "2.5"}
DAC_BANKS = (2, 3)
LINK_BANK = 6
LANES = 20
DAC_BITS = 16

# single-ended ports: port, direction, pin, bank it must be in, buffer settings
SINGLE_ENDED = [
    ("rst_n", "in", "A23", 1, "PULLMODE=UP"),
    ("spi_sck", "in", "C22", 1, "PULLMODE=DOWN"),
    ("spi_cs_n", "in", "D22", 1, "PULLMODE=UP"),
    ("spi_mosi", "in", "D21", 1, "PULLMODE=NONE"),
    ("spi_miso", "out", "E21", 1, "DRIVE=8 SLEWRATE=SLOW"),
    ("trig_in", "in", "E10", 0, "PULLMODE=DOWN"),
    ("status[0]", "out", "E8", 0, "DRIVE=8 SLEWRATE=SLOW"),
    ("status[1]", "out", "D8", 0, "DRIVE=8 SLEWRATE=SLOW"),
    ("status[2]", "out", "D9", 0, "DRIVE=8 SLEWRATE=SLOW"),
    ("status[3]", "out", "C9", 0, "DRIVE=8 SLEWRATE=SLOW"),
]

STATUS_MEANING = ["PLL lock", "link in frame", "output active", "alarm"]


class PlanError(Exception):
    pass


def find_iodb(database):
    if database:
        places = [database]
    elif os.environ.get("TRELLIS_DB"):
        places = [os.environ["TRELLIS_DB"]]
    else:
        places = DATABASE_PLACES
    for place in places:
        path = os.path.join(place, "ECP5", DEVICE, "iodb.json")
        if os.path.isfile(path):
            return path
    raise PlanError("Trellis database for %s not found (looked in %s)" % (DEVICE, ", ".join(places)))


def load_pins(iodb_path):
    with open(iodb_path) as handle:
        iodb = json.load(handle)
    if PACKAGE not in iodb.get("packages", {}):
        raise PlanError("package %s missing from %s" % (PACKAGE, iodb_path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, site in iodb["packages"][PACKAGE].items():
        key = (site["row"], site["col"], site["pio"])
        if key not in metadata:
            raise PlanError("pin %s has no PIO metadata in %s" % (name, iodb_path))
        info = metadata[key]
        pins[name] = {
            "pin": name, "row": key[0], "col": key[1], "pio": key[2], "bank": info["bank"],
            "function": info.get("function", ""),
        }
    return pins


def site_of(pin):
    return "X%d/Y%d/PIO%s" % (pin["col"], pin["row"], pin["pio"])


def complement_of(pins, pin):
    partner = {"A": "B", "C": "D"}.get(pin["pio"])
    if partner is None:
        raise PlanError("pin %s (PIO %s) is not the true side of a pair" % (pin["pin"], pin["pio"]))
    for other in pins.values():
        if (other["row"], other["col"], other["pio"]) == (pin["row"], pin["col"], partner):
            return other
    raise PlanError("complement of %s is not bonded in %s" % (pin["pin"], PACKAGE))


def side_of(pin, pins):
    last_col = max(p["col"] for p in pins.values())
    if pin["col"] == 0:
        return "left"
    if pin["col"] == last_col:
        return "right"
    return "top" if pin["row"] == 0 else "bottom"


def true_sides(pins, bank, letters):
    found = [p for p in pins.values() if p["bank"] == bank and p["pio"] in letters]
    return sorted(found, key=lambda p: (p["row"], p["col"], p["pio"]))


def by_function(pins, function):
    found = [p for p in pins.values() if p["function"] == function]
    if len(found) != 1:
        raise PlanError("expected one pin with function %s, found %d" % (function, len(found)))
    return found[0]


def plan(pins, moves):
    rows = []

    def add(port, direction, standard, pin, settings):
        rows.append({"port": port, "dir": direction, "standard": standard, "settings": settings,
                     **pin})

    # place the reference clock on the upper-right PLL input
    refclk = by_function(pins, "URC_GPLL1T_IN")
    add("refclk", "in", "LVCMOS33", refclk, "PULLMODE=NONE")

    # place the single-ended control pins
    for port, direction, name, _, settings in SINGLE_ENDED:
        if name not in pins:
            raise PlanError("pin %s for %s is not bonded in %s" % (name, port, PACKAGE))
        add(port, direction, "LVCMOS33", pins[name], settings)

    # place the forwarded link clock on PCLKT6_1
    link_clock = by_function(pins, "PCLKT%d_1" % LINK_BANK)
    add("link_clk", "in", "LVDS", link_clock, "DIFFRESISTOR=100")

    # give the lanes the remaining bank 6 pairs in pin order
    lane_pairs = [p for p in true_sides(pins, LINK_BANK, "AC") if p is not link_clock]
    if len(lane_pairs) < LANES:
        raise PlanError("bank %d has %d free pairs for %d lanes" % (LINK_BANK, len(lane_pairs), LANES))
    for lane in range(LANES):
        add("link_d[%d]" % lane, "in", "LVDS", lane_pairs[lane], "DIFFRESISTOR=100")

    # run the DAC bus down the A/B pairs of banks 2 and 3, DCI after the MSB
    dac_pairs = sorted([p for bank in DAC_BANKS for p in true_sides(pins, bank, "A")],
                       key=lambda p: p["row"])
    if len(dac_pairs) < DAC_BITS + 1:
        raise PlanError("banks 2 and 3 have %d A/B pairs for %d outputs" % (len(dac_pairs), DAC_BITS + 1))
    for bit in range(DAC_BITS):
        add("dac_d[%d]" % bit, "out", "LVDS", dac_pairs[bit], "")
    add("dac_dci", "out", "LVDS", dac_pairs[DAC_BITS], "")

    # apply what-if moves
    for move in moves:
        port, _, name = move.partition("=")
        matches = [r for r in rows if r["port"] == port]
        if not matches or name not in pins:
            raise PlanError("bad move %s" % move)
        row = matches[0]
        row.update(pins[name])

    spares = {
        "link": [p for p in lane_pairs if p["pin"] not in {r["pin"] for r in rows}],
        "dac": [p for p in dac_pairs if p["pin"] not in {r["pin"] for r in rows}],
    }
    return rows, dac_pairs, spares


def check(rows, pins, dac_pairs):
    errors = []
    used = {}
    for row in rows:
        names = [row["pin"]]
        if row["standard"] == "LVDS":
            try:
                row["complement"] = complement_of(pins, row)["pin"]
            except PlanError as error:
                errors.append("%s: %s" % (row["port"], error))
                row["complement"] = ""
                continue
            names.append(row["complement"])
        else:
            row["complement"] = ""
        for name in names:
            if name in used:
                errors.append("pin %s used by both %s and %s" % (name, used[name], row["port"]))
            used[name] = row["port"]

    for row in rows:
        bank, port = row["bank"], row["port"]
        if row["standard"] != "LVDS" and bank in DAC_BANKS:
            errors.append("single-ended port %s is in DAC bank %d" % (port, bank))
        if row["standard"] == "LVDS" and row["dir"] == "out":
            if row["pio"] != "A":
                errors.append("LVDS output %s is on a %s/%s pair, only A/B pairs have true LVDS outputs"
                              % (port, row["pio"], chr(ord(row["pio"]) + 1)))
            if bank not in DAC_BANKS:
                errors.append("DAC output %s is in bank %d, not in banks 2 and 3" % (port, bank))
        if port.startswith("link_") and bank != LINK_BANK:
            errors.append("link port %s is in bank %d, not bank %d" % (port, bank, LINK_BANK))
        if row["standard"] == "LVDS" and side_of(row, pins) not in ("left", "right"):
            errors.append("LVDS port %s is on the %s side" % (port, side_of(row, pins)))
        if STANDARD_VCCIO[row["standard"]] != VCCIO[bank]:
            errors.append("%s (%s) needs VCCIO %s but bank %d is %s V"
                          % (port, row["standard"], STANDARD_VCCIO[row["standard"]], bank, VCCIO[bank]))
    for port, _, _, bank, _ in SINGLE_ENDED:
        row = next(r for r in rows if r["port"] == port)
        if row["bank"] != bank:
            errors.append("%s is in bank %d, planned for bank %d" % (port, row["bank"], bank))
    refclk = next(r for r in rows if r["port"] == "refclk")
    if refclk["function"] != "URC_GPLL1T_IN":
        errors.append("refclk is on %s, not on URC_GPLL1T_IN" % refclk["pin"])
    link_clock = next(r for r in rows if r["port"] == "link_clk")
    if link_clock["function"] != "PCLKT%d_1" % LINK_BANK:
        errors.append("link_clk is on %s, not on PCLKT%d_1" % (link_clock["pin"], LINK_BANK))

    # keep the DAC bus on consecutive pairs with nothing else in its banks
    order = [p["pin"] for p in dac_pairs]
    dac_rows = [next(r for r in rows if r["port"] == "dac_d[%d]" % b) for b in range(DAC_BITS)]
    dac_rows.append(next(r for r in rows if r["port"] == "dac_dci"))
    try:
        places = [order.index(r["pin"]) for r in dac_rows]
        if places != list(range(places[0], places[0] + len(places))):
            errors.append("DAC bus is not on consecutive pairs: %s" % ", ".join(r["pin"] for r in dac_rows))
    except ValueError:
        pass
    in_dac_banks = [r for r in rows if r["bank"] in DAC_BANKS]
    if len(in_dac_banks) != DAC_BITS + 1:
        errors.append("banks 2 and 3 hold %d ports, expected %d" % (len(in_dac_banks), DAC_BITS + 1))
    return errors


def write_lpf(rows, path):
    groups = [
        ("Reference clock, bank 1", lambda r: r["port"] == "refclk"),
        ("Host SPI and reset, bank 1", lambda r: r["port"].startswith(("spi_", "rst_"))),
        ("Trigger and status, bank 0", lambda r: r["port"].startswith(("trig_", "status"))),
        ("Link clock and lanes, bank 6", lambda r: r["port"].startswith("link_")),
        ("DAC bus, banks 2 and 3", lambda r: r["port"].startswith("dac_")),
    ]
    lines = ["# Pin and bank plan of ifagg_top, generated by scripts/pinplan.py (do not edit)", ""]
    for title, chosen in groups:
        lines.append("# " + title)
        for row in filter(chosen, rows):
            lines.append('LOCATE COMP "%s" SITE "%s";' % (row["port"], row["pin"]))
            settings = ("IO_TYPE=%s %s" % (row["standard"], row["settings"])).strip()
            lines.append('IOBUF PORT "%s" %s;' % (row["port"], settings))
        lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def rst_table(header, body):
    widths = [max(len(str(record[i])) for record in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for record in body:
        lines.append("  ".join(str(t).ljust(w) for t, w in zip(record, widths)).rstrip())
    lines.append(rule)
    return lines


def write_rst(rows, spares, pins, path):
    title = "Pin and bank plan (generated by scripts/pinplan.py)"
    lines = [title, "=" * len(title), ""]
    lines += [
        "This page and ``constraints/pins.lpf`` are written by ``scripts/pinplan.py`` from the",
        "Trellis I/O database of the %s in the %s package. Edit the script and run it" % (DEVICE, PACKAGE),
        "again, never this page. Differential ports are declared on their true-side pin only, and",
        "the complement pin is given for the board. Every LVDS input has the on-chip 100 ohm",
        "differential termination switched on.",
        "",
        "Ports",
        "-----",
        "",
    ]
    body = []
    for row in rows:
        pair = "%s/%s" % (row["pio"], chr(ord(row["pio"]) + 1)) if row["standard"] == "LVDS" else ""
        name = row["port"]
        if name.startswith("status["):
            name += " (%s)" % STATUS_MEANING[int(name[7:-1])]
        body.append([name, row["dir"], row["pin"], row["complement"], site_of(row), pair,
                     str(row["bank"]), row["standard"], VCCIO[row["bank"]], row["function"]])
    lines += rst_table(["Port", "Dir", "Pin", "Complement", "PIO site", "Pair", "Bank", "Standard",
                        "VCCIO (V)", "Pin function"], body)
    lines += ["", "Banks", "-----", ""]
    contents = {
        0: "trigger input and status outputs",
        1: "reference clock on URC_GPLL1T_IN, host SPI, board reset",
        2: "DAC bus, LVDS outputs only",
        3: "DAC bus and DCI, LVDS outputs only",
        4: "unused",
        6: "link clock and 20 lanes, LVDS inputs only",
        7: "unused",
        8: "configuration",
    }
    lines += rst_table(["Bank", "VCCIO (V)", "Contents"],
                       [[str(b), VCCIO[b], contents[b]] for b in sorted(VCCIO)])
    lines += ["", "Spare pairs", "-----------", ""]
    lines += [
        "These pairs are bonded but unused. The DAC spares are A/B pairs and can carry LVDS outputs.",
        "",
    ]
    lines += rst_table(["Group", "Pin", "Complement", "PIO site", "Bank"],
                       [[group, p["pin"], complement_of(pins, p)["pin"], site_of(p), str(p["bank"])]
                        for group in ("link", "dac") for p in spares[group]])
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--db", help="Trellis database folder (default: search the usual places)")
    parser.add_argument("--out", default=ROOT, help="folder that receives constraints/ and doc/spec/")
    parser.add_argument("--move", action="append", default=[], metavar="PORT=PIN",
                        help="move one port to another pin and check the result")
    args = parser.parse_args()

    try:
        iodb_path = find_iodb(args.db)
        print("database: %s" % iodb_path, flush=True)
        pins = load_pins(iodb_path)
        print("package %s: %d bonded I/O pins" % (PACKAGE, len(pins)), flush=True)
        rows, dac_pairs, spares = plan(pins, args.move)
        print("planned %d ports" % len(rows), flush=True)
        errors = check(rows, pins, dac_pairs)
    except PlanError as error:
        print("error: %s" % error)
        return 1
    for error in errors:
        print("error: %s" % error)
    if errors:
        print("%d bank rule violations, nothing written" % len(errors))
        return 1
    print("bank rules hold: link in bank %d, DAC alone in banks 2 and 3 on %d of %d A/B pairs"
          % (LINK_BANK, DAC_BITS + 1, len(dac_pairs)), flush=True)

    lpf = os.path.join(args.out, "constraints", "pins.lpf")
    rst = os.path.join(args.out, "doc", "spec", "pins.rst")
    os.makedirs(os.path.dirname(lpf), exist_ok=True)
    os.makedirs(os.path.dirname(rst), exist_ok=True)
    write_lpf(rows, lpf)
    write_rst(rows, spares, pins, rst)
    print("wrote %s and %s" % (os.path.relpath(lpf, args.out), os.path.relpath(rst, args.out)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
