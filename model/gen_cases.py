import argparse
import cmath
import math
import os
import random

import fir
import fp32
import kalman
import stimulus

TAPS = 6
CONTEXT = 5
S_MIN_RESET = 0x33800000
CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases")

WORKLOAD_LOOP_GAIN = 0.9 * cmath.exp(1j * math.radians(10))
WORKLOAD_IMBALANCE = stimulus.Imbalance(0.04, 0.03, 0.1)
LOOPGAIN_LOOP_GAIN = 10 ** (1 / 20) * cmath.exp(1j * math.radians(10))
FULL_SCALE_IMBALANCE = stimulus.Imbalance(-0.03, 0.02, 0.05)


def settings(q, r, p_init):
    return kalman.Settings(fp32.from_float(q), fp32.from_float(r), fp32.from_float(p_init), S_MIN_RESET)


WORKLOAD_SETTINGS = settings(1e-9, 1e-6, 1e-2)
ZERO_REF_SETTINGS = settings(1e-9, 0.0, 1e-2)
HUGE_P_SETTINGS = settings(1e-9, 1e-6, 1e30)


# STREAMS
def workload_stream(banks):
    return stimulus.observe(stimulus.tones(11, 0.6), banks * kalman.PAIRS_PER_BANK, WORKLOAD_LOOP_GAIN,
                            WORKLOAD_IMBALANCE, 21)


def loopgain_stream(banks):
    return stimulus.observe(stimulus.tones(12, 0.6), banks * kalman.PAIRS_PER_BANK, LOOPGAIN_LOOP_GAIN,
                            stimulus.NO_IMBALANCE, 22)


def zero_ref_stream():
    observed = stimulus.observe(stimulus.tones(13, 0.6), kalman.PAIRS_PER_BANK, WORKLOAD_LOOP_GAIN,
                                WORKLOAD_IMBALANCE, 23)
    return [(obs_i, obs_q, 0, 0) for obs_i, obs_q, _, _ in observed]


def full_scale_stream(length):
    tone_set = stimulus.tones(17, 0.6)
    loop_gain = stimulus.full_scale_gain(tone_set, FULL_SCALE_IMBALANCE, 1)
    return stimulus.observe(tone_set, length, loop_gain, FULL_SCALE_IMBALANCE, 24)


def run_banks(pairs, bank_settings, taps):
    state = kalman.initial_state(bank_settings.p_init)
    results = []
    for start in range(0, len(pairs), kalman.PAIRS_PER_BANK):
        result = kalman.run_bank(state, pairs[start:start + kalman.PAIRS_PER_BANK], bank_settings, taps)
        results.append(result)
        state = result.state
    return results


# FLOATING-POINT CORNERS
# With Q = 0, R = 0, a power-of-two P_INIT and a pair whose h has one non-zero component that is a power of two,
# S = P h^2, K = 1/h and theta = z/h are exact, and the update clears that row of P. After the first bank every
# row is clear, so the later banks leave the state alone and only their gain estimates change.
CORNERS_SETTINGS = kalman.Settings(fp32.POSITIVE_ZERO, fp32.POSITIVE_ZERO, fp32.ONE, S_MIN_RESET)
SKEW_PAIR = 39
GAIN_PAIR = 40
PHASE_PAIR = 120


def empty_bank():
    return [[0, 0, 0, 0] for _ in range(kalman.PAIRS_PER_BANK)]


def ties_bank():
    # tau = 5/512 from pair 39, g = -2047/1024 from pair 40 and phi = -4 from pair 120, so the tap parts
    # times 1024 are tq = 2.5, hg = 2047.5, gr = -1023.5 and ph = -2048
    bank = empty_bank()
    bank[GAIN_PAIR][3] = 1024
    bank[SKEW_PAIR][1] = 5
    bank[GAIN_PAIR][1] = -1023
    bank[PHASE_PAIR][2] = 256
    bank[PHASE_PAIR][0] = 256
    bank[PHASE_PAIR][1] = 1024
    return bank


def full_scale_bank():
    # SII and SYI sit at both ends of the sums' range. One Q sample of 2046 keeps SII SQQ - SIQ^2 positive, but
    # the rounded sums give det = 0 with nr and ni not zero.
    bank = empty_bank()
    for pair in bank:
        pair[0] = 2047
        pair[2] = -2048
        pair[3] = 2047
    bank[128][3] = 2046
    return bank


def sum_of_squares(total):
    # roots of at most 2047, the last one 1 for the final adjustment of a correlation
    roots = []
    total -= 1
    while total > 0:
        root = min(2047, math.isqrt(total))
        roots.append(root)
        total -= root * root
    return roots + [1]


def fit_observations(roots, target):
    observations = []
    for root in roots:
        observation = max(-2048, min(2047, round(target / root)))
        observations.append(observation)
        target -= observation * root
    assert target == 0
    return observations


def bank_with_sums(sii, sqq, siq, syi, syq):
    # one pair with both reference parts for SIQ, then pairs with one reference part each
    bank = empty_bank()
    cross = (1, siq) if siq else (0, 0)
    assert abs(siq) <= 2047
    i_roots = sum_of_squares(sii - cross[0] ** 2)
    q_roots = sum_of_squares(sqq - cross[1] ** 2)
    bank[0][2:4] = cross
    index = 1
    for root, observation in zip(i_roots, fit_observations(i_roots, syi)):
        bank[index][0] = observation
        bank[index][2] = root
        index += 1
    for root, observation in zip(q_roots, fit_observations(q_roots, syq)):
        bank[index][0] = observation
        bank[index][3] = root
        index += 1
    assert index <= kalman.PAIRS_PER_BANK
    return bank


def partly_below_sums():
    # det = fii fqq - 576: 576 = 2^9 + 2^6 and the product's last place is 2^8, so 2^6 lies below the guard
    # bit. fii fqq - 512 is an exact tie that would round up to even, and the sticky bit rounds it down.
    # nr = fyi fqq + 120 with 120 wholly below the guard bit and fyi fqq an exact tie that would round down to
    # even, so the sticky bit rounds it up. SII and SYI are rounding ties of the conversion, SQQ rounds up.
    odd = (3 << 21) | 1
    while True:
        mantissa_i = 2 * odd
        mantissa_q = ((1 << 23) + (1 << 22) + 1) * pow(odd, -1, 1 << 24) % (1 << 24)
        if (mantissa_q >= 1 << 23 and 3 * mantissa_q < 1 << 25 and not (3 * mantissa_q) & 2
                and mantissa_i * mantissa_q >= 1 << 47):
            break
        odd += 2
    return 16 * mantissa_i - 8, 16 * mantissa_q - 7, -24, -(3 << 26) - 8, -5


def last_place_sums():
    # det = fii fqq - 1 with t1 = 1 at the product's last place, nothing below it, and an exact tie that
    # rounds up to even
    sii = (11 << 20) | 1
    while True:
        sqq = ((1 << 24) + (1 << 23) + 1) * pow(sii, -1, 1 << 25) % (1 << 25)
        if sqq >= 1 << 23 and sqq < 1 << 24 and sii * sqq >= 1 << 47:
            break
        sii += 2
    return sii, sqq, 1, 1024 * (sii * 9 // 10240), -1024


def corners_stream():
    banks = [ties_bank(), full_scale_bank(), bank_with_sums(*partly_below_sums()),
             bank_with_sums(*last_place_sums())]
    return [tuple(pair) for bank in banks for pair in bank]


# FILTER STIMULI
def full_scale_input():
    observed = [(obs_i, obs_q) for obs_i, obs_q, _, _ in full_scale_stream(512)]
    generator = random.Random(31)
    gaps = {40, 41, 97, 200, 201, 202, 203, 204, 350}
    samples = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(8)]
    valid = [False] * 8
    for index, sample in enumerate(observed):
        samples.append((generator.randint(-2048, 2047), generator.randint(-2048, 2047)) if index in gaps else sample)
        valid.append(index not in gaps)

    # extreme samples, alternating to drive the skew taps hardest
    extremes = [-2048, -2047, 2047]
    for sample_i in extremes:
        for sample_q in extremes:
            for sign in (1, -1, 1, -1):
                samples.append((min(2047, max(-2048, sign * sample_i)), min(2047, max(-2048, sign * sample_q))))
                valid.append(True)
    return samples, valid


def saturate_taps():
    generator = random.Random(32)

    def part():
        return generator.choice([-2048, 2047, generator.randint(-2048, 2047)])
    direct = [(part(), part()) for _ in range(TAPS)]
    conjugate = [(part(), part()) for _ in range(TAPS)]
    return direct, conjugate


def saturate_input():
    generator = random.Random(33)
    samples = []
    valid = []
    for index in range(1000):
        if generator.random() < 0.3:
            samples.append((generator.choice([-2048, 2047]), generator.choice([-2048, 2047])))
        else:
            samples.append((generator.randint(-2048, 2047), generator.randint(-2048, 2047)))
        valid.append(index >= 8 and generator.random() > 0.05)
    return samples, valid


# FILES
def write_lines(folder, name, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(os.path.join(folder, name), "w") as handle:
        for number in values:
            handle.write("%0*x\n" % (digits, number & mask))


def pair_word(pair):
    obs_i, obs_q, ref_i, ref_q = pair
    return ((ref_q & 0xFFF) << 36) | ((ref_i & 0xFFF) << 24) | ((obs_q & 0xFFF) << 12) | (obs_i & 0xFFF)


def write_kalman_case(folder, name, pairs, bank_settings):
    results = run_banks(pairs, bank_settings, TAPS)
    banks = len(results)
    write_lines(folder, name + "_pairs.hex", [pair_word(pair) for pair in pairs], 12)
    write_lines(folder, name + "_settings.hex",
                [bank_settings.q, bank_settings.r, bank_settings.p_init, bank_settings.s_min, CONTEXT, banks], 8)

    states = list(kalman.initial_state(bank_settings.p_init))
    counts = []
    words = []
    for result in results:
        states += result.state
        counts += [result.updates, result.nonfinite, result.gain_re, result.gain_im]
        if result.direct is None:
            words += [0, 0]
        else:
            words += [fir.pack_taps(result.direct), fir.pack_taps(result.conjugate)]
    write_lines(folder, name + "_state.hex", states, 8)
    write_lines(folder, name + "_result.hex", counts, 8)
    write_lines(folder, name + "_taps.hex", words, 6 * TAPS)


def write_fir_case(folder, name, direct, conjugate, samples, valid):
    output = fir.equalize(samples, valid, direct, conjugate)
    write_lines(folder, name + "_taps.hex", [fir.pack_taps(direct), fir.pack_taps(conjugate)], 6 * TAPS)
    write_lines(folder, name + "_input.hex",
                [(flag << 24) | ((sample_q & 0xFFF) << 12) | (sample_i & 0xFFF)
                 for (sample_i, sample_q), flag in zip(samples, valid)], 7)
    write_lines(folder, name + "_expected.hex",
                [(flag << 32) | ((eq_q & 0xFFFF) << 16) | (eq_i & 0xFFFF)
                 for (eq_i, eq_q), flag in zip(output, valid)], 9)


def full_scale_taps():
    result = run_banks(full_scale_stream(kalman.PAIRS_PER_BANK), WORKLOAD_SETTINGS, TAPS)[-1]
    return result.direct, result.conjugate


def generate(folder):
    os.makedirs(folder, exist_ok=True)
    write_kalman_case(folder, "kalman_workload", workload_stream(3), WORKLOAD_SETTINGS)
    write_kalman_case(folder, "kalman_loopgain", loopgain_stream(2), WORKLOAD_SETTINGS)
    write_kalman_case(folder, "kalman_zero_ref", zero_ref_stream(), ZERO_REF_SETTINGS)
    write_kalman_case(folder, "kalman_huge_p", workload_stream(1), HUGE_P_SETTINGS)
    write_kalman_case(folder, "kalman_corners", corners_stream(), CORNERS_SETTINGS)
    write_fir_case(folder, "fir_fullscale", *full_scale_taps(), *full_scale_input())
    write_fir_case(folder, "fir_saturate", *saturate_taps(), *saturate_input())


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=CASES_FOLDER, help="folder for the vector files")
    generate(os.path.normpath(parser.parse_args().output))
