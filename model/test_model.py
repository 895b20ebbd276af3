# Reference model tests

import itertools
import math
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sme_model as model  # noqa: E402

WIDTH = model.ROW_PIXELS
ZERO = model.ZERO_PIXEL


# Independent forms of the definitions

def round_half_away(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return magnitude if value >= 0 else -magnitude


def oracle_normalize(samples, texture_min=0):
    mean = Fraction(sum(samples), 8)
    centered = [8 * (sample - mean) for sample in samples]
    norm = math.isqrt(int(sum(value * value for value in centered)))
    if norm <= 4 * texture_min:
        return ZERO
    return tuple(round_half_away(127 * value / norm) for value in centered)


def oracle_score(left, right, x, d):
    def dot_at(p):
        if p < 0 or p >= WIDTH:
            return 0
        q = p - d
        other = right[q] if q >= 0 else ZERO
        return sum(l * r for l, r in zip(left[p], other))
    return max(-65536, min(65535, dot_at(x - 1) + dot_at(x) + dot_at(x + 1)))


def oracle_record(scores, invalid):
    # closed form of the sequential update, b left out while pending
    best = max(scores)
    bd = scores.index(best)
    pending = int(bd == len(scores) - 1)
    a = model.enc(best - scores[bd - 1]) if bd else 0
    b = None if pending else model.enc(best - scores[bd + 1])
    return best, bd, scores[-1], a, b, pending, invalid


def record_matches(record, expected):
    fields = list(record)
    if expected[4] is None:
        fields[4] = None
    return tuple(fields) == expected


def oracle_fraction(a_drop, b_drop):
    return round_half_away(Fraction(16 * (a_drop - b_drop), a_drop + b_drop))


def random_row(rng, dark_share=0):
    row = []
    for _ in range(WIDTH):
        samples = [rng.getrandbits(8) for _ in range(8)]
        if rng.randrange(100) < dark_share:
            samples = [sample >> 5 for sample in samples]
        row.append(tuple(samples))
    return row


def shifted(scene, shift, rng, noise=1):
    row = []
    for y in range(WIDTH):
        samples = scene[y + shift]
        row.append(tuple(min(255, max(0, s + rng.randrange(2 * noise + 1) - noise)) for s in samples))
    return row


def normalized(row, texture_min=0):
    return [model.normalize(samples, texture_min) for samples in row]


WORST_PIXEL = (0, 0, 0, 0, 0, 1, 1, 1)


# Drop encoding

def test_drop_encoding_extremes():
    print("checks enc and dec at 0, 63, 64, 127, 128 and 2^17 - 1, and over every drop")
    table = {
        0: (0, 0, 0),
        63: (0, 63, 63),
        64: (1, 0, 64),
        127: (1, 63, 127),
        128: (2, 0, 128),
        (1 << 17) - 1: (11, 63, 130048),
    }
    for value, (exponent, mantissa, decoded) in table.items():
        code = model.enc(value)
        print("  enc(%d) = e %d, m %d, dec %d" % (value, code >> 6, code & 63, model.dec(code)))
        assert code == (exponent << 6) | mantissa
        assert model.dec(code) == decoded

    previous = -1
    codes = set()
    for value in range(1 << 17):
        code = model.enc(value)
        decoded = model.dec(code)
        assert 0 <= code < 1024
        assert decoded >= previous
        assert decoded <= value
        if value < 128:
            assert decoded == value
        else:
            assert value - decoded < 1 << (value.bit_length() - 7)
        previous = decoded
        codes.add(code)
    for code in codes:
        assert model.enc(model.dec(code)) == code
    print("  %d codes in use, dec(enc(v)) monotonic and truncated to 7 significant bits" % len(codes))

    for value in (-1, 1 << 17):
        with pytest.raises(AssertionError):
            model.enc(value)


# Winner record

def test_record_packing():
    print("checks the 64-bit record layout and pack/unpack at field extremes")
    fields = [
        (model.Record(-1, 0, 0, 0, 0, 0, 0), 0x1FFFF),
        (model.Record(0, 127, 0, 0, 0, 0, 0), 0x7F << 17),
        (model.Record(0, 0, -1, 0, 0, 0, 0), 0x1FFFF << 24),
        (model.Record(0, 0, 0, 1023, 0, 0, 0), 0x3FF << 41),
        (model.Record(0, 0, 0, 0, 1023, 0, 0), 0x3FF << 51),
        (model.Record(0, 0, 0, 0, 0, 1, 0), 1 << 61),
        (model.Record(0, 0, 0, 0, 0, 0, 1), 1 << 62),
    ]
    for record, word in fields:
        assert model.pack_record(record) == word
        assert model.unpack_record(word) == record

    rng = random.Random(11)
    extremes = (-65536, -1, 0, 1, 65535)
    for _ in range(5000):
        record = model.Record(rng.choice(extremes + (rng.randrange(-65536, 65536),)),
                              rng.randrange(128),
                              rng.choice(extremes + (rng.randrange(-65536, 65536),)),
                              rng.randrange(1024), rng.randrange(1024),
                              rng.randrange(2), rng.randrange(2))
        word = model.pack_record(record)
        assert 0 <= word < 1 << 63
        assert model.unpack_record(word) == record
    print("  7 field positions and 5000 random records round trip, bit 63 zero")


def test_records_follow_closed_form():
    print("checks the sequential winner update against its closed form on random rows")
    rng = random.Random(12)
    scene = random_row(rng) + random_row(rng)
    left = normalized(scene[:WIDTH])
    right = normalized(shifted(scene, 37, rng, noise=20))
    scores = model.row_scores(left, right)
    records = model.row_records(left, right)
    for x in range(1, WIDTH):
        for d in (0, dmax_of(x) // 2, dmax_of(x)):
            assert scores[x][d] == oracle_score(left, right, x, d)
        assert record_matches(records[x], oracle_record(scores[x], 0))
    assert records[0] == model.EMPTY_RECORD
    print("  511 records and 1533 scores agree")


def dmax_of(x):
    return min(127, x - 1)


def test_identical_rows():
    print("checks records of identical rows: best at d = 0, a = 0, b from d = 1")
    rng = random.Random(13)
    left = normalized(random_row(rng))
    records = model.row_records(left, left)
    for x in range(2, WIDTH):
        record = records[x]
        first = oracle_score(left, left, x, 0)
        second = oracle_score(left, left, x, 1)
        assert (record.best, record.bd, record.a, record.pending) == (first, 0, 0, 0)
        assert record.b == model.enc(first - second)
        disparity, fraction, confidence = model.depth_fields(record)
        assert (disparity, fraction) == (0, 0)
        assert confidence == min(255, 2 * model.dec(record.b) // 128)
    print("  highest best %d, lowest confidence %d" % (
        max(r.best for r in records), min(model.depth_fields(r)[2] for r in records[2:])))

    # repeat the worst pixel, so every candidate ties with d = 0
    worst = model.normalize(WORST_PIXEL)
    energy = sum(v * v for v in worst)
    row = [worst] * WIDTH
    records = model.row_records(row, row)
    assert records[1] == model.Record(3 * energy, 0, 3 * energy, 0, 0, 1, 0)
    assert model.depth_word(records[1], 0) == 1 << 20
    assert model.depth_word(records[1], 1) == 0
    for x in range(2, WIDTH - 1):
        assert records[x] == model.Record(3 * energy, 0, 3 * energy, 0, 0, 0, 0)
        assert model.depth_word(records[x], 0) == 1 << 20
        assert model.depth_word(records[x], 1) == 0
    assert records[WIDTH - 1].best == 2 * energy
    print("  flat row of the worst pixel: best %d at d = 0, confidence 0" % (3 * energy))


def test_alternating_rows():
    print("checks records of u, -u, u rows, where the scores alternate between +M and -M")
    worst = model.normalize(WORST_PIXEL)
    assert model.normalize(tuple(255 - s for s in WORST_PIXEL)) == tuple(-v for v in worst)
    negative = tuple(-v for v in worst)
    peak = 3 * sum(v * v for v in worst)
    left = [worst if x % 2 == 0 else negative for x in range(WIDTH)]

    # same phase: peak at d = 0, drop b = 2M
    records = model.row_records(left, left)
    for x in range(2, WIDTH - 1):
        sign = 1 if dmax_of(x) % 2 == 0 else -1
        assert records[x] == model.Record(peak, 0, sign * peak, 0, model.enc(2 * peak), 0, 0)
        assert model.word_fields(model.depth_word(records[x], 255)) == (0, 255, 1)

    # opposite phase: peak at d = 1, drops a = b = 2M
    right = [negative if x % 2 == 0 else worst for x in range(WIDTH)]
    records = model.row_records(left, right)
    for x in range(3, WIDTH - 1):
        record = records[x]
        assert (record.best, record.bd, record.a, record.b, record.pending) == (
            peak, 1, model.enc(2 * peak), model.enc(2 * peak), 0)
        assert model.word_fields(model.depth_word(record, 255)) == (32, 255, 1)
    code = model.enc(2 * peak)
    print("  M = %d, drop 2M = %d encoded as e %d, m %d, decoded %d" % (
        peak, 2 * peak, code >> 6, code & 63, model.dec(code)))


def test_flat_peaks():
    print("checks drops a and b below 8, their fraction and confidence")
    for a_drop in range(1, 8):
        for b_drop in range(8):
            scores = [80, 81, 82, 83, 100 - a_drop, 100, 100 - b_drop, 70]
            record = model.record_from_scores(scores)
            assert record == model.Record(100, 5, 70, a_drop, b_drop, 0, 0)
            disparity, fraction, confidence = model.depth_fields(record)
            assert fraction == oracle_fraction(a_drop, b_drop)
            assert disparity == 160 + fraction
            assert confidence == 0
    tie = model.record_from_scores([5, 9, 9, 3])
    assert tie == model.Record(9, 1, 3, 4, 0, 0, 0)
    assert model.depth_fields(tie)[:2] == (48, 16)
    print("  56 peaks match 16 (A - B) / (A + B) rounded, a tie gives 1.5 px")

    # build rows whose scores differ by a few units
    rng = random.Random(14)
    unit = (1, 0, 0, 0, 0, 0, 0, 0)
    left = [unit] * WIDTH
    level = 0
    right = []
    for _ in range(WIDTH):
        level = max(-3, min(3, level + rng.randrange(-1, 2)))
        right.append((level,) + (0,) * 7)
    scores = model.row_scores(left, right)
    records = model.row_records(left, right)
    small = 0
    for x in range(1, WIDTH):
        assert record_matches(records[x], oracle_record(scores[x], 0))
        record = records[x]
        if record.bd and not record.pending and record.a < 8 and record.b < 8:
            small += 1
            disparity, fraction, _ = model.depth_fields(record)
            assert fraction == oracle_fraction(record.a, record.b)
    assert small > 100
    print("  %d pixels of a low-contrast row peak with a and b below 8" % small)


# Normalization

def test_normalizer_rounding():
    print("checks n[k] against 127 t[k] / N rounded half away from zero")
    cases = {
        (1, 0, 0, 0, 0, 0, 0, 0): (127,) + (-18,) * 7,
        WORST_PIXEL: (-38,) * 5 + (64,) * 3,
        (1, 1, 1, 0, 0, 0, 0, 0): (64,) * 3 + (-38,) * 5,
        (7,) * 8: ZERO,
    }
    for samples, expected in cases.items():
        assert model.normalize(samples) == expected
    print("  4 hand-worked pixels, with halves at 63.5 rounded to 64 and -64")

    rng = random.Random(15)
    for _ in range(20000):
        samples = tuple(rng.getrandbits(8) >> rng.randrange(8) for _ in range(8))
        assert model.normalize(samples) == oracle_normalize(samples)
        offset = rng.randrange(256 - max(samples))
        assert model.normalize(tuple(s + offset for s in samples)) == model.normalize(samples)
    print("  20000 random pixels agree with the rational form and with their offset copies")


def test_normalizer_bounds_exhaustive():
    print("checks |n[k]| <= 127 and the zero-pixel rule over every pixel of samples 0 to 3")
    zero = 0
    for samples in itertools.product(range(4), repeat=8):
        norm = model.pixel_norm(samples)[1]
        for texture_min in (0, 2, 5):
            pixel = model.normalize(samples, texture_min)
            assert max(abs(v) for v in pixel) <= 127
            assert (pixel == ZERO) == (norm <= 4 * texture_min)
        assert model.normalize(samples) == oracle_normalize(samples)
        zero += pixel == ZERO
    print("  65536 pixels, %d of them zero at texture_min 5" % zero)


def test_normalizer_bounds_random():
    print("checks |n[k]| <= 127 and that a textured pixel never normalizes to zero, at random")
    rng = random.Random(16)
    smallest = 127
    for _ in range(100000):
        level = rng.randrange(256)
        spread = rng.choice((1, 2, 4, 16, 64, 256))
        samples = tuple(max(0, min(255, level + rng.randrange(spread) - spread // 2)) for _ in range(8))
        pixel = model.normalize(samples)
        assert max(abs(v) for v in pixel) <= 127
        if len(set(samples)) > 1:
            assert pixel != ZERO
            smallest = min(smallest, max(abs(v) for v in pixel))
    print("  100000 pixels, smallest peak sample of a textured pixel %d" % smallest)


def search_worst_energy():
    # search every sample multiset of range 0 to 15 with its lowest sample at 0
    worst = (0, None, 0)
    for samples in itertools.combinations_with_replacement(range(16), 8):
        if samples[0]:
            continue
        pixel = model.normalize(samples)
        energy = sum(v * v for v in pixel)
        if energy > worst[0]:
            worst = (energy, samples, model.pixel_norm(samples)[1])
    return worst


def test_worst_score_against_clamp():
    print("searches the largest |S| that normalized pixels reach and compares it with the clamp")
    energy, samples, norm = search_worst_energy()
    assert samples == WORST_PIXEL

    # a wider range has N >= 90, where the rounding can add too little
    bound = 127 ** 2 * (1 + 1 / 90) ** 2 + 127 * math.sqrt(8) * (1 + 1 / 90) + 2
    assert bound < energy
    print("  worst pixel %s, N %d, |n|^2 %d, bound %.0f for N >= 90" % (samples, norm, energy, bound))

    # reach +3 |n|^2 and -3 |n|^2 with rows of the worst pixel
    pixel = model.normalize(samples)
    negative = tuple(-v for v in pixel)
    row = [pixel] * WIDTH
    assert model.row_scores(row, row)[100][0] == 3 * energy
    assert model.row_scores(row, [negative] * WIDTH)[100][0] == -3 * energy
    worst = 3 * energy
    assert worst < 65535
    assert 2 * worst < 1 << 17
    print("  worst |S| %d, %.1f%% of the clamp 65535, largest drop %d" % (
        worst, 100.0 * worst / 65535, 2 * worst))

    # show that the clamp acts on 8-bit vectors that no normalizer gives
    low = [(-128,) * 8] * WIDTH
    high = [(127,) * 8] * WIDTH
    assert model.row_scores(low, low)[100][0] == 65535
    assert model.row_scores(low, high)[100][0] == -65536
    print("  all -128 pixels clamp to 65535, -128 against 127 to -65536")


# Lane schedule

def lane_rows():
    rng = random.Random(17)
    rows = []
    for shift in (127, 128, 126):
        scene = random_row(rng) + random_row(rng)
        rows.append(("shift %d" % shift, normalized(scene[:WIDTH]), normalized(shifted(scene, shift, rng))))
    scene = random_row(rng, dark_share=20) + random_row(rng)
    left = normalized(scene[:WIDTH], texture_min=20)
    left[300:310] = [ZERO] * 10
    right = normalized(shifted(scene, 40, rng, noise=30))
    right[200:220] = [ZERO] * 20
    rows.append(("zero pixels", left, right))
    rows.append(("random", normalized(random_row(rng)), normalized(random_row(rng))))
    return rows


@pytest.mark.parametrize("lanes", [2, 3, 4])
def test_lanes_match_sequential(lanes):
    print("checks that %d lanes a pass give the records of the sequential definition" % lanes)
    for name, left, right in lane_rows():
        expected = model.row_records(left, right)
        assert model.lane_records(left, right, lanes) == expected
        edge = sum(1 for r in expected if not r.invalid and r.bd == 127)
        print("  %-12s equal over 512 records, %d with bd = 127" % (name, edge))


def test_unmasked_lane_is_detected():
    print("checks that a lane at d = 128 left unmasked changes the shift-128 row at 3 lanes only")
    name, left, right = lane_rows()[1]
    expected = model.row_records(left, right)
    for lanes in (2, 4):
        assert model.lane_records(left, right, lanes, mask_high=False) == expected
    broken = model.lane_records(left, right, 3, mask_high=False)
    changed = sum(1 for x in range(WIDTH) if broken[x] != expected[x])
    assert changed > 300
    assert all(broken[x].bd == 0 for x in range(200, 500))
    print("  %d of 512 records change, and the winners wrap to bd = 0" % changed)


# Streams

def beats_of(pixels, frame_start=False, last=True, user=1):
    beats = []
    for x, samples in enumerate(pixels):
        end = int(last and x == len(pixels) - 1)
        beats.append(model.Beat(model.pixel_word(samples), end, user if frame_start and x == 0 else 0))
    return beats


def config_beat(texture_min, conf_min, last=0, frame_bit=0, reserved=0):
    return model.Beat((reserved << 16) | (conf_min << 8) | texture_min, last, 2 | frame_bit)


def matched_rows(rng, shift=20, dark_share=0):
    scene = random_row(rng, dark_share) + random_row(rng)
    return scene[:WIDTH], shifted(scene, shift, rng)


def test_short_row():
    print("checks that a row ending at tlast after 300 pixels is padded with zero pixels")
    rng = random.Random(18)
    left, right = matched_rows(rng)
    run = model.run_engine_detail(beats_of(left[:300], True), beats_of(right[:300], True))
    assert run.left.rows[0].beats == 300 and len(run.words) == WIDTH
    assert all(word == 0 for word, _, _ in run.words[300:])
    assert sum(1 for word, _, _ in run.words[:300] if word) == 299
    assert [(last, user) for _, last, user in run.words].count((0, 0)) == WIDTH - 2
    print("  words 300 to 511 are zero, tuser on word 0 and tlast on word 511")


def test_long_row():
    print("checks that pixels past 512 are discarded up to tlast, or up to a frame start")
    rng = random.Random(19)
    left, right = matched_rows(rng)
    extra = random_row(rng)[:88]
    second_left, second_right = matched_rows(rng)
    left_beats = beats_of(left + extra, True) + beats_of(second_left)
    right_beats = beats_of(right + extra, True) + beats_of(second_right)
    run = model.run_engine_detail(left_beats, right_beats)
    assert [row.beats for row in run.left.rows] == [512, 512]
    assert run.left.discarded == 88 and len(run.pairing.pairs) == 2
    reference = model.row_words(normalized(second_left), normalized(second_right))
    assert [word for word, _, _ in run.words[WIDTH:]] == reference
    print("  600-pixel row gives 512 words, 88 beats discarded, next row intact")

    # end the discard with a frame start instead of tlast
    left_beats = beats_of(left + extra, True, last=False) + beats_of(second_left, True)
    right_beats = beats_of(right + extra, True, last=False) + beats_of(second_right, True)
    run = model.run_engine_detail(left_beats, right_beats)
    assert run.left.discarded == 88 and run.left.rows[1].frame_start
    assert [user for _, _, user in run.words[::WIDTH]] == [1, 1]
    print("  without tlast the discard ends at the next tuser[0] beat")


def test_missing_frame_start():
    print("checks that the row without a frame start is dropped when the other view has one")
    rng = random.Random(20)
    rows = [matched_rows(rng, shift=10 + 5 * n) for n in range(4)]
    left = beats_of(rows[0][0], True) + beats_of(rows[1][0], True) + beats_of(rows[2][0])
    right = beats_of(rows[0][1], True) + beats_of(rows[3][1]) + beats_of(rows[1][1], True) + beats_of(rows[2][1])
    run = model.run_engine_detail(left, right)
    assert run.pairing.pairs == [(0, 0), (1, 2), (2, 3)] and run.pairing.dropped_right == [1]
    expected = model.row_words(normalized(rows[1][0]), normalized(rows[1][1]))
    assert [word for word, _, _ in run.words[WIDTH:2 * WIDTH]] == expected
    assert [user for _, _, user in run.words[::WIDTH]] == [1, 1, 0]
    print("  right row without tuser[0] dropped, frame 2 paired with its own right row")

    # the left view loses the frame start
    left = beats_of(rows[0][0], True) + beats_of(rows[1][0]) + beats_of(rows[2][0], True)
    right = beats_of(rows[0][1], True) + beats_of(rows[2][1], True)
    run = model.run_engine_detail(left, right)
    assert run.pairing.pairs == [(0, 0), (2, 1)] and run.pairing.dropped_left == [1]
    print("  left row without tuser[0] dropped the same way")

    # both views lose it, and the rows continue the frame
    left = beats_of(rows[0][0], True) + beats_of(rows[1][0])
    right = beats_of(rows[0][1], True) + beats_of(rows[1][1])
    run = model.run_engine_detail(left, right)
    assert run.pairing.pairs == [(0, 0), (1, 1)]
    assert [user for _, _, user in run.words[::WIDTH]] == [1, 0]
    print("  with both frame starts missing the rows pair as one frame")


def test_beats_before_first_frame_start():
    print("checks that beats before the first tuser[0] are discarded, configuration beats kept")
    rng = random.Random(21)
    left, right = matched_rows(rng)
    junk = random_row(rng)[:30]
    left_beats = beats_of(junk[:10]) + [config_beat(0, 200)] + beats_of(junk[10:], last=False) + beats_of(left, True)
    right_beats = beats_of(junk, last=False) + beats_of(right, True)
    run = model.run_engine_detail(left_beats, right_beats)
    assert run.left.discarded == 30 and run.right.discarded == 30
    assert len(run.words) == WIDTH and run.left.rows[0].conf_min == 200
    assert [w for w, _, _ in run.words] == model.row_words(normalized(left), normalized(right), 200)
    print("  30 beats discarded on each view, the row's words match, conf_min 200 active")


def test_configuration_mid_frame():
    print("checks that a configuration beat in mid-frame applies from the next left frame start")
    rng = random.Random(22)
    rows = [matched_rows(rng, shift=15 + 7 * n, dark_share=40) for n in range(4)]
    left = [config_beat(3, 100)]
    right = []
    for number, (left_row, right_row) in enumerate(rows):
        beats = beats_of(left_row, number in (0, 2))
        if number == 1:
            beats = beats[:200] + [config_beat(1, 1), config_beat(12, 250)] + beats[200:]
        left += beats
        right += beats_of(right_row, number in (0, 2))
    run = model.run_engine_detail(left, right)
    configs = [(row.texture_min, row.conf_min) for row in run.left.rows]
    assert configs == [(3, 100), (3, 100), (12, 250), (12, 250)]
    assert [row.beats for row in run.left.rows] == [WIDTH] * 4
    for number, (left_row, right_row) in enumerate(rows):
        texture_min, conf_min = configs[number]
        words = model.row_words(normalized(left_row, texture_min), normalized(right_row), conf_min)
        assert [w for w, _, _ in run.words[number * WIDTH:(number + 1) * WIDTH]] == words
        other = (12, 250) if number < 2 else (3, 100)
        changed = model.row_words(normalized(left_row, other[0]), normalized(right_row), other[1])
        assert changed != words
    print("  rows 0 and 1 keep (3, 100), rows 2 and 3 take the last beat (12, 250)")


def test_configuration_beat_flags_ignored():
    print("checks that tlast, tuser[0] and reserved bits of a configuration beat are ignored")
    rng = random.Random(23)
    left, right = matched_rows(rng)
    odd = config_beat(0, 255, last=1, frame_bit=1, reserved=(1 << 48) - 1)
    left_beats = beats_of(left[:100], True, last=False) + [odd] + beats_of(left[100:])
    run = model.run_engine_detail(left_beats, beats_of(right, True))
    assert [row.beats for row in run.left.rows] == [WIDTH] and run.left.configs == 1
    assert run.left.rows[0].conf_min == 0
    assert [w for w, _, _ in run.words] == model.row_words(normalized(left), normalized(right))
    print("  the row keeps 512 pixels and conf_min 0, no frame start taken")


def test_frame_start_cuts_row():
    print("checks that a frame start in mid-row ends the row, padded with zero pixels")
    rng = random.Random(24)
    left, right = matched_rows(rng)
    second_left, second_right = matched_rows(rng)
    run = model.run_engine_detail(beats_of(left[:200], True, last=False) + beats_of(second_left, True),
                                  beats_of(right[:200], True, last=False) + beats_of(second_right, True))
    assert [(row.beats, row.cut) for row in run.left.rows] == [(200, True), (WIDTH, False)]
    assert all(word == 0 for word, _, _ in run.words[200:WIDTH])
    print("  the cut row keeps 200 pixels and is sent, the new frame follows")


def test_output_framing():
    print("checks tuser, tlast and the zero words of pixel 0 and of left zero pixels")
    rng = random.Random(25)
    left, right = matched_rows(rng)
    left[50] = (9,) * 8
    words = model.run_engine(beats_of(left, True), beats_of(right, True))
    assert words[0] == (0, 0, 1) and words[50][0] == 0
    assert [x for x, (_, last, _) in enumerate(words) if last] == [WIDTH - 1]
    assert [x for x, (_, _, user) in enumerate(words) if user] == [0]
    assert all(word >> 21 == 0 for word, _, _ in words)
    print("  tuser on word 0 only, tlast on word 511 only, reserved bits zero")


# Case files

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
HEADER = "// generated by model/gen_cases.py, do not edit"


def read_hex(path, digits):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == HEADER
    assert all(len(line) == digits for line in lines[1:])
    return [int(line, 16) for line in lines[1:]]


def read_case(name):
    folder = os.path.join(CASES, name)
    left = [model.Beat(v & ((1 << 64) - 1), (v >> 64) & 1, v >> 65)
            for v in read_hex(os.path.join(folder, "left.hex"), 17)]
    right = [model.Beat(v & ((1 << 64) - 1), (v >> 64) & 1, v >> 65)
             for v in read_hex(os.path.join(folder, "right.hex"), 17)]
    words = [(v & 0xFFFFFFFF, (v >> 32) & 1, v >> 33)
             for v in read_hex(os.path.join(folder, "expect.hex"), 9)]
    counts = read_hex(os.path.join(folder, "count.hex"), 8)
    return left, right, words, counts


@pytest.mark.skipif(not os.path.isdir(os.path.join(CASES, "shift128")), reason="cases not generated")
def test_case_files():
    print("checks the layout of every case folder and evaluates two cases from their files")
    for name in sorted(os.listdir(CASES)):
        if not os.path.isdir(os.path.join(CASES, name)):
            continue
        left, right, words, counts = read_case(name)
        assert counts == [len(left), len(right), len(words)]
        assert all(user < 4 for _, _, user in left) and all(user < 2 for _, _, user in right)
        assert len(words) % WIDTH == 0
        print("  %-14s %5d left, %5d right beats, %5d words" % (name, *counts))
    for name in ("shift128", "reset_after"):
        left, right, words, _ = read_case(name)
        assert model.run_engine(left, right) == words
    print("  shift128 and reset_after match the model when read back")


@pytest.mark.skipif(not os.path.isdir(os.path.join(CASES, "shift128")), reason="cases not generated")
def test_lanes_on_shift128_case():
    print("checks LANES = 2, 3 and 4 against the sequential records on the shift128 case")
    left, right, _, _ = read_case("shift128")
    run = model.run_engine_detail(left, right)
    for number, (i, j) in enumerate(run.pairing.pairs):
        left_pixels = model.normalize_row(run.left.rows[i].pixels, run.left.rows[i].texture_min)
        right_pixels = model.normalize_row(run.right.rows[j].pixels)
        for lanes in (2, 3, 4):
            assert model.lane_records(left_pixels, right_pixels, lanes) == run.records[number]
        pending = sum(1 for record in run.records[number] if record.bd == 127 and record.pending)
        print("  row %d equal at 2, 3 and 4 lanes, %d pixels won at d = 127" % (number, pending))
