"""Bit-exact functional model of Furlong-ME (results, not cycles)."""

from collections import Counter

# Solver formats
SOLVER_BITS = 24
SOLVER_MIN = -(1 << (SOLVER_BITS - 1))
SOLVER_MAX = (1 << (SOLVER_BITS - 1)) - 1
FRACTION = 16
ONE = 1 << FRACTION
DEGENERATE_THRESHOLD = 16

# Saturation events seen by sat(), split into solving and inlier counting
saturations = {"solve": 0, "inlier": 0}
stage = "solve"


def rne(x, s):
    if s == 0:
        return x
    f = x >> s
    r = x - (f << s)
    half = 1 << (s - 1)
    if r > half or (r == half and (f & 1)):
        return f + 1
    return f


def sat(x):
    if x < SOLVER_MIN:
        saturations[stage] += 1
        return SOLVER_MIN
    if x > SOLVER_MAX:
        saturations[stage] += 1
        return SOLVER_MAX
    return x


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def entry_fields(entry):
    """Previous x, y and current x, y of an entry, in pixels times 16."""
    return tuple(signed(entry >> shift, 16) for shift in (0, 16, 32, 48))


def make_entry(prev_x, prev_y, cur_x, cur_y):
    entry = 0
    for shift, value in zip((0, 16, 32, 48), (prev_x, prev_y, cur_x, cur_y)):
        entry |= (value & 0xFFFF) << shift
    return entry


def scaled(entry):
    """Q8.16 coordinates (X, Y, X', Y') of an entry."""
    return tuple(4 * value for value in entry_fields(entry))


def dlt_matrix(entries):
    matrix = []
    for entry in entries:
        x, y, xc, yc = scaled(entry)
        matrix.append([x, y, ONE, 0, 0, 0, -rne(x * xc, 16), -rne(y * xc, 16), xc])
        matrix.append([0, 0, 0, x, y, ONE, -rne(x * yc, 16), -rne(y * yc, 16), yc])
    return matrix


def reciprocal(v):
    """Return (q, L) with q = 2^44 / A rounded, A the pivot magnitude normalized to [2^22, 2^23)."""
    a = abs(v)
    if a == 0:
        raise ValueError("reciprocal of zero")
    shift = a.bit_length() - 1
    if shift <= 22:
        normalized = a << (22 - shift)
    else:
        normalized = a >> 1
    q = ((1 << 45) // normalized + 1) // 2
    return q, shift


def tie_direction(x, s):
    """"up" or "down" when rne(x, s) meets an exact half and rounds it to the even value, else None."""
    if s > 0 and x - ((x >> s) << s) == 1 << (s - 1):
        return "up" if (x >> s) & 1 else "down"
    return None


def note_saturation(events, step, row, value):
    """Count a saturation, and whether the value was near the range (within twice its bounds) or far off."""
    if events is not None and not SOLVER_MIN <= value <= SOLVER_MAX:
        reach = "near" if 2 * SOLVER_MIN <= value <= 2 * SOLVER_MAX + 1 else "far"
        events[("saturation", step, row, "high" if value > 0 else "low", reach)] += 1


def solve_sample(entries, events=None, other_way=()):
    """Gauss-Jordan solve of one four-entry sample; returns (degenerate, h).

    When events is a Counter, it collects what the solve met: pivot swaps,
    rounding ties and saturations, keyed by step and by the DLT row (the row
    index before any swap, which is where the row stays in hardware). A tie
    in a normalization is also noted by its place (column k, entry j) and
    direction, and other_way lists such places (k, j) where the tie is to
    round away from the even value instead, to see whether the result depends
    on that rounding.
    """
    global stage
    stage = "solve"
    matrix = dlt_matrix(entries)
    rows = list(range(8))

    for k in range(8):
        # Pivot search
        pivot = k
        for i in range(k + 1, 8):
            if abs(matrix[i][k]) > abs(matrix[pivot][k]):
                pivot = i
        if abs(matrix[pivot][k]) < DEGENERATE_THRESHOLD:
            return True, [0] * 8
        matrix[k], matrix[pivot] = matrix[pivot], matrix[k]
        rows[k], rows[pivot] = rows[pivot], rows[k]
        if events is not None and pivot != k:
            events[("swap", k)] += 1

        # Normalize
        v = matrix[k][k]
        q, shift = reciprocal(v)
        sign = 1 if v > 0 else -1
        for j in range(k + 1, 9):
            product = sign * matrix[k][j] * q
            value = rne(product, 6 + shift)
            direction = tie_direction(product, 6 + shift)
            if direction and events is not None:
                events[("tie", "normalize", rows[k], direction)] += 1
                events[("tie place", k, j, direction)] += 1
            if direction and (k, j) in other_way:
                value += 1 if direction == "down" else -1
            note_saturation(events, "normalize", rows[k], value)
            matrix[k][j] = sat(value)
        matrix[k][k] = ONE

        # Eliminate
        for i in range(8):
            if i == k:
                continue
            factor = matrix[i][k]
            for j in range(k + 1, 9):
                product = factor * matrix[k][j]
                direction = tie_direction(product, 16)
                if direction and events is not None:
                    events[("tie", "eliminate", rows[i], direction)] += 1
                note_saturation(events, "eliminate", rows[i], matrix[i][j] - rne(product, 16))
                matrix[i][j] = sat(matrix[i][j] - rne(product, 16))
            matrix[i][k] = 0

    return False, [matrix[i][8] for i in range(8)]


def is_inlier(h, entry, threshold):
    global stage
    stage = "inlier"
    x, y, xc, yc = scaled(entry)
    h11, h12, h13, h21, h22, h23, h31, h32 = h
    t = 4 * threshold
    u = sat(rne(h11 * x, 16) + rne(h12 * y, 16) + h13)
    v = sat(rne(h21 * x, 16) + rne(h22 * y, 16) + h23)
    w = sat(rne(h31 * x, 16) + rne(h32 * y, 16) + ONE)
    ex = sat(rne(xc * w, 16) - u)
    ey = sat(rne(yc * w, 16) - v)
    tw = sat(rne(t * w, 16))
    stage = "solve"
    return ex * ex + ey * ey <= tw * tw


def count_inliers(h, entries, threshold):
    return sum(1 for entry in entries if is_inlier(h, entry, threshold))


# Sizes and codes
TILES = 16
QUERY_LANES = 2
LANES = TILES * QUERY_LANES
MAX_KEYPOINTS = 512
PASS_WORDS = 256
DESCRIPTOR_BITS = 256
ABSENT_DISTANCE = 511

STATUS_ESTIMATE = 0
STATUS_FIRST = 1
STATUS_EMPTY = 2
STATUS_FEW_KEYPOINTS = 3
STATUS_FEW_MATCHES = 4
STATUS_DEGENERATE = 5
STATUS_NAMES = {
    STATUS_ESTIMATE: "ESTIMATE",
    STATUS_FIRST: "FIRST",
    STATUS_EMPTY: "EMPTY",
    STATUS_FEW_KEYPOINTS: "FEW_KEYPOINTS",
    STATUS_FEW_MATCHES: "FEW_MATCHES",
    STATUS_DEGENERATE: "DEGENERATE",
}

# Registers
REG_ID = 0x000
REG_CONFIG = 0x004
REG_THRESHOLD = 0x008
REG_SEED = 0x00C
REG_STATUS = 0x010
REG_MATCH_CYCLES = 0x014
REG_ROUND_CYCLES = 0x018
ID_VALUE = 0x464D4501
CONFIG_RESET = 0x000004CC
THRESHOLD_RESET = 0x030
SEED_RESET = 0x00000001

LFSR_TAPS = 0x80200003


# Matching

def lane_update(best, second, index, even_distance, odd_distance, even_index):
    """One reference word through a lane's best and second-best registers."""
    if even_distance <= odd_distance:
        a, ia, b = even_distance, even_index, odd_distance
    else:
        a, ia, b = odd_distance, even_index + 1, even_distance
    if a < best:
        return a, min(best, b), ia
    return best, min(second, a), index


def match_direction(queries, references, reference_count):
    """Results (second, best, index) for every query, as the lanes produce them."""
    results = [None] * len(queries)
    passes = (len(queries) + LANES - 1) // LANES
    for pass_index in range(passes):
        for slot in range(LANES):
            q = pass_index * LANES + slot
            if q >= len(queries):
                continue
            query = queries[q]
            best, second, index = ABSENT_DISTANCE, ABSENT_DISTANCE, 0
            for word in range(PASS_WORDS):
                even = 2 * word
                odd = even + 1
                if even < reference_count:
                    even_distance = (query ^ references[even]).bit_count()
                else:
                    even_distance = ABSENT_DISTANCE
                if odd < reference_count:
                    odd_distance = (query ^ references[odd]).bit_count()
                else:
                    odd_distance = ABSENT_DISTANCE
                best, second, index = lane_update(best, second, index, even_distance, odd_distance, even)
            results[q] = (second, best, index)
    return results


def build_correspondences(forward, backward, ratio, previous_coords, current_coords):
    entries = []
    for i, (second, best, j) in enumerate(forward):
        if not best * 256 < ratio * second:
            continue
        if backward[j][2] != i:
            continue
        prev_x, prev_y = previous_coords[j]
        cur_x, cur_y = current_coords[i]
        entries.append(make_entry(prev_x, prev_y, cur_x, cur_y))
    return entries


# Sampler

def lfsr_next(state):
    return (state >> 1) ^ (LFSR_TAPS if state & 1 else 0)


def draw_samples(seed, rounds, count, tiles=TILES):
    """Sample indices per round and tile, in draw order."""
    state = seed if seed else 1
    samples = []
    for _ in range(rounds):
        round_samples = []
        for _ in range(tiles):
            drawn = []
            while len(drawn) < 4:
                state = lfsr_next(state)
                candidate = ((state & 0xFFFF) * count) >> 16
                if candidate not in drawn:
                    drawn.append(candidate)
            round_samples.append(drawn)
        samples.append(round_samples)
    return samples


# RANSAC rounds

class Hypothesis:
    def __init__(self, round_index, tile, indices, degenerate, h, inliers, events=None):
        self.round_index = round_index
        self.tile = tile
        self.indices = indices
        self.degenerate = degenerate
        self.h = h
        self.inliers = inliers
        self.events = events if events is not None else Counter()


def run_ransac(entries, rounds, seed, threshold):
    """Every hypothesis of the frame, and the best one (None when all are degenerate)."""
    hypotheses = []
    best = None
    samples = draw_samples(seed, rounds, len(entries))
    for round_index, round_samples in enumerate(samples):
        for tile, indices in enumerate(round_samples):
            events = Counter()
            degenerate, h = solve_sample([entries[d] for d in indices], events)
            inliers = 0 if degenerate else count_inliers(h, entries, threshold)
            hypothesis = Hypothesis(round_index, tile, indices, degenerate, h, inliers, events)
            hypotheses.append(hypothesis)
            if degenerate:
                continue
            if best is None or inliers > best.inliers:
                best = hypothesis
    return hypotheses, best


# Frames

def keypoint_data(descriptor, x, y):
    """The 288-bit desc_data of one keypoint; x and y in pixels times 16."""
    return descriptor | ((x & 0xFFFF) << 256) | ((y & 0xFFFF) << 272)


def split_keypoint(data):
    descriptor = data & ((1 << DESCRIPTOR_BITS) - 1)
    return descriptor, signed(data >> 256, 16), signed(data >> 272, 16)


def frame_beats(keypoints, first=False):
    """Beats (data, first, last, empty) of one frame from (descriptor, x, y) keypoints."""
    if not keypoints:
        return [(0, first, True, True)]
    beats = []
    for position, (descriptor, x, y) in enumerate(keypoints):
        beats.append((keypoint_data(descriptor, x, y), first and position == 0, position == len(keypoints) - 1, False))
    return beats


def status_word(frame_number, correspondences, code):
    return ((frame_number & 0xFFFF) << 16) | ((correspondences & 0x3FF) << 4) | (code & 0xF)


class Bank:
    def __init__(self):
        self.descriptors = [0] * MAX_KEYPOINTS
        self.coords = [(0, 0)] * MAX_KEYPOINTS
        self.count = 0


class FrameResult:
    """What the model saw for one frame, beside the ten output words."""

    def __init__(self, number, status, keypoints, previous_keypoints):
        self.number = number
        self.status = status
        self.keypoints = keypoints
        self.previous_keypoints = previous_keypoints
        self.ratio = 0
        self.rounds = 0
        self.threshold = 0
        self.seed = 0
        self.forward = []
        self.backward = []
        self.entries = []
        self.hypotheses = []
        self.best = None
        self.solve_saturations = 0
        self.inlier_saturations = 0
        self.words = []

    @property
    def degenerate_samples(self):
        return sum(1 for hypothesis in self.hypotheses if hypothesis.degenerate)


class FurlongModel:
    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset."""
        self.config = CONFIG_RESET
        self.threshold = THRESHOLD_RESET
        self.seed = SEED_RESET
        self.banks = [Bank(), Bank()]
        self.load_bank = 0
        self.frame_number = 0
        self.frames_done = 0
        self.last_code = 0
        self.in_frame = False
        self.frame_first = False
        self.load_count = 0
        self.words = []
        self.results = []

    # Register port

    def write_register(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CONFIG:
            self.config = data & 0xFFFF
        elif address == REG_THRESHOLD:
            self.threshold = data & 0xFFF
        elif address == REG_SEED:
            self.seed = data

    def read_register(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONFIG:
            return self.config
        if address == REG_THRESHOLD:
            return self.threshold
        if address == REG_SEED:
            return self.seed
        if address == REG_STATUS:
            return (self.frames_done & 0xFFFF) | (self.last_code << 16)
        return 0

    # Descriptor-in

    def beat(self, data, first=False, last=False, empty=False):
        if not self.in_frame:
            self.in_frame = True
            self.frame_first = bool(first)
            self.load_count = 0

        if not empty and self.load_count < MAX_KEYPOINTS:
            bank = self.banks[self.load_bank]
            descriptor, x, y = split_keypoint(data)
            bank.descriptors[self.load_count] = descriptor
            bank.coords[self.load_count] = (x, y)
            self.load_count += 1

        if last:
            self.banks[self.load_bank].count = self.load_count
            self.in_frame = False
            self._process_frame()

    def beats(self, beat_list):
        for data, first, last, empty in beat_list:
            self.beat(data, first, last, empty)

    def send_frame(self, keypoints, first=False):
        self.beats(frame_beats(keypoints, first))
        return self.results[-1]

    def output_words(self):
        """Homography-out words so far, as (data, last) pairs."""
        return list(self.words)

    # Frame processing

    def _process_frame(self):
        current = self.banks[self.load_bank]
        previous = self.banks[1 - self.load_bank]
        number = self.frame_number
        self.frame_number = (self.frame_number + 1) & 0xFFFF

        ratio = self.config & 0xFF
        rounds = (self.config >> 8) & 0xFF
        rounds = rounds if rounds else 1
        threshold = self.threshold
        seed = self.seed if self.seed else 1

        n = current.count
        m = previous.count
        current_keypoints = [(current.descriptors[i],) + current.coords[i] for i in range(n)]
        previous_keypoints = [(previous.descriptors[j],) + previous.coords[j] for j in range(m)]
        result = FrameResult(number, None, current_keypoints, previous_keypoints)
        result.ratio, result.rounds, result.threshold, result.seed = ratio, rounds, threshold, seed

        h = [0] * 8
        inliers = 0
        c = 0
        if self.frame_first:
            status = STATUS_FIRST
        elif n == 0:
            status = STATUS_EMPTY
        elif n < 4 or m < 4:
            status = STATUS_FEW_KEYPOINTS
        else:
            result.forward = match_direction(current.descriptors[:n], previous.descriptors, m)
            result.backward = match_direction(previous.descriptors[:m], current.descriptors, n)
            result.entries = build_correspondences(
                result.forward, result.backward, ratio, previous.coords, current.coords)
            c = len(result.entries)
            if c < 4:
                status = STATUS_FEW_MATCHES
            else:
                solve_before = saturations["solve"]
                inlier_before = saturations["inlier"]
                result.hypotheses, result.best = run_ransac(result.entries, rounds, seed, threshold)
                result.solve_saturations = saturations["solve"] - solve_before
                result.inlier_saturations = saturations["inlier"] - inlier_before
                if result.best is None:
                    status = STATUS_DEGENERATE
                else:
                    status = STATUS_ESTIMATE
                    h = result.best.h
                    inliers = result.best.inliers

        result.status = status
        words = [value & 0xFFFFFFFF for value in h] + [inliers, status_word(number, c, status)]
        result.words = words
        for position, word in enumerate(words):
            self.words.append((word, position == 9))
        self.results.append(result)
        self.frames_done = (self.frames_done + 1) & 0xFFFF
        self.last_code = status
        self.load_bank = 1 - self.load_bank
