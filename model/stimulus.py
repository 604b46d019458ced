import cmath
import math
import random
from collections import namedtuple

FULL_SCALE = 2048
PERIOD = 256
TONE_BINS = (5, -13, 18, -27)
NOISE = 1 / FULL_SCALE

Imbalance = namedtuple("Imbalance", "gain phase skew")
NO_IMBALANCE = Imbalance(0.0, 0.0, 0.0)


def tones(seed, peak):
    # Bins of the 256-pair bank, so every bank holds whole periods. No tone sits on another's image, and the
    # bins differ modulo 4, so no quarter-period symmetry keeps quantization error out of the image bins.
    generator = random.Random(seed)
    phases = [generator.uniform(0, 2 * math.pi) for _ in TONE_BINS]
    unit = [(bin_index / PERIOD, cmath.exp(1j * phase)) for bin_index, phase in zip(TONE_BINS, phases)]
    largest = max(max(abs(value.real), abs(value.imag))
                  for value in (evaluate(unit, n / 16) for n in range(16 * PERIOD)))
    return [(frequency, amplitude * peak / largest) for frequency, amplitude in unit]


def evaluate(tone_set, time):
    return sum(amplitude * cmath.exp(2j * math.pi * frequency * time) for frequency, amplitude in tone_set)


def quantize(level):
    return max(-FULL_SCALE, min(FULL_SCALE - 1, round(level * FULL_SCALE)))


def observe(tone_set, length, loop_gain, imbalance, seed):
    # Q path sampled tau later, with its own gain and a phase error, after the loop gain
    generator = random.Random(seed)
    pairs = []
    for n in range(length):
        reference = evaluate(tone_set, n)
        looped = loop_gain * reference
        delayed = loop_gain * evaluate(tone_set, n + imbalance.skew)
        observed_i = looped.real + generator.gauss(0, NOISE)
        observed_q = (1 + imbalance.gain) * delayed.imag - imbalance.phase * looped.real + generator.gauss(0, NOISE)
        pairs.append((quantize(observed_i), quantize(observed_q), quantize(reference.real), quantize(reference.imag)))
    return pairs


def full_scale_gain(tone_set, imbalance, rotation):
    # loop gain with the given phase rotation that puts the observed peak at full scale
    peak = 0.0
    for n in range(PERIOD):
        looped = rotation * evaluate(tone_set, n)
        delayed = rotation * evaluate(tone_set, n + imbalance.skew)
        observed_q = (1 + imbalance.gain) * delayed.imag - imbalance.phase * looped.real
        peak = max(peak, abs(looped.real), abs(observed_q))
    return rotation * (FULL_SCALE - 1) / FULL_SCALE / peak


def image_level(samples, start, length):
    desired = 0.0
    image = 0.0
    for bin_index in TONE_BINS:
        frequency = bin_index / PERIOD
        wanted = sum(complex(*samples[n]) * cmath.exp(-2j * math.pi * frequency * n)
                     for n in range(start, start + length))
        mirrored = sum(complex(*samples[n]) * cmath.exp(2j * math.pi * frequency * n)
                       for n in range(start, start + length))
        desired += abs(wanted) ** 2
        image += abs(mirrored) ** 2
    return 10 * math.log10(image / desired)
