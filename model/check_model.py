"""Self-check of the reference model, which exits with 1 on any failure.

Run it with --self-test-fault to corrupt one entry of the exponential table, and
the exponential check must then fail.
"""

import argparse
import math
import random
import struct
import sys
import time

import attention
from attention import DECODE, DIMENSIONS, GROUP_POSITIONS, LANES, ONE, Injection, exp_fixed, run_job
from unit import random_code, random_job

DRIFT_BOUND = 2 * 65 * 128


def bf16_value(code):
    return struct.unpack(">f", struct.pack(">I", code << 16))[0]


def float_attention(query, keys, values):
    """Softmax attention of one head in double precision."""
    q = [DECODE[code] / 512 for code in query]
    scores = [sum(a * DECODE[b] / 512 for a, b in zip(q, row)) / 8 for row in keys]
    top = max(scores)
    weights = [math.exp(score - top) for score in scores]
    total = sum(weights)
    return [sum(w * DECODE[row[d]] / 512 for w, row in zip(weights, values)) / total
            for d in range(DIMENSIONS)]


def flip(code, bit):
    return code ^ (1 << bit)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test-fault", action="store_true",
                        help="corrupt exponential table entry 12 by +400")
    args = parser.parse_args()
    if args.self_test_fault:
        table = list(attention.EXP_TABLE)
        table[12] += 400
        attention.EXP_TABLE = tuple(table)

    started = time.time()
    failures = []
    rng = random.Random(20240611)

    # exponential
    if exp_fixed(0) != ONE:
        failures.append(f"E(0) = {exp_fixed(0)}")
    previous = ONE
    for quantum in range(1 << 14):
        difference = quantum << 11
        value = exp_fixed(difference)
        exact = ONE * math.exp(-difference * 2.0 ** -21)
        if value > previous:
            failures.append(f"E not monotone at D = {difference}")
            break
        # One unit on top of 0.2% covers the final truncation of small results.
        if abs(value - exact) > 0.002 * exact + 1:
            failures.append(f"E({difference}) = {value}, exp gives {exact:.1f}")
            break
        previous = value
    if exp_fixed(16 << 21) != 0:
        failures.append("E does not reach 0 at D = 16")

    # float comparison
    # Positive values over a 32:1 range keep the fixed-point rounding well below
    # a BF16 ulp. Signed values cancel, and then the error is only bounded in
    # units of 2^-16 of the largest weight, not in ulps of the result.
    worst_ulps = 0.0
    for length in (1, 5, 64, 300):
        query = [[random_code(rng, range(4)) for _ in range(DIMENSIONS)] for _ in range(LANES)]
        keys = [[rng.randrange(256) for _ in range(DIMENSIONS)] for _ in range(length)]
        values = [[random_code(rng, range(6, 11), signed=False) for _ in range(DIMENSIONS)]
                  for _ in range(length)]
        result = run_job(query, keys, values)
        for lane in range(LANES):
            reference = float_attention(query[lane], keys, values)
            for d in range(DIMENSIONS):
                ulp = 2.0 ** (math.frexp(reference[d])[1] - 8)
                error = abs(bf16_value(result.outputs[lane][d]) - reference[d]) / ulp
                worst_ulps = max(worst_ulps, error)
    if worst_ulps > 2:
        failures.append(f"BF16 output {worst_ulps:.2f} ulps from the float reference")

    # fault-free jobs
    worst_drift = 0
    for length in (1, 7, 8, 9, 15, 17, 127, 129, 1000, 1024):
        job = random_job(rng, length, tol_score=0, tol_out=ONE)
        result = run_job(job.query, job.keys, job.values, job.tol_score, job.tol_out)
        if result.out_flags or result.score_flags:
            failures.append(f"fault-free job of length {length} flagged")
        worst_drift = max(worst_drift, result.drift)

    # drift stress
    # Every position takes the same key and value codes, chosen so that the
    # floors of p * V lose as much as they can in all 64 dimensions at once.
    query = [[0x29] + [0] * (DIMENSIONS - 1) for _ in range(LANES)]
    top_key = DECODE[0x7E]
    candidates = []
    for key_code in range(0x7F):
        weight = exp_fixed(DECODE[0x29] * (top_key - DECODE[key_code]))
        for value_code in range(1, 16, 2):
            value = DECODE[value_code]
            loss = DIMENSIONS * (weight * value % 256) - (weight * value * DIMENSIONS % 256)
            candidates.append((loss, key_code, value_code))
    _, key_code, value_code = max(candidates)
    keys = [[0x7E if p == 0 else key_code] + [0] * (DIMENSIONS - 1) for p in range(1024)]
    values = [[value_code] * DIMENSIONS for _ in range(1024)]
    result = run_job(query, keys, values, 0, ONE)
    if result.out_flags or result.score_flags:
        failures.append("drift stress job flagged")
    stress_drift = result.drift
    if max(worst_drift, stress_drift) > DRIFT_BOUND:
        failures.append(f"|Osum - c| reached {max(worst_drift, stress_drift)}")

    # key injection
    job = random_job(rng, 300)
    position, beat, element = 200, 2, 5
    dimension = 16 * beat + element
    job.keys[position][dimension] = 0x45
    job.query[2][dimension] = 0x00
    job.query[5][dimension] = 0x80
    injection = Injection(field=0, beat=beat, bit=8 * element + 3, position=position)
    result = run_job(job.query, job.keys, job.values, 0, ONE, injection)
    expected = {(lane, position % 8, position // GROUP_POSITIONS)
                for lane in range(LANES) if DECODE[job.query[lane][dimension]]}
    if result.score_flags != expected or result.out_flags:
        failures.append(f"key injection flagged {sorted(result.score_flags)} "
                        f"and {sorted(result.out_flags)}")

    # checksum injection at an invalid position
    # Position 137 lies past L = 130 but in a tile that holds position 129, so its
    # key sums still enter the score check of bank 1, group 1.
    job = random_job(rng, 130)
    job.query[6][4] = 0x00
    injection = Injection(field=2, beat=1, bit=20, position=137)
    result = run_job(job.query, job.keys, job.values, 0, ONE, injection)
    expected = {(lane, 1, 1) for lane in range(LANES) if DECODE[job.query[lane][4]]}
    if result.score_flags != expected or result.out_flags:
        failures.append(f"checksum injection flagged {sorted(result.score_flags)} "
                        f"and {sorted(result.out_flags)}")

    # value injection
    # Position 300 gets the top score of every lane by a wide margin, so its
    # weight is 1.0 and a value change dV moves Osum - c by exactly 128 * dV.
    for value_code, bit, flagged in ((0x50, 6, True), (0x08, 0, False)):
        job = random_job(rng, 400)
        position, dimension = 300, 21
        for lane in range(LANES):
            job.query[lane][0] = 0x38
        for p, row in enumerate(job.keys):
            row[0] = 0x7E if p == position else random_code(rng, range(2))
        job.values[position][dimension] = value_code
        scores = [[sum(DECODE[a] * DECODE[b] for a, b in zip(head, row)) for row in job.keys]
                  for head in job.query]
        if any(max(row) != row[position] for row in scores):
            failures.append("value injection setup lost its top score")
        injection = Injection(field=1, beat=dimension // 16, bit=8 * (dimension % 16) + bit,
                              position=position)
        result = run_job(job.query, job.keys, job.values, 0, ONE, injection)
        change = 128 * abs(DECODE[flip(value_code, bit)] - DECODE[value_code])
        expected = {(lane, position // GROUP_POSITIONS) for lane in range(LANES)} if flagged else set()
        decisive = change > ONE + DRIFT_BOUND if flagged else change < ONE - DRIFT_BOUND
        if not decisive:
            failures.append(f"value injection change {change} is not decisive")
        if result.out_flags != expected or result.score_flags:
            failures.append(f"value injection flagged {sorted(result.out_flags)} "
                            f"and {sorted(result.score_flags)}")

    # beyond the last group
    job = random_job(rng, 100)
    injection = Injection(field=0, beat=0, bit=6, position=200)
    result = run_job(job.query, job.keys, job.values, 0, ONE, injection)
    if result.out_flags or result.score_flags:
        failures.append("injection past the job's last group flagged")

    print(f"worst BF16 error {worst_ulps:.2f} ulps, worst |Osum - c| {worst_drift} random "
          f"and {stress_drift} stressed (bound {DRIFT_BOUND})")
    for failure in failures:
        print("FAIL", failure)
    print(f"{'FAILED' if failures else 'passed'} in {time.time() - started:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
