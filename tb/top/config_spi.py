#!/usr/bin/env python3
"""Register script for the testbench's SPI host from a config.json"""

import argparse
import json
import sys

SLOTS = 52

GLOBAL_ADDRESSES = [
    ("BLOCK_LENGTH", 0x0005),
    ("GAIN_MIN", 0x0006),
    ("GAIN_MAX", 0x0007),
    ("FB_BUDGET", 0x0008),
    ("PC_THRESHOLD1", 0x000A),
    ("PC_THRESHOLD2", 0x000B),
    ("LATENCY_TARGET", 0x000C),
    ("RAMP_STEP", 0x000D),
]
CONTROL = 0x0002
FB_CONFIG = 0x0009
SLOT_CONFIG = 0x0100
SLOT_TARGET = 0x0140
SLOT_GAIN = 0x0180
LINK_ENABLE = 1 << 3


def control_word(config):
    return (int(config["MANUAL_GAIN"]) << 1) | (int(config["FB_ENABLE"]) << 2) | LINK_ENABLE


def script(config):
    """Lines "w address data", then "c 0002 control" for the commit."""
    writes = [(CONTROL, control_word(config))]
    for name, address in GLOBAL_ADDRESSES:
        writes.append((address, int(config[name]) & 0xFFFFFFFF))
    writes.append((FB_CONFIG, (int(config["FB_MARGIN"]) & 3) | ((int(config["FB_BACKOFF_SHIFT"]) & 3) << 4)))

    # slots at their reset value (disabled, bin 0, target 0, gain 0) are not written
    for slot in range(SLOTS):
        enable = int(config["SLOT_ENABLE"][slot])
        bin_value = int(config["SLOT_BIN"][slot])
        if not -26 <= bin_value <= 25:
            raise ValueError(f"slot {slot}: bin {bin_value} outside -26 to 25")
        word = (enable << 31) | (bin_value & 0x3F)
        if word:
            writes.append((SLOT_CONFIG + slot, word))
        if int(config["SLOT_TARGET"][slot]):
            writes.append((SLOT_TARGET + slot, int(config["SLOT_TARGET"][slot]) & 0x7FFFFFFF))
        if int(config["SLOT_GAIN"][slot]):
            writes.append((SLOT_GAIN + slot, int(config["SLOT_GAIN"][slot]) & 0x1FFFF))

    lines = [f"w {address:04x} {data:08x}" for address, data in writes]
    lines.append(f"c {CONTROL:04x} {control_word(config):08x}")
    return lines


def commit_script(config):
    """Lines for the mid-traffic commit: the shadow registers that change, then "c" for CONTROL."""
    second = config["COMMIT"]
    writes = []
    for name, address in GLOBAL_ADDRESSES:
        if name in second and int(second[name]) != int(config[name]):
            writes.append((address, int(second[name]) & 0xFFFFFFFF))
    for slot in range(SLOTS):
        before = (int(config["SLOT_ENABLE"][slot]) << 31) | (int(config["SLOT_BIN"][slot]) & 0x3F)
        after = (int(second["SLOT_ENABLE"][slot]) << 31) | (int(second["SLOT_BIN"][slot]) & 0x3F)
        if not -26 <= int(second["SLOT_BIN"][slot]) <= 25:
            raise ValueError(f"slot {slot}: bin {second['SLOT_BIN'][slot]} outside -26 to 25")
        if after != before:
            writes.append((SLOT_CONFIG + slot, after))
        if int(second["SLOT_TARGET"][slot]) != int(config["SLOT_TARGET"][slot]):
            writes.append((SLOT_TARGET + slot, int(second["SLOT_TARGET"][slot]) & 0x7FFFFFFF))
        if int(second["SLOT_GAIN"][slot]) != int(config["SLOT_GAIN"][slot]):
            writes.append((SLOT_GAIN + slot, int(second["SLOT_GAIN"][slot]) & 0x1FFFF))
    if not writes:
        raise ValueError("the commit changes no register")
    lines = [f"w {address:04x} {data:08x}" for address, data in writes]
    lines.append(f"c {CONTROL:04x} {control_word(config):08x}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="config.json written by model.stimulus")
    parser.add_argument("output", help="register script for tb_top")
    args = parser.parse_args()
    with open(args.config) as handle:
        config = json.load(handle)
    lines = script(config)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.output}: {len(lines) - 1} writes and a commit")
    return 0


if __name__ == "__main__":
    sys.exit(main())
