"""Bit-exact reference model of the PRACH detector data path and report stream."""

import math

import numpy as np

L = 571
POINTS = 1024
HALF = 512
ZONES = 64
MASK32 = (1 << 32) - 1


# NUMERICS

def round_half_away(value):
    """Round to the nearest integer, halves away from zero."""
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def bitrev(value, bits):
    """Reverse the lowest `bits` bits of value."""
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def inverse_root(u):
    """Inverse of root u modulo 571 (u in 1..570)."""
    assert 1 <= u <= L - 1
    return pow(u, -1, L)


ROOT_TABLE = [
    (round_half_away(32767 * math.cos(2 * math.pi * p / L)),
     round_half_away(32767 * math.sin(2 * math.pi * p / L)))
    for p in range(286)
]


def root_table(p):
    """(Tc(p), Ts(p)) for p in 0..570 from the table of p = 0..285."""
    if p <= 285:
        return ROOT_TABLE[p]
    c, s = ROOT_TABLE[L - p]
    return (c, -s)


def reference(uinv):
    """Reference sequence ref(k) = (Tc(phi(k)), -Ts(phi(k))) for k = 0..570."""
    result = []
    phi = 0
    delta = (286 * (uinv + 1)) % L
    for k in range(L):
        assert phi == (286 * (uinv * k * k + k)) % L
        c, s = root_table(phi)
        result.append((c, -s))
        phi = (phi + delta) % L
        delta = (delta + uinv) % L
    return result


def load(bins, uinv):
    """Points x[0..1023] of the load: bin times reference, >>> 16; points 571..1023 are 0."""
    assert len(bins) == L
    ref = reference(uinv)
    points = []
    for (i_val, q_val), (c, s) in zip(bins, ref):
        points.append(((i_val * c - q_val * s) >> 16, (i_val * s + q_val * c) >> 16))
    points.extend([(0, 0)] * (POINTS - L))
    return points


TWIDDLES = [
    (round_half_away(32767 * math.cos(2 * math.pi * e / POINTS)),
     round_half_away(32767 * math.sin(2 * math.pi * e / POINTS)))
    for e in range(HALF)
]


def pass_shift(magnitude):
    """Block-scaling shift of a pass from the largest input magnitude."""
    if magnitude <= 11584:
        return 0
    if magnitude <= 23169:
        return 1
    return 2


def butterfly_indices(p):
    """Arrays (i, i + s, twiddle exponent e) of the 512 butterflies of pass p."""
    span = 1 << (10 - p)
    m = np.arange(HALF, dtype=np.int64)
    top = ((m >> (10 - p)) << (11 - p)) | (m & (span - 1))
    exponent = (m & (span - 1)) << (p - 1)
    return top, top + span, exponent


TWIDDLE_COS = np.array([w[0] for w in TWIDDLES], dtype=np.int64)
TWIDDLE_SIN = np.array([w[1] for w in TWIDDLES], dtype=np.int64)
PASS10_INDEX = np.array([bitrev(m, 9) for m in range(HALF)], dtype=np.int64)


def check_16bit(*arrays):
    """Assert that every component fits 16 bits two's complement."""
    for array in arrays:
        assert array.min(initial=0) >= -32768 and array.max(initial=0) <= 32767


def transform_trace(x):
    """Per pass 1..10 the shift and the array after the pass (passes 1..9: 1024 (re, im) by point; pass 10: 1024 powers by n)."""
    assert len(x) == POINTS
    re = np.array([point[0] for point in x], dtype=np.int64)
    im = np.array([point[1] for point in x], dtype=np.int64)
    re[L:] = 0
    im[L:] = 0
    check_16bit(re, im)
    trace = []
    for p in range(1, 11):
        magnitude = int(max(np.abs(re).max(), np.abs(im).max()))
        shift = pass_shift(magnitude)
        top, bottom, exponent = butterfly_indices(p)
        a_re = re[top] >> shift
        a_im = im[top] >> shift
        b_re = re[bottom] >> shift
        b_im = im[bottom] >> shift
        sum_re = a_re + b_re
        sum_im = a_im + b_im
        dif_re = a_re - b_re
        dif_im = a_im - b_im
        check_16bit(sum_re, sum_im, dif_re, dif_im)
        if p < 10:
            w_cos = TWIDDLE_COS[exponent]
            w_sin = TWIDDLE_SIN[exponent]
            re = re.copy()
            im = im.copy()
            re[top] = sum_re
            im[top] = sum_im
            re[bottom] = (dif_re * w_cos - dif_im * w_sin) >> 15
            im[bottom] = (dif_re * w_sin + dif_im * w_cos) >> 15
            check_16bit(re, im)
            trace.append((shift, [(int(r), int(i)) for r, i in zip(re, im)]))
        else:
            powers = np.zeros(POINTS, dtype=np.int64)
            powers[PASS10_INDEX] = sum_re * sum_re + sum_im * sum_im
            powers[PASS10_INDEX + HALF] = dif_re * dif_re + dif_im * dif_im
            assert powers.max() < (1 << 30)
            trace.append((shift, [int(value) for value in powers]))
    return trace


def transform(x):
    """(powers P[0..1023] indexed by n, exponent = sum of the ten pass shifts)."""
    trace = transform_trace(x)
    return trace[-1][1], sum(shift for shift, _ in trace)


def combine(powers4, exps4):
    """Combined profile (S[0..1023], e) of four antennas' powers and exponents."""
    e0, e1, e2, e3 = exps4
    p0, p1, p2, p3 = powers4
    e23 = max(e2, e3)
    e = max(e0, e1, e23)
    profile = []
    for n in range(POINTS):
        s23 = (p2[n] >> (2 * (e23 - e2))) + (p3[n] >> (2 * (e23 - e3)))
        total = (p0[n] >> (2 * (e - e0))) + (p1[n] >> (2 * (e - e1))) + (s23 >> (2 * (e - e23)))
        assert total <= MASK32
        profile.append(total)
    return profile, e


def delay(i):
    """Delay d(i) of profile index i."""
    return (i * L + 512) >> 10


def zone_start(v, ncs):
    """First delay z_v of zone v."""
    return (L - v * ncs) % L


def zone_first(v, ncs):
    """first(v): the smallest index whose delay is at least z_v."""
    start = zone_start(v, ncs)
    return next(i for i in range(POINTS) if delay(i) >= start)


def zone_indices(v, ncs):
    """Profile indices of zone v in increasing order."""
    start = zone_start(v, ncs)
    return [i for i in range(POINTS) if start <= delay(i) < start + ncs]


def noise_count(ncs):
    """count(Ncs): number of indices in the unassigned region."""
    return sum(1 for i in range(POINTS) if ncs <= delay(i) < L - 63 * ncs)


def noise_recip(ncs):
    """recip(Ncs) = round(2^24 / count(Ncs))."""
    return round_half_away((1 << 24) / noise_count(ncs))


def noise(profile, ncs, factor):
    """(noise floor N, threshold) of profile S for Ncs and threshold factor."""
    assert 1 <= ncs <= 8
    total = sum(profile[i] for i in range(POINTS) if ncs <= delay(i) < L - 63 * ncs)
    level = min((total * noise_recip(ncs)) >> 24, MASK32)
    return level, (level * factor) >> 4


def zone_peaks(profile, ncs):
    """Per zone (peak, i_v): largest S of the zone at its lowest index."""
    peaks = []
    for v in range(ZONES):
        best_index = None
        best = -1
        for i in zone_indices(v, ncs):
            if profile[i] > best:
                best = profile[i]
                best_index = i
        peaks.append((best, best_index))
    return peaks


def search(profile, ncs, threshold):
    """Reported zones as (v, ta, peak) in increasing v after lobe suppression."""
    peaks = zone_peaks(profile, ncs)
    found = []
    for v in range(ZONES):
        peak, index = peaks[v]
        if peak <= threshold:
            continue
        explained = False
        for w in (v - 1, v + 1):
            if w < 0 or w >= ZONES:
                continue
            other, other_index = peaks[w]
            stronger = other > peak or (other == peak and w < v)
            distance = abs(other_index - index)
            distance = min(distance, POINTS - distance)
            if stronger and distance <= 4:
                explained = True
        if not explained and not lobe_explained(peaks, v):
            found.append((v, index - zone_first(v, ncs), peak))
    return found


# SIDELOBE RULE

# Attenuation lines (a, b) of the sidelobe bound in 1/128 of a binary order: g(d) = min(a + b*d)
LOBE_LINES = ((41, 64), (560, 16), (1080, 4), (1501, 1))


def lobe_log(value):
    """lg(x): 8 * (position of the leading one) + the three bits below it; lg(0) = 0."""
    if value == 0:
        return 0
    exponent = value.bit_length() - 1
    return 8 * exponent + (((value << 3) >> exponent) & 7)


def lobe_attenuation(distance):
    """g(d) of the sidelobe bound, in 1/128 of a binary order."""
    return min(a + b * distance for a, b in LOBE_LINES)


def lobe_explained(peaks, v):
    """True when some other zone's peak bounds the peak of zone v by its sidelobe envelope."""
    peak, index = peaks[v]
    level = 16 * lobe_log(peak)
    for w in range(ZONES):
        if w == v:
            continue
        other, other_index = peaks[w]
        distance = abs(other_index - index)
        distance = min(distance, POINTS - distance)
        if level + lobe_attenuation(distance) <= 16 * lobe_log(other):
            return True
    return False


def detection_word(tag, v, ta, exp, peak):
    """64-bit detection word."""
    assert 0 <= tag < 256 and 0 <= v < 64 and 0 <= ta < 256 and 0 <= exp < 32 and 0 <= peak <= MASK32
    return (tag << 55) | (v << 49) | (ta << 41) | (exp << 32) | peak


def summary_word(index_error, tag, lbt, gated, missing, mismatch, count, exp, drops, level):
    """64-bit summary word (missing and mismatch as 4-bit masks, level = noise floor N)."""
    assert 0 <= tag < 256 and 0 <= missing < 16 and 0 <= mismatch < 16
    assert 0 <= count <= 64 and 0 <= exp < 32 and 0 <= level <= MASK32
    word = 1 << 63
    word |= int(bool(index_error)) << 62
    word |= tag << 54
    word |= int(bool(lbt)) << 53
    word |= int(bool(gated)) << 52
    word |= missing << 48
    word |= mismatch << 44
    word |= count << 37
    word |= exp << 32
    word |= min(drops, 255) << 24
    word |= level >> 8
    return word


def energy(bins):
    """E = sum of (I >>> 8)^2 + (Q >>> 8)^2 over the bins."""
    total = sum((i_val >> 8) ** 2 + (q_val >> 8) ** 2 for i_val, q_val in bins)
    assert total < (1 << 25)
    return total


def hit(e_value, floor):
    """Energy detector decision E >= floor * 512."""
    return e_value >= floor * 512


# PER-OCCASION FLOOR (late change, off by default)

# Largest floor that the descriptor's floor field can give; larger fields read as this
FLOOR_FIELD_MAX = 0x3FFF


def field_floor(field):
    """Occasion floor of a descriptor's floor field, 0 for none."""
    return min(field & 0xFFFF, FLOOR_FIELD_MAX)


def occasion_floor(record):
    """Floor that the detector compares against: the occasion floor, else the static one."""
    return record.field if record.field else record.floor


def detector_hits(record, outcomes, held=None):
    """(hits, held after the occasion) of the energy detectors.

    hits has bit A set for an enabled antenna A that delivered a burst that hit. With held
    None the detectors are the frozen ones and the floor field is ignored. With the change on,
    held holds each antenna's held decision: True when its last measured burst reached a
    floor from the descriptor. An occasion with a floor field hits at antenna A also when A's
    held decision is set. Each burst that an antenna measures (LBT clear, a burst delivered,
    enabled or not) replaces A's held decision; other occasions leave it as it is.
    """
    mask = record.mask
    hits = 0
    if held is None:
        for antenna, outcome in enumerate(outcomes):
            if not (mask >> antenna) & 1 or outcome.status != "burst" or not record.lbt:
                continue
            if hit(energy(outcome.bins), record.floor):
                hits |= 1 << antenna
        return hits, None
    after = list(held)
    floor_on = record.field != 0
    for antenna, outcome in enumerate(outcomes):
        if outcome.status != "burst" or not record.lbt:
            continue
        reached = hit(energy(outcome.bins), occasion_floor(record))
        decision = reached or (floor_on and held[antenna])
        after[antenna] = floor_on and reached
        if (mask >> antenna) & 1 and decision:
            hits |= 1 << antenna
    return hits, tuple(after)


# Held decisions after reset
NO_HOLD = (False, False, False, False)


# PACKETS AND WORDS

BIN_MARKER = 0xC3A5
DESC_MARKER = 0xD5
TYPE_DESCRIPTOR = 1
TYPE_CONFIG = 2

DEFAULT_CONFIG = {
    "floor": 0x0100,
    "factor": 0x40,
    "mask": 0xF,
    "wait": 12800,
    "timeout": 600,
}


def bin_header(tag):
    """Header word of a burst."""
    return (BIN_MARKER << 16) | (tag & 0xFF)


def bin_data(i_val, q_val):
    """Bin word from I and Q."""
    return ((i_val & 0xFFFF) << 16) | (q_val & 0xFFFF)


def descriptor_words(tag, lbt, u, ncs, floor_field=0):
    """Three words of an occasion descriptor packet."""
    header = (DESC_MARKER << 24) | (TYPE_DESCRIPTOR << 20) | 2
    payload1 = ((tag & 0xFF) << 24) | (int(bool(lbt)) << 23) | ((u & 0x3FF) << 13) | ((ncs & 0xF) << 9)
    payload2 = (floor_field & 0xFFFF) << 16
    return [header, payload1, payload2]


def config_words(floor, factor, mask, wait, timeout):
    """Three words of a configuration packet."""
    header = (DESC_MARKER << 24) | (TYPE_CONFIG << 20) | 2
    payload1 = ((floor & 0xFFFF) << 16) | ((factor & 0xFF) << 8) | (mask & 0xF)
    payload2 = ((wait & 0xFFFF) << 16) | (timeout & 0x3FF)
    return [header, payload1, payload2]


class Record:
    """One accepted descriptor with the configuration copied at acceptance.

    field is the occasion floor from the descriptor's floor field (0 for none, and always 0
    with the change off).
    """

    def __init__(self, tag, lbt, u, ncs, floor, factor, mask, field=0):
        self.tag = tag
        self.lbt = lbt
        self.u = u
        self.ncs = ncs
        self.floor = floor
        self.factor = factor
        self.mask = mask
        self.field = field


class DescriptorDecoder:
    """Descriptor port: packet checks, configuration registers and records.

    per_occasion_floor switches the late change on: records then keep the floor field.
    """

    def __init__(self, per_occasion_floor=False):
        self.per_occasion_floor = per_occasion_floor
        self.reset()

    def reset(self):
        """Reset values; the next word is taken as a header."""
        self.config = dict(DEFAULT_CONFIG)
        self.packet = []

    def word(self, data, last):
        """Take one word; returns ('record', Record), ('config', dict), ('drop', None) or None."""
        self.packet.append(data)
        if not last:
            return None
        packet = self.packet
        self.packet = []
        if len(packet) != 3:
            return ("drop", None)
        header, payload1, payload2 = packet
        kind = (header >> 20) & 0xF
        if (header >> 24) != DESC_MARKER or (header & 0xFF) != 2 or kind not in (TYPE_DESCRIPTOR, TYPE_CONFIG):
            return ("drop", None)
        if kind == TYPE_DESCRIPTOR:
            u = (payload1 >> 13) & 0x3FF
            ncs = (payload1 >> 9) & 0xF
            if not (1 <= u <= 570 and 1 <= ncs <= 8):
                return ("drop", None)
            field = field_floor(payload2 >> 16) if self.per_occasion_floor else 0
            record = Record(payload1 >> 24, (payload1 >> 23) & 1, u, ncs,
                            self.config["floor"], self.config["factor"], self.config["mask"], field)
            return ("record", record)
        self.config = {
            "floor": payload1 >> 16,
            "factor": (payload1 >> 8) & 0xFF,
            "mask": payload1 & 0xF,
            "wait": payload2 >> 16,
            "timeout": min(payload2 & 0x3FF, 600),
        }
        return ("config", dict(self.config))


def burst_dropped(words):
    """True when the top drops a burst (words as (data, last)): no marker, or last on the header."""
    header, last = words[0]
    return (header >> 16) != BIN_MARKER or last


def stored_bins(bins):
    """The 571 bins that a burst leaves in the buffer and whether its count was wrong."""
    kept = list(bins[:L]) + [(0, 0)] * max(0, L - len(bins))
    return kept, len(bins) != L


# OCCASIONS

class Outcome:
    """What happened to one occasion at one antenna."""

    def __init__(self, status="missing", bins=None, mismatch=False):
        assert status in ("burst", "missing")
        self.status = status
        self.bins = bins
        self.mismatch = mismatch


def process(record, outcomes, held=None):
    """Run decision and, for a run, (profile, exponent, noise floor, threshold, reported zones).

    held: the antennas' held decisions before the occasion with the change on, None for the
    frozen detector.
    """
    mask = record.mask
    hits, _ = detector_hits(record, outcomes, held)
    if not record.lbt or hits == 0:
        return None
    uinv = inverse_root(record.u)
    powers = []
    exps = []
    for antenna, outcome in enumerate(outcomes):
        if (mask >> antenna) & 1 and outcome.status == "burst":
            result, exp = transform(load(outcome.bins, uinv))
        else:
            result, exp = [0] * POINTS, 0
        powers.append(result)
        exps.append(exp)
    profile, exp = combine(powers, exps)
    level, threshold = noise(profile, record.ncs, record.factor)
    found = search(profile, record.ncs, threshold)
    return profile, exp, level, threshold, found


def occasion_words(record, outcomes, drops, held=None):
    """Report words of one occasion: detection words, then the summary word (held as for process)."""
    mask = record.mask
    missing = 0
    mismatch = 0
    for antenna, outcome in enumerate(outcomes):
        if not (mask >> antenna) & 1:
            continue
        if outcome.status == "missing":
            missing |= 1 << antenna
        if outcome.mismatch:
            mismatch |= 1 << antenna
    result = process(record, outcomes, held)
    words = []
    if result is None:
        exp = 0
        level = 0
        count = 0
        gated = record.lbt
    else:
        _, exp, level, _, found = result
        for v, ta, peak in found:
            words.append(detection_word(record.tag, v, ta, exp, peak))
        count = len(found)
        gated = 0
    words.append(summary_word(0, record.tag, record.lbt, gated, missing, mismatch, count, exp, drops, level))
    return words


def report_words(occasions, per_occasion_floor=False):
    """Report stream of (record, outcomes, drops) occasions in descriptor order, with no reset between them."""
    words = []
    held = NO_HOLD if per_occasion_floor else None
    for record, outcomes, drops in occasions:
        words.extend(occasion_words(record, outcomes, drops, held))
        if per_occasion_floor:
            _, held = detector_hits(record, outcomes, held)
    return words
