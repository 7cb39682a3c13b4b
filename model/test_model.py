#!/usr/bin/env python3
"""Self-checks of the reference model."""

import math
import os
import random
import sys
import traceback
from collections import Counter
from fractions import Fraction

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import furlong_model as fm


# Rounding and saturation

def test_rne_ties_to_even():
    # x / 2^s at exact halves, both signs
    cases = {
        (1, 1): 0, (3, 1): 2, (5, 1): 2, (7, 1): 4,
        (-1, 1): 0, (-3, 1): -2, (-5, 1): -2, (-7, 1): -4,
        (2, 2): 0, (6, 2): 2, (10, 2): 2, (-2, 2): 0, (-6, 2): -2, (-10, 2): -2,
        (7, 2): 2, (-7, 2): -2, (5, 2): 1, (-5, 2): -1, (9, 0): 9, (-9, 0): -9,
    }
    for (x, s), expected in cases.items():
        assert fm.rne(x, s) == expected, (x, s, fm.rne(x, s), expected)

    # Fraction rounds half to even, independently of the model
    rng = random.Random(1)
    for _ in range(20000):
        s = rng.randint(0, 30)
        x = rng.randint(-(1 << 40), 1 << 40)
        if rng.random() < 0.3 and s > 0:
            x = (x >> s << s) + (1 << (s - 1))
        assert fm.rne(x, s) == round(Fraction(x, 1 << s)), (x, s)


def test_sat_bounds():
    top = (1 << 23) - 1
    bottom = -(1 << 23)
    assert fm.sat(top) == top
    assert fm.sat(top + 1) == top
    assert fm.sat(1 << 40) == top
    assert fm.sat(bottom) == bottom
    assert fm.sat(bottom - 1) == bottom
    assert fm.sat(-(1 << 40)) == bottom
    assert fm.sat(0) == 0
    assert fm.sat(-12345) == -12345


# Reciprocal

def test_reciprocal_against_fractions():
    rng = random.Random(2)
    pivots = list(range(16, 5000)) + [(1 << 23) - 1, 1 << 22, (1 << 22) - 1, (1 << 22) + 1]
    pivots += [rng.randint(16, 1 << 23) for _ in range(20000)]
    pivots += [-value for value in pivots[::3]] + [-(1 << 23)]

    # The range ends: q reaches 2^21 only for a pivot magnitude of 2^23 - 1
    assert fm.reciprocal((1 << 23) - 1) == (1 << 21, 22)
    assert fm.reciprocal(1 << 22) == (1 << 22, 22)
    assert fm.reciprocal(-(1 << 23)) == (1 << 22, 23)
    for v in pivots:
        q, shift = fm.reciprocal(v)
        a = abs(v)
        assert (1 << shift) <= a < (1 << (shift + 1))
        normalized = Fraction(a, 1 << shift) * (1 << 22)
        assert (1 << 22) <= normalized < (1 << 23)
        exact = Fraction(1 << 44) / normalized
        assert abs(q - exact) < Fraction(1, 2), v
        assert (1 << 21) <= q <= (1 << 22), v

        # Normalizing a row entry gives entry / v in Q8.16, off by the rounding
        # of q (relative 2^-22) and the final half LSB
        limit = min(1 << 23, a << 7)
        entry = rng.randint(-limit, limit - 1)
        sign = 1 if v > 0 else -1
        value = fm.rne(sign * entry * q, 6 + shift)
        exact = Fraction(entry * 65536, v)
        assert abs(value - exact) <= Fraction(1, 2) + abs(exact) / (1 << 21), (v, entry)


# Solver

def exact_homography(entries):
    """Exact rational solution of the DLT system in scaled units."""
    rows = []
    for entry in entries:
        x, y, xc, yc = (Fraction(value * 4, 65536) for value in fm.entry_fields(entry))
        rows.append([x, y, 1, 0, 0, 0, -x * xc, -y * xc, xc])
        rows.append([0, 0, 0, x, y, 1, -x * yc, -y * yc, yc])
    for k in range(8):
        pivot = max(range(k, 8), key=lambda i: abs(rows[i][k]))
        rows[k], rows[pivot] = rows[pivot], rows[k]
        rows[k] = [value / rows[k][k] for value in rows[k]]
        for i in range(8):
            if i != k:
                factor = rows[i][k]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[k])]
    return [row[8] for row in rows]


def project(h, x, y):
    w = h[2][0] * x + h[2][1] * y + h[2][2]
    return (h[0][0] * x + h[0][1] * y + h[0][2]) / w, (h[1][0] * x + h[1][1] * y + h[1][2]) / w


def test_solve_sample_recovers_homography():
    # Corners of a 1920 x 1080 image under a small rotation, scale and perspective
    truth = [[1.01, -0.02, 12.5], [0.015, 0.995, -7.0], [3.0e-6, -2.0e-6, 1.0]]
    points = [(60, 40), (1850, 70), (1800, 1020), (90, 1000)]
    entries = []
    for x, y in points:
        u, v = project(truth, x, y)
        entries.append(fm.make_entry(x * 16, y * 16, round(u * 16), round(v * 16)))

    degenerate, h = fm.solve_sample(entries)
    assert not degenerate
    exact = exact_homography(entries)
    for raw, value in zip(h, exact):
        assert abs(raw - value * 65536) <= 4, (h, [float(value * 65536) for value in exact])
    assert fm.count_inliers(h, entries, 16) == 4

    # Pixel coefficients near the applied ones
    fractions = [16, 16, 6, 16, 16, 6, 26, 26]
    applied = truth[0] + truth[1] + truth[2][:2]
    for raw, fraction, value in zip(h, fractions, applied):
        assert abs(raw / (1 << fraction) - value) < max(0.03 * abs(value), 0.002, 2.0e-7), (raw, value)

    # Mild random homographies on points near the four image corners. Samples
    # with points close together are ill-conditioned, and the Q8.16 solver can
    # then be hundreds of LSBs off the exact solution, so they are left out here.
    rng = random.Random(3)
    for _ in range(200):
        angle = math.radians(rng.uniform(-2, 2))
        scale = rng.uniform(0.98, 1.02)
        truth = [[scale * math.cos(angle), -scale * math.sin(angle), rng.uniform(-20, 20)],
                 [scale * math.sin(angle), scale * math.cos(angle), rng.uniform(-20, 20)],
                 [rng.uniform(-5e-6, 5e-6), rng.uniform(-5e-6, 5e-6), 1.0]]
        entries = []
        for corner in range(4):
            x = rng.randint(0, 300) + 1600 * (corner & 1)
            y = rng.randint(0, 200) + 860 * (corner >> 1)
            u, v = project(truth, x, y)
            entries.append(fm.make_entry(x * 16, y * 16, round(u * 16), round(v * 16)))
        degenerate, h = fm.solve_sample(entries)
        assert not degenerate
        exact = exact_homography(entries)
        assert all(abs(raw - value * 65536) <= 6 for raw, value in zip(h, exact)), (h, exact)


def test_dlt_rows():
    entry = fm.make_entry(16, -32, 48, 80)
    matrix = fm.dlt_matrix([entry] * 4)
    x, y, xc, yc = 64, -128, 192, 320
    assert matrix[0] == [x, y, 65536, 0, 0, 0, -fm.rne(x * xc, 16), -fm.rne(y * xc, 16), xc]
    assert matrix[1] == [0, 0, 0, x, y, 65536, -fm.rne(x * yc, 16), -fm.rne(y * yc, 16), yc]
    assert len(matrix) == 8 and all(len(row) == 9 for row in matrix)


def test_one_point_sample_is_degenerate():
    entry = fm.make_entry(10240, 5760, 10300, 5700)
    degenerate, h = fm.solve_sample([entry] * 4)
    assert degenerate and h == [0] * 8


def test_solve_events():
    # Collecting events leaves the solution as it is
    rng = random.Random(8)
    for _ in range(300):
        entries = [fm.make_entry(*(rng.randint(-32768, 32767) for _ in range(4))) for _ in range(4)]
        assert fm.solve_sample(entries, Counter()) == fm.solve_sample(entries)

    # Column 0 pivots on the largest |X|, which sits in the last entry, so rows 0 and 6 swap
    entries = [fm.make_entry(1600, 800, 1620, 790), fm.make_entry(8000, 1200, 8030, 1190),
               fm.make_entry(4000, 12000, 4010, 12020), fm.make_entry(-32768, 4096, -32700, 4101)]
    events = Counter()
    degenerate, h = fm.solve_sample(entries, events)
    assert not degenerate and events[("swap", 0)] == 1

    # A pivot of -2^17 halves its row, so an odd entry meets an exact half. Rounding it the other
    # way is the only change, and it moves the result by a few LSBs at most.
    places = [key for key in events if key[0] == "tie place"]
    ties = [key for key in events if key[:2] == ("tie", "normalize")]
    assert places and sum(events[key] for key in places) == sum(events[key] for key in ties)
    for key in places:
        assert key[1] in (0, 3) and key[3] in ("up", "down")
        other = fm.solve_sample(entries, other_way={key[1:3]})[1]
        assert all(abs(a - b) <= 64 for a, b in zip(h, other)), (h, other)

    # Points within a pixel of one line saturate, and the events match the saturation counter
    line = [fm.make_entry(16 * (700 + t), 16 * (400 + t // 2) + dy, 16 * (705 + t), 16 * (397 + t // 2) - dy)
            for t, dy in ((-900, 3), (-200, -5), (300, 4), (1000, -2))]
    events = Counter()
    before = fm.saturations["solve"]
    fm.solve_sample(line, events)
    counted = sum(count for key, count in events.items() if key[0] == "saturation")
    assert counted > 0 and counted == fm.saturations["solve"] - before
    assert all(key[3] in ("high", "low") and key[4] in ("near", "far") for key in events if key[0] == "saturation")


def test_inlier_test_threshold():
    identity = [65536, 0, 0, 0, 65536, 0, 0, 0]
    # Threshold 48 is 3 px: a 3 px shift is in, a little more is out
    assert fm.is_inlier(identity, fm.make_entry(1600, 1600, 1600 + 48, 1600), 48)
    assert not fm.is_inlier(identity, fm.make_entry(1600, 1600, 1600 + 49, 1600), 48)
    assert fm.is_inlier(identity, fm.make_entry(1600, 1600, 1600 + 36, 1600 + 31), 48)
    assert not fm.is_inlier(identity, fm.make_entry(1600, 1600, 1600 + 36, 1600 + 32), 48)


# Sampler

def test_lfsr_from_seed_one():
    # Worked by hand from next = (state >> 1) ^ (state[0] ? 0x80200003 : 0)
    states = [1]
    for _ in range(4):
        states.append(fm.lfsr_next(states[-1]))
    assert states[1:] == [0x80200003, 0xC0300002, 0x60180001, 0xB02C0003]

    # Each step multiplies by x^-1 modulo x^32 + x^22 + x^2 + x + 1, so x^k times state k is 1
    polynomial = (1 << 32) | (1 << 22) | (1 << 2) | (1 << 1) | 1
    state = 1
    for k in range(1, 300):
        state = fm.lfsr_next(state)
        product = state
        for _ in range(k):
            product <<= 1
            if product >> 32:
                product ^= polynomial
        assert product == 1, k


def test_sampler_draws():
    # Candidates from the hand-worked states, repeats discarded
    count = 10
    samples = fm.draw_samples(1, 1, count, tiles=1)
    states = [0x80200003, 0xC0300002, 0x60180001, 0xB02C0003]
    candidates = [((state & 0xFFFF) * count) >> 16 for state in states]
    assert candidates == [0, 0, 0, 0]
    assert samples[0][0][0] == 0

    rng = random.Random(4)
    for _ in range(200):
        count = rng.randint(4, 512)
        for round_samples in fm.draw_samples(rng.getrandbits(32), 2, count):
            for sample in round_samples:
                assert len(set(sample)) == 4 and all(0 <= index < count for index in sample)

    # With four entries every sample is a permutation
    for sample in fm.draw_samples(7, 1, 4)[0]:
        assert sorted(sample) == [0, 1, 2, 3]

    # Seed 0 behaves as seed 1
    assert fm.draw_samples(0, 2, 100) == fm.draw_samples(1, 2, 100)


# Matching

def ones(count, offset=0):
    return ((1 << count) - 1) << offset


def test_matching_tie_rules():
    query = 0
    # Distances 5 3 | 3 7 | 2 9 | 4 2: best 2 at index 4 (even), then a later 2 makes second 2
    references = [ones(5), ones(3), ones(3, 10), ones(7), ones(2), ones(9), ones(4), ones(2, 20)]
    results = fm.match_direction([query], references + [0] * (512 - len(references)), len(references))
    assert results == [(2, 2, 4)], results

    # Equal pair in one word: even index wins and second equals best
    references = [ones(6), ones(6, 100), ones(8), ones(9)]
    assert fm.match_direction([query], references, 4) == [(6, 6, 0)]

    # Odd slot smaller than even
    references = [ones(6), ones(4), ones(4, 50), ones(9)]
    assert fm.match_direction([query], references, 4) == [(4, 4, 1)]

    # Stale words at and beyond the reference count never take part
    references = [ones(6), ones(7), ones(8), ones(9), 0, 0]
    assert fm.match_direction([query], references, 4) == [(7, 6, 0)]

    # Against the closed form: lowest index at the minimum, second smallest of all distances
    rng = random.Random(5)
    for _ in range(300):
        m = rng.randint(1, 40)
        references = [rng.getrandbits(12) for _ in range(m)] + [0] * 10
        queries = [rng.getrandbits(12) for _ in range(rng.randint(1, 70))]
        for query, (second, best, index) in zip(queries, fm.match_direction(queries, references, m)):
            distances = [(query ^ reference).bit_count() for reference in references[:m]]
            ordered = sorted(distances + [511])
            assert best == ordered[0] and second == ordered[1]
            assert index == distances.index(best)


def test_correspondence_rules():
    forward = [(100, 70, 1), (64, 51, 1), (100, 79, 0), (50, 10, 2)]
    backward = [(0, 0, 2), (0, 0, 1), (0, 0, 3)]
    previous = [(1, 2), (3, 4), (5, 6)]
    current = [(10, 20), (30, 40), (50, 60), (70, 80)]
    entries = fm.build_correspondences(forward, backward, 204, previous, current)

    # Query 0 fails the mutual check, 1 fails the ratio test at equality, 2 and 3 pass
    assert 51 * 256 == 204 * 64
    assert [fm.entry_fields(entry) for entry in entries] == [(1, 2, 50, 60), (5, 6, 70, 80)]


# Frame sequencing and statuses

def keypoints(rng, count):
    return [(rng.getrandbits(256), rng.randint(0, 30000), rng.randint(0, 17000)) for _ in range(count)]


def test_statuses():
    rng = random.Random(6)
    model = fm.FurlongModel()

    # Without desc_first after reset both banks hold zero keypoints
    assert model.send_frame(keypoints(rng, 10)).status == fm.STATUS_FEW_KEYPOINTS
    assert model.send_frame(keypoints(rng, 10), first=True).status == fm.STATUS_FIRST
    assert model.send_frame([], first=True).status == fm.STATUS_FIRST
    assert model.send_frame([]).status == fm.STATUS_EMPTY
    assert model.send_frame(keypoints(rng, 12)).status == fm.STATUS_FEW_KEYPOINTS
    assert model.send_frame(keypoints(rng, 3)).status == fm.STATUS_FEW_KEYPOINTS
    assert model.send_frame(keypoints(rng, 12)).status == fm.STATUS_FEW_KEYPOINTS
    assert model.send_frame(keypoints(rng, 12)).status == fm.STATUS_FEW_MATCHES

    # Ten words a frame, the status word last
    words = model.output_words()
    assert len(words) == 80
    assert [last for _, last in words] == ([False] * 9 + [True]) * 8
    codes = [word & 0xF for word, last in words if last]
    assert codes == [3, 1, 1, 2, 3, 3, 3, 4]
    assert [word >> 16 for word, last in words if last] == list(range(8))
    assert all(word == 0 for position, (word, _) in enumerate(words) if position % 10 != 9)
    assert model.read_register(fm.REG_STATUS) == 8 | (4 << 16)

    # The empty-flagged beat inside a frame and a late desc_first are dropped and ignored
    model.reset()
    frame = keypoints(rng, 6)
    beats = fm.frame_beats(frame)
    beats.insert(2, (0, True, False, True))
    model.beats(beats)
    assert model.results[-1].status == fm.STATUS_FEW_KEYPOINTS
    assert len(model.results[-1].keypoints) == 6


def test_keypoint_cap_and_registers():
    rng = random.Random(7)
    model = fm.FurlongModel()
    model.write_register(fm.REG_CONFIG, 0x000000CC)
    model.write_register(fm.REG_SEED, 0)
    model.write_register(fm.REG_ID, 0)
    assert model.read_register(fm.REG_ID) == fm.ID_VALUE
    assert model.read_register(0x020) == 0

    base = keypoints(rng, 520)
    model.send_frame(base, first=True)
    assert len(model.results[-1].keypoints) == 512
    shifted = [(descriptor, x + 20, y - 12) for descriptor, x, y in base[:512]]
    result = model.send_frame(shifted)
    assert result.status == fm.STATUS_ESTIMATE
    assert result.rounds == 1 and len(result.hypotheses) == 16 and result.seed == 1
    assert len(result.entries) == 512 and result.best.inliers == 512
    assert result.words[9] == (1 << 16) | (512 << 4)


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = []
    for test in tests:
        try:
            test()
            print("pass  " + test.__name__)
        except Exception:
            failed.append(test.__name__)
            print("FAIL  " + test.__name__)
            traceback.print_exc()
    print("%d of %d passed" % (len(tests) - len(failed), len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
