# ============================================================================
# test_model.py : hand-worked checks of the reference model
# ============================================================================

import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from cmd_model import (GLOBAL_ENTRY, MAX_VECTORS, ONE, PARAMETER_MAX, PARAMETER_MIN,  # noqa: E402
                       REG_CHAN_EN, REG_FIT_CTRL, REG_LOCK_CTRL, REG_RASTER, RESIDUAL_LIMIT,
                       CadenceState, Config, DroitwichCmd, FitResult, LockState, best_phase,
                       block_position, fit_field, fit_pass, next_threshold, pattern_position,
                       phase_scores, pixel_tdata, signed, solve, vector_tdata)

# ----------------------------------------------------------------------------
# Stream helpers
# ----------------------------------------------------------------------------


def make_block(width=16, height=16, chan_en=0x01, **settings):
    block = DroitwichCmd(Config(chan_en=chan_en, width=width, height=height, **settings))
    return block


def send_field(block, channel, vectors, number=1, last=True):
    result = None
    for index, (vx, vy, conf) in enumerate(vectors):
        tuser = (number << 1 | 1) if index == 0 else 0
        is_last = last and index == len(vectors) - 1
        result = block.vector_beat(channel, vector_tdata(vx, vy, conf), tuser, is_last)
    return result


def send_pixels(block, channel, samples, number, width, extra_samples=0, lines=None):
    """samples(x, y) -> (cur, prev, above, below)"""
    states = []
    lines = lines if lines is not None else 16
    for y in range(lines):
        for x in range(width + extra_samples):
            tuser = (number << 1 | 1) if x == 0 and y == 0 else 0
            last = x == width + extra_samples - 1
            state = block.pixel_beat(channel, pixel_tdata(*samples(x, y)), tuser, last)
            if state is not None:
                states.append(state)
    return states


def send_lines(block, channel, samples, number, lengths):
    """A 16-line field whose line y has lengths.get(y, 16) beats, the last with pix_tlast."""
    states = []
    for y in range(16):
        length = lengths.get(y, 16)
        for x in range(length):
            tuser = (number << 1 | 1) if x == 0 and y == 0 else 0
            state = block.pixel_beat(channel, pixel_tdata(*samples(x, y)), tuser, x == length - 1)
            if state is not None:
                states.append(state)
    return states


def fraction_solve(gram, rhs):
    matrix = [[Fraction(value) for value in row] + [Fraction(rhs[index])] for index, row in enumerate(gram)]
    for column in range(3):
        pivot = next(row for row in range(column, 3) if matrix[row][column] != 0)
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        for row in range(3):
            if row != column:
                factor = matrix[row][column] / matrix[column][column]
                matrix[row] = [a - factor * b for a, b in zip(matrix[row], matrix[column])]
    return [matrix[row][3] / matrix[row][row] for row in range(3)]


def fraction_trunc(value):
    return int(value)

# ----------------------------------------------------------------------------
# Solve and fit
# ----------------------------------------------------------------------------


def test_solve_matches_fractions():
    rng = random.Random(11)
    for _ in range(200):
        points = [(rng.randint(-30, 29), rng.randint(-8, 8), rng.randint(0, 255),
                   rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(rng.randint(3, 12))]
        s = lambda term: sum(term(*point) for point in points)  # noqa: E731
        gram = [[s(lambda x, y, w, u, v: w), s(lambda x, y, w, u, v: w * x), s(lambda x, y, w, u, v: w * y)],
                [s(lambda x, y, w, u, v: w * x), s(lambda x, y, w, u, v: w * x * x), s(lambda x, y, w, u, v: w * x * y)],
                [s(lambda x, y, w, u, v: w * y), s(lambda x, y, w, u, v: w * x * y), s(lambda x, y, w, u, v: w * y * y)]]
        rhs_x = [s(lambda x, y, w, u, v: w * u), s(lambda x, y, w, u, v: w * x * u), s(lambda x, y, w, u, v: w * y * u)]
        rhs_y = [s(lambda x, y, w, u, v: w * v), s(lambda x, y, w, u, v: w * x * v), s(lambda x, y, w, u, v: w * y * v)]
        determinant, parameters = solve(gram, rhs_x, rhs_y)
        if determinant == 0:
            assert parameters is None
            continue
        expected = [fraction_trunc(value * ONE) for value in fraction_solve(gram, rhs_x) + fraction_solve(gram, rhs_y)]
        expected = [max(PARAMETER_MIN, min(PARAMETER_MAX, value)) for value in expected]
        assert list(parameters) == expected


def test_solve_truncates_towards_zero():
    gram = [[3, 0, 0], [0, 1, 0], [0, 0, 1]]
    _, parameters = solve(gram, (1, 0, 0), (-1, 0, 0))
    assert parameters[0] == 1365
    assert parameters[3] == -1365


def test_three_vector_exact_fit():
    vectors = [(0, 0, 0)] * 61
    vectors[0] = (4, 0, 9)
    vectors[1] = (8, 0, 9)
    vectors[60] = (2, 0, 9)
    parameters, records = fit_field((0,) * 6, vectors, 1, 0x30, 4)
    assert parameters == (108 * ONE, 4 * ONE, -2 * ONE, 0, 0, 0)
    assert records[0].accepted == 61
    assert records[0].residual_sum == 4 + 8 + 2


def test_residual_floor_and_limit():
    _, residual_sum, _, _, _ = fit_pass((2 * ONE, 0, 0, 0, 0, 0), [(5, 0, 1)], 65535)
    assert residual_sum == 3
    _, residual_sum, _, _, _ = fit_pass((2 * ONE + 1, 0, 0, 0, 0, 0), [(5, 0, 1)], 65535)
    assert residual_sum == 2
    _, residual_sum, _, _, _ = fit_pass((2 * ONE - 1, 0, 0, 0, -1, 0), [(5, 0, 1)], 65535)
    assert residual_sum == 3
    _, residual_sum, _, _, _ = fit_pass((PARAMETER_MAX,) * 3 + (0,) * 3, [(-2048, 2047, 1)], 65535)
    assert residual_sum == 65535


def test_residual_at_threshold_is_accepted():
    parameters = (2 * ONE, 0, 0, 0, 0, 0)
    assert fit_pass(parameters, [(5, 0, 1)], 3)[2] == 1
    assert fit_pass(parameters, [(5, 0, 1)], 2)[2] == 0


def test_next_threshold():
    assert next_threshold(1000, 0x30, 4, 100) == 30
    assert next_threshold(1001, 0x18, 4, 100) == 15
    assert next_threshold(0, 0x30, 4, 1020) == 4
    assert next_threshold(65535 * 1020, 0x30, 4, 1020) == 65535
    assert next_threshold(500, 0, 7, 10) == 7


def test_outlier_rejected():
    vectors = [(2, 0, 10)] * 120
    vectors[50] = (400, 0, 10)
    parameters, records = fit_field((0,) * 6, vectors, 4, 0x30, 4)
    assert [record.accepted for record in records][1:] == [119, 119, 119]
    assert parameters == (2 * ONE, 0, 0, 0, 0, 0)
    assert records[2].threshold == 3 * records[1].residual_sum // 120
    assert records[2].residual_sum == 398


def test_pan_after_static_scene():
    block = make_block()
    static = send_field(block, 0, [(0, 0, 100)] * MAX_VECTORS, 1)
    assert static.parameters == (0,) * 6
    assert static.passes[1].threshold == 4
    pan = send_field(block, 0, [(8, 0, 100)] * MAX_VECTORS, 2)
    assert pan.parameters == (8 * ONE, 0, 0, 0, 0, 0)
    assert pan.accepted == MAX_VECTORS and pan.fit_valid and not pan.singular
    assert pan.passes[1].threshold == 24


def test_zero_confidence_is_singular():
    block = make_block()
    first = send_field(block, 0, [(3, -1, 50)] * MAX_VECTORS, 1)
    assert first.parameters == (3 * ONE, 0, 0, -ONE, 0, 0)
    result = send_field(block, 0, [(9, 9, 0)] * MAX_VECTORS, 2)
    assert result.singular and not result.fit_valid
    assert result.parameters == first.parameters
    assert result.accepted == MAX_VECTORS


def test_one_row_is_singular():
    block = make_block()
    result = send_field(block, 0, [(index, 0, 100) for index in range(60)], 1)
    assert result.singular and not result.fit_valid
    assert result.parameters == (0,) * 6
    assert result.count == 60


def test_short_field_after_full_field():
    block = make_block()
    full = send_field(block, 0, [(5, 5, 100)] * MAX_VECTORS, 1)
    short_vectors = [(1, 2, 100)] * 37
    short = send_field(block, 0, short_vectors, 2)
    _, records = fit_field(full.parameters, short_vectors, 4, 0x30, 4)
    assert short.count == 37
    assert [record.residual_sum for record in short.passes] == [record.residual_sum for record in records]
    assert short.passes[0].residual_sum == 37 * 7


def test_overrun_and_abandoned_fields():
    block = make_block()
    assert send_field(block, 0, [(1, 1, 1)] * 500, 1, last=False) is None
    over = send_field(block, 0, [(1, 1, 1)] * 1030, 2)
    assert over.count == MAX_VECTORS and over.overrun and over.field_number == 2
    normal = send_field(block, 0, [(1, 1, 1)] * 200, 3)
    assert not normal.overrun and len(block.fits) == 2


def test_disabled_channel_and_fresh_enable():
    block = make_block(chan_en=0x01)
    assert send_field(block, 1, [(1, 1, 1)] * 200, 1) is None
    first = send_field(block, 0, [(4, 0, 9)] * 200, 1)
    assert first.parameters[0] == 4 * ONE
    block.write_register(REG_CHAN_EN, 0x00)
    assert send_field(block, 0, [(4, 0, 9)] * 200, 2) is None
    block.write_register(REG_CHAN_EN, 0x01)
    fresh = send_field(block, 0, [(0, 0, 0)] * 200, 3)
    assert fresh.parameters == (0,) * 6 and fresh.singular


def test_fit_control_register():
    block = make_block()
    block.write_register(REG_FIT_CTRL, 0x00002400)
    result = send_field(block, 0, [(2, 2, 9)] * 120, 1)
    assert len(result.passes) == 1 and block.config.scale == 0x24

# ----------------------------------------------------------------------------
# Packets
# ----------------------------------------------------------------------------


def test_packet_bits():
    assert CadenceState().bits() == 0x7777777777777777_0700
    fit = FitResult(channel=3, field_number=0xA5, parameters=(-1, 2, -3, 4, -5, 6), accepted=1019,
                    count=1020, fit_valid=True, singular=True, overrun=False, passes=[])
    assert fit.beat0() == (0xFFFFFF | 2 << 24 | 0xFFFFFD << 48 | 4 << 72 | 0xFFFFFB << 96 | 0xA5 << 120)
    assert fit.beat1_low() == 6 | 1019 << 24 | 1020 << 34 | 1 << 44 | 1 << 45
    state = CadenceState(field_number=0x12, phase=6, position=1, locked=True, valid=True,
                         regions=[(True, 2)] + [(False, 7)] * 15)
    assert state.bits() == 0x12 | 6 << 8 | 1 << 11 | 1 << 14 | 1 << 15 | 0xA << 16 | (0x777777777777777 << 20)


def test_raster_register():
    config = Config()
    config.write(REG_RASTER, 0x021C0780)
    assert (config.width, config.height) == (1920, 540)
    config.write(REG_LOCK_CTRL, 0x37)
    assert (config.lock_enter, config.lock_exit) == (7, 3)

# ----------------------------------------------------------------------------
# Cadence scores and lock
# ----------------------------------------------------------------------------


def test_phase_scores_by_hand():
    same_parity = [10, 10, 0, 10, 10, 10, 10, 0, 10, 10]
    comb = [0, 5] * 5
    scores = phase_scores(same_parity, comb)
    assert scores == [-100, -100, 400, -100, -100, 200, -200]
    assert best_phase(scores) == 2
    assert best_phase([0] * 7) == 0
    assert best_phase([5, 9, 9, 1, 1, 9, 0]) == 1


def test_pattern_position():
    assert pattern_position(2, 7) == 0
    assert pattern_position(2, 1) == 4
    assert pattern_position(6, 3) == 0
    assert pattern_position(5, 3) == 1


def test_lock_sequence():
    lock = LockState()
    high_2 = [0, 0, 150, 0, 0, 0, 0]
    high_4 = [0, 0, 0, 0, 150, 0, 0]
    low_2 = [0, 0, 60, 0, 0, 0, 80]
    weak_2 = [0, 0, 40, 0, 0, 0, 0]
    steps = [
        (high_2, (False, 2, 1), 2),
        (high_4, (False, 4, 1), 4),
        (high_4, (False, 4, 2), 4),
        (weak_2, (False, 4, 0), 2),
        (high_4, (False, 4, 1), 4),
        (high_4, (False, 4, 2), 4),
        (high_4, (True, 4, 0), 4),
        (weak_2, (True, 4, 1), 4),
        (high_4, (True, 4, 0), 4),
        (low_2, (True, 4, 1), 4),
        (low_2, (False, 4, 0), 6),
        (low_2, (False, 4, 0), 6),
    ]
    for scores, expected, reported in steps:
        assert lock.update(scores, 100, 50, 3, 2) == reported
        assert (lock.locked, lock.phase, lock.counter) == expected


def test_lock_count_zero_acts_as_one():
    lock = LockState()
    lock.update([0, 9, 0, 0, 0, 0, 0], 5, 5, 0, 0)
    assert lock.locked and lock.phase == 1
    lock.update([0] * 7, 5, 5, 0, 0)
    assert not lock.locked


def pulldown_samples(number):
    def samples(x, y):
        if number % 5 == 2:
            return (1000, 1000, 1000, 1000)
        return (1000 + 40, 1000, 1000 + 40, 1000 + 40)
    return samples


def test_pulldown_locks_after_window_fills():
    block = make_block(cad_enter=0x1000, cad_exit=0x400, lock_enter=5, lock_exit=2)
    states = []
    for number in range(16):
        states += send_pixels(block, 0, pulldown_samples(number), 0x30 + number, 16)
    assert len(states) == 16
    assert all(state.phase == 7 and not state.valid for state in states[:9])
    assert states[0].bits() == 0x7777777777777777_0730
    assert [state.valid for state in states[9:]] == [True] * 7
    assert [state.locked for state in states[9:]] == [False] * 4 + [True] * 3
    assert all(state.phase == 2 for state in states[9:])
    assert [state.position for state in states[9:]] == [(number - 2) % 5 for number in range(9, 16)]
    assert all(region == (True, 2) for region in states[13].regions)
    record = block.score_records[0][1]
    assert record.scores[GLOBAL_ENTRY][2] == 5 * 8 * 256
    assert record.scores[0][2] == 5 * 8 * 16
    assert block.lock_changes == [(0, 0x30 + 13, True)]

# ----------------------------------------------------------------------------
# Pixel path
# ----------------------------------------------------------------------------


def test_metric_thresholds_and_region_sums():
    block = make_block(th_sp=16, th_comb=256)

    def samples(x, y):
        cur = 2000
        prev = cur - 17 if (x, y) in ((0, 0), (5, 0), (15, 15)) else cur + 16
        above, below = (cur - 16, cur - 16) if x == 1 else (cur - 17, cur - 16)
        if x == 2:
            above, below = cur + 200, cur - 200
        return cur, prev, above, below

    states = send_pixels(block, 0, samples, 7, 16)
    assert len(states) == 1 and states[0].field_number == 7
    window = block.cadence[0].window[0]
    assert window[0] == (1, 8)
    assert window[1] == (1, 16)
    assert window[4] == (0, 8)
    assert window[15] == (1, 16)
    assert window[GLOBAL_ENTRY] == (3, 4 * 8 + 12 * 16)


def test_first_line_replaces_entry():
    block = make_block()
    hit = lambda x, y: (100, 0, 100, 100)  # noqa: E731
    miss = lambda x, y: (100, 100, 100, 100)  # noqa: E731
    send_pixels(block, 0, hit, 1, 16)
    send_pixels(block, 0, miss, 2, 16)
    assert block.cadence[0].window[1][GLOBAL_ENTRY] == (0, 0)
    assert block.cadence[0].window[0][GLOBAL_ENTRY] == (256, 0)


def test_first_segment_of_field_replaces_entry():
    block = make_block()
    hit = lambda x, y: (100, 0, 100, 100)  # noqa: E731
    assert len(send_lines(block, 0, hit, 1, {})) == 1

    # regions 1 to 3 and 6, 7 see their first segment on the line after a short first line
    states = send_lines(block, 0, hit, 2, {0: 2, 4: 6})
    assert len(states) == 1
    window = block.cadence[0].window[1]
    assert [window[region][0] for region in range(8)] == [14, 12, 12, 12, 16, 14, 12, 12]
    assert window[GLOBAL_ENTRY] == (256 - 14 - 10, 0)


def test_first_segment_on_last_line_is_final():
    block = make_block()
    hit = lambda x, y: (100, 0, 100, 100)  # noqa: E731
    send_lines(block, 0, hit, 1, {})
    states = send_lines(block, 0, hit, 2, {4: 1, 5: 1, 6: 1})
    assert len(states) == 1
    assert [block.cadence[0].window[1][region][0] for region in range(4, 8)] == [7, 4, 4, 4]


@pytest.mark.parametrize("line", [3, 7, 11])
def test_short_last_line_of_region_row_leaves_field_incomplete(line):
    block = make_block()
    hit = lambda x, y: (100, 0, 100, 100)  # noqa: E731
    miss = lambda x, y: (100, 100, 100, 100)  # noqa: E731
    assert len(send_lines(block, 0, hit, 1, {})) == 1

    # region 15 becomes final, regions 2, 3 of the short row never do
    assert send_lines(block, 0, miss, 2, {line: 8}) == []
    channel = block.cadence[0]
    assert channel.fields == 1 and channel.valid_fields == 1
    assert channel.window[1][GLOBAL_ENTRY] == (0, 0)
    assert channel.state.field_number == 1

    states = send_lines(block, 0, miss, 3, {})
    assert [state.field_number for state in states] == [3]
    assert channel.fields == 2 and channel.window[1][GLOBAL_ENTRY] == (0, 0)
    assert channel.window[0][GLOBAL_ENTRY] == (256, 0)


def test_finals_tracked_per_channel():
    block = make_block(chan_en=0x03)
    hit = lambda x, y: (100, 0, 100, 100)  # noqa: E731
    short = {7: 8}
    beats = {}
    for channel, lengths in ((0, short), (1, {})):
        beats[channel] = []
        for y in range(16):
            length = lengths.get(y, 16)
            for x in range(length):
                tuser = (5 << 1 | 1) if x == 0 and y == 0 else 0
                beats[channel].append((pixel_tdata(*hit(x, y)), tuser, x == length - 1))
    completed = []
    for index in range(max(len(beats[0]), len(beats[1]))):
        for channel in (0, 1):
            if index < len(beats[channel]):
                if block.pixel_beat(channel, *beats[channel][index]) is not None:
                    completed.append(channel)
    assert completed == [1]


def test_early_end_and_out_of_raster_beats():
    block = make_block()
    hit = lambda x, y: (100, 0, 100, 100)  # noqa: E731
    assert send_pixels(block, 0, hit, 1, 16, lines=9) == []
    states = send_pixels(block, 0, hit, 2, 16, extra_samples=5, lines=20)
    assert len(states) == 1 and states[0].field_number == 2
    assert block.cadence[0].fields == 1
    assert block.cadence[0].window[0][GLOBAL_ENTRY] == (256, 0)


def test_disabled_channel_pixels_discarded():
    block = make_block(chan_en=0x01)
    hit = lambda x, y: (100, 0, 100, 100)  # noqa: E731
    assert send_pixels(block, 4, hit, 1, 16) == []
    assert block.cadence_states == []


# ----------------------------------------------------------------------------
# Committed cases
# ----------------------------------------------------------------------------

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
CASE_NAMES = sorted(os.listdir(CASES_DIRECTORY)) if os.path.isdir(CASES_DIRECTORY) else []


def read_mem(folder, name):
    with open(os.path.join(folder, name)) as handle:
        lines = handle.read().split("\n")
    assert lines[0].startswith("// generated by model/gen_cases.py")
    return [int(line, 16) for line in lines[1:] if line]


def test_cases_present():
    assert {"smoke", "workload", "cadence", "fit"} <= set(CASE_NAMES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_replays(name):
    folder = os.path.join(CASES_DIRECTORY, name)
    block = DroitwichCmd()
    for line in read_mem(folder, "config.mem"):
        block.write_register(line >> 32, line & 0xFFFFFFFF)
    pixels = read_mem(folder, "pix.mem")
    vectors = read_mem(folder, "vec.mem")
    writes = read_mem(folder, "writes.mem") if os.path.exists(os.path.join(folder, "writes.mem")) else []
    vector_writes = (read_mem(folder, "vec_writes.mem")
                     if os.path.exists(os.path.join(folder, "vec_writes.mem")) else [])
    for index, line in enumerate(pixels):
        for write in writes:
            if write >> 40 == index:
                block.write_register(write >> 32 & 0xFF, write & 0xFFFFFFFF)
        block.pixel_beat(line >> 48 & 7, line & (1 << 48) - 1, line >> 51 & 0x1FF, bool(line >> 60 & 1))
    for index, line in enumerate(vectors):
        for write in vector_writes:
            if write >> 40 == index:
                block.write_register(write >> 32 & 0xFF, write & 0xFFFFFFFF)
        block.vector_beat(line >> 32 & 7, line & 0xFFFFFFFF, line >> 35 & 0x1FF, bool(line >> 44 & 1))
    fits = [fit.channel << 176 | fit.beat1_low() << 128 | fit.beat0() for fit in block.fits]
    states = [channel << 80 | state.bits() for channel, state in block.cadence_states]
    assert fits == read_mem(folder, "fit.mem")
    assert states == read_mem(folder, "cad.mem")
    assert read_mem(folder, "meta.mem") == [len(pixels), len(vectors), len(fits), len(states)]
    assert states and (fits or not vectors)
    assert all(write >> 40 < len(pixels) for write in writes)
    assert all(write >> 40 < len(vectors) for write in vector_writes)


def test_cadence_all_locks_every_channel():
    states = read_mem(os.path.join(CASES_DIRECTORY, "cadence_all"), "cad.mem")
    for channel in range(8):
        newest = [line for line in states if line >> 80 == channel][-1]
        assert newest >> 14 & 3 == 3
    assert {line >> 8 & 7 for line in states if line >> 14 & 1} == set(range(7))



def replay_case(name):
    folder = os.path.join(CASES_DIRECTORY, name)
    block = DroitwichCmd()
    for line in read_mem(folder, "config.mem"):
        block.write_register(line >> 32, line & 0xFFFFFFFF)
    fields = {channel: [] for channel in range(8)}
    for line in read_mem(folder, "vec.mem"):
        channel, tdata, tuser, last = line >> 32 & 7, line & 0xFFFFFFFF, line >> 35 & 0x1FF, bool(line >> 44 & 1)
        if tuser & 1:
            fields[channel].append([])
        fields[channel][-1].append((signed(tdata, 12), signed(tdata >> 12, 12), tdata >> 24 & 0xFF))
        block.vector_beat(channel, tdata, tuser, last)
    return block, fields


def residuals(parameters, vectors):
    a0, a1, a2, b0, b1, b2 = parameters
    result = []
    for index, (vx, vy, _) in enumerate(vectors):
        x, y = block_position(index)
        error = abs(vx * ONE - (a0 + a1 * x + a2 * y)) + abs(vy * ONE - (b0 + b1 * x + b2 * y))
        result.append(min(RESIDUAL_LIMIT, error >> 12))
    return result


def test_fit_spread_thresholds():
    block, fields = replay_case("fit_spread")
    scale = block.config.scale
    assert scale & 0x7 == 0x3
    sensitive = set()
    for channel in range(8):
        first, second = [fit for fit in block.fits if fit.channel == channel]
        count = second.count
        sums = [record.residual_sum for record in second.passes]
        assert len(second.passes) == 4 and count == MAX_VECTORS
        assert sums[0] > 1 << 19

        # bits 19 and 18 of R set, and residuals of the next pass in the
        # 2^20 * K / (16 n) just below its threshold
        for index, record in enumerate(second.passes[:-1]):
            parameters = record.parameters
            if record.residual_sum >> 18 & 3 != 3:
                continue
            high = second.passes[index + 1].threshold
            low = max(block.config.floor, (record.residual_sum * scale - (1 << 20)) // (16 * count))
            if any(low < residual <= high for residual in residuals(parameters, fields[channel][1])):
                sensitive.add(channel)
    assert sum(fit.passes[0].residual_sum > 1 << 20 for fit in block.fits[8:]) >= 3
    assert len(sensitive) >= 6


def test_fit_saturate_corners():
    block, fields = replay_case("fit_saturate")
    limit = 1 << 17
    signs = [(1, -1), (1, -1), (-1, 1), (-1, 1), (1, 1), (-1, -1), (1, -1), (-1, 1)]
    for channel, (sign_a, sign_b) in enumerate(signs):
        first, second = [fit for fit in block.fits if fit.channel == channel]
        bound = [PARAMETER_MAX if sign > 0 else PARAMETER_MIN for sign in (sign_a, sign_b)]
        assert first.parameters == (bound[0],) * 3 + (bound[1],) * 3
        assert first.singular and first.passes[-1].threshold < RESIDUAL_LIMIT

        # whole part of px - py (px + py at equal signs) beyond 18 bits at both far corners
        a0, a1, a2, b0, b1, b2 = first.parameters
        for index in (1, MAX_VECTORS - 1):
            x, y = block_position(index)
            px, py = a0 + a1 * x + a2 * y, b0 + b1 * x + b2 * y
            combined = px + py if sign_a == sign_b else px - py
            assert not -limit <= combined >> 12 < limit
        corner = residuals(first.parameters, fields[channel][0])
        assert corner[1] == corner[MAX_VECTORS - 1] == RESIDUAL_LIMIT
        assert first.accepted < first.count

        if channel < 6:
            assert second.parameters == first.parameters and second.accepted < second.count
        else:
            assert second.passes[0].residual_sum > 1 << 25
            assert second.fit_valid and not second.singular
            assert all(PARAMETER_MIN < value < PARAMETER_MAX for value in second.parameters)


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
