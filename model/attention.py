"""Bit-exact arithmetic of one Yorkton-ATTN job.

Each of the eight lanes runs its query head against the shared keys and values,
taking the positions in the order the schedule delivers them, because the
running maximum makes the rounding depend on that order. Along the way each lane
checks every tile's scores and every tile group's outputs against the checksum
tiles. Error injection corrupts the data as read, so the stored checksums stay
those of the clean data.
"""

import math
from dataclasses import dataclass, field
from operator import mul

LANES = 8
BANKS = 8
DIMENSIONS = 64
ENTRIES = 16
GROUP_POSITIONS = BANKS * ENTRIES
MAX_LENGTH = 1024
ONE = 1 << 15

FIELD_KEY = 0
FIELD_VALUE = 1
FIELD_CHECKSUM = 2


# E4M3

def decode_e4m3(code):
    if code & 0x7F == 0x7F:
        return 0
    sign = -1 if code & 0x80 else 1
    exponent = (code >> 3) & 0xF
    mantissa = code & 7
    if exponent == 0:
        return sign * mantissa
    return sign * ((8 + mantissa) << (exponent - 1))


DECODE = tuple(decode_e4m3(code) for code in range(256))


# Exponential

EXP_TABLE = tuple(math.floor(65536 * 2 ** (-j / 32) + 0.5) for j in range(33))


def exp_fixed(difference):
    """E(D): exp(-D * 2^-21) in units of 2^-15."""
    if difference >= 16 << 21:
        return 0
    y = (difference >> 11) * 1477
    n = y >> 20
    fraction = (y >> 10) & 1023
    j, r = fraction >> 5, fraction & 31
    upper = EXP_TABLE[j]
    mant = upper - ((upper - EXP_TABLE[j + 1]) * r >> 5)
    return mant >> (n + 1)


# BF16

def round_bf16(value, scale):
    """BF16 code of value * 2^-scale, round to nearest, ties to even."""
    if value == 0:
        return 0
    sign = 0x8000 if value < 0 else 0
    magnitude = abs(value)
    excess = magnitude.bit_length() - 8
    if excess > 0:
        half = 1 << (excess - 1)
        rest = magnitude & ((1 << excess) - 1)
        magnitude >>= excess
        if rest > half or (rest == half and magnitude & 1):
            magnitude += 1
            if magnitude == 256:
                magnitude = 128
                excess += 1
    else:
        magnitude <<= -excess
    biased = excess + 7 - scale + 127
    if not 0 < biased < 255:
        raise ValueError("BF16 result out of normal range")
    return sign | biased << 7 | (magnitude & 0x7F)


def normalize(accumulators, total):
    """Divide the output accumulators by the running sum and round to BF16."""
    shift = total.bit_length() - 16
    reciprocal = ((1 << 31) - 1) // (total >> shift)
    return [round_bf16(o * reciprocal, 32 + shift) for o in accumulators]


# Checksum tiles

def _signed(word, bits):
    return word - (1 << bits) if word >> (bits - 1) else word


def checksum_tiles(keys, values):
    """Checksum words of the job's tiles, keyed by (bank, group).

    Every tile of every group the job uses is present, partial and empty ones
    included. Each tile is a list of 16 words of 128 bits, one per entry.
    """
    length = len(keys)
    groups = -(-length // GROUP_POSITIONS)
    tiles = {}
    for group in range(groups):
        for bank in range(BANKS):
            key_sums = [0] * DIMENSIONS
            row_sums = [0] * ENTRIES
            for entry in range(ENTRIES):
                position = group * GROUP_POSITIONS + entry * BANKS + bank
                if position >= length:
                    break
                key_sums = [s + DECODE[code] for s, code in zip(key_sums, keys[position])]
                row_sums[entry] = sum(DECODE[code] for code in values[position])

            words = []
            for entry in range(ENTRIES):
                word = row_sums[entry] & 0xFFFFFFFF
                for i in range(4):
                    word |= (key_sums[4 * entry + i] & 0xFFFFFF) << (32 + 24 * i)
                words.append(word)
            tiles[bank, group] = words
    return tiles


def unpack_checksum(word):
    """Split a checksum word into its row sum and its four key sums."""
    row_sum = _signed(word & 0xFFFFFFFF, 32)
    key_sums = [_signed((word >> (32 + 24 * i)) & 0xFFFFFF, 24) for i in range(4)]
    return row_sum, key_sums


# Error injection

@dataclass(frozen=True)
class Injection:
    field: int
    beat: int
    bit: int
    position: int


def _flip_code(codes, beat, bit):
    flipped = list(codes)
    flipped[16 * beat + bit // 8] ^= 1 << (bit % 8)
    return flipped


def read_view(keys, values, tiles, injection):
    """Keys, values and checksum tiles as every read of the job sees them.

    The same bit is flipped in all eight reads of the injected entry, and a read
    beyond the job's last group never happens, so such an injection does nothing.
    A checksum bit above 31 lies outside the link beat and flips nothing.
    """
    keys = list(keys)
    values = list(values)
    tiles = dict(tiles)
    if injection is None:
        return keys, values, tiles

    position = injection.position
    group, bank = position // GROUP_POSITIONS, position % BANKS
    if (bank, group) not in tiles:
        return keys, values, tiles

    if injection.field == FIELD_KEY and position < len(keys):
        keys[position] = _flip_code(keys[position], injection.beat, injection.bit)
    elif injection.field == FIELD_VALUE and position < len(values):
        values[position] = _flip_code(values[position], injection.beat, injection.bit)
    elif injection.field == FIELD_CHECKSUM and injection.bit < 32:
        entry = (position % GROUP_POSITIONS) // BANKS
        words = list(tiles[bank, group])
        words[entry] ^= 1 << (32 * injection.beat + injection.bit)
        tiles[bank, group] = words
    return keys, values, tiles


# Lane

@dataclass
class LaneResult:
    outputs: list
    total: int
    out_flags: set = field(default_factory=set)
    score_flags: set = field(default_factory=set)
    drift: int = 0


def run_lane(lane, query, keys, values, tiles, tol_score, tol_out):
    """Run one lane over a job, with keys and values already decoded as read."""
    length = len(keys)
    groups = -(-length // GROUP_POSITIONS)
    result = LaneResult(outputs=[], total=0)

    maximum = None
    total = 0
    accumulators = [0] * DIMENSIONS
    predicted = 0

    for group in range(groups):
        differences = [0] * BANKS
        checked = [False] * BANKS

        for step in range(group * GROUP_POSITIONS, (group + 1) * GROUP_POSITIONS):
            bank = (lane - step) % BANKS
            entry = (step % GROUP_POSITIONS) // BANKS
            position = (step // BANKS) * BANKS + bank
            row_sum, key_sums = unpack_checksum(tiles[bank, group][entry])
            differences[bank] -= sum(map(mul, query[4 * entry:4 * entry + 4], key_sums))
            if position >= length:
                continue

            score = sum(map(mul, query, keys[position]))
            differences[bank] += score
            checked[bank] = True

            # running state
            if maximum is None:
                maximum, alpha, weight = score, 0, ONE
            elif score > maximum:
                maximum, alpha, weight = score, exp_fixed(score - maximum), ONE
            else:
                alpha, weight = ONE, exp_fixed(maximum - score)
            total = (total * alpha >> 15) + weight
            accumulators = [(o * alpha >> 15) + (weight * v >> 8)
                            for o, v in zip(accumulators, values[position])]
            predicted = (predicted * alpha >> 15) + (weight * row_sum >> 8)

        # score checks
        for bank in range(BANKS):
            if checked[bank] and abs(differences[bank]) > tol_score:
                result.score_flags.add((lane, bank, group))

        # output check
        output_sum = sum(accumulators)
        difference = abs(output_sum - predicted)
        if difference > tol_out:
            result.out_flags.add((lane, group))
        result.drift = max(result.drift, difference)
        predicted = output_sum

    result.total = total
    result.outputs = normalize(accumulators, total)
    return result


# Job

@dataclass
class JobResult:
    outputs: list
    out_flags: set
    score_flags: set
    drift: int
    lanes: list


def run_job(query, keys, values, tol_score=0, tol_out=ONE, injection=None):
    """Run a job on all eight lanes.

    query holds eight heads of 64 E4M3 codes, keys and values one row of 64
    codes per position. The result holds the BF16 codes of each head, the flags
    as (lane, group) and (lane, bank, group) and the largest |Osum - c| seen.
    """
    length = len(keys)
    if not 1 <= length <= MAX_LENGTH or len(values) != length:
        raise ValueError("job length must be 1 to 1024 with one value row per key row")

    tiles = checksum_tiles(keys, values)
    keys, values, tiles = read_view(keys, values, tiles, injection)
    decoded_keys = [[DECODE[code] for code in row] for row in keys]
    decoded_values = [[DECODE[code] for code in row] for row in values]

    lanes = []
    for lane in range(LANES):
        head = [DECODE[code] for code in query[lane]]
        lanes.append(run_lane(lane, head, decoded_keys, decoded_values, tiles,
                              tol_score, tol_out))

    return JobResult(
        outputs=[lane.outputs for lane in lanes],
        out_flags=set().union(*(lane.out_flags for lane in lanes)),
        score_flags=set().union(*(lane.score_flags for lane in lanes)),
        drift=max(lane.drift for lane in lanes),
        lanes=lanes,
    )
