import ctypes
import filecmp
import os
import random
import tempfile
import unittest
from fractions import Fraction

import fir
import fp32
import gen_cases
import kalman
import stimulus

RANDOM_FMA_CASES = 100000


def library_fma():
    function = ctypes.CDLL("libm.so.6").fmaf
    function.restype = ctypes.c_float
    function.argtypes = [ctypes.c_float] * 3
    return function


def flushed_library_fma(function, a, b, c):
    result = function(*(fp32.to_float(fp32.flush(operand)) for operand in (a, b, c)))
    bits = fp32.flush(fp32.from_float(result))
    return fp32.NAN if fp32.is_nan(bits) else bits


def random_normal(generator, low, high):
    biased = generator.randint(low, high)
    return (generator.getrandbits(1) << 31) | (biased << 23) | generator.getrandbits(23)


class FusedMultiplyAddTest(unittest.TestCase):
    def setUp(self):
        self.library = library_fma()

    def check(self, a, b, c):
        expected = flushed_library_fma(self.library, a, b, c)
        got = fp32.fma(a, b, c)
        self.assertEqual(got, expected, "fma(0x%08X, 0x%08X, 0x%08X)" % (a, b, c))

    def test_corner_grid(self):
        magnitudes = [0x00000000, 0x00000001, 0x007FFFFF, 0x00800000, 0x00800001, 0x1F800000,
                      0x3F7FFFFF, 0x3F800000, 0x3F800001, 0x40000000, 0x5F800000, 0x7F7FFFFF,
                      0x7F800000, 0x7FC00000, 0x7F800001]
        operands = magnitudes + [fp32.negate(magnitude) for magnitude in magnitudes]
        for a in operands:
            for b in operands:
                for c in operands:
                    self.check(a, b, c)

    def test_random_patterns(self):
        generator = random.Random(1)
        for _ in range(RANDOM_FMA_CASES // 4):
            self.check(generator.getrandbits(32), generator.getrandbits(32), generator.getrandbits(32))

    def test_random_cancellation(self):
        generator = random.Random(2)
        for _ in range(RANDOM_FMA_CASES // 4):
            a = random_normal(generator, 100, 154)
            b = random_normal(generator, 100, 154)
            product = fp32.mul(a, b)
            c = fp32.negate(product) + generator.randint(-3, 3)
            self.check(a, b, c & 0xFFFFFFFF)

    def test_random_underflow(self):
        generator = random.Random(3)
        for _ in range(RANDOM_FMA_CASES // 4):
            a = random_normal(generator, 1, 70)
            b = random_normal(generator, 40, 80)
            c = random_normal(generator, 1, 4) if generator.getrandbits(1) else 0
            self.check(a, b, c)

    def test_random_overflow(self):
        generator = random.Random(4)
        for _ in range(RANDOM_FMA_CASES // 4):
            a = random_normal(generator, 180, 254)
            b = random_normal(generator, 120, 200)
            c = random_normal(generator, 240, 254)
            self.check(a, b, c)

    def test_flush_and_special_rules(self):
        self.assertEqual(fp32.fma(fp32.POSITIVE_INFINITY, 0x00000001, fp32.ONE), fp32.NAN)
        self.assertEqual(fp32.fma(fp32.POSITIVE_INFINITY, fp32.ONE, fp32.NEGATIVE_INFINITY), fp32.NAN)
        self.assertEqual(fp32.fma(0x7F800001, fp32.ONE, fp32.ONE), fp32.NAN)
        self.assertEqual(fp32.fma(fp32.NEGATIVE_ZERO, fp32.ONE, fp32.NEGATIVE_ZERO), fp32.NEGATIVE_ZERO)
        self.assertEqual(fp32.mul(fp32.negate(fp32.ONE), fp32.POSITIVE_ZERO), fp32.POSITIVE_ZERO)
        self.assertEqual(fp32.fma(fp32.ONE, fp32.ONE, fp32.negate(fp32.ONE)), fp32.POSITIVE_ZERO)
        self.assertEqual(fp32.fma(0x80000001, fp32.ONE, fp32.POSITIVE_ZERO), fp32.POSITIVE_ZERO)
        self.assertEqual(fp32.mul(0x0D800000, 0x30800000), fp32.POSITIVE_ZERO)
        self.assertEqual(fp32.mul(0x8D800000, 0x30800000), fp32.NEGATIVE_ZERO)
        self.assertEqual(fp32.mul(0x3F7FFFFF, 0x00800000), 0x00800000)


class ConversionTest(unittest.TestCase):
    def test_seed_table(self):
        self.assertEqual(fp32.seed(fp32.ONE), 0x3F7F0000)
        self.assertEqual(fp32.seed(0x3FFF0000), 0x3F008000)
        self.assertEqual(fp32.seed(fp32.POSITIVE_ZERO), fp32.POSITIVE_INFINITY)
        self.assertEqual(fp32.seed(fp32.NEGATIVE_ZERO), fp32.NEGATIVE_INFINITY)
        self.assertEqual(fp32.seed(fp32.NEGATIVE_INFINITY), fp32.NEGATIVE_ZERO)
        self.assertEqual(fp32.seed(0x7E800000), fp32.POSITIVE_ZERO)
        self.assertEqual(fp32.seed(0x7E000000), 0x00FF0000)
        self.assertEqual(fp32.seed(fp32.NAN), fp32.NAN)

    def test_recip_error(self):
        generator = random.Random(5)
        for _ in range(20000):
            x = random_normal(generator, 2, 252)
            result = fp32.recip(x)
            ulp = fp32.value(((result >> 23) & 0xFF) << 23) / (1 << 23)
            error = abs(fp32.value(result) - 1 / fp32.value(x)) / ulp
            self.assertLessEqual(error, 1.5, "recip(0x%08X)" % x)

    def test_recip_of_zero_and_infinity(self):
        self.assertEqual(fp32.recip(fp32.POSITIVE_ZERO), fp32.NAN)
        self.assertEqual(fp32.recip(fp32.POSITIVE_INFINITY), fp32.NAN)

    def test_float_to_fixed(self):
        self.assertEqual(fp32.float_to_fixed(fp32.from_float(0.5)), 512)
        self.assertEqual(fp32.float_to_fixed(fp32.from_float(1 / 2048)), 0)
        self.assertEqual(fp32.float_to_fixed(fp32.from_float(3 / 2048)), 2)
        self.assertEqual(fp32.float_to_fixed(fp32.from_float(-3 / 2048)), -2)
        self.assertEqual(fp32.float_to_fixed(fp32.from_float(1.9995)), 2047)
        self.assertEqual(fp32.float_to_fixed(fp32.from_float(-2.5)), -2048)
        self.assertEqual(fp32.float_to_fixed(fp32.NAN), 0)
        self.assertEqual(fp32.float_to_fixed(fp32.POSITIVE_INFINITY), 2047)
        self.assertEqual(fp32.float_to_fixed(fp32.NEGATIVE_INFINITY), -2048)

    def test_int_to_float(self):
        self.assertEqual(fp32.int_to_float(0), fp32.POSITIVE_ZERO)
        self.assertEqual(fp32.int_to_float(-1), 0xBF800000)
        self.assertEqual(fp32.int_to_float((1 << 24) + 1), 0x4B800000)
        self.assertEqual(fp32.int_to_float((1 << 24) + 3), 0x4B800002)
        self.assertEqual(fp32.int_to_float(1 << 30), 0x4E800000)
        generator = random.Random(6)
        for _ in range(10000):
            number = generator.randint(-(1 << 31), (1 << 31) - 1)
            self.assertEqual(fp32.int_to_float(number), fp32.from_float(float(number)))


class FilterTest(unittest.TestCase):
    def test_unit_center_tap(self):
        generator = random.Random(7)
        samples = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(64)]
        direct = [(0, 0), (1024, 0), (0, 0), (0, 0)]
        conjugate = [(0, 0)] * 4
        output = fir.equalize(samples, [True] * 64, direct, conjugate)
        for index in range(1, 64):
            self.assertEqual(output[index], (8 * samples[index - 1][0], 8 * samples[index - 1][1]))

    def test_sum_matches_complex_form(self):
        generator = random.Random(8)
        for taps in (3, 4, 6):
            direct = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(taps)]
            conjugate = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(taps)]
            samples = [(generator.randint(-2048, 2047), generator.randint(-2048, 2047)) for _ in range(50)]
            valid = [generator.random() > 0.2 for _ in range(50)]
            sums = fir.accumulate(samples, valid, direct, conjugate)
            entered = [complex(*sample) if flag else 0j for sample, flag in zip(samples, valid)]
            for index in range(50):
                total = 0j
                for k in range(taps):
                    if index - k >= 0:
                        x = entered[index - k]
                        total += complex(*direct[k]) * x + complex(*conjugate[k]) * x.conjugate()
                self.assertEqual(sums[index], (int(total.real), int(total.imag)))

    def test_rounding_and_saturation(self):
        self.assertEqual(fir.round_saturate(64), 1)
        self.assertEqual(fir.round_saturate(63), 0)
        self.assertEqual(fir.round_saturate(-64), 0)
        self.assertEqual(fir.round_saturate(-65), -1)
        self.assertEqual(fir.round_saturate(192), 2)
        self.assertEqual(fir.round_saturate(32767 * 128 + 63), 32767)
        self.assertEqual(fir.round_saturate(32767 * 128 + 64), 32767)
        self.assertEqual(fir.round_saturate(-32768 * 128 - 64), -32768)
        self.assertEqual(fir.round_saturate(-32768 * 128 - 65), -32768)
        direct = [(2047, 0)] * 4
        conjugate = [(0, 0)] * 4
        output = fir.equalize([(2047, -2048)] * 6, [True] * 6, direct, conjugate)
        self.assertEqual(output[5], (32767, -32768))

    def test_tap_word_packing(self):
        taps = [(-2048, 2047), (1024, -1), (0, 5), (-3, 0)]
        word = fir.pack_taps(taps)
        self.assertEqual(word & 0xFFFFFF, 0x7FF800)
        self.assertEqual(fir.unpack_taps(word, 4), taps)



def as_float(bits):
    return fp32.to_float(bits)


def observed_samples(pairs):
    return [(obs_i, obs_q) for obs_i, obs_q, _, _ in pairs]


def image_before_after(pairs, direct, conjugate):
    samples = observed_samples(pairs)
    equalized = fir.equalize(samples, [True] * len(samples), direct, conjugate)
    start = stimulus.PERIOD
    length = len(samples) - 2 * stimulus.PERIOD
    return stimulus.image_level(samples, start, length), stimulus.image_level(equalized, start, length)


class UpdateTest(unittest.TestCase):
    def test_tap_formation(self):
        theta = [fp32.from_float(0.125), fp32.from_float(0.0625), fp32.from_float(0.5)]
        direct, conjugate = kalman.form_taps(theta, 4)
        self.assertEqual(direct, [(-128, 0), (960, 32), (128, 0), (0, 0)])
        self.assertEqual(conjugate, [(128, 0), (64, 32), (-128, 0), (0, 0)])
        direct, conjugate = kalman.form_taps([fp32.POSITIVE_ZERO, fp32.POSITIVE_ZERO, fp32.from_float(16.0)], 5)
        self.assertEqual(direct, [(0, 0), (-2048, 0), (1024, 0), (2047, 0), (0, 0)])
        self.assertEqual(conjugate, [(0, 0), (2047, 0), (0, 0), (-2048, 0), (0, 0)])

    def test_update_matches_double_precision(self):
        generator = random.Random(9)
        settings = kalman.Settings(*(fp32.from_float(value) for value in (1e-6, 1e-3, 1e-2)), gen_cases.S_MIN_RESET)
        for _ in range(200):
            theta = [generator.uniform(-0.1, 0.1) for _ in range(3)]
            factor = [[generator.uniform(-0.1, 0.1) for _ in range(3)] for _ in range(3)]
            covariance = [[sum(factor[i][k] * factor[j][k] for k in range(3)) for j in range(3)] for i in range(3)]
            h = [generator.uniform(-0.7, 0.7) for _ in range(3)]
            z = generator.uniform(-0.1, 0.1)
            state = [fp32.from_float(value) for value in theta]
            state += [fp32.from_float(covariance[i][j]) for i, j in kalman.COVARIANCE_INDEX]
            theta = [as_float(value) for value in state[0:3]]
            for (i, j), index in kalman.COVARIANCE_INDEX.items():
                covariance[i][j] = covariance[j][i] = as_float(state[index])
            h_bits = [fp32.from_float(value) for value in h]
            h = [as_float(value) for value in h_bits]
            z_bits = fp32.from_float(z)
            new_state, computed, _ = kalman.measurement_update(state, h_bits, z_bits, settings)
            self.assertTrue(all(fp32.is_finite(value) for value in computed))

            for i in range(3):
                covariance[i][i] += 1e-6
            u = [sum(covariance[i][j] * h[j] for j in range(3)) for i in range(3)]
            innovation = as_float(z_bits) - sum(h[i] * theta[i] for i in range(3))
            variance = 1e-3 + sum(h[i] * u[i] for i in range(3))
            gain = [value / variance for value in u]
            expected = [theta[i] + gain[i] * innovation for i in range(3)]
            expected += [covariance[i][j] - gain[i] * u[j] for i, j in kalman.COVARIANCE_INDEX]
            for got, want in zip(new_state, expected):
                self.assertAlmostEqual(as_float(got), want, delta=1e-5 * max(1e-3, abs(want)))

    def test_gain_estimate(self):
        pairs = gen_cases.workload_stream(1)
        a_r, a_i, values = kalman.gain_estimate(kalman.measurement_sums(pairs))
        self.assertTrue(all(fp32.is_finite(value) for value in values))
        self.assertLess(abs(complex(as_float(a_r), as_float(a_i)) - gen_cases.WORKLOAD_LOOP_GAIN), 1e-3)


class EstimatorTest(unittest.TestCase):
    def test_workload_converges_and_rejects_image(self):
        pairs = gen_cases.workload_stream(6)
        results = gen_cases.run_banks(pairs[:4 * kalman.PAIRS_PER_BANK], gen_cases.WORKLOAD_SETTINGS, 4)
        truth = gen_cases.WORKLOAD_IMBALANCE
        for result in results:
            self.assertEqual((result.updates, result.nonfinite), (254, 0))
            g, phi, tau = (as_float(value) for value in result.state[0:3])
            self.assertLess(abs(g - truth.gain), 0.002)
            self.assertLess(abs(phi - truth.phase), 0.002)
            self.assertLess(abs(tau - truth.skew), 0.015)
            self.assertTrue(all(as_float(result.state[index]) > 0 for index in (3, 6, 8)))
        before, after = image_before_after(pairs, results[-1].direct, results[-1].conjugate)
        self.assertGreater(before, -31)
        self.assertLess(after, -48)

    def test_loop_gain_without_imbalance_keeps_unity_taps(self):
        unity = [(0, 0), (1024, 0), (0, 0), (0, 0)]
        for result in gen_cases.run_banks(gen_cases.loopgain_stream(2), gen_cases.WORKLOAD_SETTINGS, 4):
            self.assertEqual((result.updates, result.nonfinite), (254, 0))
            self.assertTrue(all(abs(as_float(value)) < 0.001 for value in result.state[0:3]))
            for got, want in zip(result.direct + result.conjugate, unity + [(0, 0)] * 4):
                self.assertLessEqual(abs(got[0] - want[0]), 1)
                self.assertLessEqual(abs(got[1] - want[1]), 1)
            gain = complex(as_float(result.gain_re), as_float(result.gain_im))
            self.assertLess(abs(gain - gen_cases.LOOPGAIN_LOOP_GAIN), 1e-3)

    def test_zero_reference_with_zero_r_writes_nothing(self):
        initial = kalman.initial_state(gen_cases.ZERO_REF_SETTINGS.p_init)
        result = gen_cases.run_banks(gen_cases.zero_ref_stream(), gen_cases.ZERO_REF_SETTINGS, 4)[0]
        self.assertEqual((result.updates, result.nonfinite), (0, 254))
        self.assertEqual(result.state, initial)
        self.assertEqual((result.gain_re, result.gain_im), (fp32.NAN, fp32.NAN))
        self.assertIsNone(result.direct)

    def test_idle_reference_stretch_is_held_by_the_clamp(self):
        pairs = gen_cases.workload_stream(1)
        pairs = [(obs_i, obs_q, 0, 0) if 100 <= index <= 150 else (obs_i, obs_q, ref_i, ref_q)
                 for index, (obs_i, obs_q, ref_i, ref_q) in enumerate(pairs)]
        clamped = gen_cases.ZERO_REF_SETTINGS
        result = gen_cases.run_banks(pairs, clamped, 4)[0]
        self.assertEqual((result.updates, result.nonfinite), (254, 0))

        unclamped = clamped._replace(s_min=fp32.POSITIVE_ZERO)
        result = gen_cases.run_banks(pairs, unclamped, 4)[0]
        self.assertEqual((result.updates, result.nonfinite), (203, 51))

    def test_huge_initial_covariance_is_finite_or_counted(self):
        pairs = gen_cases.workload_stream(2)
        for p_init in (fp32.from_float(1e30), 0x7F7FFFFF):
            bank_settings = gen_cases.HUGE_P_SETTINGS._replace(p_init=p_init)
            first = gen_cases.run_banks(pairs, bank_settings, 4)
            second = gen_cases.run_banks(pairs, bank_settings, 4)
            self.assertEqual(first, second)
            for result in first:
                self.assertEqual(result.updates + result.nonfinite, 254)
                self.assertTrue(all(fp32.is_finite(value) for value in result.state))
            self.assertGreater(first[0].nonfinite, 0)

    def test_indefinite_covariance_is_dropped(self):
        pairs = gen_cases.workload_stream(2)
        for p_init in (1e3, 1e5, 1e7):
            bank_settings = gen_cases.WORKLOAD_SETTINGS._replace(p_init=fp32.from_float(p_init))
            for result in gen_cases.run_banks(pairs, bank_settings, 4):
                self.assertEqual(result.updates + result.nonfinite, 254)
                for index in (3, 6, 8):
                    self.assertGreaterEqual(as_float(result.state[index]), 0.0)
                for index in (0, 1, 2):
                    self.assertLess(abs(as_float(result.state[index])), 1.0)

    def test_skew_only_at_three_and_six_taps(self):
        pairs = stimulus.observe(stimulus.tones(15, 0.6), 5 * kalman.PAIRS_PER_BANK, 1.0,
                                 stimulus.Imbalance(0.0, 0.0, 0.2), 25)
        images = []
        for taps in (3, 6):
            result = gen_cases.run_banks(pairs[:kalman.PAIRS_PER_BANK], gen_cases.WORKLOAD_SETTINGS, taps)[0]
            tau = result.state[2]
            step = fp32.float_to_fixed(fp32.mul(tau, fp32.QUARTER))
            center = (taps - 1) // 2
            self.assertEqual(result.direct[center - 1], (-step, 0))
            self.assertEqual(result.direct[center + 1], (step, 0))
            self.assertEqual(result.conjugate[center - 1], (step, 0))
            self.assertEqual(result.conjugate[center + 1], (-step, 0))
            self.assertLess(abs(as_float(tau) - 0.2), 0.02)
            before, after = image_before_after(pairs, result.direct, result.conjugate)
            self.assertLess(after, before - 18)
            images.append(after)
        self.assertAlmostEqual(images[0], images[1], delta=0.01)

    def test_full_scale_with_imbalance_does_not_saturate(self):
        pairs = gen_cases.full_scale_stream(4 * kalman.PAIRS_PER_BANK)
        samples = observed_samples(pairs)
        self.assertGreaterEqual(max(max(abs(sample_i), abs(sample_q)) for sample_i, sample_q in samples), 2047)
        direct, conjugate = gen_cases.full_scale_taps()
        sums = fir.accumulate(samples, [True] * len(samples), direct, conjugate)
        peak = max(max(abs((sum_i + 64) >> 7), abs((sum_q + 64) >> 7)) for sum_i, sum_q in sums)
        self.assertLess(peak, 32767)
        beyond = [value for pair in sums for value in pair if not -32768 <= (value + 32) >> 6 <= 32767]
        self.assertGreater(len(beyond), 0)
        before, after = image_before_after(pairs, direct, conjugate)
        self.assertLess(after, before - 20)


def last_place(bits):
    return Fraction(2) ** (((bits >> 23) & 0xFF) - 150)


def corner_bank(index):
    pairs = gen_cases.corners_stream()
    return pairs[index * kalman.PAIRS_PER_BANK:(index + 1) * kalman.PAIRS_PER_BANK]


def corner_operands(index):
    return [fp32.int_to_float(total) for total in kalman.measurement_sums(corner_bank(index))]


class CornerCaseTest(unittest.TestCase):
    def test_first_bank_sets_exact_tap_parts(self):
        results = gen_cases.run_banks(gen_cases.corners_stream(), gen_cases.CORNERS_SETTINGS, 6)
        for result in results:
            self.assertEqual(result.state, results[0].state)
        self.assertTrue(all(value == fp32.POSITIVE_ZERO for value in results[0].state[3:]))
        g, phi, tau = results[0].state[0:3]
        parts = {"hg": fp32.fma(g, fp32.MINUS_HALF, fp32.ONE), "gr": fp32.mul(g, fp32.HALF),
                 "ph": fp32.mul(phi, fp32.HALF), "tq": fp32.mul(tau, fp32.QUARTER)}
        scaled = {name: fp32.value(bits) * 1024 for name, bits in parts.items()}
        self.assertEqual(scaled, {"hg": Fraction(4095, 2), "gr": Fraction(-2047, 2), "ph": -2048,
                                  "tq": Fraction(5, 2)})

        # ties of both signs, the positive limit reached by rounding, and -2.0 at the largest exponent that fits
        fixed = fp32.float_to_fixed
        self.assertEqual(fixed(parts["hg"]), 2047)
        self.assertEqual(fixed(parts["gr"]), -1024)
        self.assertEqual((fixed(parts["tq"]), fixed(fp32.negate(parts["tq"]))), (2, -2))
        self.assertEqual(parts["ph"], 0xC0000000)
        self.assertEqual(fixed(parts["ph"]), -2048)
        self.assertEqual(fixed(fp32.negate(parts["ph"])), 2047)
        center = 2
        self.assertEqual(results[0].direct[center - 1:center + 2], [(-2, 0), (2047, -2048), (2, 0)])
        self.assertEqual(results[0].conjugate[center - 1:center + 2], [(2, 0), (-1024, -2048), (-2, 0)])

    def test_conversion_corners(self):
        self.assertEqual(kalman.measurement_sums(corner_bank(0)), [1 << 16, 1 << 20, 0, 1 << 16, 0])
        sums = kalman.measurement_sums(corner_bank(1))
        self.assertEqual(sums[0], kalman.PAIRS_PER_BANK * 2048 * 2048)
        self.assertEqual(sums[3], kalman.PAIRS_PER_BANK * 2047 * -2048)
        self.assertEqual(fp32.int_to_float(sums[0]), 0x4E800000)
        self.assertEqual(fp32.int_to_float(sums[3]), 0xCE7FE000)

        # remainder against the last place: ties both ways and both signs, above and below half
        sii, sqq, _, syi, _ = kalman.measurement_sums(corner_bank(2))
        cases = [(sii, 16, 8, 1), (syi, 16, 8, 0), (sqq, 16, 9, 1), (sums[1], 64, 3, 0)]
        for total, place, remainder, up in cases:
            self.assertEqual(abs(total) % place, remainder)
            nearest = (abs(total) // place + up) * place
            self.assertEqual(fp32.value(fp32.int_to_float(total)), nearest if total > 0 else -nearest)
        self.assertEqual((sii // 16 + 1) % 2, 0)
        self.assertEqual((abs(syi) // 16) % 2, 0)

    def test_zero_determinant_with_finite_numerators(self):
        result = gen_cases.run_banks(corner_bank(1), gen_cases.CORNERS_SETTINGS, 6)[0]
        _, _, values = kalman.gain_estimate(kalman.measurement_sums(corner_bank(1)))
        t1, det = values[0:2]
        nr, ni = values[8], values[10]
        self.assertEqual(det, fp32.POSITIVE_ZERO)
        self.assertNotEqual(nr & 0x7FFFFFFF, 0)
        self.assertNotEqual(ni & 0x7FFFFFFF, 0)
        self.assertEqual((result.gain_re, result.gain_im), (fp32.NAN, fp32.NAN))
        self.assertEqual((result.updates, result.nonfinite), (0, 254))

    def check_sticky(self, a, b, c, below, outcome):
        product = fp32.value(a) * fp32.value(b)
        addend = fp32.value(c)
        guard = last_place(a) * last_place(b) / 2
        result = fp32.fma(a, b, c)
        place = last_place(result)

        # the addend's bits below the guard bit are not zero, and none or some lie above it
        self.assertNotEqual(abs(addend) % guard, 0)
        self.assertEqual(abs(addend) < guard, below == "wholly")
        kept = product + (abs(addend) // guard) * guard * (1 if addend > 0 else -1)
        self.assertEqual(abs(kept) % place, place / 2)
        tie_up = (abs(kept) // place) % 2 == 1
        rounded = abs(kept) + (place / 2 if outcome == "up" else -place / 2)
        self.assertEqual(abs(fp32.value(result)), rounded)
        self.assertEqual(tie_up, outcome == "down")
        return result

    def test_fma_sticky_corners(self):
        fii, fqq, fiq, fyi, fyq = corner_operands(2)
        t1 = fp32.mul(fiq, fiq)
        t2 = fp32.mul(fiq, fyq)
        det = self.check_sticky(fii, fqq, fp32.negate(t1), "partly", "down")
        nr = self.check_sticky(fyi, fqq, fp32.negate(t2), "wholly", "up")
        _, _, values = kalman.gain_estimate(kalman.measurement_sums(corner_bank(2)))
        self.assertEqual((values[1], values[8]), (det, nr))

        # the other rounding of either result reaches GAIN_RE
        a_r, _, _ = kalman.gain_estimate(kalman.measurement_sums(corner_bank(2)))
        self.assertNotEqual(fp32.mul(nr, fp32.recip(det + 1)), a_r)
        self.assertNotEqual(fp32.mul(nr + 1, fp32.recip(det)), a_r)

    def test_fma_tie_at_the_last_place(self):
        fii, fqq, fiq, _, _ = corner_operands(3)
        self.assertEqual(fiq, fp32.ONE)
        product = fp32.value(fii) * fp32.value(fqq)
        self.assertEqual(last_place(fii) * last_place(fqq), 1)
        det = fp32.fma(fii, fqq, fp32.negate(fp32.ONE))
        place = last_place(det)
        self.assertEqual((product - 1) % place, place / 2)
        self.assertEqual(((product - 1) // place) % 2, 1)
        self.assertEqual(fp32.value(det), product - 1 + place / 2)
        a_r, _, values = kalman.gain_estimate(kalman.measurement_sums(corner_bank(3)))
        self.assertEqual(values[1], det)
        self.assertNotEqual(fp32.mul(values[8], fp32.recip(det - 1)), a_r)


class VectorTest(unittest.TestCase):
    def test_committed_vectors_match_the_generator(self):
        committed = gen_cases.CASES_FOLDER
        with tempfile.TemporaryDirectory() as scratch:
            gen_cases.generate(scratch)
            generated = sorted(os.listdir(scratch))
            self.assertEqual(generated, sorted(name for name in os.listdir(committed) if name.endswith(".hex")))
            for name in generated:
                self.assertTrue(filecmp.cmp(os.path.join(scratch, name), os.path.join(committed, name), shallow=False),
                                name)

    def test_saturate_case_reaches_both_limits_and_ties(self):
        direct, conjugate = gen_cases.saturate_taps()
        samples, valid = gen_cases.saturate_input()
        sums = fir.accumulate(samples, valid, direct, conjugate)
        outputs = [value for pair, flag in zip(fir.equalize(samples, valid, direct, conjugate), valid) if flag
                   for value in pair]
        parts = [value for pair, flag in zip(sums, valid) if flag for value in pair]
        self.assertIn(32767, outputs)
        self.assertIn(-32768, outputs)
        self.assertTrue(any(value % 128 == 64 and -32768 < (value + 64) >> 7 < 32767 for value in parts))


if __name__ == "__main__":
    unittest.main()
