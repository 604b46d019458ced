#include "Vwl_fir.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <vector>

#ifndef TAPS
#error "TAPS must be defined"
#endif

namespace {

struct Tap {
    int direct_real;
    int direct_imag;
    int conj_real;
    int conj_imag;
};

using TapSet = std::vector<Tap>;

struct Sample {
    int i;
    int q;
    bool enabled;
    TapSet set;
};

template <typename Wide>
void put_bits(Wide& word, int offset, int width, uint32_t value) {
    for (int bit = 0; bit < width; ++bit) {
        int position = offset + bit;
        uint32_t mask = 1u << (position % 32);
        if ((value >> bit) & 1u)
            word[position / 32] |= mask;
        else
            word[position / 32] &= ~mask;
    }
}

int saturate(int64_t total) {
    int64_t rounded = (total + 64) >> 7;
    if (rounded > 32767)
        return 32767;
    if (rounded < -32768)
        return -32768;
    return static_cast<int>(rounded);
}

class Bench {
public:
    explicit Bench(uint32_t seed) : random_(seed) {
        dut_.clk = 0;
        dut_.rst = 1;
        dut_.scan_en = 0;
        dut_.x_i = 0;
        dut_.x_q = 0;
        dut_.x_valid = 0;
        dut_.coef_load = 0;
        dut_.coef_swap = 0;
        dut_.eval();
        shadow_.assign(TAPS, Tap{0, 0, 0, 0});
        active_.assign(TAPS, Tap{0, 0, 0, 0});
        history_.assign(TAPS, Sample{0, 0, false, active_});
    }

    int coefficient(int range) {
        std::uniform_int_distribution<int> pick(-range, range - 1);
        return pick(random_);
    }

    TapSet random_set(int range) {
        TapSet set(TAPS);
        for (auto& tap : set)
            tap = Tap{coefficient(range), coefficient(range), coefficient(range), coefficient(range)};
        return set;
    }

    // One clk_obs cycle with the given inputs at the I1 outputs
    void cycle(int sample_i, int sample_q, bool valid, const TapSet* load, bool swap, bool reset) {
        dut_.rst = reset;
        dut_.x_i = sample_i & 0xFFF;
        dut_.x_q = sample_q & 0xFFF;
        dut_.x_valid = valid;
        dut_.coef_load = load != nullptr;
        dut_.coef_swap = swap;
        if (load != nullptr) {
            for (int tap = 0; tap < TAPS; ++tap) {
                const Tap& value = (*load)[tap];
                put_bits(dut_.coef_direct, 24 * tap, 12, value.direct_real & 0xFFF);
                put_bits(dut_.coef_direct, 24 * tap + 12, 12, value.direct_imag & 0xFFF);
                put_bits(dut_.coef_conj, 24 * tap, 12, value.conj_real & 0xFFF);
                put_bits(dut_.coef_conj, 24 * tap + 12, 12, value.conj_imag & 0xFFF);
            }
            shadow_ = *load;
        }

        // Model of the sample entering in this cycle
        if (reset) {
            loaded_ = false;
        } else if (swap) {
            active_ = shadow_;
            loaded_ = true;
        }
        bool enabled = valid && loaded_ && !reset;
        history_.push_front(Sample{sample_i, sample_q, enabled, active_});
        history_.pop_back();
        int64_t total_i = 0;
        int64_t total_q = 0;
        for (int tap = 0; tap < TAPS; ++tap) {
            const Sample& sample = history_[tap];
            if (!sample.enabled)
                continue;
            const Tap& c = sample.set[tap];
            total_i += int64_t(c.direct_real) * sample.i - int64_t(c.direct_imag) * sample.q
                     + int64_t(c.conj_real) * sample.i + int64_t(c.conj_imag) * sample.q;
            total_q += int64_t(c.direct_real) * sample.q + int64_t(c.direct_imag) * sample.i
                     + int64_t(c.conj_imag) * sample.i - int64_t(c.conj_real) * sample.q;
        }
        expected_.push_back(Expected{enabled, saturate(total_i), saturate(total_q), reset});

        // Inputs settle while the clock is low, so the clock gates see them
        dut_.eval();
        dut_.clk = 1;
        dut_.eval();
        dut_.clk = 0;
        dut_.eval();
        ++cycle_count_;
        check();
    }

    void check() {
        // The sample presented in cycle n is on eq_* after the edge closing cycle n + 5
        const size_t latency = 6;
        if (expected_.size() < latency)
            return;
        const Expected& want = expected_[expected_.size() - latency];
        // A reset in flight clears the valid pipeline at once
        bool reset_window = false;
        for (size_t back = 1; back < latency; ++back)
            reset_window |= expected_[expected_.size() - back].reset;
        bool want_valid = want.valid && !reset_window;
        int got_i = static_cast<int16_t>(dut_.eq_i);
        int got_q = static_cast<int16_t>(dut_.eq_q);
        if (dut_.eq_valid != want_valid) {
            fail("eq_valid", dut_.eq_valid, want_valid);
            return;
        }
        if (!want_valid)
            return;
        ++compared_;
        if (want.i == 32767 || want.i == -32768 || want.q == 32767 || want.q == -32768)
            ++saturated_;
        if (got_i != want.i)
            fail("eq_i", got_i, want.i);
        if (got_q != want.q)
            fail("eq_q", got_q, want.q);
    }

    void fail(const char* what, int got, int want) {
        if (errors_ < 10)
            std::printf("cycle %ld: %s is %d, expected %d\n", cycle_count_, what, got, want);
        ++errors_;
    }

    int errors() const { return errors_; }
    long compared() const { return compared_; }
    long saturated() const { return saturated_; }
    std::mt19937& random() { return random_; }

private:
    struct Expected {
        bool valid;
        int i;
        int q;
        bool reset;
    };

    Vwl_fir dut_;
    std::mt19937 random_;
    TapSet shadow_;
    TapSet active_;
    bool loaded_ = false;
    std::deque<Sample> history_;
    std::vector<Expected> expected_;
    long cycle_count_ = 0;
    long compared_ = 0;
    long saturated_ = 0;
    int errors_ = 0;
};

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench(0x5eed0000u + TAPS);
    std::mt19937& random = bench.random();
    std::uniform_int_distribution<int> sample(-2048, 2047);
    std::uniform_int_distribution<int> percent(0, 99);

    for (int count = 0; count < 8; ++count)
        bench.cycle(sample(random), sample(random), true, nullptr, false, true);

    // Valid samples before the first set must not reach eq_valid
    TapSet first = bench.random_set(2048);
    for (int count = 0; count < 12; ++count)
        bench.cycle(sample(random), sample(random), true, count == 3 ? &first : nullptr, false, false);
    bench.cycle(sample(random), sample(random), true, nullptr, true, false);

    // Random traffic, gaps, loads and swaps, load and swap sometimes in one cycle
    for (int count = 0; count < 200000; ++count) {
        TapSet next;
        bool load = percent(random) < 2;
        if (load)
            next = bench.random_set(percent(random) < 50 ? 2048 : 512);
        bool swap = percent(random) < 2;
        bool valid = percent(random) < 90;
        int sample_i = sample(random);
        int sample_q = sample(random);
        if (percent(random) < 10) {
            sample_i = percent(random) < 50 ? -2048 : 2047;
            sample_q = percent(random) < 50 ? -2048 : 2047;
        }
        bench.cycle(sample_i, sample_q, valid, load ? &next : nullptr, swap, false);
    }

    // Full-scale extremes against extreme sets, both saturation limits
    const int extremes[] = {-2048, 2047};
    for (int round = 0; round < 64; ++round) {
        TapSet set(TAPS);
        for (auto& tap : set) {
            int pick = round & 3;
            tap = Tap{extremes[pick & 1], extremes[(pick >> 1) & 1], extremes[(round >> 2) & 1],
                      extremes[(round >> 3) & 1]};
        }
        bench.cycle(0, 0, false, &set, true, false);
        for (int count = 0; count < 2 * TAPS + 4; ++count)
            bench.cycle(extremes[(count >> 1) & 1], extremes[count & 1], true, nullptr, false, false);
    }

    // Reset in mid-traffic, then a fresh set
    for (int count = 0; count < 6; ++count)
        bench.cycle(sample(random), sample(random), true, nullptr, false, true);
    TapSet after = bench.random_set(2048);
    for (int count = 0; count < 5; ++count)
        bench.cycle(sample(random), sample(random), true, count == 1 ? &after : nullptr, false, false);
    bench.cycle(sample(random), sample(random), true, nullptr, true, false);
    for (int count = 0; count < 1000; ++count)
        bench.cycle(sample(random), sample(random), percent(random) < 95, nullptr, false, false);
    for (int count = 0; count < 8; ++count)
        bench.cycle(0, 0, false, nullptr, false, false);

    std::printf("TAPS=%d compared=%ld saturated=%ld errors=%d\n", TAPS, bench.compared(),
                bench.saturated(), bench.errors());
    if (bench.errors() != 0 || bench.compared() < 100000 || bench.saturated() < 100) {
        std::printf("FAIL\n");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
