# ============================================================================
# cmd_model.py : bit-exact reference model of Droitwich-CMD
# ============================================================================

from dataclasses import dataclass, field
from typing import List, Optional, Tuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

CHANNELS         = 8
REGIONS          = 16
GLOBAL_ENTRY     = 16
ENTRIES          = 17
WINDOW_FIELDS    = 10
PHASES           = 7
PHASE_INVALID    = 7
MAX_VECTORS      = 1020
BLOCK_COLUMNS    = 60
COLUMN_CENTRE    = 30
ROW_CENTRE       = 8
FRACTION_BITS    = 12
ONE              = 1 << FRACTION_BITS
PARAMETER_MAX    = (1 << 23) - 1
PARAMETER_MIN    = -(1 << 23)
RESIDUAL_LIMIT   = 65535
ACCUMULATOR_BITS = 40

REG_ID         = 0x00
REG_CHAN_EN    = 0x04
REG_RASTER     = 0x08
REG_TH_SP      = 0x0C
REG_TH_COMB    = 0x10
REG_CAD_ENTER  = 0x14
REG_CAD_EXIT   = 0x18
REG_LOCK_CTRL  = 0x1C
REG_FIT_CTRL   = 0x20
REG_FIT_FLOOR  = 0x24

# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


def trunc_div(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def saturate(value, low=PARAMETER_MIN, high=PARAMETER_MAX):
    return max(low, min(high, value))


def det3(m):
    return (m[0][0] * (m[1][1] * m[2][2] - m[1][2] * m[2][1])
            - m[0][1] * (m[1][0] * m[2][2] - m[1][2] * m[2][0])
            + m[0][2] * (m[1][0] * m[2][1] - m[1][1] * m[2][0]))


def replace_column(m, column, values):
    return [[values[row] if col == column else m[row][col] for col in range(3)] for row in range(3)]


def pixel_tdata(cur, prev, above, below):
    return (unsigned(cur, 12) | unsigned(prev, 12) << 12
            | unsigned(above, 12) << 24 | unsigned(below, 12) << 36)


def vector_tdata(vx, vy, conf):
    return unsigned(vx, 12) | unsigned(vy, 12) << 12 | unsigned(conf, 8) << 24


def block_position(index):
    return index % BLOCK_COLUMNS - COLUMN_CENTRE, index // BLOCK_COLUMNS - ROW_CENTRE

# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------


@dataclass
class Config:
    chan_en:    int = 0x00
    width:      int = 1920
    height:     int = 540
    th_sp:      int = 0x010
    th_comb:    int = 0x000100
    cad_enter:  int = 0x00001000
    cad_exit:   int = 0x00000400
    lock_enter: int = 5
    lock_exit:  int = 2
    passes:     int = 4
    scale:      int = 0x30
    floor:      int = 0x0004

    def write(self, address, data):
        data = unsigned(data, 32)
        if address == REG_CHAN_EN:
            self.chan_en = data & 0xFF
        elif address == REG_RASTER:
            self.width = data & 0xFFC
            self.height = (data >> 16) & 0xFFC
        elif address == REG_TH_SP:
            self.th_sp = data & 0xFFF
        elif address == REG_TH_COMB:
            self.th_comb = data & 0xFFFFFF
        elif address == REG_CAD_ENTER:
            self.cad_enter = data
        elif address == REG_CAD_EXIT:
            self.cad_exit = data
        elif address == REG_LOCK_CTRL:
            self.lock_enter = data & 0xF
            self.lock_exit = (data >> 4) & 0xF
        elif address == REG_FIT_CTRL:
            self.passes = (data & 0x3) + 1
            self.scale = (data >> 8) & 0xFF
        elif address == REG_FIT_FLOOR:
            self.floor = data & 0xFFFF

    def register_writes(self):
        return [
            (REG_RASTER,    self.height << 16 | self.width),
            (REG_TH_SP,     self.th_sp),
            (REG_TH_COMB,   self.th_comb),
            (REG_CAD_ENTER, self.cad_enter),
            (REG_CAD_EXIT,  self.cad_exit),
            (REG_LOCK_CTRL, self.lock_exit << 4 | self.lock_enter),
            (REG_FIT_CTRL,  self.scale << 8 | (self.passes - 1)),
            (REG_FIT_FLOOR, self.floor),
            (REG_CHAN_EN,   self.chan_en),
        ]

    def copy(self):
        return Config(**self.__dict__)

# ----------------------------------------------------------------------------
# Cadence scores and lock
# ----------------------------------------------------------------------------


def phase_scores(same_parity, comb):
    total_same = sum(same_parity)
    total_comb = sum(comb)
    scores = [5 * (total_same - 5 * (same_parity[p] + same_parity[p + 5])) for p in range(5)]
    scores += [8 * (total_comb - 2 * sum(comb[q::2])) for q in range(2)]
    return scores


def best_phase(scores):
    best = 0
    for phase in range(1, PHASES):
        if scores[phase] > scores[best]:
            best = phase
    return best


def pattern_position(phase, slot):
    if phase < 5:
        return (slot - phase) % 5
    return (slot - (phase - 5)) % 2


@dataclass
class LockState:
    locked:  bool = False
    phase:   int = 0
    counter: int = 0

    def update(self, scores, enter, exit_, enter_count, exit_count):
        enter_count = max(enter_count, 1)
        exit_count = max(exit_count, 1)
        best = best_phase(scores)

        if not self.locked:
            if scores[best] >= enter:
                if best == self.phase:
                    self.counter += 1
                else:
                    self.phase = best
                    self.counter = 1
            else:
                self.counter = 0
            if self.counter >= enter_count:
                self.locked = True
                self.counter = 0
        else:
            if scores[self.phase] >= exit_:
                self.counter = 0
            else:
                self.counter += 1
            if self.counter >= exit_count:
                self.locked = False
                self.counter = 0

        return self.phase if self.locked else best


@dataclass
class CadenceState:
    field_number: int = 0
    phase:        int = PHASE_INVALID
    position:     int = 0
    locked:       bool = False
    valid:        bool = False
    regions:      List[Tuple[bool, int]] = field(
        default_factory=lambda: [(False, PHASE_INVALID)] * REGIONS)

    def bits(self):
        value = (self.field_number & 0xFF) | self.phase << 8 | self.position << 11
        value |= int(self.locked) << 14 | int(self.valid) << 15
        for region, (locked, phase) in enumerate(self.regions):
            value |= (int(locked) << 3 | phase) << (16 + 4 * region)
        return value


@dataclass
class ScoreRecord:
    field_number: int
    slot:         int
    scores:       List[List[int]]
    best:         List[int]


class CadenceChannel:
    def __init__(self):
        self.window = [[(0, 0)] * ENTRIES for _ in range(WINDOW_FIELDS)]
        self.clear()

    def clear(self):
        self.fields = 0
        self.valid_fields = 0
        self.locks = [LockState() for _ in range(ENTRIES)]
        self.state = CadenceState()
        self.last_scores = None

    def complete(self, entries, field_number, config):
        slot = self.fields % WINDOW_FIELDS
        total_same = sum(m for m, _ in entries)
        total_comb = sum(k for _, k in entries)
        self.window[slot] = list(entries) + [(total_same, total_comb)]
        self.fields += 1
        self.valid_fields = min(self.valid_fields + 1, WINDOW_FIELDS)

        if self.valid_fields < WINDOW_FIELDS:
            self.state = CadenceState(field_number=field_number)
            self.last_scores = None
            return self.state, None

        reported = []
        all_scores = []
        all_best = []
        for entry in range(ENTRIES):
            same_parity = [self.window[j][entry][0] for j in range(WINDOW_FIELDS)]
            comb = [self.window[j][entry][1] for j in range(WINDOW_FIELDS)]
            scores = phase_scores(same_parity, comb)
            if entry == GLOBAL_ENTRY:
                enter, exit_ = config.cad_enter, config.cad_exit
            else:
                enter, exit_ = config.cad_enter >> 4, config.cad_exit >> 4
            reported.append(self.locks[entry].update(
                scores, enter, exit_, config.lock_enter, config.lock_exit))
            all_scores.append(scores)
            all_best.append(best_phase(scores))

        global_lock = self.locks[GLOBAL_ENTRY]
        self.state = CadenceState(
            field_number=field_number,
            phase=reported[GLOBAL_ENTRY],
            position=pattern_position(reported[GLOBAL_ENTRY], slot),
            locked=global_lock.locked,
            valid=True,
            regions=[(self.locks[r].locked, reported[r]) for r in range(REGIONS)])
        self.last_scores = ScoreRecord(field_number, slot, all_scores, all_best)
        return self.state, self.last_scores

# ----------------------------------------------------------------------------
# Pixel path
# ----------------------------------------------------------------------------


class PixelChannel:
    def __init__(self, channel):
        self.channel = channel
        self.entries = [[0, 0] for _ in range(REGIONS)]
        self.enabled = False
        self.in_field = False
        self.x = 0
        self.y = 0
        self.field_number = 0
        self.segment_same = 0
        self.segment_comb = 0
        self.settings = None
        self.written = set()
        self.final = set()

    def start(self, config, field_number):
        fresh = bool(config.chan_en >> self.channel & 1) and not self.enabled
        self.enabled = bool(config.chan_en >> self.channel & 1)
        self.in_field = self.enabled
        self.settings = (config.width, config.height, config.th_sp, config.th_comb)
        self.field_number = field_number
        self.x = 0
        self.y = 0
        self.segment_same = 0
        self.segment_comb = 0
        self.written = set()
        self.final = set()
        return fresh

    def beat(self, tdata, last):
        """Returns True when the beat completes the field."""
        width, height, th_sp, th_comb = self.settings
        x, y = self.x, self.y
        if last:
            self.x, self.y = 0, y + 1
        else:
            self.x = x + 1
        if x >= width or y >= height:
            return False

        cur = tdata & 0xFFF
        prev = (tdata >> 12) & 0xFFF
        above = (tdata >> 24) & 0xFFF
        below = (tdata >> 36) & 0xFFF
        self.segment_same += abs(cur - prev) > th_sp
        self.segment_comb += (cur - above) * (cur - below) > th_comb

        column_width = width // 4
        row_height = height // 4
        column = x // column_width
        row = y // row_height
        if x != (column + 1) * column_width - 1 and not last:
            return False

        region = 4 * row + column
        if region in self.written:
            self.entries[region][0] += self.segment_same
            self.entries[region][1] += self.segment_comb
        else:
            self.entries[region] = [self.segment_same, self.segment_comb]
            self.written.add(region)
        self.segment_same = 0
        self.segment_comb = 0
        if y != (row + 1) * row_height - 1:
            return False

        # region 15 is final last, so the field completes only if every region was final before it
        self.final.add(region)
        return region == REGIONS - 1 and len(self.final) == REGIONS

# ----------------------------------------------------------------------------
# Fit
# ----------------------------------------------------------------------------


@dataclass
class PassRecord:
    threshold:    int
    accepted:     int
    residual_sum: int
    determinant:  int
    parameters:   Tuple[int, ...]
    at_threshold: int


@dataclass
class FitResult:
    channel:      int
    field_number: int
    parameters:   Tuple[int, ...]
    accepted:     int
    count:        int
    fit_valid:    bool
    singular:     bool
    overrun:      bool
    passes:       List[PassRecord]

    def beat0(self):
        a0, a1, a2, b0, b1, _ = self.parameters
        value = 0
        for index, parameter in enumerate((a0, a1, a2, b0, b1)):
            value |= unsigned(parameter, 24) << (24 * index)
        return value | (self.field_number & 0xFF) << 120

    def beat1_low(self):
        value = unsigned(self.parameters[5], 24)
        value |= self.accepted << 24 | self.count << 34
        value |= int(self.fit_valid) << 44 | int(self.singular) << 45 | int(self.overrun) << 46
        return value


def next_threshold(residual_sum, scale, floor, count):
    return max(floor, min(RESIDUAL_LIMIT, residual_sum * scale // (16 * count)))


def fit_pass(parameters, vectors, threshold):
    """One pass: returns new parameters (or None when singular) and the pass sums."""
    a0, a1, a2, b0, b1, b2 = parameters
    s1 = sx = sy = sxx = sxy = syy = 0
    su = sxu = syu = sv = sxv = syv = 0
    residual_sum = 0
    accepted = 0
    at_threshold = 0

    for index, (vx, vy, conf) in enumerate(vectors):
        x, y = block_position(index)
        predicted_x = a0 + a1 * x + a2 * y
        predicted_y = b0 + b1 * x + b2 * y
        error = abs(vx * ONE - predicted_x) + abs(vy * ONE - predicted_y)
        residual = min(RESIDUAL_LIMIT, error >> FRACTION_BITS)
        residual_sum += residual
        at_threshold += residual == threshold
        if residual > threshold:
            continue
        accepted += 1
        w = conf
        s1 += w
        sx += w * x
        sy += w * y
        sxx += w * x * x
        sxy += w * x * y
        syy += w * y * y
        su += w * vx
        sxu += w * x * vx
        syu += w * y * vx
        sv += w * vy
        sxv += w * x * vy
        syv += w * y * vy

    limit = 1 << (ACCUMULATOR_BITS - 1)
    for total in (s1, sx, sy, sxx, sxy, syy, su, sxu, syu, sv, sxv, syv, residual_sum):
        assert -limit <= total < limit, "sum exceeds the 40-bit accumulator"

    gram = [[s1, sx, sy], [sx, sxx, sxy], [sy, sxy, syy]]
    determinant, new_parameters = solve(gram, (su, sxu, syu), (sv, sxv, syv))
    return new_parameters, residual_sum, accepted, determinant, at_threshold


def solve(gram, rhs_x, rhs_y):
    """Cramer's rule in Q12 with truncation. Returns (D, parameters or None)."""
    determinant = det3(gram)
    if determinant == 0:
        return determinant, None
    parameters = tuple(
        saturate(trunc_div(det3(replace_column(gram, column, rhs)) * ONE, determinant))
        for rhs in (rhs_x, rhs_y) for column in range(3))
    return determinant, parameters


def fit_field(parameters, vectors, passes, scale, floor):
    """Runs every pass of one field. Returns final parameters and pass records."""
    count = len(vectors)
    threshold = RESIDUAL_LIMIT
    records = []
    for _ in range(passes):
        solved, residual_sum, accepted, determinant, at_threshold = fit_pass(parameters, vectors, threshold)
        if solved is not None:
            parameters = solved
        records.append(PassRecord(threshold, accepted, residual_sum, determinant, parameters, at_threshold))
        threshold = next_threshold(residual_sum, scale, floor, count)
    return parameters, records

# ----------------------------------------------------------------------------
# Vector path
# ----------------------------------------------------------------------------


class VectorChannel:
    def __init__(self, channel):
        self.channel = channel
        self.parameters = (0,) * 6
        self.enabled = False
        self.in_field = False
        self.vectors = []
        self.overrun = False
        self.field_number = 0
        self.settings = None
        self.abandoned = 0

    def beat(self, config, tdata, first, field_number, last):
        """Returns the field to fit, or None."""
        if first:
            if self.in_field:
                self.abandoned += 1
            enabled = bool(config.chan_en >> self.channel & 1)
            if enabled and not self.enabled:
                self.parameters = (0,) * 6
            self.enabled = enabled
            self.in_field = True
            self.vectors = []
            self.overrun = False
            self.field_number = field_number
            self.settings = (config.passes, config.scale, config.floor)
        if not self.in_field:
            return None

        if len(self.vectors) < MAX_VECTORS:
            self.vectors.append((signed(tdata, 12), signed(tdata >> 12, 12), (tdata >> 24) & 0xFF))
        else:
            self.overrun = True
        if not last:
            return None

        self.in_field = False
        if not self.enabled:
            return None
        return self.vectors

    def fit(self):
        passes, scale, floor = self.settings
        self.parameters, records = fit_field(self.parameters, self.vectors, passes, scale, floor)
        return FitResult(
            channel=self.channel,
            field_number=self.field_number,
            parameters=self.parameters,
            accepted=records[-1].accepted,
            count=len(self.vectors),
            fit_valid=records[-1].determinant != 0,
            singular=any(record.determinant == 0 for record in records),
            overrun=self.overrun,
            passes=records)

# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------


@dataclass
class Packet:
    fit:      FitResult
    cadence:  CadenceState

    def beats(self):
        return self.fit.beat0(), self.fit.beat1_low() | self.cadence.bits() << 48


class DroitwichCmd:
    """Untimed model: fits finish at their field's last vector, and every packet is kept."""

    def __init__(self, config=None):
        self.config = config.copy() if config else Config()
        self.pixel = [PixelChannel(channel) for channel in range(CHANNELS)]
        self.cadence = [CadenceChannel() for _ in range(CHANNELS)]
        self.vector = [VectorChannel(channel) for channel in range(CHANNELS)]
        self.cadence_states = []
        self.score_records = []
        self.fits = []
        self.packets = []
        self.lock_changes = []

    def write_register(self, address, data):
        self.config.write(address, data)

    def pixel_beat(self, channel, tdata, tuser, last):
        pixel_channel = self.pixel[channel]
        cadence_channel = self.cadence[channel]
        if tuser & 1:
            if pixel_channel.start(self.config, (tuser >> 1) & 0xFF):
                cadence_channel.clear()
        if not pixel_channel.in_field:
            return None
        if not pixel_channel.beat(tdata, last):
            return None

        was_locked = cadence_channel.locks[GLOBAL_ENTRY].locked
        state, record = cadence_channel.complete(
            [tuple(entry) for entry in pixel_channel.entries], pixel_channel.field_number, self.config)
        if cadence_channel.locks[GLOBAL_ENTRY].locked != was_locked:
            self.lock_changes.append((channel, state.field_number, state.locked))
        self.cadence_states.append((channel, state))
        if record is not None:
            self.score_records.append((channel, record))
        return state

    def vector_beat(self, channel, tdata, tuser, last):
        vector_channel = self.vector[channel]
        ended = vector_channel.beat(self.config, tdata, bool(tuser & 1), (tuser >> 1) & 0xFF, last)
        if ended is None:
            return None
        result = vector_channel.fit()
        self.fits.append(result)
        self.packets.append(Packet(result, self.cadence[channel].state))
        return result
