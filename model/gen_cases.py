#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the test cases under tests/cases
# ============================================================================
#
# Cases
#   smoke         16 x 16, channels 0 and 5, three fields of moving edges and
#                 n = 120 affine fields with 10% outliers; channel 3 sends
#                 traffic while disabled, which must be discarded
#   workload      64 x 64, eight channels round-robin, three fields, full
#                 1,020-vector fields interleaved, a different motion per
#                 channel (sustained throughput and fit time)
#   cadence       16 x 16, eight channels in random interleave, 26 fields:
#                 3:2 at two phases, 2:2 at both phases, video, 3:2 turning
#                 to video (unlock), 3:2 with a bad edit, and film with a
#                 video ticker and a still logo (region locks differ);
#                 one fit pass keeps the run short
#   cadence_all   16 x 16, eight channels, 14 fields: 3:2 at each of the
#                 five phases, 2:2 at both phases and a 3:2 scene with a
#                 still logo, so that every channel reaches global lock;
#                 short vector fields and one fit pass
#   global_sums   256 x 256, channels 0 and 2, 16 fields whose lines between
#                 the first and last of each region row are one sample long;
#                 channel 0's comb sums change from field to field with both
#                 2:2 phases scoring zero, and channel 2 has one field with
#                 every sample counted, so its global sums pass 2^16
#   fit           directed fits per channel: static then pan, zero
#                 confidence, rank deficiency, heavy outliers, short fields
#                 after full ones, overrun, saturation, stream edge cases
#   fit_one_pass  FIT_CTRL with one pass, outliers kept in the fit
#   fit_two_pass  FIT_CTRL with two passes and scale 1.5, floor 1
#   fit_spread    scale 1.1875, second fields moved and spread so that the
#                 residual sums reach 2^19 to 2^21 with many residuals next
#                 to the following threshold
#   fit_saturate  scale 0.125, weight on three blocks drives every parameter
#                 to its limit, so the far corners saturate the predicted
#                 sum or difference; two channels then recover
#   window_restart
#                 16 x 16 with one-sample lines, channel 6 alone: twelve tries
#                 of ten complete fields and a field that starts while the
#                 channel is disabled, then ten more fields; writes.mem puts
#                 the CHAN_EN writes around each disabled start, so the field
#                 after it starts afresh while the tenth is still scored
#   window_restart8
#                 the same on eight channels interleaved beat by beat, ten
#                 tries of 76-beat fields in which channel 6 completes last
#                 of the eight, so its tenth scoring waits behind the other
#                 seven; the writes toggle only channel 6's enable. Channel
#                 6's counts put each tenth score within 35 of CAD_ENTER,
#                 locked in eight tries, and the first region row of the
#                 oldest field is empty and full in turns
#   region_final  16 x 16, channels 1, 6 and 4: in field 12 the last line of
#                 region row 0, 1 or 2 ends on x = 7, so two regions never
#                 become final and the field is not complete
#   first_segment 16 x 16, channel 3: in field 0 the first line of region
#                 row 1 ends in column 1, so regions 6 and 7 start the field
#                 on the next line; film whose slot 0 leads every score
#   first_segment_later
#                 the same in later fields and on the first lines of region
#                 rows 0 and 2, after full fields of the same channel
#   final_spacing 16 x 16, channel 2, 30 fields of random hit rates back to
#                 back; from field 1 line 3 ends on x = 12, so regions 2 and
#                 3 become final in consecutive beats
#   score_rate_full
#                 16 x 16, twelve rounds in which all eight channels
#                 complete together and then each sends a field alone;
#                 pixels only
#   score_rate_short
#                 channel 2, 120 fields of 136 to 160 beats (lines between
#                 the first and last of each region row of 1 to 4 beats)
#   score_rate_short8
#                 the same with 40 fields on each of eight channels in
#                 rotation
#   score_rate_min
#                 channel 7 alone, 150 fields of 76 beats back to back, in
#                 which only the last line of each region row is 16 beats
#                 long and every other line one beat; random TH_SP and TH_COMB
#   score_rate_min8
#                 eight channels, 45 to 57 fields each of 64 to 100 beats:
#                 12 fields interleaved beat by beat, three rounds of one
#                 field each in turn and 12 of one channel alone, then runs
#                 of 1 to 200 beats of one channel at a time
#   fit_order     channel 7, three pairs of a 180-vector field with every
#                 fifth vector far out and a one-vector field on the
#                 prediction of its first pass; two passes, K_fit 1.0, no floor
#   fit_fresh     channel 7, three tries of a 180-vector field, a field
#                 started while disabled and a singular one-vector field that
#                 starts afresh; vec_writes.mem puts the CHAN_EN writes

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cmd_model import (CHANNELS, MAX_VECTORS, REG_CHAN_EN, Config, DroitwichCmd, block_position,  # noqa: E402
                       pixel_tdata, vector_tdata)

GENERATOR = "model/gen_cases.py"
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Luma scenes
# ----------------------------------------------------------------------------


class Scene:
    """Texture moving horizontally; shift(field, line) gives its offset."""

    def __init__(self, rng, width, height, shift, texture="walk", noise=3, gradient=3,
                 still=None):
        self.rng = rng
        self.width = width
        self.height = height
        self.shift = shift
        self.noise = noise
        self.gradient = gradient
        self.still = still
        self.period = 97
        if texture == "random":
            self.texture = [rng.randint(300, 3700) for _ in range(self.period)]
        elif texture == "walk":
            self.texture = [2048]
            while len(self.texture) < self.period:
                step = rng.randint(-800, 800) if rng.random() < 0.1 else rng.randint(-30, 30)
                self.texture.append(max(200, min(3900, self.texture[-1] + step)))
        else:
            self.texture = []
            while len(self.texture) < self.period:
                level = rng.choice((400, 1200, 2400, 3400))
                self.texture += [level] * rng.randint(3, 7)
            self.texture = self.texture[:self.period]
        self.pictures = {}

    def picture(self, number):
        if number not in self.pictures:
            parity = number % 2
            rows = []
            for line in range(self.height):
                frame_line = 2 * line + parity
                offset = self.shift(number, line)
                row = []
                for x in range(self.width):
                    if self.still and self.still(line, x):
                        base = self.texture[x % self.period]
                    else:
                        base = self.texture[(x + offset) % self.period]
                    value = base + self.gradient * frame_line + self.rng.randint(-self.noise, self.noise)
                    row.append(max(0, min(4095, value)))
                rows.append(row)
            self.pictures[number] = rows
        return self.pictures[number]

    def beats(self, number, lines=None, extra_samples=0, lengths=None):
        """Beats of field `number` as (tdata, first, last); lengths[y] cuts line y short."""
        current = self.picture(number)
        previous = self.picture(number - 2)
        opposite = self.picture(number - 1)
        parity = number % 2
        lines = self.height if lines is None else lines
        lines = len(lengths) if lengths is not None else lines
        result = []
        for line in range(lines):
            source = min(line, self.height - 1)
            if parity == 0:
                above_line, below_line = max(source - 1, 0), source
            else:
                above_line, below_line = source, min(source + 1, self.height - 1)
            length = self.width + extra_samples if lengths is None else lengths[line]
            for x in range(length):
                column = min(x, self.width - 1)
                tdata = pixel_tdata(current[source][column], previous[source][column],
                                    opposite[above_line][column], opposite[below_line][column])
                result.append((tdata, line == 0 and x == 0, x == length - 1))
        return result


def film_frame(number, offset):
    cycle, place = divmod(number + offset, 5)
    return 2 * cycle + (0 if place < 3 else 1)


def pulldown_shift(speed, offset):
    return lambda number, line: speed * film_frame(number, offset)


def pairs_shift(speed, offset):
    return lambda number, line: speed * ((number + offset) // 2)


def video_shift(speed):
    return lambda number, line: speed * number

# ----------------------------------------------------------------------------
# Vector fields
# ----------------------------------------------------------------------------


def clamp12(value):
    return max(-2048, min(2047, value))


def motion_field(rng, count, motion, outliers=0.0, jitter=1, confidence=(16, 255),
                 outlier_range=600):
    """Vectors of an affine motion in quarter-pel per block, with outliers."""
    a0, a1, a2, b0, b1, b2 = motion
    vectors = []
    for index in range(count):
        x, y = block_position(index)
        conf = rng.randint(*confidence)
        if rng.random() < outliers:
            vx = rng.randint(-outlier_range, outlier_range)
            vy = rng.randint(-outlier_range, outlier_range)
        else:
            vx = round(a0 + a1 * x + a2 * y) + rng.randint(-jitter, jitter)
            vy = round(b0 + b1 * x + b2 * y) + rng.randint(-jitter, jitter)
        vectors.append((clamp12(vx), clamp12(vy), conf))
    return vectors

# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, name, config):
        self.name = name
        self.config = config
        self.model = DroitwichCmd()
        for address, data in config.register_writes():
            self.model.write_register(address, data)
        self.pixel_lines = []
        self.vector_lines = []
        self.writes = []
        self.vector_writes = []

    def register_write(self, address, data):
        """A write that the testbench applies before the next pixel beat, once clk holds it."""
        self.writes.append((len(self.pixel_lines), address, data))
        self.model.write_register(address, data)

    def vector_register_write(self, address, data):
        """A write that the testbench applies before the next vector beat, once clk holds it."""
        self.vector_writes.append((len(self.vector_lines), address, data))
        self.model.write_register(address, data)

    def pixel(self, channel, tdata, first, field_number, last):
        tuser = (field_number & 0xFF) << 1 | 1 if first else 0
        self.pixel_lines.append(int(last) << 60 | tuser << 51 | channel << 48 | tdata)
        self.model.pixel_beat(channel, tdata, tuser, last)

    def vector(self, channel, vx, vy, conf, first, field_number, last):
        tdata = vector_tdata(vx, vy, conf)
        tuser = (field_number & 0xFF) << 1 | 1 if first else 0
        self.vector_lines.append(int(last) << 44 | tuser << 35 | channel << 32 | tdata)
        self.model.vector_beat(channel, tdata, tuser, last)

    def pixels_round_robin(self, streams, order=None):
        """streams: {channel: (field_number, beats)}, one sample per channel in turn."""
        length = max(len(beats) for _, beats in streams.values())
        for index in range(length):
            for channel in order or sorted(streams):
                number, beats = streams[channel]
                if index < len(beats):
                    tdata, first, last = beats[index]
                    self.pixel(channel, tdata, first, number, last)

    def pixels_random(self, rng, streams):
        """Random interleave that keeps each channel's own order."""
        cursors = {channel: 0 for channel in streams}
        pending = [channel for channel in sorted(streams) for _ in streams[channel][1]]
        rng.shuffle(pending)
        for channel in pending:
            number, beats = streams[channel]
            tdata, first, last = beats[cursors[channel]]
            cursors[channel] += 1
            self.pixel(channel, tdata, first, number, last)

    def vectors_round_robin(self, fields):
        """fields: {channel: (field_number, vectors, last_flags or None)}."""
        length = max(len(vectors) for _, vectors, _ in fields.values())
        for index in range(length):
            for channel, (number, vectors, ends) in sorted(fields.items()):
                if index < len(vectors):
                    vx, vy, conf = vectors[index]
                    last = ends if ends is not None else len(vectors) - 1
                    self.vector(channel, vx, vy, conf, index == 0, number, index == last)

    def write(self, directory):
        folder = os.path.join(directory, self.name)
        os.makedirs(folder, exist_ok=True)
        header = f"// generated by {GENERATOR}, case {self.name}"
        fits = self.model.fits
        states = self.model.cadence_states
        files = {
            "config.mem": [f"{address:02x}{data:08x}" for address, data in self.config.register_writes()],
            "pix.mem":    [f"{line:016x}" for line in self.pixel_lines],
            "vec.mem":    [f"{line:012x}" for line in self.vector_lines],
            "fit.mem":    [f"{fit.channel << 176 | fit.beat1_low() << 128 | fit.beat0():045x}" for fit in fits],
            "cad.mem":    [f"{channel << 80 | state.bits():021x}" for channel, state in states],
            "meta.mem":   [f"{len(self.pixel_lines):08x}", f"{len(self.vector_lines):08x}",
                           f"{len(fits):08x}", f"{len(states):08x}"],
        }
        if self.writes:
            files["writes.mem"] = [f"{index:08x}{address:02x}{data:08x}" for index, address, data in self.writes]
        if self.vector_writes:
            files["vec_writes.mem"] = [f"{index:08x}{address:02x}{data:08x}"
                                       for index, address, data in self.vector_writes]
        for file_name, lines in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write("\n".join([header] + lines) + "\n")

    def summary(self):
        model = self.model
        print(f"case {self.name}: {len(self.pixel_lines)} pixel beats, {len(self.vector_lines)} vector beats, "
              f"{len(model.fits)} packets, {len(model.cadence_states)} cadence states")
        for fit in model.fits:
            rejected = "/".join(str(fit.count - record.accepted) for record in fit.passes)
            thresholds = "/".join(str(record.threshold) for record in fit.passes)
            at_threshold = sum(record.at_threshold for record in fit.passes)
            flags = "".join(flag for flag, on in (("V", fit.fit_valid), ("S", fit.singular), ("O", fit.overrun)) if on)
            print(f"  ch{fit.channel} field {fit.field_number:3d} n {fit.count:4d} rejected {rejected:15s} "
                  f"T {thresholds:20s} r=T {at_threshold:2d} flags {flags:3s} params {list(fit.parameters)}")
        for channel in range(CHANNELS):
            states = [state for ch, state in model.cadence_states if ch == channel]
            if not states:
                continue
            text = " ".join(
                (f"{state.phase}{'L' if state.locked else '-'}" if state.valid else ".") for state in states)
            region_locks = sum(1 for state in states for locked, _ in state.regions if locked)
            print(f"  ch{channel} cadence {text}  region-lock-fields {region_locks}")
        for channel, number, locked in model.lock_changes:
            print(f"  ch{channel} field {number}: global {'lock' if locked else 'unlock'}")

# ----------------------------------------------------------------------------
# smoke
# ----------------------------------------------------------------------------


def case_smoke():
    rng = random.Random(0x5301)
    config = Config(chan_en=0x21, width=16, height=16)
    case = Case("smoke", config)
    scenes = {
        0: Scene(rng, 16, 16, video_shift(2), texture="edges", noise=4),
        5: Scene(rng, 16, 16, video_shift(-3), texture="edges", noise=4),
        3: Scene(rng, 16, 16, video_shift(1), texture="random"),
    }
    motions = {
        0: (6.0, 0.25, -0.5, -3.0, 0.1, 0.2),
        5: (-20.0, -0.1, 0.3, 14.0, 0.05, -0.4),
        3: (1.0, 0.0, 0.0, 1.0, 0.0, 0.0),
    }

    for number in range(3):
        field_number = 1 + number
        for channel in (0, 5) if number else (0, 3, 5):
            for tdata, first, last in scenes[channel].beats(number):
                case.pixel(channel, tdata, first, field_number, last)
        for channel in (0, 5) if number else (0, 3, 5):
            motion = tuple(value * (1 + 0.1 * number) for value in motions[channel])
            vectors = motion_field(rng, 120, motion, outliers=0.10)
            for index, (vx, vy, conf) in enumerate(vectors):
                case.vector(channel, vx, vy, conf, index == 0, field_number, index == len(vectors) - 1)
    return case

# ----------------------------------------------------------------------------
# workload
# ----------------------------------------------------------------------------


def case_workload():
    rng = random.Random(0x3017)
    config = Config(chan_en=0xFF, width=64, height=64)
    case = Case("workload", config)
    scenes = {channel: Scene(rng, 64, 64, video_shift(channel - 3 or 5)) for channel in range(CHANNELS)}
    motions = [
        (8.0, 0.0, 0.0, 0.0, 0.0, 0.0),
        (-36.0, 0.0, 0.0, 12.0, 0.0, 0.0),
        (0.0, 0.5, 0.0, 0.0, 0.0, 0.5),
        (4.0, -0.3, 0.0, -2.0, 0.0, -0.3),
        (0.0, 0.0, -0.6, 0.0, 0.6, 0.0),
        (120.0, 0.2, 0.1, -80.0, -0.1, 0.2),
        (-3.0, 1.5, 0.25, 5.0, -0.25, 1.5),
        (0.0, 0.0, 0.0, 0.0, 0.0, 0.0),
    ]

    for number in range(3):
        field_number = 0x40 + number
        case.pixels_round_robin({channel: (field_number, scenes[channel].beats(number))
                                 for channel in range(CHANNELS)})
        fields = {}
        for channel in range(CHANNELS):
            motion = tuple(value + rng.uniform(-0.2, 0.2) for value in motions[channel])
            vectors = motion_field(rng, MAX_VECTORS, motion, outliers=0.04 + 0.02 * channel)
            fields[channel] = (field_number, vectors, None)
        case.vectors_round_robin(fields)
    return case

# ----------------------------------------------------------------------------
# cadence
# ----------------------------------------------------------------------------

CADENCE_FIELDS = 26
CADENCE_SWITCH = 16
CADENCE_EDIT = 13


def case_cadence():
    rng = random.Random(0xCAD5)
    config = Config(chan_en=0xFF, width=16, height=16,
                    cad_enter=0x1200, cad_exit=0x0E00, lock_enter=3, lock_exit=2, passes=1)
    case = Case("cadence", config)

    def switched(number, line):
        if number < CADENCE_SWITCH:
            return 5 * film_frame(number, 1)
        return 5 * film_frame(CADENCE_SWITCH, 1) + 3 * (number - CADENCE_SWITCH + 1)

    def edited(number, line):
        return 3 * film_frame(number, 2 if number < CADENCE_EDIT else 4)

    def ticker(number, line):
        return 5 * number if line >= 12 else 4 * film_frame(number, 0)

    scenes = {
        0: Scene(rng, 16, 16, pulldown_shift(5, 0)),
        1: Scene(rng, 16, 16, pulldown_shift(7, 3)),
        2: Scene(rng, 16, 16, pairs_shift(6, 0)),
        3: Scene(rng, 16, 16, pairs_shift(4, 1)),
        4: Scene(rng, 16, 16, video_shift(3)),
        5: Scene(rng, 16, 16, switched),
        6: Scene(rng, 16, 16, edited),
        7: Scene(rng, 16, 16, ticker, still=lambda line, x: line < 4 and x < 4),
    }

    for number in range(CADENCE_FIELDS):
        field_number = 0x10 + number
        case.pixels_random(rng, {channel: (field_number, scene.beats(number))
                                 for channel, scene in scenes.items()})
        fields = {}
        for channel in range(CHANNELS):
            count = 60 if (number + channel) % 2 == 0 else 120
            motion = (2.0 * channel - 6, 0.1, 0.0, 1.0, 0.0, 0.1)
            fields[channel] = (field_number, motion_field(rng, count, motion, outliers=0.05), None)
        case.vectors_round_robin(fields)
    return case

# ----------------------------------------------------------------------------
# cadence_all
# ----------------------------------------------------------------------------

CADENCE_ALL_FIELDS = 14


def case_cadence_all():
    rng = random.Random(0xCA11)
    config = Config(chan_en=0xFF, width=16, height=16,
                    cad_enter=0x1200, cad_exit=0x0E00, lock_enter=3, lock_exit=2, passes=1)
    case = Case("cadence_all", config)

    # pulldown offset o gives 3:2 phase (2 - o) mod 5, pair offset o gives 2:2 phase 6 - o
    scenes = {
        0: Scene(rng, 16, 16, pairs_shift(5, 0)),
        1: Scene(rng, 16, 16, pulldown_shift(6, 2)),
        2: Scene(rng, 16, 16, pulldown_shift(5, 1)),
        3: Scene(rng, 16, 16, pairs_shift(7, 1)),
        4: Scene(rng, 16, 16, pulldown_shift(4, 0)),
        5: Scene(rng, 16, 16, pulldown_shift(7, 4)),
        6: Scene(rng, 16, 16, pulldown_shift(5, 3)),
        7: Scene(rng, 16, 16, pulldown_shift(6, 1), still=lambda line, x: line >= 12 and x >= 12),
    }

    for number in range(CADENCE_ALL_FIELDS):
        field_number = 0x60 + number
        case.pixels_random(rng, {channel: (field_number, scene.beats(number))
                                 for channel, scene in scenes.items()})
        fields = {}
        for channel in range(CHANNELS):
            count = 64 if (number + channel) % 2 == 0 else 96
            motion = (3.0 - channel, 0.0, 0.1, 0.5 * channel, -0.1, 0.0)
            fields[channel] = (field_number, motion_field(rng, count, motion, outliers=0.05), None)
        case.vectors_round_robin(fields)
    return case

# ----------------------------------------------------------------------------
# global_sums
# ----------------------------------------------------------------------------

GLOBAL_SIZE   = 256
GLOBAL_FIELDS = 16
GLOBAL_LARGE  = 5
COMB_TOTALS   = (900, 1100, 1500, 1900, 2100)


def counted_sample(rng, sp_hit, comb_hit):
    """tdata of one sample whose flags at TH_SP 0x010 and TH_COMB 0x100 are as given."""
    cur = rng.randint(600, 3400)
    step = rng.randint(17, 400) if sp_hit else rng.randint(0, 16)
    prev = cur + rng.choice((-step, step))
    if comb_hit:
        sign = rng.choice((-1, 1))
        above = cur + sign * rng.randint(17, 300)
        below = cur + sign * rng.randint(17, 300)
    else:
        offset = rng.randint(-300, 300)
        above = cur + offset
        below = cur - rng.randint(0, 300) if offset > 0 else cur + rng.randint(0, 300)
    return pixel_tdata(cur, prev, above, below)


def short_line_lengths(width, height, short):
    """Full first and last lines in each region row, one-sample lines between."""
    row_height = height // 4
    return [width if not short or y % row_height in (0, row_height - 1) else 1 for y in range(height)]


def region_capacity(width, height, short):
    column_width = width // 4
    places = [0] * 16
    for y, length in enumerate(short_line_lengths(width, height, short)):
        for x in range(length):
            places[4 * (y // (height // 4)) + x // column_width] += 1
    return places


def counted_field(rng, width, height, counts, short=True):
    """Beats of a field whose region r holds counts[r] = (sp hits, comb hits)."""
    column_width = width // 4
    row_height = height // 4
    lengths = short_line_lengths(width, height, short)
    places = [[] for _ in range(16)]
    for y, length in enumerate(lengths):
        for x in range(length):
            places[4 * (y // row_height) + x // column_width].append((x, y))

    flags = {}
    for region, (sp, comb) in enumerate(counts):
        spots = places[region]
        sp_spots = set(rng.sample(range(len(spots)), sp))
        comb_spots = set(rng.sample(range(len(spots)), comb))
        for index, spot in enumerate(spots):
            flags[spot] = (index in sp_spots, index in comb_spots)

    beats = []
    for y, length in enumerate(lengths):
        for x in range(length):
            tdata = counted_sample(rng, *flags[(x, y)])
            beats.append((tdata, x == 0 and y == 0, x == length - 1))
    return beats


def spread_counts(rng, total, capacity):
    """total hits spread at random over the regions, each within its capacity."""
    counts = [0] * len(capacity)
    while sum(counts) < total:
        region = rng.randrange(len(capacity))
        if counts[region] < capacity[region]:
            counts[region] += 1
    return counts


def case_global_sums():
    rng = random.Random(0x6105)
    size = GLOBAL_SIZE
    config = Config(chan_en=0x05, width=size, height=size,
                    cad_enter=0x1200, cad_exit=0x0E00, lock_enter=3, lock_exit=2, passes=1)
    case = Case("global_sums", config)
    capacity = region_capacity(size, size, True)
    region_samples = size * size // 16

    for number in range(GLOBAL_FIELDS):
        field_number = 0xA0 + number

        # Channel 0 keeps its same-parity sum and repeats each comb total in
        # two fields, so every phase scores zero while the running comb sums
        # cross 1,024 and 2,048 at a different region in each field.
        comb = spread_counts(rng, COMB_TOTALS[number // 2 % 5], capacity)
        streams = {0: (field_number, counted_field(rng, size, size, [(64, k) for k in comb]))}

        # channel 2: a repeat every fifth field, one field fully counted
        if number == GLOBAL_LARGE:
            beats = counted_field(rng, size, size, [(region_samples, 20)] * 16, short=False)
        else:
            beats = counted_field(rng, size, size, [(8 if number % 5 == 0 else 40, 20)] * 16)
        streams[2] = (field_number, beats)
        case.pixels_random(rng, streams)

        fields = {}
        for channel in (0, 2):
            motion = (4.0 - channel, 0.1, 0.0, -2.0, 0.0, 0.1)
            fields[channel] = (field_number, motion_field(rng, 60, motion, outliers=0.05), None)
        case.vectors_round_robin(fields)
    return case

# ----------------------------------------------------------------------------
# fit
# ----------------------------------------------------------------------------


def fit_stream(case, rng, rounds, scenes, plans, first_number, pixel_overrides=None):
    """plans[channel][round] is a list of (vectors, last_index or None) fields."""
    pixel_overrides = pixel_overrides or {}
    for number in range(rounds):
        field_number = first_number + number
        streams = {}
        for channel in range(CHANNELS):
            beats = pixel_overrides.get((channel, number)) or scenes[channel].beats(number)
            streams[channel] = (field_number, beats)
        case.pixels_round_robin(streams)
        depth = max(len(plans[channel][number]) for channel in range(CHANNELS))
        for part in range(depth):
            fields = {}
            for channel in range(CHANNELS):
                if part < len(plans[channel][number]):
                    vectors, last = plans[channel][number][part]
                    fields[channel] = (field_number, vectors, last)
            case.vectors_round_robin(fields)


def saturating_field(rng):
    """Weight only on x = -1 and x = 0, with opposite extreme vx, so a1 overflows."""
    vectors = []
    for index in range(MAX_VECTORS):
        x, y = block_position(index)
        if x == -1 and -1 <= y <= 1:
            vectors.append((-2048, 2047, 255))
        elif x == 0 and -1 <= y <= 1:
            vectors.append((2047, -2048, 255))
        else:
            vectors.append((rng.randint(-50, 50), rng.randint(-50, 50), 0))
    return vectors


def line_with_outliers(rng):
    """Weight on one row and on a few outliers, so rejection leaves a singular matrix."""
    vectors = []
    for index in range(MAX_VECTORS):
        x, y = block_position(index)
        if y == 0:
            vectors.append((4 + x // 8, -2, 200))
        elif y == 5 and x % 3 == 0:
            vectors.append((1500 if x % 2 else -1500, rng.randint(-40, 40), 50))
        else:
            vectors.append((4 + x // 8, -2, 0))
    return vectors


def boundary_field(rng):
    """Small residuals around the floor so some sit exactly at the threshold."""
    vectors = []
    for index in range(240):
        step = (0, 0, 0, 1, 2, 4, 4, 5, 6, -4)[index % 10]
        vectors.append((step, 0, 100))
    return vectors


def case_fit():
    rng = random.Random(0xF17)
    config = Config(chan_en=0xFF, width=16, height=16)
    case = Case("fit", config)
    scenes = {channel: Scene(rng, 16, 16, video_shift(channel + 1)) for channel in range(CHANNELS)}
    full = MAX_VECTORS
    zero = (0.0,) * 6
    pan = (8.0, 0.0, 0.0, 0.0, 0.0, 0.0)
    affine = (10.0, 0.3, -0.2, -6.0, 0.1, 0.4)

    def field(count, motion, **options):
        return (motion_field(rng, count, motion, **options), None)

    plans = {
        0: [[field(full, zero, jitter=0)], [field(full, pan, jitter=0)],
            [field(full, pan, outliers=0.05)], [field(full, (8.0, 0.0, 0.0, -12.0, 0.0, 0.0))]],
        1: [[field(full, affine, outliers=0.05)], [field(full, affine, confidence=(0, 0))],
            [field(full, affine, outliers=0.05)], [field(1, affine)]],
        2: [[field(60, affine)], [field(full, affine, outliers=0.05)],
            [field(60, (30.0, 0.5, 0.0, 4.0, 0.0, 0.0))], [(line_with_outliers(rng), None)]],
        3: [[field(full, affine, outliers=0.40)], [field(full, affine, outliers=0.60)],
            [field(full, (-40.0, 0.0, 0.0, 25.0, 0.0, 0.0), outliers=0.30, outlier_range=2048)],
            [field(full, zero, outliers=0.50)]],
        4: [[field(full, affine, outliers=0.05)], [field(37, (3.0, 0.0, 0.0, 1.0, 0.0, 0.0))],
            [field(full, affine, outliers=0.05)], [field(121, (-5.0, 0.2, 0.3, 2.0, 0.0, 0.0))]],
        5: [[field(1030, affine, outliers=0.05)], [field(full, affine, outliers=0.05)],
            [field(1021, pan)], [field(full, zero)]],
        6: [[field(full, (2047.0, 0.0, 0.0, -2048.0, 0.0, 0.0), jitter=0)], [(saturating_field(rng), None)],
            [field(full, affine, outliers=0.05)], [field(full, (-2000.0, 40.0, -60.0, 1900.0, -30.0, 90.0))]],
        7: [[field(full, affine), field(200, affine)],
            [(boundary_field(rng), None)],
            [field(1, (-2048.0, 0.0, 0.0, 2047.0, 0.0, 0.0))],
            [field(full, affine, outliers=0.1)]],
    }
    # ch7 stream edges: abandoned vector field, early pixel field end, long lines
    abandoned, _ = plans[7][0][0]
    plans[7][0][0] = (abandoned[:500], -1)
    overrides = {
        (7, 1): scenes[7].beats(1)[:150],
        (7, 2): scenes[7].beats(2, lines=18, extra_samples=4),
    }
    fit_stream(case, rng, 4, scenes, plans, 0x80, overrides)
    return case

# ----------------------------------------------------------------------------
# fit_one_pass and fit_two_pass
# ----------------------------------------------------------------------------


def fit_control_case(name, seed, passes, scale, floor):
    rng = random.Random(seed)
    config = Config(chan_en=0xFF, width=16, height=16, passes=passes, scale=scale, floor=floor)
    case = Case(name, config)
    scenes = {channel: Scene(rng, 16, 16, video_shift(2)) for channel in range(CHANNELS)}
    plans = {}
    for channel in range(CHANNELS):
        motion = (4.0 * channel - 10, 0.2, -0.1, 3.0, -0.05, 0.15)
        share = 0.05 * channel
        plans[channel] = [[(motion_field(rng, MAX_VECTORS, motion, outliers=share), None)],
                          [(motion_field(rng, 600, motion, outliers=share, jitter=3), None)]]
    plans[0][0] = [(motion_field(rng, MAX_VECTORS, (0.0,) * 6, jitter=0), None)]
    plans[0][1] = [(motion_field(rng, MAX_VECTORS, (8.0, 0, 0, 0, 0, 0), jitter=0), None)]
    fit_stream(case, rng, 2, scenes, plans, 0xC0)
    return case

# ----------------------------------------------------------------------------
# fit_spread
# ----------------------------------------------------------------------------

# (offset of the second field, noise amplitude), both in quarter-pel
SPREADS = [(0, 800), (0, 1900), (400, 700), (600, 700), (400, 1800), (200, 1000), (800, 900), (600, 1900)]


def spread_field(rng, motion, spread):
    """Affine motion with uniform noise of up to spread on each component."""
    a0, a1, a2, b0, b1, b2 = motion
    vectors = []
    for index in range(MAX_VECTORS):
        x, y = block_position(index)
        vx = round(a0 + a1 * x + a2 * y) + rng.randint(-spread, spread)
        vy = round(b0 + b1 * x + b2 * y) + rng.randint(-spread, spread)
        vectors.append((clamp12(vx), clamp12(vy), rng.randint(1, 255)))
    return vectors


def case_fit_spread():
    rng = random.Random(0x5B2E)
    config = Config(chan_en=0xFF, width=16, height=16, scale=0x13)
    case = Case("fit_spread", config)
    scenes = {channel: Scene(rng, 16, 16, video_shift(channel + 1)) for channel in range(CHANNELS)}
    plans = {}
    for channel, (offset, spread) in enumerate(SPREADS):
        motion = (-100.0 + 30 * channel, 2.0, -1.0, 50.0 - 10 * channel, -1.5, 3.0)
        moved = (motion[0] + offset, motion[1], motion[2], motion[3] - offset // 2, motion[4], motion[5])
        plans[channel] = [[(motion_field(rng, MAX_VECTORS, motion, jitter=2), None)],
                          [(spread_field(rng, moved, spread), None)]]
    fit_stream(case, rng, 2, scenes, plans, 0x50)
    return case

# ----------------------------------------------------------------------------
# fit_saturate
# ----------------------------------------------------------------------------

# signs of the vx and vy parameters per channel
SATURATION_SIGNS = [(1, -1), (1, -1), (-1, 1), (-1, 1), (1, 1), (-1, -1), (1, -1), (-1, 1)]


def corner_saturating_field(rng, signs):
    """Weight on (-1, -1), (-2, -1) and (-1, -2) only, with extreme vectors that
    give slopes of 4095 and an intercept beyond 2047, so that all three
    parameters of each component saturate with the given sign."""
    extremes = [(2047, -2048) if sign > 0 else (-2048, 2047) for sign in signs]
    vectors = []
    for index in range(MAX_VECTORS):
        x, y = block_position(index)
        if (x, y) == (-1, -1):
            vectors.append((extremes[0][0], extremes[1][0], 255))
        elif (x, y) in ((-2, -1), (-1, -2)):
            vectors.append((extremes[0][1], extremes[1][1], 255))
        else:
            vectors.append((rng.randint(-2048, 2047), rng.randint(-2048, 2047), 0))
    return vectors


def case_fit_saturate():
    rng = random.Random(0x5A7)
    config = Config(chan_en=0xFF, width=16, height=16, scale=0x02)
    case = Case("fit_saturate", config)
    scenes = {channel: Scene(rng, 16, 16, video_shift(channel + 1)) for channel in range(CHANNELS)}
    plans = {}
    for channel, signs in enumerate(SATURATION_SIGNS):
        first = (corner_saturating_field(rng, signs), None)
        if channel < 6:
            second = (corner_saturating_field(rng, signs), None)
        else:
            motion = (20.0, 1.5, -2.0, -35.0, 0.5, 1.0)
            second = (motion_field(rng, MAX_VECTORS, motion, outliers=0.05), None)
        plans[channel] = [[first], [second]]
    fit_stream(case, rng, 2, scenes, plans, 0x30)
    return case

# ----------------------------------------------------------------------------
# window_restart and window_restart8
# ----------------------------------------------------------------------------

RESTART_CHANNEL = 6
RESTART_TRIES   = 12

RESTART8_TRIES    = 10
RESTART8_SEED     = 0x5E68
RESTART8_ENTER    = 1600
RESTART8_EXIT     = 0x600
RESTART8_MARGIN   = 7
RESTART8_CLEAR    = 320
RESTART8_REPEAT   = 0.05
RESTART8_UNLOCKED = (3, 7)


def case_window_restart():
    rng = random.Random(0x5E57)
    channel = RESTART_CHANNEL
    config = Config(chan_en=1 << channel, width=16, height=16)
    case = Case("window_restart", config)
    capacity = region_capacity(16, 16, True)
    numbers = iter(range(0x200))

    def complete_field(disable=False):
        number = next(numbers) & 0xFF
        counts = [(rng.randint(0, places), rng.randint(0, places)) for places in capacity]
        beats = counted_field(rng, 16, 16, counts)
        for index, (tdata, first, last) in enumerate(beats):
            if disable and index == len(beats) - 1:
                case.register_write(REG_CHAN_EN, 0)
            case.pixel(channel, tdata, first, number, last)

    # CHAN_EN falls before the last beat of the tenth field, which still
    # completes, and rises after the start beat of the disabled field
    for _ in range(RESTART_TRIES):
        for field in range(10):
            complete_field(disable=field == 9)
        case.pixel(channel, rng.getrandbits(48), True, next(numbers) & 0xFF, True)
        case.register_write(REG_CHAN_EN, 1 << channel)
    for _ in range(10):
        complete_field()
    return case


def case_window_restart8():
    rng = random.Random(RESTART8_SEED)
    restart = RESTART_CHANNEL
    enables = 0xFF
    level = RESTART8_ENTER // 5

    # LOCK_CTRL enter count 1, because channel 6 is scored once in each try
    config = Config(chan_en=enables, width=16, height=16, cad_enter=RESTART8_ENTER, cad_exit=RESTART8_EXIT,
                    lock_enter=1, lock_exit=2, passes=1)
    case = Case("window_restart8", config)
    scenes = rate_scenes(rng, 11 * RESTART8_TRIES + 10)
    lengths = [16 if line % 4 == 3 else 1 for line in range(16)]
    numbers = [0] * CHANNELS
    others = [channel for channel in range(CHANNELS) if channel != restart]

    places = [[] for _ in range(16)]
    for y, length in enumerate(lengths):
        for x in range(length):
            places[4 * (y // 4) + x // 4].append((x, y))
    capacity = [len(spots) for spots in places]

    def hits(rate):
        return [sum(rng.random() < rate for _ in range(count)) for count in capacity]

    def scores(fields):
        same = [sum(sp) for sp, _ in fields]
        comb = [sum(k) for _, k in fields]
        return ([5 * (sum(same) - 5 * (same[p] + same[p + 5])) for p in range(5)]
                + [8 * (sum(comb) - 2 * sum(comb[q::2])) for q in range(2)])

    # Channel 6's ten fields of a try as (sp, comb) counts per region. The
    # repeats of a 3:2 phase get few same-parity hits, and the newest field
    # sets the phase's score within 35 of CAD_ENTER, above it when locked.
    # Every other score stays RESTART8_CLEAR below.
    def window(full_row, locked):
        phase = 2 if full_row and locked else 0
        while True:
            fields = []
            for slot in range(10):
                rate = RESTART8_REPEAT if slot % 5 == phase else rng.uniform(0.2, 1.0)
                fields.append((hits(rate), hits(rng.uniform(0.0, 0.6))))
            oldest = fields[0][0]
            if phase == 0:
                oldest[:] = [0] * 16
            if full_row:
                oldest[:4] = capacity[:4]

            fields[9] = ([0] * 16, fields[9][1])
            if locked:
                target = level + rng.randint(0, RESTART8_MARGIN - 1)
            else:
                target = level - rng.randint(1, RESTART8_MARGIN)
            newest = target - scores(fields)[phase] // 5
            if not 0 <= newest <= sum(capacity):
                continue
            fields[9] = (spread_counts(rng, newest, capacity), fields[9][1])
            rest = [score for p, score in enumerate(scores(fields)) if p != phase]
            if max(rest) <= RESTART8_ENTER - RESTART8_CLEAR:
                return fields

    def counted_beats(counts):
        sp, comb = counts
        flags = {}
        for region, spots in enumerate(places):
            sp_spots = set(rng.sample(spots, sp[region]))
            comb_spots = set(rng.sample(spots, comb[region]))
            for spot in spots:
                flags[spot] = (spot in sp_spots, spot in comb_spots)
        return [(counted_sample(rng, *flags[(x, y)]), x == 0 and y == 0, x == length - 1)
                for y, length in enumerate(lengths) for x in range(length)]

    def next_fields(counts):
        streams = {}
        for channel in range(CHANNELS):
            number = numbers[channel]
            numbers[channel] += 1
            if channel == restart:
                beats = counted_beats(counts)
            else:
                beats = scenes[channel].beats(number, lengths=lengths)
            streams[channel] = (number, beats)
        return streams

    def send_fields(windows):
        for field, counts in enumerate(windows):
            case.pixels_round_robin(next_fields(counts), order=[restart] + others if field == 0 else None)

    # CHAN_EN drops channel 6 before the last beats of the tenth fields, in
    # which channel 6 goes last, so that its scoring waits behind the other
    # seven. It leads the first field of the next try, so that its fresh
    # start follows the disabled one as soon as the enable is applied.
    #
    # A field that starts afresh writes its first region row first. That row
    # of the oldest field is empty in even tries and full in odd ones, so
    # the next try's row read in its place would turn each tenth lock off
    # and each miss on. The unlocked tries must therefore be odd.
    for attempt in range(RESTART8_TRIES):
        windows = window(attempt % 2 == 1, attempt not in RESTART8_UNLOCKED)
        send_fields(windows[:9])
        streams = next_fields(windows[9])
        case.pixels_round_robin({channel: (number, beats[:-1]) for channel, (number, beats) in streams.items()})
        case.register_write(REG_CHAN_EN, enables & ~(1 << restart))
        case.pixels_round_robin({channel: (number, beats[-1:]) for channel, (number, beats) in streams.items()},
                                order=others + [restart])
        case.pixel(restart, rng.getrandbits(48), True, numbers[restart], True)
        numbers[restart] += 1
        case.register_write(REG_CHAN_EN, enables)

    # unlocked, so that the last try's lock events stand alone
    send_fields(window(False, False))
    return case

# ----------------------------------------------------------------------------
# Shaped fields
# ----------------------------------------------------------------------------


def one_vector(case, rng, channel, number):
    """A field of one vector, first and last on the same beat."""
    case.vector(channel, rng.randint(-40, 40), rng.randint(-40, 40), rng.randint(1, 255), True, number, True)


def send_field(case, channel, beats, number):
    for tdata, first, last in beats:
        case.pixel(channel, tdata, first, number, last)


def line_lengths(changes):
    lengths = [16] * 16
    for line, length in changes.items():
        lengths[line] = length
    return lengths


def short_middle_lines(rng):
    """Full first and last lines in each region row, 1 to 4 beats between (136 to 160 beats)."""
    return [16 if line % 4 in (0, 3) else rng.randint(1, 4) for line in range(16)]


def cadence_schedule(rng, fields):
    """Shift of a scene that cuts and changes its pattern every 12 to 30 fields."""
    spans = []
    start = 0
    while start < fields:
        kind = rng.choice(("pulldown", "pulldown", "pairs", "video"))
        spans.append((start, kind, rng.choice((3, 4, 5, 6, 7)), rng.randrange(5)))
        start += rng.randint(12, 30)

    def shift(number, line):
        begin, kind, speed, offset = next(span for span in reversed(spans) if span[0] <= max(number, 0))
        base = 29 * len([span for span in spans if span[0] <= max(number, 0)])
        if kind == "pulldown":
            return base + speed * film_frame(number, offset)
        if kind == "pairs":
            return base + speed * ((number + offset) // 2)
        return base + speed * number
    return shift

# ----------------------------------------------------------------------------
# region_final
# ----------------------------------------------------------------------------

FINAL_FIELDS = 17
FINAL_SHORT  = 12

# channel: the last line of a region row
FINAL_LINES = {6: 7, 1: 3, 4: 11}


def case_region_final():
    rng = random.Random(0xF1A1)
    config = Config(chan_en=0xFF, width=16, height=16, cad_enter=0xFFFFFFFF, lock_enter=1, lock_exit=3, passes=1)
    case = Case("region_final", config)
    scenes = {channel: Scene(rng, 16, 16, pulldown_shift(5, channel), noise=12) for channel in FINAL_LINES}

    # in field 12 the line ends on x = 7, so two regions of its row never become final
    for number in range(FINAL_FIELDS):
        for channel, line in FINAL_LINES.items():
            changes = {line: 8} if number == FINAL_SHORT else {}
            send_field(case, channel, scenes[channel].beats(number, lengths=line_lengths(changes)), 0x20 + number)
        for channel in FINAL_LINES:
            one_vector(case, rng, channel, 0x20 + number)
    return case

# ----------------------------------------------------------------------------
# first_segment and first_segment_later
# ----------------------------------------------------------------------------

SEGMENT_CHANNEL = 3
SEGMENT_FIELDS  = 14
LATER_CHANNEL   = 5
LATER_FIELDS    = 22
LATER_SHORT     = {2: 4, 5: 8, 7: 4, 10: 0, 12: 4, 15: 8, 17: 4, 19: 4}


def case_first_segment():
    rng = random.Random(0x5E61)
    config = Config(chan_en=0xFF, width=16, height=16, cad_enter=0xFFFFFFFF, lock_enter=1, passes=1)
    case = Case("first_segment", config)
    scene = Scene(rng, 16, 16, pulldown_shift(5, 2), texture="random", noise=2)

    # The first line of region row 1 in field 0 ends in column 1, so regions
    # 6 and 7 start the field on a line that adds to their entries. Field 0
    # repeats its frame, so the 3:2 phase of slot 0 leads every region by a
    # margin that any sum left in those entries overturns.
    for number in range(SEGMENT_FIELDS):
        changes = {4: rng.randint(5, 8)} if number == 0 else {}
        send_field(case, SEGMENT_CHANNEL, scene.beats(number, lengths=line_lengths(changes)), 0x40 + number)
        one_vector(case, rng, SEGMENT_CHANNEL, 0x40 + number)
    return case


def case_first_segment_later():
    rng = random.Random(0x5E62)
    config = Config(chan_en=0xFF, width=16, height=16, cad_enter=0x1200, cad_exit=0x0E00,
                    lock_enter=2, lock_exit=2, passes=1)
    case = Case("first_segment_later", config)
    scene = Scene(rng, 16, 16, pulldown_shift(5, 3), noise=12, still=lambda line, x: 4 <= line < 8 and x >= 8)

    # short first lines of region rows 0, 1 and 2 in fields after the first
    for number in range(LATER_FIELDS):
        changes = {LATER_SHORT[number]: rng.randint(5, 8)} if number in LATER_SHORT else {}
        send_field(case, LATER_CHANNEL, scene.beats(number, lengths=line_lengths(changes)), 0x60 + number)
        one_vector(case, rng, LATER_CHANNEL, 0x60 + number)
    return case

# ----------------------------------------------------------------------------
# final_spacing
# ----------------------------------------------------------------------------

SPACING_CHANNEL = 2
SPACING_FIELDS  = 30


def random_field(rng, lengths):
    """Beats whose hit rates are drawn afresh for each region, so that no two words of the window agree."""
    rates = [(rng.random(), rng.random()) for _ in range(16)]
    beats = []
    for y, length in enumerate(lengths):
        for x in range(length):
            sp_rate, comb_rate = rates[4 * (y // 4) + min(x, 15) // 4]
            tdata = counted_sample(rng, rng.random() < sp_rate, rng.random() < comb_rate)
            beats.append((tdata, x == 0 and y == 0, x == length - 1))
    return beats


def case_final_spacing():
    rng = random.Random(0x5FAC)
    config = Config(chan_en=0xFF, width=16, height=16, cad_enter=0x1200, cad_exit=0x0E00,
                    lock_enter=3, lock_exit=2, passes=1)
    case = Case("final_spacing", config)

    # line 3 ends on x = 12, so regions 2 and 3 become final on consecutive beats
    for number in range(SPACING_FIELDS):
        changes = {3: 13} if number else {}
        send_field(case, SPACING_CHANNEL, random_field(rng, line_lengths(changes)), 0x80 + number)
        one_vector(case, rng, SPACING_CHANNEL, 0x80 + number)
    return case

# ----------------------------------------------------------------------------
# score_rate cases
# ----------------------------------------------------------------------------

RATE_ROUNDS        = 12
RATE_SHORT_FIELDS  = 120
RATE_SHORT8_FIELDS = 40
RATE_SHORT_CHANNEL = 2
RATE_MIN_FIELDS    = 150
RATE_MIN_CHANNEL   = 7
RATE_MIN8_SPREAD   = 12
RATE_MIN8_ROUNDS   = 3
RATE_MIN8_ALONE    = 12
RATE_MIN8_RUNS     = 30


def rate_config(rng, enter_range, exit_range):
    return Config(chan_en=0xFF, width=16, height=16, cad_enter=16 * rng.randint(*enter_range),
                  cad_exit=16 * rng.randint(*exit_range), lock_enter=rng.randint(1, 2),
                  lock_exit=rng.randint(1, 2), passes=1)


def rate_scenes(rng, fields):
    scenes = {}
    for channel in range(CHANNELS):
        still = None
        if channel % 3 == 1:
            still = lambda line, x: line >= 12 and x < 8  # noqa: E731
        scenes[channel] = Scene(rng, 16, 16, cadence_schedule(rng, fields), noise=4, still=still)
    return scenes


def case_score_rate_full():
    rng = random.Random(0x5C01)
    case = Case("score_rate_full", rate_config(rng, (100, 500), (0, 400)))
    scenes = rate_scenes(rng, 2 * RATE_ROUNDS)

    # every round: all eight channels complete within eight cycles, then
    # each sends its next field alone
    for round_number in range(RATE_ROUNDS):
        number = 2 * round_number
        case.pixels_round_robin({channel: (number, scenes[channel].beats(number)) for channel in range(CHANNELS)})
        for channel in rng.sample(range(CHANNELS), CHANNELS):
            send_field(case, channel, scenes[channel].beats(number + 1), number + 1)
    return case


def case_score_rate_short():
    rng = random.Random(0x5C02)
    case = Case("score_rate_short", rate_config(rng, (40, 200), (0, 120)))
    scene = rate_scenes(rng, RATE_SHORT_FIELDS)[RATE_SHORT_CHANNEL]
    for number in range(RATE_SHORT_FIELDS):
        send_field(case, RATE_SHORT_CHANNEL, scene.beats(number, lengths=short_middle_lines(rng)), number)
    return case


def case_score_rate_short8():
    rng = random.Random(0x5C08)
    case = Case("score_rate_short8", rate_config(rng, (40, 200), (0, 120)))
    scenes = rate_scenes(rng, RATE_SHORT8_FIELDS)
    for number in range(RATE_SHORT8_FIELDS):
        case.pixels_round_robin({channel: (number, scenes[channel].beats(number, lengths=short_middle_lines(rng)))
                                 for channel in range(CHANNELS)})
    return case


def minimum_lines(rng, beats, last_length=13):
    """Lines of a field of `beats` beats: the last line of each region row
    last_length to 16 beats, so that region column 3 gets a segment, and the
    other lines 1 to 4 beats."""
    lengths = [last_length if line % 4 == 3 else 1 for line in range(16)]
    while sum(lengths) < beats:
        line = rng.randrange(16)
        if lengths[line] < (16 if line % 4 == 3 else 4):
            lengths[line] += 1
    return lengths


def case_score_rate_min():
    rng = random.Random(0x5C1F)
    config = rate_config(rng, (100, 500), (0, 400))
    config.th_sp = rng.randint(0, 30)
    config.th_comb = rng.randint(0, 3000)
    case = Case("score_rate_min", config)
    scene = rate_scenes(rng, RATE_MIN_FIELDS)[RATE_MIN_CHANNEL]
    lengths = minimum_lines(rng, 76, last_length=16)
    for number in range(RATE_MIN_FIELDS):
        send_field(case, RATE_MIN_CHANNEL, scene.beats(number, lengths=lengths), number)
    return case


def case_score_rate_min8():
    rng = random.Random(0x5C18)
    case = Case("score_rate_min8", rate_config(rng, (40, 200), (0, 120)))
    alone = rng.sample(range(CHANNELS), RATE_MIN8_ROUNDS)
    fields = RATE_MIN8_SPREAD + RATE_MIN8_ROUNDS * (1 + RATE_MIN8_ALONE) + RATE_MIN8_RUNS
    scenes = rate_scenes(rng, fields)
    numbers = [0] * CHANNELS

    def next_field(channel, beats=64):
        number = numbers[channel]
        numbers[channel] += 1
        return number, scenes[channel].beats(number, lengths=minimum_lines(rng, beats))

    # all eight channels interleaved beat by beat
    for _ in range(RATE_MIN8_SPREAD):
        case.pixels_round_robin({channel: next_field(channel) for channel in range(CHANNELS)})

    # a field of each channel in turn, then one channel alone
    for channel in alone:
        for other in rng.sample(range(CHANNELS), CHANNELS):
            number, beats = next_field(other)
            send_field(case, other, beats, number)
        for _ in range(RATE_MIN8_ALONE):
            number, beats = next_field(channel)
            send_field(case, channel, beats, number)

    # runs of 1 to 200 beats of one channel at a time
    queues = {}
    for channel in range(CHANNELS):
        queues[channel] = []
        for _ in range(RATE_MIN8_RUNS):
            number, beats = next_field(channel, rng.randint(64, 100))
            queues[channel] += [(number, beat) for beat in beats]
    while queues:
        channel = rng.choice(sorted(queues))
        run = rng.randint(1, 200)
        for number, (tdata, first, last) in queues[channel][:run]:
            case.pixel(channel, tdata, first, number, last)
        del queues[channel][:run]
        if not queues[channel]:
            del queues[channel]
    return case

# ----------------------------------------------------------------------------
# fit_order and fit_fresh
# ----------------------------------------------------------------------------

ORDER_CHANNEL = 7
ORDER_COUNT   = 180
ORDER_PAIRS   = 3


def outlier_field(rng, motion, offset):
    """Affine vectors with every fifth moved by offset quarter-pel."""
    vectors = motion_field(rng, ORDER_COUNT, motion, jitter=1, confidence=(64, 255))
    return [(clamp12(vx + offset), clamp12(vy - offset), conf) if index % 5 == 4 else (vx, vy, conf)
            for index, (vx, vy, conf) in enumerate(vectors)]


def residual(parameters, vector):
    a0, a1, a2, b0, b1, b2 = parameters
    (x, y), (vx, vy, _) = block_position(0), vector
    error = abs(vx * 4096 - (a0 + a1 * x + a2 * y)) + abs(vy * 4096 - (b0 + b1 * x + b2 * y))
    return min(65535, error >> 12)


def order_case(name):
    rng = random.Random(0xF0D5 if name == "fit_order" else 0xF0D6)
    config = Config(chan_en=0xFF, width=16, height=16, passes=2, scale=0x10, floor=0)
    case = Case(name, config)
    send_field(case, 0, Scene(rng, 16, 16, video_shift(1)).beats(0), 0x70)
    return case, rng


def case_fit_order():
    case, rng = order_case("fit_order")
    channel = ORDER_CHANNEL
    model = case.model.vector[channel]

    # Field B lies on the prediction of A's first pass, away from A's result,
    # so B's accepted count tells which parameters its first pass used.
    for pair in range(ORDER_PAIRS):
        motion = (rng.uniform(-60, 60), rng.uniform(-1, 1), rng.uniform(-2, 2),
                  rng.uniform(-60, 60), rng.uniform(-1, 1), rng.uniform(-2, 2))
        field_a = outlier_field(rng, motion, rng.choice((-1, 1)) * rng.randint(700, 1200))
        number = 2 * pair
        for index, (vx, vy, conf) in enumerate(field_a):
            case.vector(channel, vx, vy, conf, index == 0, number, index == len(field_a) - 1)
        first_pass = case.model.fits[-1].passes[0].parameters
        result = model.parameters
        x, y = block_position(0)
        vx = round((first_pass[0] + first_pass[1] * x + first_pass[2] * y) / 4096)
        vy = round((first_pass[3] + first_pass[4] * x + first_pass[5] * y) / 4096)
        assert residual(first_pass, (vx, vy, 0)) <= 3 < residual(result, (vx, vy, 0))
        case.vector(channel, vx, vy, rng.randint(1, 255), True, number + 1, True)
        assert case.model.fits[-1].accepted == 1
    return case


def case_fit_fresh():
    case, rng = order_case("fit_fresh")
    channel = ORDER_CHANNEL
    enables = case.config.chan_en

    # disabled at one field start and enabled at the next, while the fit of
    # the field before still runs; the singular fresh field reports zeros
    for attempt in range(ORDER_PAIRS):
        motion = (rng.uniform(-60, 60), rng.uniform(-1, 1), rng.uniform(-2, 2),
                  rng.uniform(-60, 60), rng.uniform(-1, 1), rng.uniform(-2, 2))
        field_a = outlier_field(rng, motion, rng.randint(700, 1200))
        number = 3 * attempt
        for index, (vx, vy, conf) in enumerate(field_a):
            case.vector(channel, vx, vy, conf, index == 0, number, index == len(field_a) - 1)
        assert any(case.model.fits[-1].parameters)
        case.vector_register_write(REG_CHAN_EN, enables & ~(1 << channel))
        one_vector(case, rng, channel, number + 1)
        case.vector_register_write(REG_CHAN_EN, enables)
        one_vector(case, rng, channel, number + 2)
        fresh = case.model.fits[-1]
        assert fresh.singular and fresh.parameters == (0,) * 6 and fresh.field_number == number + 2
    return case

# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

CASES = {
    "smoke":        case_smoke,
    "workload":     case_workload,
    "cadence":      case_cadence,
    "cadence_all":  case_cadence_all,
    "global_sums":  case_global_sums,
    "fit":          case_fit,
    "fit_one_pass": lambda: fit_control_case("fit_one_pass", 0x0901, 1, 0x24, 0),
    "fit_two_pass": lambda: fit_control_case("fit_two_pass", 0x0902, 2, 0x18, 1),
    "fit_spread":   case_fit_spread,
    "fit_saturate": case_fit_saturate,
    "window_restart": case_window_restart,
    "window_restart8": case_window_restart8,
    "region_final": case_region_final,
    "first_segment": case_first_segment,
    "first_segment_later": case_first_segment_later,
    "final_spacing": case_final_spacing,
    "score_rate_full": case_score_rate_full,
    "score_rate_short": case_score_rate_short,
    "score_rate_short8": case_score_rate_short8,
    "score_rate_min": case_score_rate_min,
    "score_rate_min8": case_score_rate_min8,
    "fit_order": case_fit_order,
    "fit_fresh": case_fit_fresh,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--quiet", action="store_true")
    arguments = parser.parse_args()
    for name in arguments.cases:
        case = CASES[name]()
        case.write(arguments.output)
        if not arguments.quiet:
            case.summary()


if __name__ == "__main__":
    main()
