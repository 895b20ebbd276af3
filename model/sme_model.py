# Stereo matching engine reference model

import math
from operator import mul
from typing import NamedTuple

ROW_PIXELS = 512
DISPARITIES = 128
SAMPLES = 8
SCORE_MIN = -65536
SCORE_MAX = 65535
DROP_LIMIT = 1 << 17
ZERO_PIXEL = (0,) * SAMPLES


# Pixel words

def pixel_samples(tdata):
    return tuple((tdata >> (8 * k)) & 0xFF for k in range(SAMPLES))


def pixel_word(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0xFF) << (8 * k)
    return word


def signed_samples(word):
    samples = []
    for k in range(SAMPLES):
        byte = (word >> (8 * k)) & 0xFF
        samples.append(byte - 256 if byte & 0x80 else byte)
    return tuple(samples)


# Normalization

def pixel_norm(samples):
    total = sum(samples)
    centered = [8 * sample - total for sample in samples]
    energy = sum(value * value for value in centered)
    return centered, math.isqrt(energy)


def normalize(samples, texture_min=0):
    centered, norm = pixel_norm(samples)
    if norm <= 4 * texture_min:
        return ZERO_PIXEL
    normalized = []
    for value in centered:
        magnitude = (254 * abs(value) + norm) // (2 * norm)
        normalized.append(magnitude if value >= 0 else -magnitude)
    return tuple(normalized)


def normalize_row(words, texture_min=0):
    row = [normalize(pixel_samples(word), texture_min) for word in words]
    row.extend([ZERO_PIXEL] * (ROW_PIXELS - len(row)))
    return row


# Scores

def dmax(x):
    return min(DISPARITIES - 1, x - 1)


def clamp_score(value):
    return max(SCORE_MIN, min(SCORE_MAX, value))


def dot(left, right):
    return sum(map(mul, left, right))


def row_dots(left, right):
    # D[d][x + 1] holds D(x, d) for x = -1 to 512
    table = []
    for d in range(DISPARITIES):
        column = [0] * (ROW_PIXELS + 2)
        for x in range(d, ROW_PIXELS):
            column[x + 1] = dot(left[x], right[x - d])
        table.append(column)
    return table


def row_scores(left, right):
    # S[x] lists S(x, d) for d = 0 to dmax(x)
    table = row_dots(left, right)
    scores = []
    for x in range(ROW_PIXELS):
        scores.append([clamp_score(table[d][x] + table[d][x + 1] + table[d][x + 2])
                       for d in range(dmax(x) + 1)])
    return scores


# Drop encoding

def enc(value):
    assert 0 <= value < DROP_LIMIT
    if value < 64:
        return value
    k = value.bit_length() - 1
    return ((k - 5) << 6) | ((value >> (k - 6)) - 64)


def dec(code):
    exponent = code >> 6
    mantissa = code & 63
    if exponent == 0:
        return mantissa
    return (64 + mantissa) << (exponent - 1)


# Winner record

class Record(NamedTuple):
    best: int
    bd: int
    prev: int
    a: int
    b: int
    pending: int
    invalid: int


# Pixel 0 has no candidate, so its record holds only the invalid flag.
EMPTY_RECORD = Record(0, 0, 0, 0, 0, 0, 1)


def record_first(score, invalid=0):
    return Record(score, 0, score, 0, 0, 1, invalid)


def record_step(record, d, score):
    best, bd, prev, a, b, pending, invalid = record
    if score > best:
        a = enc(score - prev)
        best = score
        bd = d
        pending = 1
    elif pending:
        b = enc(best - score)
        pending = 0
    return Record(best, bd, score, a, b, pending, invalid)


def record_from_scores(scores, invalid=0):
    if not scores:
        return EMPTY_RECORD
    record = record_first(scores[0], invalid)
    for d in range(1, len(scores)):
        record = record_step(record, d, scores[d])
    return record


def pack_record(record):
    return ((record.best & 0x1FFFF)
            | (record.bd << 17)
            | ((record.prev & 0x1FFFF) << 24)
            | (record.a << 41)
            | (record.b << 51)
            | (record.pending << 61)
            | (record.invalid << 62))


def unpack_record(word):
    def signed17(value):
        return value - (1 << 17) if value & (1 << 16) else value
    assert word >> 63 == 0
    return Record(signed17(word & 0x1FFFF),
                  (word >> 17) & 0x7F,
                  signed17((word >> 24) & 0x1FFFF),
                  (word >> 41) & 0x3FF,
                  (word >> 51) & 0x3FF,
                  (word >> 61) & 1,
                  (word >> 62) & 1)


def row_records(left, right):
    scores = row_scores(left, right)
    records = []
    for x in range(ROW_PIXELS):
        invalid = int(x == 0 or left[x] == ZERO_PIXEL)
        records.append(record_from_scores(scores[x], invalid))
    return records


# Depth word

def depth_fields(record):
    # returns disparity, fraction and confidence of a valid record
    a_drop = dec(record.a)
    b_drop = dec(record.b)
    a_edge = record.bd == 0
    b_edge = record.pending == 1
    if a_edge or b_edge:
        fraction = 0
    else:
        total = a_drop + b_drop
        magnitude = (32 * abs(a_drop - b_drop) + total) // (2 * total)
        fraction = magnitude if a_drop >= b_drop else -magnitude
    if a_edge and b_edge:
        sharpness = 0
    elif a_edge:
        sharpness = 2 * b_drop
    elif b_edge:
        sharpness = 2 * a_drop
    else:
        sharpness = a_drop + b_drop
    return 32 * record.bd + fraction, fraction, min(255, sharpness // 128)


def depth_word(record, conf_min=0):
    if record.invalid:
        return 0
    disparity, _, confidence = depth_fields(record)
    valid = int(confidence >= conf_min)
    return disparity | (confidence << 12) | (valid << 20)


def word_fields(word):
    return word & 0xFFF, (word >> 12) & 0xFF, (word >> 20) & 1


def row_words(left, right, conf_min=0):
    return [depth_word(record, conf_min) for record in row_records(left, right)]


# Lane schedule

def lane_records(left, right, lanes, mask_high=True):
    # Sweep the disparities in passes of `lanes` lanes as the partition does.
    # Cycle c reads left pixel c and right pixel c - d0, lane j sees
    # R(c - d0 - j) through the shift register and forms D(c, d0 + j), and
    # S(c - 1) is complete once D(c) is known. mask_high=False keeps the
    # lanes above d = 127 and wraps their disparity to 7 bits.
    passes = -(-DISPARITIES // lanes)
    records = [EMPTY_RECORD] * ROW_PIXELS
    for number in range(passes):
        d0 = number * lanes
        shift = [ZERO_PIXEL] * lanes
        window = [[0, 0] for _ in range(lanes)]
        for cycle in range(ROW_PIXELS + 1):
            # read the row buffers
            left_pixel = left[cycle] if cycle < ROW_PIXELS else ZERO_PIXEL
            y = cycle - d0
            right_pixel = right[y] if 0 <= y < ROW_PIXELS else ZERO_PIXEL
            shift = [right_pixel] + shift[:-1]

            # form D and S in each lane
            lane_scores = []
            for j in range(lanes):
                new = dot(left_pixel, shift[j])
                older, newer = window[j]
                lane_scores.append(clamp_score(older + newer + new))
                window[j] = [newer, new]

            # update the record of pixel cycle - 1
            x = cycle - 1
            if x < 1:
                continue
            invalid = int(left[x] == ZERO_PIXEL)
            record = records[x]
            limit = dmax(x) if mask_high else x - 1
            for j in range(lanes):
                d = d0 + j
                if d > limit:
                    continue
                if d == 0:
                    record = record_first(lane_scores[j], invalid)
                else:
                    record = record_step(record, d & 0x7F, lane_scores[j])
            records[x] = record
    return records


# Input streams

class Beat(NamedTuple):
    data: int
    last: int
    user: int


class ViewRow(NamedTuple):
    pixels: list
    frame_start: bool
    texture_min: int
    conf_min: int
    beats: int
    cut: bool


class ViewParse(NamedTuple):
    rows: list
    partial: list
    discarded: int
    configs: int


def parse_view(beats, left):
    rows = []
    started = False
    discarding = False
    discarded = 0
    configs = 0
    pending = (0, 0)
    active = (0, 0)
    current = None

    def close(cut):
        pixels, frame_start, config = current
        rows.append(ViewRow(pixels, frame_start, config[0], config[1], len(pixels), cut))

    for data, last, user in beats:
        # decode a configuration beat
        if left and user & 2:
            pending = (data & 0xFF, (data >> 8) & 0xFF)
            configs += 1
            continue

        # start a frame
        if user & 1:
            if current is not None:
                close(True)
            started = True
            discarding = False
            active = pending
            current = ([], True, active)
        elif not started or discarding:
            discarded += 1
            if last:
                discarding = False
            continue
        elif current is None:
            current = ([], False, active)

        # take the pixel and end the row at tlast or pixel 512
        current[0].append(data)
        if last or len(current[0]) == ROW_PIXELS:
            discarding = not last
            close(False)
            current = None
    partial = current[0] if current is not None else []
    return ViewParse(rows, partial, discarded, configs)


class Pairing(NamedTuple):
    pairs: list
    dropped_left: list
    dropped_right: list
    waiting_left: list
    waiting_right: list


def pair_rows(left_rows, right_rows):
    pairs = []
    dropped_left = []
    dropped_right = []
    i = 0
    j = 0
    while i < len(left_rows) and j < len(right_rows):
        left_start = left_rows[i].frame_start
        right_start = right_rows[j].frame_start
        if left_start and not right_start:
            dropped_right.append(j)
            j += 1
        elif right_start and not left_start:
            dropped_left.append(i)
            i += 1
        else:
            pairs.append((i, j))
            i += 1
            j += 1
    return Pairing(pairs, dropped_left, dropped_right, left_rows[i:], right_rows[j:])


class EngineRun(NamedTuple):
    words: list
    left: ViewParse
    right: ViewParse
    pairing: Pairing
    records: list


def run_engine_detail(left_beats, right_beats):
    left = parse_view(left_beats, True)
    right = parse_view(right_beats, False)
    pairing = pair_rows(left.rows, right.rows)
    words = []
    records = []
    for i, j in pairing.pairs:
        left_row = left.rows[i]
        left_pixels = normalize_row(left_row.pixels, left_row.texture_min)
        right_pixels = normalize_row(right.rows[j].pixels, 0)
        row = row_records(left_pixels, right_pixels)
        records.append(row)
        for x, record in enumerate(row):
            user = int(x == 0 and left_row.frame_start)
            last = int(x == ROW_PIXELS - 1)
            words.append((depth_word(record, left_row.conf_min), last, user))
    return EngineRun(words, left, right, pairing, records)


def run_engine(left_beats, right_beats):
    return run_engine_detail(left_beats, right_beats).words
