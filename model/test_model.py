import ctypes
import random
import unittest

import fir
import fp32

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


if __name__ == "__main__":
    unittest.main()
