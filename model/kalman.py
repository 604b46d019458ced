from collections import namedtuple

import fp32
from fp32 import fma, negate, is_finite

ZERO = fp32.POSITIVE_ZERO
PAIRS_PER_BANK = 256
UPDATES_PER_BANK = PAIRS_PER_BANK - 2
SAMPLE_EXPONENT = -11

Settings = namedtuple("Settings", "q r p_init s_min")
BankResult = namedtuple("BankResult", "state updates nonfinite gain_re gain_im direct conjugate")

# state order of STATE_READ
COVARIANCE_INDEX = {(0, 0): 3, (0, 1): 4, (0, 2): 5, (1, 1): 6, (1, 2): 7, (2, 2): 8}


def initial_state(p_init):
    return [ZERO, ZERO, ZERO, p_init, ZERO, ZERO, p_init, ZERO, p_init]


def sample_value(number):
    if number == 0:
        return ZERO
    return fp32.round_pack(1 if number < 0 else 0, abs(number), SAMPLE_EXPONENT)


def measurement_sums(pairs):
    sums = [0, 0, 0, 0, 0]
    for obs_i, obs_q, ref_i, ref_q in pairs:
        sums[0] += ref_i * ref_i
        sums[1] += ref_q * ref_q
        sums[2] += ref_i * ref_q
        sums[3] += obs_i * ref_i
        sums[4] += obs_i * ref_q
    for total in sums:
        assert -(1 << 31) <= total < (1 << 31)
    return sums


def gain_estimate(sums):
    fii, fqq, fiq, fyi, fyq = [fp32.int_to_float(total) for total in sums]
    t1 = fma(fiq, fiq, ZERO)
    det = fma(fii, fqq, negate(t1))
    rdet_steps = fp32.recip_steps(det)
    rdet = rdet_steps[-1]
    t2 = fma(fiq, fyq, ZERO)
    nr = fma(fyi, fqq, negate(t2))
    t3 = fma(fii, fyq, ZERO)
    ni = fma(fiq, fyi, negate(t3))
    a_r = fma(nr, rdet, ZERO)
    a_i = fma(ni, rdet, ZERO)
    return a_r, a_i, [t1, det] + rdet_steps + [t2, nr, t3, ni, a_r, a_i]


def scaled_reference(a_r, a_i, ref_i, ref_q):
    x_i = sample_value(ref_i)
    x_q = sample_value(ref_q)
    cross_i = fma(a_i, x_q, ZERO)
    scaled_i = fma(a_r, x_i, negate(cross_i))
    cross_q = fma(a_i, x_i, ZERO)
    scaled_q = fma(a_r, x_q, cross_q)
    return scaled_i, scaled_q, [cross_i, scaled_i, cross_q, scaled_q]


def measurement(previous, current, following, obs_q):
    older = fma(previous[1], fp32.MINUS_HALF, ZERO)
    difference = fma(following[1], fp32.HALF, older)
    z = fma(sample_value(obs_q), fp32.ONE, negate(current[1]))
    h = [current[1], negate(current[0]), difference]
    return h, z, [older, difference, z]


def measurement_update(state, h, z, settings):
    theta = state[0:3]
    covariance = {key: state[index] for key, index in COVARIANCE_INDEX.items()}
    computed = []

    def entry(row, column):
        return covariance[(min(row, column), max(row, column))]

    # PROCESS NOISE
    for i in range(3):
        covariance[(i, i)] = fma(settings.q, fp32.ONE, covariance[(i, i)])
        computed.append(covariance[(i, i)])

    # U = P H
    u = []
    for i in range(3):
        total = ZERO
        for j in range(3):
            total = fma(entry(i, j), h[j], total)
            computed.append(total)
        u.append(total)

    # INNOVATION
    e = z
    for i in range(3):
        e = fma(negate(h[i]), theta[i], e)
        computed.append(e)

    # INNOVATION VARIANCE
    s_total = settings.r
    for i in range(3):
        s_total = fma(h[i], u[i], s_total)
        computed.append(s_total)
    # A negative S or diagonal of P means P has lost positive definiteness in FP32, so the update is dropped
    indefinite = fp32.less_than(s_total, ZERO)
    if not fp32.is_nan(s_total) and fp32.less_than(s_total, settings.s_min):
        s_total = settings.s_min
    computed.append(s_total)
    recip_steps = fp32.recip_steps(s_total)
    computed.extend(recip_steps)

    # GAIN AND STATE
    gain = [fma(u[i], recip_steps[-1], ZERO) for i in range(3)]
    computed.extend(gain)
    new_theta = [fma(gain[i], e, theta[i]) for i in range(3)]
    computed.extend(new_theta)
    new_state = new_theta + [ZERO] * 6
    for (i, j), index in COVARIANCE_INDEX.items():
        new_state[index] = fma(negate(gain[i]), u[j], covariance[(i, j)])
        computed.append(new_state[index])
    for index in (3, 6, 8):
        indefinite = indefinite or fp32.less_than(new_state[index], ZERO)
    return new_state, computed, indefinite


def form_taps(theta, taps):
    g, phi, tau = theta[0:3]
    hg = fma(g, fp32.MINUS_HALF, fp32.ONE)
    gr = fma(g, fp32.HALF, ZERO)
    ph = fma(phi, fp32.HALF, ZERO)
    tq = fma(tau, fp32.QUARTER, ZERO)
    fixed = fp32.float_to_fixed
    center = (taps - 1) // 2
    direct = [(0, 0)] * taps
    conjugate = [(0, 0)] * taps
    direct[center] = (fixed(hg), fixed(ph))
    direct[center - 1] = (fixed(negate(tq)), 0)
    direct[center + 1] = (fixed(tq), 0)
    conjugate[center] = (fixed(gr), fixed(ph))
    conjugate[center - 1] = (fixed(tq), 0)
    conjugate[center + 1] = (fixed(negate(tq)), 0)
    return direct, conjugate


def run_bank(state, pairs, settings, taps):
    assert len(pairs) == PAIRS_PER_BANK
    a_r, a_i, gain_values = gain_estimate(measurement_sums(pairs))
    if not all(is_finite(value) for value in gain_values):
        return BankResult(list(state), 0, UPDATES_PER_BANK, a_r, a_i, None, None)

    scaled = [scaled_reference(a_r, a_i, ref_i, ref_q) for _, _, ref_i, ref_q in pairs]
    updates = 0
    nonfinite = 0
    direct = None
    conjugate = None
    for n in range(1, PAIRS_PER_BANK - 1):
        h, z, measurement_values = measurement(scaled[n - 1], scaled[n], scaled[n + 1], pairs[n][1])
        new_state, update_values, indefinite = measurement_update(state, h, z, settings)
        values = scaled[n - 1][2] + scaled[n][2] + scaled[n + 1][2] + measurement_values + update_values
        if all(is_finite(value) for value in values) and not indefinite:
            state = new_state
            updates += 1
            direct, conjugate = form_taps(state, taps)
        else:
            nonfinite += 1
    return BankResult(list(state), updates, nonfinite, a_r, a_i, direct, conjugate)
