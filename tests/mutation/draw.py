#!/usr/bin/env python3
"""Draw planted bugs and add them to the table"""

import argparse
import json
import os
import random

from operators import OPERATORS, applicable, apply

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TABLE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "table.json")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("file", help="file to draw a line from, relative to the repository")
    parser.add_argument("--check", action="append", required=True,
                        help="CI check that must catch the fault")
    parser.add_argument("--seed", type=int, required=True)
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.file)) as handle:
        lines = handle.read().splitlines()
    candidates = [(number, applicable(args.file, line)) for number, line in enumerate(lines)]
    candidates = [(number, ops) for number, ops in candidates if ops]
    if not candidates:
        raise SystemExit("no line in %s takes an operator" % args.file)

    rng = random.Random(args.seed)
    number, ops = rng.choice(candidates)
    index, name = rng.choice(ops)
    row = {
        "file": args.file,
        "line": number + 1,
        "original": lines[number],
        "operator": name,
        "mutated": apply(index, lines[number]),
        "checks": args.check,
        "seed": args.seed,
    }

    table = json.load(open(TABLE)) if os.path.exists(TABLE) else []
    row["id"] = "M%02d" % (len(table) + 1)
    table.append(row)
    with open(TABLE, "w") as handle:
        json.dump(table, handle, indent=2)
        handle.write("\n")
    print(json.dumps(row, indent=2))


if __name__ == "__main__":
    main()
