#!/usr/bin/env python3
# ============================================================================
# rate_schedule.py : window slots and scoring latency of short complete fields
# ============================================================================
#
# A measurement, not a check: it prints figures and passes nothing.
#
# A field-level model of the window's scoring, not of the RTL's cycles. Each
# complete field of a channel waits until a batch takes it, and batches follow
# each other without a gap. The window scheme (--scheme) sets a batch's length
# and the slots that one channel's macro holds:
#   rtl       the RTL (rtl/cmd_window.sv): 17 words a field, 15 slots. The
#             matcher takes one entry of one slot a cycle, so a batch of n
#             fields, which reads the 17 entries of its oldest field's ten
#             slots and of one more slot for each later field, lasts
#             17 x (9 + n) cycles. At most five fields a batch. A channel
#             needs nine older slots, its fields not yet scored and the slot
#             being written.
#   packed    a candidate: a field's 16 regions in 10 words (two 20-bit counts
#             each), the global entry formed from the regions, 25 slots. The
#             batch is read field by field into sums of all 16 regions: the
#             ten fields of the oldest field's window (100 words), then for
#             each later field its own words and those of the field ten older
#             (20 words), then 17 cycles to pass the last window's entries to
#             the scores: 100 + 20 x (n - 1) + 17 cycles. Slots as for rtl.
#   swap      a candidate: packed, and the 16 regions' window sums of each
#             channel (38 words) kept in its macro between batches, swapped
#             with the matcher's at each batch (the old channel's written back
#             on its own port while the new one's are read on another):
#             38 + 20 x n + 17 cycles, 21 slots. The field ten older is read to
#             take it out of the sums, so a channel needs ten older slots.
# Each batch lasts OVERHEAD cycles more (--overhead) for the pick and the read
# pipeline. With --writes, a field of the channel being read that completes
# during its batch lengthens the batch by that field's word writes (17 or 10);
# without it, writes cost no read cycle, so the figures are the least that
# such a window needs.
#
# The pixel stream gives one beat a cycle. Every complete field at the 16 x 16
# raster has at least 64 beats (interface 3.2 and 3.4: the last line of each
# region row reaches column 3). The patterns:
#   single    one channel, a field every BEATS cycles
#   genlock   eight channels interleaved beat by beat
#   random    eight channels, random runs of 1 to 200 beats of one channel
#             (seeds 0 to 7)
# and with --adversarial:
#   switch    eight channels one field each in turn (60 rounds), then one
#             channel alone for 60 fields, three times over
#   lonelyH   seven channels one field each in turn, then the eighth channel
#             for H fields (H = 4, 8, 12, 16), 200 times over
# Every field has BEATS beats (--beats, default 64). With --search STEPS, the
# model instead searches, from seeds 0 to 3, for a pattern of phases (a set of
# channels sending a number of fields each in turn, for a number of rounds)
# that leaves the most fields of one channel unscored: each step changes,
# adds or drops a phase and keeps the change unless it does worse for the
# adversary (fewer unscored fields, then a shorter wait). A search finds bad
# patterns; it does not bound the worst.
# The policies:
#   most      the RTL's order: the channel with the most waiting fields first
#             (counted up to the batch cap), round robin on a tie
#   oldest    the channel of the oldest waiting field
#   round     round robin over channels with waiting fields
#   full      a channel with five waiting fields first (the oldest such),
#             otherwise the channel of the oldest waiting field
#   alternate picks by most and by oldest in turn
# A batch takes all waiting fields of its channel up to the cap: five for rtl,
# the free slots for the others. For each it prints the most complete fields
# of one channel not yet scored (waiting and in the batch being read), the
# slots that they need and the longest time from a field's completion to the
# end of its batch.
#
# Usage: scripts/rate_schedule.py [--scheme rtl|packed|swap] [--overhead CYCLES]
#                                 [--beats BEATS] [--writes] [--adversarial]
#                                 [--policy ORDER] [--search STEPS]

import argparse
import random
import sys

CHANNELS = 8
FIELD_BEATS = 64

# words a field, slots of one macro, older slots a channel needs, batch cap
SCHEMES = {
    "rtl":    dict(words=17, slots=15, older=9, cap=5),
    "packed": dict(words=10, slots=25, older=9, cap=None),
    "swap":   dict(words=10, slots=21, older=10, cap=None),
}


def batch_cycles(scheme, count):
    if scheme == "rtl":
        return 17 * (9 + count)
    if scheme == "packed":
        return 100 + 20 * (count - 1) + 17
    return 38 + 20 * count + 17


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


def runs_of_fields(runs):
    """Completions of whole fields sent back to back: runs of (channel, fields)."""
    events = []
    cycle = 0
    for channel, fields in runs:
        for _ in range(fields):
            cycle += FIELD_BEATS
            events.append((cycle, channel))
    return events


def switch():
    runs = []
    for _ in range(3):
        runs += [(channel, 1) for _ in range(60) for channel in range(CHANNELS)]
        runs.append((CHANNELS - 1, 60))
    return runs_of_fields(runs)


def lonely(heavy):
    runs = []
    for _ in range(200):
        runs += [(channel, 1) for channel in range(CHANNELS - 1)]
        runs.append((CHANNELS - 1, heavy))
    return runs_of_fields(runs)


def after(candidates, last):
    for step in range(1, CHANNELS + 1):
        channel = (last + step) % CHANNELS
        if channel in candidates:
            return channel
    raise ValueError("no candidate")


def most(queues, candidates, last, cap, state):
    limit = cap or 1 << 30
    level = max(min(len(queues[c]), limit) for c in candidates)
    return after([c for c in candidates if min(len(queues[c]), limit) == level], last)


def oldest(queues, candidates, last, cap, state):
    return min(candidates, key=lambda c: queues[c][0])


def round_robin(queues, candidates, last, cap, state):
    return after(candidates, last)


def full_first(queues, candidates, last, cap, state):
    full = [c for c in candidates if len(queues[c]) >= 5]
    return min(full or candidates, key=lambda c: queues[c][0])


def alternate(queues, candidates, last, cap, state):
    state["turn"] = not state.get("turn", False)
    if state["turn"]:
        return most(queues, candidates, last, cap, state)
    return oldest(queues, candidates, last, cap, state)


def simulate(events, policy, scheme, overhead, writes):
    setting = SCHEMES[scheme]
    cap = setting["cap"] or setting["slots"] - setting["older"] - 1
    queues = {c: [] for c in range(CHANNELS)}
    in_batch = {c: 0 for c in range(CHANNELS)}
    state = {}
    most_unscored = 0
    longest = 0
    index = 0
    now = 0
    last = CHANNELS - 1

    def admit(until, reading=None):
        nonlocal index, most_unscored
        stolen = 0
        while index < len(events) and events[index][0] <= until:
            cycle, channel = events[index]
            queues[channel].append(cycle)
            index += 1
            most_unscored = max(most_unscored, len(queues[channel]) + in_batch[channel])
            if writes and channel == reading:
                stolen += setting["words"]
        return stolen

    while True:
        admit(now)
        candidates = [c for c in range(CHANNELS) if queues[c]]
        if not candidates:
            if index >= len(events):
                return most_unscored, longest
            now = events[index][0]
            continue
        channel = policy(queues, candidates, last, setting["cap"], state)
        count = min(cap, len(queues[channel]))
        done = now + batch_cycles(scheme, count) + overhead
        taken = queues[channel][:count]
        queues[channel] = queues[channel][count:]
        in_batch[channel] = count
        last = channel
        while True:
            stolen = admit(done, channel)
            if not stolen:
                break
            now, done = done, done + stolen
        for completed in taken:
            longest = max(longest, done - completed)
        in_batch[channel] = 0
        now = done


def phases_to_runs(phases):
    runs = []
    for channels, rounds, fields in phases:
        for _ in range(rounds):
            runs += [(channel, fields) for channel in channels]
    return runs


def random_phase(rng):
    size = rng.choice([1, 1, 2, 3, 7, 8])
    channels = rng.sample(range(CHANNELS), size)
    return (channels, rng.randint(1, 40), rng.choice([1, 1, 2, 3, 5, 10, 30]))


def search(policy, scheme, overhead, writes, steps, seed):
    """Local search over patterns of phases, each phase a set of channels
    sending FIELDS fields each in turn for ROUNDS rounds; returns the worst
    (unscored, latency, phases) found."""
    rng = random.Random(seed)
    best_phases = [random_phase(rng) for _ in range(6)]
    best = simulate(runs_of_fields(phases_to_runs(best_phases) * 2), policy, scheme, overhead, writes)
    for _ in range(steps):
        phases = list(best_phases)
        move = rng.random()
        if move < 0.3 and len(phases) < 16:
            phases.insert(rng.randrange(len(phases) + 1), random_phase(rng))
        elif move < 0.45 and len(phases) > 1:
            del phases[rng.randrange(len(phases))]
        else:
            index = rng.randrange(len(phases))
            channels, rounds, fields = phases[index]
            phases[index] = (channels, max(1, rounds + rng.randint(-8, 8)), max(1, fields + rng.randint(-3, 3)))
        result = simulate(runs_of_fields(phases_to_runs(phases) * 2), policy, scheme, overhead, writes)
        if result >= best:
            best, best_phases = result, phases
    return best[0], best[1], best_phases


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--scheme", choices=sorted(SCHEMES), default="rtl", help="window scheme")
    parser.add_argument("--overhead", type=int, default=4, help="cycles of a batch beyond its reads")
    parser.add_argument("--beats", type=int, default=64, help="beats of every field (64 or more)")
    parser.add_argument("--writes", action="store_true", help="writes of the channel being read lengthen its batch")
    parser.add_argument("--adversarial", action="store_true", help="add the switch and lonely patterns")
    parser.add_argument("--policy", help="only this order")
    parser.add_argument("--search", type=int, default=0, metavar="STEPS",
                        help="search STEPS patterns of phases for each order (seeds 0 to 3) instead")
    arguments = parser.parse_args()
    if arguments.beats < 64:
        parser.error("a complete field at 16 x 16 has at least 64 beats")
    global FIELD_BEATS
    FIELD_BEATS = arguments.beats
    scheme = arguments.scheme
    setting = SCHEMES[scheme]
    patterns = [("single", single()), ("genlock", genlock())]
    patterns += [(f"random{seed}", random_runs(seed)) for seed in range(8)]
    if arguments.adversarial:
        patterns += [("switch", switch())] + [(f"lonely{h}", lonely(h)) for h in (4, 8, 12, 16)]
    cost = {"rtl": "17 x (9 + n)", "packed": "100 + 20 x (n - 1) + 17", "swap": "38 + 20 x n + 17"}[scheme]
    cap = setting["cap"] or setting["slots"] - setting["older"] - 1
    print(f"scheme {scheme}: batch cost {cost} + {arguments.overhead} cycles, at most {cap} fields a batch, "
          f"{setting['slots']} slots, {FIELD_BEATS}-beat fields, writes "
          f"{'lengthen batches' if arguments.writes else 'cost no cycle'}")
    print(f"{'policy':9s} {'pattern':9s} {'unscored':>8s} {'slots':>5s} {'latency':>8s}")
    policies = [("most", most), ("oldest", oldest), ("round", round_robin), ("full", full_first)]
    if scheme != "rtl":
        policies.append(("alternate", alternate))
    if arguments.policy:
        policies = [(name, policy) for name, policy in policies if name == arguments.policy]
        if not policies:
            parser.error(f"no order {arguments.policy} for scheme {scheme}")
    if arguments.search:
        for name, policy in policies:
            for seed in range(4):
                unscored, longest, phases = search(policy, scheme, arguments.overhead, arguments.writes,
                                                   arguments.search, seed)
                shape = " ".join(f"{len(c)}ch x{r} x{f}" for c, r, f in phases)
                print(f"{name:9s} {'search' + str(seed):9s} {unscored:8d} {setting['older'] + unscored + 1:5d} "
                      f"{longest:8d}  {shape}")
        return 0
    for name, policy in policies:
        worst = (0, 0)
        for pattern, events in patterns:
            unscored, longest = simulate(events, policy, scheme, arguments.overhead, arguments.writes)
            worst = (max(worst[0], unscored), max(worst[1], longest))
            print(f"{name:9s} {pattern:9s} {unscored:8d} {setting['older'] + unscored + 1:5d} {longest:8d}")
        print(f"{name:9s} {'worst':9s} {worst[0]:8d} {setting['older'] + worst[0] + 1:5d} {worst[1]:8d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
