"""Self-test of the reference model, run as python3 model/test_model.py."""
import cmath
import math
import random
import sys

import caf_model as model
from prototype import prototype

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


# FFT AGAINST A FLOATING DFT

def dft(v):
    return [sum(complex(*v[p]) * cmath.exp(-2j * math.pi * p * k / 16) for p in range(16)) for k in range(16)]


rng = random.Random(7)
worst = 0.0
for trial in range(2000):
    if trial < 4:
        corner = [(-2048, -2048), (2047, 2047), (-2048, 2047), (2047, -2048)][trial]
        v = [corner] * 16
    else:
        v = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(16)]
    fixed = model.fft16(v)
    for k, exact in enumerate(dft(v)):
        worst = max(worst, abs(fixed[k][0] - exact.real), abs(fixed[k][1] - exact.imag))
print("FFT worst component error against the DFT: %.3f" % worst)
check(worst <= 3.0, "FFT error %.3f above 3" % worst)
impulse = [(1000, -300)] + [(0, 0)] * 15
check(model.fft16(impulse) == [(1000, -300)] * 16, "FFT of an impulse is not flat")
check(model.fft16([(5, 3)] * 16)[0] == (80, 48), "FFT of a constant misses bin 0")


# FILTER BANK AGAINST THE FLOATING FORMULA

taps = prototype()


def formula(samples, k, p):
    total = [0.0, 0.0]
    for t in range(4):
        if k - 16 * t >= 0:
            for c in range(2):
                total[c] += taps[16 * t + 15 - p] * samples[k - 16 * t][c]
    return [value / 2 ** 15 for value in total]


length = 40 * 16 + 5
a_samples = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(length)]
b_samples = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)) for _ in range(length)]
restart = 16 * 10 + 7
pairs = [(int(k == restart), a_samples[k], b_samples[k]) for k in range(length)]
frames = model.filter_bank(pairs)
starts = [first for first, _, _ in frames]
check(starts[:10] == [16 * n for n in range(10)], "frames before the restart misplaced")
check(starts[10:] == [restart + 16 * n for n in range(len(starts) - 10)], "partial frame not dropped")
filter_error = 0.0
for first, branches_a, branches_b in frames:
    for p in range(16):
        for samples, branches in ((a_samples, branches_a), (b_samples, branches_b)):
            exact = formula(samples, first + p, p)
            filter_error = max(filter_error, abs(branches[p][0] - exact[0]), abs(branches[p][1] - exact[1]))
check(filter_error <= 0.5, "filter bank differs from its formula by %.3f" % filter_error)

# A tone at the centre of subband k must come out in subband k.
for subband in range(16):
    tone = [cmath.exp(2j * math.pi * subband * k / 16) * 1500 for k in range(16 * 12)]
    tone = [(round(x.real), round(x.imag)) for x in tone]
    pairs = [(0, x, (0, 0)) for x in tone]
    first, branches, _ = model.filter_bank(pairs)[-1]
    energy = [xr * xr + xi * xi for xr, xi in model.fft16(branches)]
    loudest = max(range(16), key=lambda k: energy[k])
    rest = max(energy[k] for k in range(16) if k != subband)
    check(loudest == subband, "tone of subband %d lands in subband %d" % (subband, loudest))
    check(energy[subband] > 1000 * rest, "tone of subband %d leaks %.1f dB" % (subband, 10 * math.log10(rest / energy[subband])))


# REQUANTIZATION AND MAGNITUDE

for value, shift, expected in [(0, 0, 0), (127, 0, 127), (128, 0, 127), (-129, 0, -128), (5, 1, 3), (-5, 1, -2),
                               (-6, 2, -1), (-7, 2, -2), (4095, 5, 127), (4063, 5, 127), (4062, 5, 127),
                               (4047, 5, 126), (-4112, 5, -128), (-65536, 15, -2), (65535, 15, 2)]:
    check(model.requantize(value, shift) == expected, "requantize(%d, %d) != %d" % (value, shift, expected))
check(model.magnitude(-7, 3) == 8 and model.magnitude(3, -7) == 8 and model.magnitude(-5, -5) == 7, "magnitude")
check(model.accumulate(model.POWER_MAX - 5, 3) == model.POWER_MAX - 2, "accumulate below the clamp")
check(model.accumulate(model.POWER_MAX - 5, 1 << 20) == model.POWER_MAX, "accumulate does not saturate")


# CORRELATION PEAK ON A KNOWN DELAY

def noise_stream(delay_frames, tuser_pair, pairs_total, seed):
    local = random.Random(seed)
    source = [(local.randrange(-900, 900), local.randrange(-900, 900)) for _ in range(pairs_total + 16 * delay_frames)]
    stream = []
    for k in range(pairs_total):
        stream.append(model.pack_pair(k == tuser_pair, source[k], source[k + 16 * delay_frames]))
    return stream


grid = model.Search(bulk_delay=0, mask=0xFFFF, lag_start=0, lag_stride=4, dwell=1, warmup=3, levels=1, requant=6)
stream = noise_stream(37, 230, 230 + 4 * 512 + 50, 11)
run = model.run_search(stream, grid, 20)
best = run["levels"][0]["merged"]
check(all(entry[2] == 37 for entry in best), "delay of 37 samples not found: %s" % [entry[2] for entry in best])
check(run["levels"][0]["start"] == 230 and run["levels"][0]["last"] == 230 + 4 * 512 - 1, "window placement")
poisoned = model.run_search(stream, grid, 20, poison_seed=3)
check(poisoned["result"] == run["result"], "result depends on undefined filter history")


# RANKING AND CHAIN MERGE

for trial in range(200):
    cells = {}
    for subband in range(16):
        for lag in rng.sample(range(193), 64):
            cells[subband, lag] = rng.choice([0, 1, 2, rng.randrange(1 << 32)])
    mask = rng.randrange(1, 1 << 16)
    merged = model.chain_merge([model.partition_list(cells, part, mask) for part in range(4)])
    enabled = sorted(((-power, subband, lag) for (subband, lag), power in cells.items() if mask >> subband & 1))
    check([(entry[1], entry[2], entry[3]) for entry in merged] == [(s, l, -p) for p, s, l in enabled[:8]],
          "chain merge differs from a global sort")
ties = {(subband, lag): 0 for subband in (1, 2, 5) for lag in range(64)}
merged = model.chain_merge([model.partition_list(ties, part, 0x0026) for part in range(4)])
check(merged == [(True, 1, lag, 0) for lag in range(8)], "ties not ranked by subband then lag")
check(model.partition_list(ties, 3, 0xFFFF) == [model.INVALID] * 8, "empty partition list not invalid")
check([model.deal(subband) for subband in (0, 5, 10, 15)] == [(0, 0), (1, 1), (2, 2), (3, 3)], "dealing")


# NEXT WINDOW

lanes = model.LANES
half = lanes >> 1
first = {"bulk_delay": 1000, "mask": 0xFFFF, "lag_start": 0, "lag_stride": 12, "level": 0}
# stride 12 halves to 6, span 90 + LANES - 1, limit 90, centre L - 42 - (LANES >> 1)
for lag, expected in [(171, (1000 + 16 * (171 - 42 - half - 90), 90, 6)),
                      (100, (1000, 100 - 42 - half, 6)),
                      (20, (1000 + 16 * (20 - 42 - half), 0, 6))]:
    following = model.next_window(first, first, [(True, 3, lag, 9)] + [(True, 10, 0, 1)] * 7)
    got = (following["bulk_delay"], following["lag_start"], following["lag_stride"])
    check(got == expected, "next window after lag %d: %s, expected %s" % (lag, got, expected))
    check(following["mask"] == 0x0408 and following["level"] == 1, "next window mask or level")

# Stride 6 drops to LANES, so the limit is 180 + LANES - 1 - (16 LANES - 1) and the centre clamps to it.
second = {"bulk_delay": 1560, "mask": 0x0408, "lag_start": 90, "lag_stride": 6, "level": 1}
following = model.next_window(second, first, [(True, 3, 183, 9)] + [model.INVALID] * 7)
limit = 180 - 15 * lanes
centre = 183 - 7 * lanes - half
check(centre > limit, "second zoom does not reach its limit")
check((following["lag_start"], following["lag_stride"], following["bulk_delay"], following["mask"])
      == (limit, lanes, 1560 + 16 * (centre - limit), 0x0008), "second zoom clamp")

# The contiguous grid whose largest lag is exactly 192 keeps its start.
widest = model.MAX_LAG - 15 * lanes - (lanes - 1)
contiguous = {"bulk_delay": -8388608, "mask": 1, "lag_start": widest, "lag_stride": lanes, "level": 0}
following = model.next_window(contiguous, contiguous, [(True, 0, 192, 9)] + [model.INVALID] * 7)
check((following["lag_start"], following["lag_stride"], following["bulk_delay"])
      == (widest, lanes, -8388608 + 16 * (192 - 7 * lanes - half - widest)), "contiguous grid clamp")


# START CHECKS

def search(**fields):
    base = dict(bulk_delay=0, mask=1, lag_start=0, lag_stride=4, dwell=1, warmup=3, levels=1, requant=0)
    base.update(fields)
    return model.Search(**base)


# At stride 4 the largest lag is lag_start + 59 + LANES, so 133 - LANES is the last start that keeps it
# within 192 and 34 - LANES the last one that a warm-up of 3 covers.
for fields, options, reason in [({}, {}, 0),
                                ({"lag_stride": lanes - 1}, {}, 1),
                                ({"lag_stride": lanes - 1, "mask": 0}, {}, 1),
                                ({"lag_stride": lanes}, {}, 0),
                                ({"lag_start": 133 - lanes, "warmup": 7}, {}, 0),
                                ({"lag_start": 134 - lanes, "warmup": 7}, {}, 2),
                                ({"lag_start": 133 - lanes, "warmup": 6}, {}, 3),
                                ({"lag_start": 34 - lanes, "warmup": 3}, {}, 0),
                                ({"lag_start": 35 - lanes, "warmup": 3}, {}, 3),
                                ({"lag_start": widest, "lag_stride": lanes, "warmup": 7}, {}, 0),
                                ({"lag_start": widest + 1, "lag_stride": lanes, "warmup": 7}, {}, 2),
                                ({"mask": 0}, {}, 4),
                                ({"dwell": 0}, {}, 5),
                                ({"dwell": 1024}, {}, 0),
                                ({"dwell": 1025}, {}, 5),
                                ({"levels": 0}, {}, 6),
                                ({"levels": 8}, {}, 0),
                                ({"levels": 9}, {}, 6),
                                ({}, {"pending": True}, 7),
                                ({}, {"crossing_reset": True}, 8),
                                ({"mask": 0}, {"crossing_reset": True}, 8),
                                ({}, {"pending": True, "crossing_reset": True}, 8)]:
    got = model.start_reason(search(**fields), **options)
    check(got == reason, "start check %s %s gives %d, expected %d" % (fields, options, got, reason))


# BEATS AND REGISTERS

window = {"bulk_delay": -2, "mask": 0x0F0F, "lag_start": 40, "lag_stride": 5, "level": 3}
check(model.request_beat(window) == 0xFFFFFE0F0F280530, "request beat layout")
check(model.decode_request(0xFFFFFE0F0F280530) == window, "request beat decode")
check(model.candidate_beat((True, 13, 192, 0xDEADBEEF)) == 0x8DC00000DEADBEEF, "candidate beat layout")
check(model.candidate_beat(model.INVALID) == 0, "invalid candidate beat")
check(model.pack_pair(1, (-1, 2), (3, -2048)) == 0x1800003002FFF, "pair layout")
check(model.unpack_pair(0x1800003002FFF) == (1, (-1, 2), (3, -2048)), "pair decode")
registers = dict(search(bulk_delay=-5, mask=0x8001, warmup=9, dwell=1024, levels=8, requant=15).register_writes())
check(model.Search.from_registers(registers) == search(bulk_delay=-5, mask=0x8001, warmup=9, dwell=1024,
                                                       levels=8, requant=15), "register round trip")
check(model.Search.from_registers({}) == search(mask=0, lag_stride=0, warmup=7), "register reset values")

if failures:
    print("%d check(s) failed" % len(failures))
    sys.exit(1)
print("all model checks passed")
