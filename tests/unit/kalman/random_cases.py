import cmath
import math
import os
import random
import struct
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, os.pardir, os.pardir,
                                "model"))
import gen_cases  # noqa: E402
import kalman  # noqa: E402
import stimulus  # noqa: E402


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def settings(generator):
    q = generator.choice([0.0, 1e-12, 1e-9, 1e-6, 1e-3])
    r = generator.choice([0.0, 1e-9, 1e-6, 1e-3, 1.0, -1e-3])
    p_init = generator.choice([1e-6, 1e-4, 1e-2, 1e-2, 1.0, 1e3, 1e30])
    s_min = generator.choice([bits(2.0 ** -24), bits(2.0 ** -24), bits(1e-3), bits(10.0), 0x80000000, 0x00000001])
    return kalman.Settings(bits(q), bits(r), bits(p_init), s_min)


def stream(generator, banks, seed):
    kind = generator.randrange(3)
    length = banks * kalman.PAIRS_PER_BANK
    if kind == 0:
        loop = generator.uniform(0.3, 1.5) * cmath.exp(1j * math.radians(generator.uniform(-180, 180)))
        imbalance = stimulus.Imbalance(generator.uniform(-0.1, 0.1), generator.uniform(-0.1, 0.1),
                                       generator.uniform(-0.2, 0.2))
        return stimulus.observe(stimulus.tones(seed, generator.uniform(0.1, 0.9)), length, loop, imbalance, seed)
    if kind == 1:
        return [tuple(generator.randint(-2048, 2047) for _ in range(4)) for _ in range(length)]
    # small values, so sums and determinants are near zero
    return [tuple(generator.randint(-2, 2) for _ in range(4)) for _ in range(length)]


def main():
    folder = sys.argv[1]
    count = int(sys.argv[2]) if len(sys.argv) > 2 else 8
    os.makedirs(folder, exist_ok=True)
    generator = random.Random(2027)
    names = []
    for index in range(count):
        name = "kalman_random_%d" % index
        gen_cases.write_kalman_case(folder, name, stream(generator, 2, 100 + index), settings(generator))
        names.append(name)
    print(" ".join(names))


if __name__ == "__main__":
    main()
