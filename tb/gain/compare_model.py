#!/usr/bin/env python3
"""Compare the testbench reference with model/agc.py on the automatic gain scenarios."""
import argparse
import os
import random
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, "..", ".."))

import gain_vectors  # noqa: E402
from gain_reference import SLOTS, SlotGainReference  # noqa: E402
from model.agc import GainControl, SlotConfig  # noqa: E402

CHUNK = 32


def model_gains(config, periods):
    enables = [config.enabled(s) for s in range(SLOTS)]
    settings = {"block_length": 1024 * config.bl, "g_min": config.gain_min,
                "g_max": config.gain_max, "margin": config.margin, "backoff_shift": config.shift,
                "fb_budget": config.fb_budget, "fb_enable": True, "manual": False}
    agc = GainControl(settings, [(0, SlotConfig(enables, [0] * SLOTS, config.targets))])
    samples = np.array([p.samples for p in periods], dtype=np.int64)
    bad = np.array([p.bad for p in periods])
    lost = np.array([p.hold for p in periods])
    energy = {}
    for p, period in enumerate(periods):
        energy[p // 64] = energy.get(p // 64, 0) + sum(period.energy)
    gains = []
    decided = 0
    for start in range(0, len(periods), CHUNK):
        stop = min(start + CHUNK, len(periods))
        agc.accumulate(start, samples[start:stop], bad[start:stop], lost[start:stop])
        # decide a window before the gains of its backoff period are asked for
        while (decided + 1) * 64 <= stop and decided * 64 + 96 <= stop + CHUNK:
            agc.feedback(decided, energy.get(decided, 0))
            decided += 1
        gains.append(agc.gains(start, stop - start))
    return np.concatenate(gains), agc


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin-offset", type=int, default=0,
                        help="change the reference margin, to see the comparison fail")
    args = parser.parse_args()
    failed = 0
    passed = 0
    for scenario, slots_active, bl in (("agc", 48, 1), ("agc_all", 48, 3), ("agc_52", 52, 2)):
        rng = random.Random(args.seed)
        config, segments, _ = gain_vectors.scenario_agc(rng, scenario != "agc", slots_active, bl)
        periods = segments[0]
        reference = SlotGainReference(config)
        reference.c.margin += args.margin_offset
        reference.run_segment(periods)
        reference.c.margin -= args.margin_offset
        ours = np.array(reference.effective, dtype=np.int64)
        theirs, agc = model_gains(config, periods)
        differ = np.argwhere(ours != theirs)
        if len(differ) == 0:
            print("compare_model: %s: %d periods x %d slots equal, %d block ends, "
                  "%d backoff events" % (scenario, ours.shape[0], SLOTS, len(agc.update_log),
                                         agc.backoff_events()))
            passed += 1
        else:
            p, s = differ[0]
            print("compare_model: %s: %d gains differ, first at period %d slot %d "
                  "(reference %d, model %d)" % (scenario, len(differ), p, s, ours[p, s],
                                                theirs[p, s]))
            failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
