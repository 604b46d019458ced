OUTPUT_MAXIMUM = 32767
OUTPUT_MINIMUM = -32768
DROPPED_BITS = 7


def to_signed(number, width):
    number &= (1 << width) - 1
    return number - (1 << width) if number >> (width - 1) else number


def pack_taps(taps):
    word = 0
    for index, (real, imag) in enumerate(taps):
        word |= (((imag & 0xFFF) << 12) | (real & 0xFFF)) << (24 * index)
    return word


def unpack_taps(word, taps):
    result = []
    for index in range(taps):
        field = (word >> (24 * index)) & 0xFFFFFF
        result.append((to_signed(field, 12), to_signed(field >> 12, 12)))
    return result


def accumulate(samples, valid, direct, conjugate):
    history = [(0, 0)] * len(direct)
    sums = []
    for (sample_i, sample_q), sample_valid in zip(samples, valid):
        history = [(sample_i, sample_q) if sample_valid else (0, 0)] + history[:-1]
        sum_i = 0
        sum_q = 0
        for (x_i, x_q), (hr, hi), (gr, gi) in zip(history, direct, conjugate):
            sum_i += hr * x_i - hi * x_q + gr * x_i + gi * x_q
            sum_q += hr * x_q + hi * x_i + gi * x_i - gr * x_q
        sums.append((sum_i, sum_q))
    return sums


def round_saturate(total):
    rounded = (total + (1 << (DROPPED_BITS - 1))) >> DROPPED_BITS
    return max(OUTPUT_MINIMUM, min(OUTPUT_MAXIMUM, rounded))


def equalize(samples, valid, direct, conjugate):
    sums = accumulate(samples, valid, direct, conjugate)
    return [(round_saturate(sum_i), round_saturate(sum_q)) for sum_i, sum_q in sums]
