"""Job-level view of Yorkton-ATTN, from register settings and data to stream beats and flag registers."""

from dataclasses import dataclass

from attention import DIMENSIONS, LANES, MAX_LENGTH, ONE, Injection, run_job

BEAT_ELEMENTS = 32
RESULT_BEATS = DIMENSIONS // 2


@dataclass
class Job:
    query: list
    keys: list
    values: list
    tol_score: int = 0
    tol_out: int = ONE
    inj_ctrl: int = 0
    inj_pos: int = 0

    @property
    def length(self):
        return len(self.keys)


@dataclass
class JobBeats:
    fill: list
    result: list
    flags: list
    nan_seen: bool
    detail: object


def injection_from_registers(inj_ctrl, inj_pos):
    """Injection of a job from INJ_CTRL and INJ_POS as START copied them, or None."""
    if not inj_ctrl & 1:
        return None
    return Injection(field=(inj_ctrl >> 1) & 3, beat=(inj_ctrl >> 3) & 3,
                     bit=(inj_ctrl >> 5) & 0x7F, position=inj_pos & 0x3FF)


def pack_beat(codes):
    beat = 0
    for element, code in enumerate(codes):
        beat |= code << (8 * element)
    return beat


def fill_beats(job):
    beats = []
    for head in job.query:
        beats.append(pack_beat(head[:BEAT_ELEMENTS]))
        beats.append(pack_beat(head[BEAT_ELEMENTS:]))
    for key, value in zip(job.keys, job.values):
        for row in (key, value):
            beats.append(pack_beat(row[:BEAT_ELEMENTS]))
            beats.append(pack_beat(row[BEAT_ELEMENTS:]))
    return beats


def result_beats(outputs):
    beats = []
    for k in range(RESULT_BEATS):
        beat = 0
        for head, codes in enumerate(outputs):
            beat |= (codes[2 * k] | codes[2 * k + 1] << 16) << (32 * head)
        beats.append(beat)
    return beats


def flag_registers(out_flags, score_flags):
    """OUT_FLAGS0, OUT_FLAGS1, then SCORE_FLAGS word 0 and word 1 of each lane."""
    out_words = [0, 0]
    for lane, group in out_flags:
        out_words[lane // 4] |= 1 << (8 * (lane % 4) + group)

    score_words = [0] * (2 * LANES)
    for lane, bank, group in score_flags:
        score_words[2 * lane + bank // 4] |= 1 << (8 * (bank % 4) + group)
    return out_words + score_words


def run_jobs(jobs):
    """Beats and flag registers of each job, with flags cleared before each."""
    runs = []
    for job in jobs:
        if not 1 <= job.length <= MAX_LENGTH:
            raise ValueError("a START with this length would be dropped")
        if any(len(head) != DIMENSIONS for head in job.query) or len(job.query) != LANES:
            raise ValueError("the query needs eight heads of 64 elements")
        detail = run_job(job.query, job.keys, job.values, job.tol_score, job.tol_out,
                         injection_from_registers(job.inj_ctrl, job.inj_pos))
        rows = job.query + job.keys + job.values
        runs.append(JobBeats(fill=fill_beats(job), result=result_beats(detail.outputs),
                             flags=flag_registers(detail.out_flags, detail.score_flags),
                             nan_seen=any(code & 0x7F == 0x7F for row in rows for code in row),
                             detail=detail))
    return runs


def random_code(rng, exponents=range(16), signed=True):
    sign = rng.randrange(2) if signed else 0
    return sign << 7 | rng.choice(exponents) << 3 | rng.randrange(8)


def random_job(rng, length, **registers):
    """Random job with keys and values over all 256 codes, NaN included.

    The query exponents stay at 3 or below, which keeps the scaled scores within
    about +-20, so the softmax spreads over several positions.
    """
    query = [[random_code(rng, range(4)) for _ in range(DIMENSIONS)] for _ in range(LANES)]
    keys = [[rng.randrange(256) for _ in range(DIMENSIONS)] for _ in range(length)]
    values = [[rng.randrange(256) for _ in range(DIMENSIONS)] for _ in range(length)]
    return Job(query, keys, values, **registers)
