#!/usr/bin/env python3
# ============================================================================
# rate_cases.py : cases of one channel's back-to-back short-line fields
# ============================================================================
#
# Writes, under DIR/tests/cases, one case for each field length of the scoring
# rate probe (scripts/rate_probe.sh). Channel 3 of a 16 x 16 raster sends 120
# fields back to back at one beat per cycle. The last line of each region row
# reaches column 3 (LAST beats), so every region becomes final and every field
# is complete (interface 3.5); the other twelve lines have SHORT beats each.
# A field then has 4 x (3 x SHORT + LAST) beats. The expected cadence states
# come from the reference model, as for the bench's own cases.
#
# Usage: rate_cases.py DIR   (prints one line per case: name, beats per field)

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import gen_cases as g  # noqa: E402

# (name, SHORT, LAST): 64 beats is the shortest complete field at 16 x 16
LENGTHS = [
    ("rate_64", 1, 13),
    ("rate_76", 1, 16),
    ("rate_88", 2, 16),
    ("rate_100", 3, 16),
    ("rate_112", 4, 16),
]
CHANNEL = 3
FIELDS = 120


def case_for(name, short, last, seed):
    rng = random.Random(seed)
    case = g.Case(name, g.rate_config(rng, (40, 200), (0, 120)))
    scenes = g.rate_scenes(rng, 200)
    lengths = [last if y % 4 == 3 else short for y in range(16)]
    for number in range(FIELDS):
        g.send_field(case, CHANNEL, scenes[CHANNEL].beats(number, lengths=lengths), number)
    return case, 4 * (3 * short + last)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rate_cases.py DIR")
    folder = os.path.join(sys.argv[1], "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for seed, (name, short, last) in enumerate(LENGTHS, start=20):
        case, beats = case_for(name, short, last, seed)
        case.write(folder)
        print(name, beats)


if __name__ == "__main__":
    main()
