"""Bit-exact reference model of the Emmental-CAF datapath, search sequence and start checks."""
import os
import random
import re
import sys
from dataclasses import dataclass

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from prototype import prototype  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def package_constant(name):
    path = os.path.join(ROOT, "rtl", "caf_pkg.sv")
    with open(path) as source:
        match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, source.read())
    if match is None:
        raise RuntimeError("%s not found in %s" % (name, path))
    return int(match.group(1))


# SIZES
LANES = package_constant("LANES")
CLUSTERS = package_constant("CLUSTERS")
MAX_LAG = package_constant("MAX_LAG")
BRANCHES = package_constant("BRANCHES")
SEGMENT = package_constant("SEGMENT_SAMPLES")
PARTITIONS = package_constant("PARTITIONS")
SUBBANDS = BRANCHES
LIST_LENGTH = 8
FRAME_PAIRS = BRANCHES
SEGMENT_PAIRS = SEGMENT * FRAME_PAIRS
HISTORY_PAIRS = 3 * FRAME_PAIRS           # pairs reached back by the oldest filter tap
POWER_MAX = (1 << 32) - 1

# The request timing is not modelled. A window tuser must fall at least this many pairs
# after the setup pair or the previous window's last dwell pair, as the test cases do.
START_GUARD = 200
REQUEST_GUARD = 560

PROTOTYPE = prototype()
TWIDDLES = [(16384, 0), (15137, 6270), (11585, 11585), (6270, 15137), (0, 16384),
            (-6270, 15137), (-11585, 11585), (-15137, 6270), (-16384, 0), (-15137, -6270)]

# REGISTER OFFSETS
REG_CTRL = 0x004
REG_IRQ_ENABLE = 0x010
REG_BULK_DELAY = 0x020
REG_MASK = 0x024
REG_GRID = 0x028
REG_DWELL = 0x02C
REG_LEVELS = 0x030
REG_REQUANT = 0x034
REG_RESULT_BULK = 0x040


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


# SEARCH PARAMETERS

@dataclass
class Search:
    bulk_delay: int                        # pairs, signed 24 bit
    mask: int
    lag_start: int
    lag_stride: int
    dwell: int
    warmup: int
    levels: int
    requant: int

    def largest_lag(self):
        return self.lag_start + (CLUSTERS - 1) * self.lag_stride + LANES - 1

    def register_writes(self):
        return [(REG_BULK_DELAY, self.bulk_delay & 0xFFFFFF),
                (REG_MASK, self.mask),
                (REG_GRID, self.lag_start | self.lag_stride << 8),
                (REG_DWELL, self.dwell | self.warmup << 16),
                (REG_LEVELS, self.levels),
                (REG_REQUANT, self.requant)]

    @classmethod
    def from_registers(cls, registers):
        value = {REG_BULK_DELAY: 0, REG_MASK: 0, REG_GRID: 0, REG_DWELL: 1 | 7 << 16,
                 REG_LEVELS: 1, REG_REQUANT: 0}
        value.update(registers)
        return cls(bulk_delay=sign_extend(value[REG_BULK_DELAY], 24),
                   mask=value[REG_MASK] & 0xFFFF,
                   lag_start=value[REG_GRID] & 0xFF,
                   lag_stride=value[REG_GRID] >> 8 & 0xFF,
                   dwell=value[REG_DWELL] & 0x7FF,
                   warmup=value[REG_DWELL] >> 16 & 0xF,
                   levels=value[REG_LEVELS] & 0xF,
                   requant=value[REG_REQUANT] & 0xF)


# START CHECKS

def start_reason(search, pending=False, crossing_reset=False):
    """Reason code of a start write, 0 when the start is accepted."""
    largest = search.largest_lag()
    if crossing_reset:
        return 8
    if search.lag_stride < LANES:
        return 1
    if largest > MAX_LAG:
        return 2
    if search.warmup < (largest + 3 + SEGMENT - 1) // SEGMENT:
        return 3
    if search.mask == 0:
        return 4
    if search.dwell == 0 or search.dwell > 1024:
        return 5
    if search.levels == 0 or search.levels > 8:
        return 6
    if pending:
        return 7
    return 0


# SAMPLE PAIRS

def unpack_channel(word):
    return (sign_extend(word, 12), sign_extend(word >> 12, 12))


def pack_channel(sample):
    return (sample[0] & 0xFFF) | (sample[1] & 0xFFF) << 12


def pack_pair(tuser, a, b):
    return int(bool(tuser)) << 48 | pack_channel(b) << 24 | pack_channel(a)


def unpack_pair(word):
    return (word >> 48 & 1, unpack_channel(word), unpack_channel(word >> 24))


# POLYPHASE FILTER BANK

def filter_bank(pairs, poison_seed=None):
    """Complete frames of the stream as (first pair, A branches, B branches).

    pairs holds (tuser, a, b) with a and b as (I, Q). Pairs before reset read as zero.
    With poison_seed, every history tap of a frame that begins within 48 pairs of
    reset or of a tuser pair is replaced by a random value, to show that no result
    depends on history words the specification leaves undefined.
    """
    poison = random.Random(poison_seed) if poison_seed is not None else None
    channels = ([pair[1] for pair in pairs], [pair[2] for pair in pairs])
    frames = []
    phase = 0
    frame_start = 0
    restart = 0
    branches = ([], [])
    for k, pair in enumerate(pairs):
        if k == 0 or pair[0]:
            phase = 0
            frame_start = k
            restart = k
            branches = ([], [])
        poisoned = poison is not None and frame_start - restart < HISTORY_PAIRS
        for channel, samples in enumerate(channels):
            sums = [0, 0]
            for t in range(4):
                if t == 0:
                    x = samples[k]
                elif poisoned:
                    x = (poison.randrange(-2048, 2048), poison.randrange(-2048, 2048))
                elif k - 16 * t >= 0:
                    x = samples[k - 16 * t]
                else:
                    x = (0, 0)
                tap = PROTOTYPE[16 * t + BRANCHES - 1 - phase]
                sums[0] += tap * x[0]
                sums[1] += tap * x[1]
            v = ((sums[0] + (1 << 14)) >> 15, (sums[1] + (1 << 14)) >> 15)
            assert fits(v[0], 12) and fits(v[1], 12)
            branches[channel].append(v)
        phase += 1
        if phase == BRANCHES:
            frames.append((frame_start, branches[0], branches[1]))
            phase = 0
            frame_start = k + 1
            branches = ([], [])
    return frames


# FFT

def times_minus_j(value, power):
    real, imag = value
    for _ in range(power & 3):
        real, imag = imag, -real
    return (real, imag)


def fft16(v):
    """16-point DFT of the branch outputs, radix 4 with rounded twiddles."""
    z = [[None] * 4 for _ in range(4)]
    for p0 in range(4):
        for k0 in range(4):
            yr = 0
            yi = 0
            for p1 in range(4):
                term = times_minus_j(v[4 * p1 + p0], p1 * k0)
                yr += term[0]
                yi += term[1]
            assert fits(yr, 15) and fits(yi, 15)
            c, s = TWIDDLES[p0 * k0]
            z[p0][k0] = ((yr * c + yi * s + 8192) >> 14, (yi * c - yr * s + 8192) >> 14)
    x = [None] * 16
    for k0 in range(4):
        for k1 in range(4):
            xr = 0
            xi = 0
            for p0 in range(4):
                term = times_minus_j(z[p0][k0], p0 * k1)
                xr += term[0]
                xi += term[1]
            assert fits(xr, 17) and fits(xi, 17)
            x[k0 + 4 * k1] = (xr, xi)
    return x


# REQUANTIZATION

def requantize(value, shift):
    bias = 1 << (shift - 1) if shift > 0 else 0
    return max(-128, min(127, (value + bias) >> shift))


def subband_frames(pairs, shift, poison_seed=None):
    """Requantized subband samples of every complete frame, keyed by its first pair."""
    samples = {}
    for first, branches_a, branches_b in filter_bank(pairs, poison_seed):
        spectra = []
        for branches in (branches_a, branches_b):
            spectra.append([(requantize(xr, shift), requantize(xi, shift)) for xr, xi in fft16(branches)])
        samples[first] = spectra
    return samples


# CORRELATION AND POWER CELLS

def magnitude(cr, ci):
    big = max(abs(cr), abs(ci))
    small = min(abs(cr), abs(ci))
    return big + (small >> 1)


def accumulate(power, value):
    return min(POWER_MAX, power + value)


def correlate(a, b, first, lag):
    """Complex sum of a[n] conj(b[n - lag]) over the 32 samples of a segment."""
    cr = 0
    ci = 0
    for n in range(first, first + SEGMENT):
        ar, ai = a[n]
        br, bi = b[n - lag]
        cr += ar * br + ai * bi
        ci += ai * br - ar * bi
    assert fits(cr, 22) and fits(ci, 22)
    return cr, ci


def grid_lags(search):
    return [(cluster, lane, search.lag_start + cluster * search.lag_stride + lane)
            for cluster in range(CLUSTERS) for lane in range(LANES)]


def power_cells(a_samples, b_samples, search):
    """Accumulated power of every cell, keyed by (global subband, lag)."""
    cells = {}
    for subband in range(SUBBANDS):
        a = [frame[subband] for frame in a_samples]
        b = [frame[subband] for frame in b_samples]
        for q in range(search.warmup, search.warmup + search.dwell):
            for _, _, lag in grid_lags(search):
                assert SEGMENT * q - lag >= 3
                value = magnitude(*correlate(a, b, SEGMENT * q, lag))
                if q == search.warmup:
                    cells[subband, lag] = value
                else:
                    cells[subband, lag] = accumulate(cells[subband, lag], value)
    return cells


# RANKING

INVALID = (False, 0, 0, 0)                 # (valid, subband, lag, power)


def rank_key(entry):
    valid, subband, lag, power = entry
    return (not valid, -power, subband, lag)


def best_eight(entries):
    return sorted(entries, key=rank_key)[:LIST_LENGTH] + [INVALID] * max(0, LIST_LENGTH - len(entries))


def deal(subband):
    """Partition and local subband of a global subband."""
    return subband % PARTITIONS, subband // PARTITIONS


def partition_list(cells, part, mask):
    entries = [(True, subband, lag, power) for (subband, lag), power in cells.items()
               if deal(subband)[0] == part and mask >> subband & 1]
    return best_eight(entries)


def chain_merge(lists):
    merged = [INVALID] * LIST_LENGTH
    for own in lists:
        merged = best_eight(merged + own)
    return merged


# NEXT WINDOW

def next_window(window, first, merged):
    """Request fields of the next level from the current window and the merged list."""
    valid, _, best_lag, _ = merged[0]
    assert valid
    stride = max(LANES, window["lag_stride"] >> 1)
    span = (CLUSTERS - 1) * stride + LANES - 1
    limit = first["lag_start"] + (CLUSTERS - 1) * first["lag_stride"] + LANES - 1 - span
    centre = best_lag - 7 * stride - (LANES >> 1)
    start = min(max(centre, 0), limit)
    mask = 0
    for entry in merged:
        if entry[0]:
            mask |= 1 << entry[1]
    return {"bulk_delay": sign_extend(window["bulk_delay"] + 16 * (centre - start), 24),
            "mask": mask,
            "lag_start": start,
            "lag_stride": stride,
            "level": window["level"] + 1,
            "centre": centre}


# BEATS

def request_beat(window):
    return ((window["bulk_delay"] & 0xFFFFFF) << 40 | window["mask"] << 24 | window["lag_start"] << 16
            | window["lag_stride"] << 8 | window["level"] << 4)


def decode_request(beat):
    return {"bulk_delay": sign_extend(beat >> 40, 24), "mask": beat >> 24 & 0xFFFF,
            "lag_start": beat >> 16 & 0xFF, "lag_stride": beat >> 8 & 0xFF, "level": beat >> 4 & 0xF}


def candidate_beat(entry):
    valid, subband, lag, power = entry
    if not valid:
        return 0
    return 1 << 63 | subband << 56 | lag << 48 | power


# SEARCH SEQUENCE

def window_frames(samples, tusers, tuser, length):
    """First pair of a window after restarts, and its frames in order."""
    start = tuser
    while True:
        restarts = [k for k in tusers if start < k < start + length * FRAME_PAIRS]
        if not restarts:
            break
        start = restarts[0]
    frames = []
    for n in range(length):
        first = start + n * FRAME_PAIRS
        if first not in samples:
            raise ValueError("stream ends inside the window that starts at pair %d" % start)
        frames.append(samples[first])
    return start, frames


def run_search(stream, search, start_pair, poison_seed=None):
    """Run one search over a stream of 49-bit pair words, started after pair start_pair."""
    pairs = [unpack_pair(word) for word in stream]
    tusers = [k for k, pair in enumerate(pairs) if pair[0]]
    samples = subband_frames(pairs, search.requant, poison_seed)
    length = SEGMENT * (search.warmup + search.dwell)

    window = {"bulk_delay": search.bulk_delay, "mask": search.mask, "lag_start": search.lag_start,
              "lag_stride": search.lag_stride, "level": 0, "centre": search.lag_start}
    first = dict(window)
    taken_after = start_pair
    guard = START_GUARD
    levels = []
    while True:
        ambiguous = [k for k in tusers if taken_after < k < taken_after + guard]
        if ambiguous:
            raise ValueError("tuser at pair %d may come before the request is taken" % ambiguous[0])
        later = [k for k in tusers if k >= taken_after + guard]
        if not later:
            raise ValueError("no tuser for level %d" % window["level"])
        start, frames = window_frames(samples, tusers, later[0], length)
        last = start + length * FRAME_PAIRS - 1

        grid = Search(window["bulk_delay"], window["mask"], window["lag_start"], window["lag_stride"],
                      search.dwell, search.warmup, search.levels, search.requant)
        cells = power_cells([frame[0] for frame in frames], [frame[1] for frame in frames], grid)
        lists = [partition_list(cells, part, window["mask"]) for part in range(PARTITIONS)]
        merged = chain_merge(lists)
        levels.append({"window": window, "request": request_beat(window), "tuser": later[0],
                       "start": start, "last": last, "cells": cells, "lists": lists, "merged": merged})

        if window["level"] + 1 == search.levels:
            break
        window = next_window(window, first, merged)
        taken_after = last
        guard = REQUEST_GUARD

    return {"levels": levels,
            "requests": [level["request"] for level in levels],
            "result": [candidate_beat(entry) for entry in levels[-1]["merged"]],
            "result_bulk": levels[-1]["window"]["bulk_delay"]}
