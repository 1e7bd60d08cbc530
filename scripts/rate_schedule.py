#!/usr/bin/env python3
# ============================================================================
# rate_schedule.py : window slots and scoring latency of short complete fields
# ============================================================================
#
# A measurement, not a check: it prints figures and passes nothing.
#
# A field-level model of the window's scoring, not of the RTL's cycles. Each
# complete field of a channel waits until a batch takes it. The matcher takes
# one entry of one slot a cycle, so a batch of n fields of one channel, which
# reads the 17 entries of its oldest field's ten slots and of one more slot for
# each later field, lasts 17 x (9 + n) cycles, plus OVERHEAD cycles for the
# pick and the read pipeline. Window writes are taken to cost no read cycle,
# and batches follow each other without a gap, so the model's figures are the
# least that a window of this batch cost needs; the RTL's write collisions
# only lengthen batches.
#
# The pixel stream gives one beat a cycle. Every complete field at the 16 x 16
# raster has at least 64 beats (interface 3.2 and 3.4: the last line of each
# region row reaches column 3). The patterns:
#   single    one channel, a field every BEATS cycles
#   genlock   eight channels interleaved beat by beat
#   random    eight channels, random runs of 1 to 200 beats of one channel
#             (seeds 0 to 7)
# Every field has BEATS beats (--beats, default 64).
# The policies:
#   most      the RTL's order (rtl/cmd_window.sv): the channel with the most
#             waiting fields first (counted up to five), round robin on a tie,
#             at most five fields a batch
#   oldest    the channel of the oldest waiting field, at most five a batch
#   round     round robin over channels with waiting fields, at most five
#   full      a channel with five waiting fields first (the oldest such),
#             otherwise the channel of the oldest waiting field, at most five
# For each it prints the most complete fields of one channel not yet scored
# (waiting and in the batch being read), the slots that they need (nine older
# slots, those fields and the field being written) and the longest time from
# a field's completion to the end of its batch.
#
# Usage: scripts/rate_schedule.py [--overhead CYCLES] [--beats BEATS]

import argparse
import random
import sys

CHANNELS = 8
BATCH_CAP = 5
FIELD_BEATS = 64


def single(fields=400):
    return [(FIELD_BEATS * (k + 1), 0) for k in range(fields)]


def genlock(fields=200):
    events = []
    for k in range(fields):
        end = CHANNELS * FIELD_BEATS * (k + 1)
        for channel in range(CHANNELS):
            events.append((end - CHANNELS + 1 + channel, channel))
    return events


def random_runs(seed, cycles=200000):
    rng = random.Random(seed)
    progress = [0] * CHANNELS
    events = []
    cycle = 0
    channel = 0
    while cycle < cycles:
        if rng.random() < 0.3:
            channel = rng.randrange(CHANNELS)
        for _ in range(rng.choice([1, 4, 16, 64, 200])):
            progress[channel] += 1
            cycle += 1
            if progress[channel] == FIELD_BEATS:
                events.append((cycle, channel))
                progress[channel] = 0
    return events


def after(candidates, last):
    for step in range(1, CHANNELS + 1):
        channel = (last + step) % CHANNELS
        if channel in candidates:
            return channel
    raise ValueError("no candidate")


def most(queues, candidates, last):
    level = max(min(len(queues[c]), BATCH_CAP) for c in candidates)
    return after([c for c in candidates if min(len(queues[c]), BATCH_CAP) == level], last)


def oldest(queues, candidates, last):
    return min(candidates, key=lambda c: queues[c][0])


def round_robin(queues, candidates, last):
    return after(candidates, last)


def full_first(queues, candidates, last):
    full = [c for c in candidates if len(queues[c]) >= BATCH_CAP]
    return min(full or candidates, key=lambda c: queues[c][0])


def simulate(events, policy, overhead):
    queues = {c: [] for c in range(CHANNELS)}
    in_batch = {c: 0 for c in range(CHANNELS)}
    most_unscored = 0
    longest = 0
    index = 0
    now = 0
    last = CHANNELS - 1

    def admit(until):
        nonlocal index, most_unscored
        while index < len(events) and events[index][0] <= until:
            cycle, channel = events[index]
            queues[channel].append(cycle)
            index += 1
            most_unscored = max(most_unscored, len(queues[channel]) + in_batch[channel])

    while True:
        admit(now)
        candidates = [c for c in range(CHANNELS) if queues[c]]
        if not candidates:
            if index >= len(events):
                return most_unscored, longest
            now = events[index][0]
            continue
        channel = policy(queues, candidates, last)
        count = min(BATCH_CAP, len(queues[channel]))
        done = now + 17 * (9 + count) + overhead
        for completed in queues[channel][:count]:
            longest = max(longest, done - completed)
        queues[channel] = queues[channel][count:]
        in_batch[channel] = count
        last = channel
        admit(done)
        in_batch[channel] = 0
        now = done


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--overhead", type=int, default=4, help="cycles of a batch beyond its reads")
    parser.add_argument("--beats", type=int, default=64, help="beats of every field (64 or more)")
    arguments = parser.parse_args()
    if arguments.beats < 64:
        parser.error("a complete field at 16 x 16 has at least 64 beats")
    global FIELD_BEATS
    FIELD_BEATS = arguments.beats
    patterns = [("single", single()), ("genlock", genlock())]
    patterns += [(f"random{seed}", random_runs(seed)) for seed in range(8)]
    print(f"batch cost 17 x (9 + n) + {arguments.overhead} cycles, at most {BATCH_CAP} fields a batch, "
          f"{FIELD_BEATS}-beat fields")
    print(f"{'policy':8s} {'pattern':9s} {'unscored':>8s} {'slots':>5s} {'latency':>8s}")
    for name, policy in [("most", most), ("oldest", oldest), ("round", round_robin), ("full", full_first)]:
        worst = (0, 0)
        for pattern, events in patterns:
            unscored, longest = simulate(events, policy, arguments.overhead)
            worst = (max(worst[0], unscored), max(worst[1], longest))
            print(f"{name:8s} {pattern:9s} {unscored:8d} {9 + unscored + 1:5d} {longest:8d}")
        print(f"{name:8s} {'worst':9s} {worst[0]:8d} {9 + worst[0] + 1:5d} {worst[1]:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
