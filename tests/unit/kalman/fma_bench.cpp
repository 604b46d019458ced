#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <vector>

#include "Vfp_fma.h"
#include "verilated.h"

// FLUSH AND REFERENCE
static uint32_t bits_of(float value) {
    uint32_t bits;
    std::memcpy(&bits, &value, 4);
    return bits;
}

static float float_of(uint32_t bits) {
    float value;
    std::memcpy(&value, &bits, 4);
    return value;
}

static uint32_t flush(uint32_t bits) {
    if (((bits >> 23) & 0xFF) == 0)
        return bits & 0x80000000u;
    return bits;
}

static uint32_t reference(uint32_t a, uint32_t b, uint32_t c) {
    uint32_t r = bits_of(std::fmaf(float_of(flush(a)), float_of(flush(b)), float_of(flush(c))));
    if (((r >> 23) & 0xFF) == 0xFF && (r & 0x7FFFFF))
        return 0x7FC00000u;
    return flush(r);
}

// STIMULUS
static std::mt19937_64 generator(12345);

static uint32_t random_bits() { return (uint32_t)generator(); }

static uint32_t make(uint32_t sign, int exponent, uint32_t fraction) {
    if (exponent < 0) exponent = 0;
    if (exponent > 255) exponent = 255;
    return (sign << 31) | ((uint32_t)exponent << 23) | (fraction & 0x7FFFFF);
}

static const uint32_t specials[] = {
    0x00000000, 0x80000000, 0x7F800000, 0xFF800000, 0x7FC00000, 0xFFC00001, 0x7F800001,
    0x00800000, 0x80800000, 0x00FFFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x3F800000, 0xBF800000,
    0x40000000, 0x3F000000, 0x3E800000, 0x00000001, 0x807FFFFF, 0x00400000, 0x3F7FFFFF,
    0x3F800001, 0x01000000, 0x7F000000, 0x33800000, 0x4B800000};
static const int special_count = sizeof(specials) / sizeof(specials[0]);

static void vector(int mode, uint32_t &a, uint32_t &b, uint32_t &c) {
    std::uniform_int_distribution<int> pick(0, special_count - 1);
    std::uniform_int_distribution<int> offset(-30, 30);
    std::uniform_int_distribution<int> far(-80, 80);
    std::uniform_int_distribution<int> ulps(-4, 4);
    uint32_t sa = random_bits() & 1, sb = random_bits() & 1, sc = random_bits() & 1;
    switch (mode) {
    case 0:
        a = random_bits();
        b = random_bits();
        c = random_bits();
        break;
    case 1:
        a = make(sa, 127 + offset(generator), random_bits());
        b = make(sb, 127 + offset(generator), random_bits());
        c = make(sc, 127 + offset(generator), random_bits());
        break;
    case 2: {
        // cancellation
        a = make(sa, 127 + offset(generator) / 3, random_bits());
        b = make(sb, 127 + offset(generator) / 3, random_bits());
        double product = (double)float_of(a) * (double)float_of(b);
        uint32_t p = bits_of((float)product);
        int step = ulps(generator);
        c = (p ^ 0x80000000u) + step;
        if (random_bits() & 1) c = (c & 0x807FFFFFu) | ((uint32_t)(((c >> 23) & 0xFF) + ulps(generator) / 2) << 23);
        break;
    }
    case 3: {
        // overflow
        int ea = 190 + (int)(random_bits() % 65);
        a = make(sa, ea, random_bits());
        b = make(sb, 381 - ea + offset(generator) / 10, random_bits());
        c = make(sc, 250 + (int)(random_bits() % 6), random_bits());
        if (random_bits() & 1) c = make(sc, 127 + offset(generator), random_bits());
        break;
    }
    case 4: {
        // underflow
        int ea = 1 + (int)(random_bits() % 126);
        a = make(sa, ea, random_bits());
        b = make(sb, 128 - ea + offset(generator) / 10, random_bits());
        c = make(sc, 1 + (int)(random_bits() % 4), random_bits());
        if (random_bits() & 1) c = (flush(reference(a, b, 0)) ^ 0x80000000u) + ulps(generator);
        if ((random_bits() & 3) == 0) c = random_bits() & 0x807FFFFFu;
        break;
    }
    case 5:
        a = specials[pick(generator)];
        b = specials[pick(generator)];
        c = specials[pick(generator)];
        if (random_bits() & 1) a = make(sa, 127 + offset(generator), random_bits());
        break;
    case 6: {
        // addend far above or below
        a = make(sa, 127 + offset(generator), random_bits());
        b = make(sb, 127 + offset(generator), random_bits());
        int ep = (int)((a >> 23) & 0xFF) + (int)((b >> 23) & 0xFF) - 127;
        c = make(sc, ep + far(generator), random_bits());
        break;
    }
    default: {
        // short mantissas, exact sums and ties
        a = make(sa, 127 + offset(generator) / 4, random_bits() & 0x7F0000);
        b = make(sb, 127 + offset(generator) / 4, random_bits() & 0x7E0000);
        int ep = (int)((a >> 23) & 0xFF) + (int)((b >> 23) & 0xFF) - 127;
        c = make(sc, ep + far(generator) / 3, random_bits() & (random_bits() & 1 ? 0x7FFFFF : 0x000001));
        break;
    }
    }
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    long count = argc > 1 ? atol(argv[1]) : 1000000;
    Vfp_fma *dut = new Vfp_fma;

    std::vector<uint32_t> stimulus;
    // every pair of the special list with every third operand
    for (int i = 0; i < special_count; i++)
        for (int j = 0; j < special_count; j++)
            for (int k = 0; k < special_count; k++) {
                stimulus.push_back(specials[i]);
                stimulus.push_back(specials[j]);
                stimulus.push_back(specials[k]);
            }
    long directed = (long)stimulus.size() / 3;
    long total = directed + count;

    std::deque<uint32_t> expected;
    std::deque<long> index_queue;
    std::deque<uint32_t> operands;
    long failures = 0, checked = 0;
    long mode_count[8] = {0};
    const int latency = 5;

    dut->clk = 0;
    dut->eval();
    for (long n = 0; n < total + latency; n++) {
        uint32_t a = 0, b = 0, c = 0;
        if (n < directed) {
            a = stimulus[3 * n];
            b = stimulus[3 * n + 1];
            c = stimulus[3 * n + 2];
        } else if (n < total) {
            int mode = (int)(random_bits() % 8);
            mode_count[mode]++;
            vector(mode, a, b, c);
        }
        dut->a = a;
        dut->b = b;
        dut->c = c;
        expected.push_back(reference(a, b, c));
        operands.push_back(a);
        operands.push_back(b);
        operands.push_back(c);
        index_queue.push_back(n);

        dut->clk = 1;
        dut->eval();
        dut->clk = 0;
        dut->eval();

        // after the fifth edge the result of the operands sampled five edges ago is on the output
        if ((long)expected.size() == latency) {
            uint32_t want = expected.front();
            long which = index_queue.front();
            uint32_t oa = operands[0], ob = operands[1], oc = operands[2];
            expected.pop_front();
            index_queue.pop_front();
            operands.pop_front();
            operands.pop_front();
            operands.pop_front();
            if (which < total) {
                checked++;
                if (dut->result != want) {
                    if (failures < 20)
                        printf("MISMATCH %ld: fma(%08x, %08x, %08x) = %08x, expected %08x\n", which, oa, ob, oc,
                               dut->result, want);
                    failures++;
                }
            }
        }
    }
    printf("directed %ld, random %ld (modes", directed, count);
    for (int m = 0; m < 8; m++) printf(" %ld", mode_count[m]);
    printf("), checked %ld, mismatches %ld\n", checked, failures);
    delete dut;
    return failures ? 1 : 0;
}
