#!/usr/bin/env python3
# Halfband odd phase unit testbench: vectors from the model, build, run
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
import unit_common as common  # noqa: E402

import numpy as np  # noqa: E402

from model import dsp  # noqa: E402
from model.fixed import R  # noqa: E402

# Latency in clk_dp cycles, from group t in to group t out
LATENCY = 14

TABLES = dsp.default_tables()
LIMIT = 131071
AUX_W = 24
TAIL = 32
MAX_CYCLES = 16384


def plain_sum(q, table):
    """Sum of the odd phase before the rounding and the saturation."""
    q = np.asarray(q, dtype=np.int64)
    table = np.asarray(table, dtype=np.int64)
    K = len(table) // 2
    full = np.convolve(q, table[::-1])
    return full[K:K + len(q)]


def tie_amplitudes():
    """Impulse values whose product with a tap lies exactly half an LSB above a multiple of 2**17."""
    values = set()
    for name in ("hb",):
        for tap in TABLES[name][:len(TABLES[name]) // 2].tolist():
            zeros = (abs(tap) & -abs(tap)).bit_length() - 1
            for odd in (1, 3, -1, -3):
                if abs(odd) << (16 - zeros) <= LIMIT:
                    values.add(odd << (16 - zeros))
    return sorted(values)


def impulses(values):
    """One impulse at a time, stepping through the lanes, with a quiet tail."""
    samples = []
    for index, value in enumerate(values):
        group = np.zeros(3 * 16, dtype=np.int64)
        group[index % 3] = value
        samples.append(group)
    return np.concatenate(samples + [np.zeros(3 * TAIL, dtype=np.int64)]).reshape(-1, 3)


def runs(rng):
    """Groups of three samples per run and the reset cycles ahead of each run."""
    result = []

    # Full 18-bit range, cut by a reset while the pipeline is full
    q = rng.integers(-LIMIT - 1, LIMIT + 1, (3000, 3))
    result.append(("random 18-bit stream, cut by a reset", 3, q))

    # Signs in pairs of two push the sum between two equal samples past the limit
    blocks = []
    for _ in range(10):
        phase = int(rng.integers(0, 4))
        sign = np.where(((np.arange(600) + phase) // 2) % 2 == 0, 1, -1)
        blocks.append(sign * (LIMIT - rng.integers(0, 40, 600)))
    blocks.append(np.full(300, LIMIT))
    blocks.append(np.full(300, -LIMIT))
    blocks.append(rng.choice([-1, 1], 1200) * rng.integers(125000, LIMIT + 1, 1200))
    q = np.concatenate(blocks).reshape(-1, 3)
    result.append(("samples at the saturation limits, cut by a reset", 1, q))

    # Every value on every lane, the first impulse in the cycle after the reset
    values = [value for value in (LIMIT, -LIMIT, 65537, -77777, 1, -1) for _ in range(3)]
    result.append(("impulses on each lane", 2, impulses(values)))
    result.append(("impulses that round on a tie at each tap", 1, impulses(tie_amplitudes())))

    q = rng.integers(-LIMIT, LIMIT + 1, (1500, 3))
    q[-TAIL:] = 0
    result.append(("random stream after a one-cycle reset", 1, q))
    return result


def write_inputs(folder, all_runs, rng):
    """Cycle rows: reset, first group of a run, run index, three samples and the side data."""
    rows = []
    for index, (name, resets, q) in enumerate(all_runs):
        for _ in range(resets):
            garbage = rng.integers(-LIMIT - 1, LIMIT + 1, 3)
            rows.append((1, 0, index, garbage, int(rng.integers(0, 1 << AUX_W))))
        for t, group in enumerate(q):
            rows.append((0, int(t == 0), index, group, int(rng.integers(1 << (AUX_W - 1), 1 << AUX_W))))
        common.say(f"  run {index}: {name}, {len(q)} groups after {resets} reset cycles")
    if len(rows) > MAX_CYCLES:
        common.fail("the runs do not fit the testbench")
    with open(os.path.join(folder, "cycles.in"), "w") as handle:
        for reset, mark, index, group, aux in rows:
            handle.write(f"{reset} {mark} {index} " + " ".join(common.hex_word(v, 18) for v in group)
                         + f" {common.hex_word(aux, AUX_W)}\n")
    return rows


def check_impulses(q, out, table):
    """The model gives the table itself around every impulse."""
    K = len(table) // 2
    flat = q.reshape(-1)
    for n in np.nonzero(flat)[0].tolist():
        taps = [i for i in range(2 * K) if 0 <= n + K - 1 - i < len(out)]
        want = [int(np.clip(R(int(table[i]) * int(flat[n]), 17), -LIMIT, LIMIT)) for i in taps]
        got = [int(out[n + K - 1 - i]) for i in taps]
        if got != want:
            common.fail(f"model impulse response at sample {n} is not the table")


def write_expected(folder, rows, all_runs, table_name, latency):
    """Output rows: compare flags, the three odd samples and the side data of each cycle."""
    table = TABLES[table_name]
    cycles = len(rows)
    groups = {}
    saturated = 0
    ties = 0
    for index, (name, _, q) in enumerate(all_runs):
        flat = q.reshape(-1)
        out = dsp.halfband_odd(flat, table)
        total = plain_sum(flat, table)
        raw = R(total, 17)
        ties += int(np.count_nonzero(total % (1 << 17) == 1 << 16))
        inside = np.abs(raw) <= LIMIT
        if not np.array_equal(out[inside], raw[inside]):
            common.fail(f"{name}: the model disagrees with the plain sum of the {table_name} table")
        saturated += int(np.count_nonzero(~inside))
        if name.startswith("impulses on"):
            check_impulses(q, out, table)
        groups[index] = out.reshape(-1, 3)

    compared = 0
    last_reset = -1
    start = -1
    with open(os.path.join(folder, f"expected_{table_name}.out"), "w") as handle:
        for c in range(cycles):
            # Check cycle c against the rows clocked in up to c - 1
            if c > 0 and rows[c - 1][0]:
                last_reset = c - 1
                start = c
            if last_reset < 0:
                handle.write("0 0 00000 00000 00000 000000\n")
                continue
            t = c - latency
            if t > last_reset:
                index = rows[t][2]
                values = groups[index][t - start]
                compared += 1
                handle.write("1 1 " + " ".join(common.hex_word(v, 18) for v in values)
                             + f" {common.hex_word(rows[t][4], AUX_W)}\n")
            else:
                # The reset clears the side data, which carries the stage's valid flags
                handle.write("0 1 00000 00000 00000 000000\n")
    common.say(f"  {table_name}: {compared} output cycles compared, {saturated} saturated sums, "
               f"{ties} rounding ties, latency {latency} cycles")
    if saturated < 1000:
        common.fail(f"the vectors reach the {table_name} saturation too rarely")
    if ties < len(table):
        common.fail(f"the vectors give the {table_name} sum a rounding tie too rarely")
    return compared


def main():
    args = common.arguments("halfband", "halfband odd phase unit testbench against model.dsp.halfband_odd",
                            options=[("--table", dict(default="hb",
                                                      help="table the build is compared with")),
                                     ("--latency-shift", dict(type=int, default=0,
                                                              help="cycles added to the expected latency"))])
    if args.table not in TABLES or TABLES[args.table].ndim != 1:
        common.fail(f"--table needs a table name, got {args.table}")
    os.makedirs(args.build, exist_ok=True)
    vectors = os.path.join(args.build, "vectors")
    os.makedirs(vectors, exist_ok=True)
    common.say("vectors")
    rng = np.random.default_rng(args.seed)
    all_runs = runs(rng)
    rows = write_inputs(vectors, all_runs, rng)

    here = os.path.dirname(os.path.abspath(__file__))
    sources = [os.path.join(args.rtl, name) for name in ("ifagg_pkg.sv", "ifagg_tables_pkg.sv", "pc/pc_pkg.sv",
                                                          "pc/halfband_odd.sv")]
    sources.append(os.path.join(here, "tb_halfband.sv"))
    table_name = args.table
    latency = LATENCY + args.latency_shift
    common.say(f"halfband_odd against {table_name}")
    write_expected(vectors, rows, all_runs, table_name, latency)
    binary = common.build(args.build, "tb_halfband", sources)
    passed, failed = common.run(binary, [f"+vectors={vectors}", f"+expected=expected_{table_name}.out",
                                         f"+latency={latency}", f"+cycles={len(rows)}"],
                                os.path.join(args.build, "tb_halfband.log"), timeout=120)
    common.say(f"{passed} passed, {failed} failed")
    common.finish(passed, failed)


if __name__ == "__main__":
    main()
