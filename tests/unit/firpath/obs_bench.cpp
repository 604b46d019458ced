#include "Vobs_bench_top.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <random>
#include <string>
#include <vector>

#ifndef TAPS
#error "TAPS must be defined"
#endif

namespace {

const int CONTEXTS = 64;

struct Complex {
    int real;
    int imag;
};

using Word = std::vector<Complex>;

struct TapSet {
    Word direct;
    Word conj;
};

struct Sample {
    int i;
    int q;
    bool enabled;
    TapSet set;
};

struct Expected {
    bool valid;
    bool known;
    int i;
    int q;
};

// Registers of the clk_obs bank
enum : uint8_t {
    OBS_CTRL = 0x00,
    TEMP_BIN = 0x04,
    TAP_STATUS = 0x18,
    TAP_SELECT = 0x1C,
    TAP_COMMAND = 0x20,
    TAP_COMMAND_STATUS = 0x24,
    ENGINE_WORD_COUNT = 0x28,
    CAPTURE_COUNT = 0x10,
    DISCARD_COUNT = 0x14,
    TAP_STAGE = 0x40,
    TAP_READBACK = 0x60,
};

template <typename Wide>
void put_word(Wide& wide, const Word& word) {
    for (int tap = 0; tap < TAPS; ++tap) {
        uint32_t field = ((word[tap].imag & 0xFFF) << 12) | (word[tap].real & 0xFFF);
        for (int bit = 0; bit < 24; ++bit) {
            int position = 24 * tap + bit;
            uint32_t mask = 1u << (position % 32);
            if ((field >> bit) & 1u)
                wide[position / 32] |= mask;
            else
                wide[position / 32] &= ~mask;
        }
    }
}

uint32_t field_of(const Complex& value) {
    return ((value.imag & 0xFFF) << 12) | (value.real & 0xFFF);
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
        direct_.assign(CONTEXTS, Word(TAPS, Complex{0, 0}));
        conj_.assign(CONTEXTS, Word(TAPS, Complex{0, 0}));
        known_.assign(CONTEXTS, false);
        model_set_ = TapSet{Word(TAPS, Complex{0, 0}), Word(TAPS, Complex{0, 0})};
        history_.assign(TAPS, Sample{0, 0, false, model_set_});
        dut_.clk = 0;
        dut_.rst = 1;
        dut_.obs_gain = gain_;
        dut_.eval();
    }

    // STIMULUS
    int coefficient() {
        std::uniform_int_distribution<int> pick(-2048, 2047);
        return pick(random_);
    }

    Word random_word() {
        Word word(TAPS);
        for (auto& tap : word)
            tap = Complex{coefficient(), coefficient()};
        return word;
    }

    void set_gain(int gain) { gain_ = gain; }
    void raise_flag() { flag_ = true; }
    void set_reset(bool reset) { reset_ = reset; }
    void set_test_mode(bool mode) { test_mode_ = mode; }

    void force_sample(bool forced, int sample_i, int sample_q) {
        forced_ = forced;
        forced_i_ = sample_i;
        forced_q_ = sample_q;
    }

    bool output_nonzero() const { return dut_.eq_valid && (dut_.eq_i != 0 || dut_.eq_q != 0); }

    // One clk_obs cycle
    void cycle() {
        std::uniform_int_distribution<int> sample(-2048, 2047);
        std::uniform_int_distribution<int> percent(0, 99);
        int pin_i = sample(random_);
        int pin_q = sample(random_);
        bool pin_valid = percent(random_) < 90;
        if (forced_) {
            pin_i = forced_i_;
            pin_q = forced_q_;
            pin_valid = true;
        }

        dut_.rst = reset_;
        dut_.test_mode = test_mode_;
        dut_.scan_en = 0;
        dut_.obs_i = pin_i & 0xFFF;
        dut_.obs_q = pin_q & 0xFFF;
        dut_.obs_valid = pin_valid;
        dut_.obs_gain = gain_;
        dut_.obs_gain_change = flag_;
        dut_.reg_valid = access_valid_;
        dut_.reg_write = access_write_;
        dut_.reg_addr = access_address_;
        dut_.reg_wdata = access_data_;
        dut_.eng_valid = engine_valid_;
        dut_.eng_context = engine_context_;
        put_word(dut_.eng_direct, engine_direct_);
        put_word(dut_.eng_conj, engine_conj_);
        dut_.clk = 0;
        dut_.eval();

        if (dut_.sram_enabled && test_mode_)
            fail("SRAM enabled in test_mode");
        if (dut_.coef_load)
            last_load_ = now_;
        if (dut_.tap_late)
            late_events_ += 1;
        if (dut_.eng_ack) {
            acks_ += 1;
            if (engine_accept_) {
                direct_[engine_context_] = engine_direct_;
                conj_[engine_context_] = engine_conj_;
                known_[engine_context_] = true;
            }
            engine_acked_ = true;
        }
        // Flops before their first reset edge hold any value
        bool swap = dut_.coef_swap && !(reset_ && now_ == 0);
        if (swap)
            take_swap();

        // The I1 sample of this cycle is the pin sample of the previous one
        bool enabled = i1_valid_ && !reset_ && (loaded_ || swap);
        if (reset_)
            loaded_ = false;
        else if (swap)
            loaded_ = true;
        history_.push_front(Sample{i1_i_, i1_q_, enabled, model_set_});
        history_.pop_back();
        expected_.push_back(model_output(enabled));
        reset_history_.push_back(reset_);
        i1_i_ = pin_i;
        i1_q_ = pin_q;
        i1_valid_ = pin_valid && !reset_;

        dut_.clk = 1;
        dut_.eval();
        now_ += 1;
        check_output();
        if (dut_.r_i != uint32_t(pin_q & 0xFFF) || dut_.r_q != uint32_t(pin_i & 0xFFF))
            fail("reference register");

        flag_ = false;
        access_valid_ = false;
    }

    void cycles(int count) {
        for (int index = 0; index < count; ++index)
            cycle();
    }

    // REGISTER ACCESS
    void write_register(uint8_t address, uint32_t data) {
        access_valid_ = true;
        access_write_ = true;
        access_address_ = address;
        access_data_ = data;
        cycle();
    }

    uint32_t read_register(uint8_t address) {
        access_valid_ = true;
        access_write_ = false;
        access_address_ = address;
        cycle();
        return dut_.reg_rdata;
    }

    void wait_upload() {
        for (int count = 0; count < 64; ++count) {
            if ((read_register(TAP_COMMAND_STATUS) & 1) == 0)
                return;
        }
        fail("upload_busy stuck");
    }

    // Stage a word and write it to one branch
    void upload(int context, int branch, const Word& word, bool with_readback) {
        for (int tap = 0; tap < TAPS; ++tap)
            write_register(TAP_STAGE + 4 * tap, field_of(word[tap]));
        write_register(TAP_SELECT, (branch << 8) | context);
        (branch ? conj_ : direct_)[context] = word;
        write_register(TAP_COMMAND, with_readback ? 3 : 1);
        wait_upload();
    }

    Word readback(int context, int branch) {
        write_register(TAP_SELECT, (branch << 8) | context);
        write_register(TAP_COMMAND, 2);
        wait_upload();
        Word word(TAPS);
        for (int tap = 0; tap < TAPS; ++tap) {
            uint32_t field = read_register(TAP_READBACK + 4 * tap);
            word[tap] = Complex{int32_t(field << 20) >> 20, int32_t(field << 8) >> 20};
        }
        return word;
    }

    // ENGINE WORDS
    void engine_word(int context, const Word& direct, const Word& conj, bool accept, int hold) {
        engine_valid_ = true;
        engine_context_ = context;
        engine_direct_ = direct;
        engine_conj_ = conj;
        engine_accept_ = accept;
        engine_acked_ = false;
        int waited = 0;
        while (!engine_acked_ && waited < 64) {
            cycle();
            waited += 1;
        }
        if (!engine_acked_)
            fail("engine word never acknowledged");
        cycles(hold);
        engine_valid_ = false;
        cycle();
    }

    // SWAP EXPECTATIONS
    void expect_swap(int context, long earliest, long latest) {
        expect_active_ = true;
        expect_context_ = context;
        expect_earliest_ = earliest;
        expect_latest_ = latest;
    }

    void expect_done(const char* what) {
        if (expect_active_) {
            fail(std::string("no swap for ") + what);
            expect_active_ = false;
        }
    }

    void take_swap() {
        swaps_ += 1;
        last_swap_ = now_;
        if (!expect_active_) {
            fail("unexpected swap");
            return;
        }
        if (now_ < expect_earliest_ || now_ > expect_latest_)
            fail("swap at cycle " + std::to_string(now_) + ", expected " + std::to_string(expect_earliest_)
                 + " to " + std::to_string(expect_latest_));
        expect_active_ = false;
        swapped_context_ = expect_context_;
        model_set_ = TapSet{direct_[expect_context_], conj_[expect_context_]};
        model_known_ = known_[expect_context_];
    }

    // FIR MODEL
    Expected model_output(bool enabled) {
        int64_t total_i = 0;
        int64_t total_q = 0;
        for (int tap = 0; tap < TAPS; ++tap) {
            const Sample& sample = history_[tap];
            if (!sample.enabled)
                continue;
            const Complex& h = sample.set.direct[tap];
            const Complex& g = sample.set.conj[tap];
            total_i += int64_t(h.real) * sample.i - int64_t(h.imag) * sample.q + int64_t(g.real) * sample.i
                     + int64_t(g.imag) * sample.q;
            total_q += int64_t(h.real) * sample.q + int64_t(h.imag) * sample.i + int64_t(g.imag) * sample.i
                     - int64_t(g.real) * sample.q;
        }
        return Expected{enabled, model_known_ && window_known(), saturate(total_i), saturate(total_q)};
    }

    bool window_known() const {
        for (int tap = 0; tap < TAPS; ++tap)
            if (history_[tap].enabled && !known_sets_)
                return false;
        return true;
    }

    void check_output() {
        // The I1 sample of cycle n leaves O1 at the edge closing cycle n + 5
        const size_t latency = 6;
        if (expected_.size() < latency)
            return;
        size_t index = expected_.size() - latency;
        const Expected& want = expected_[index];
        bool cleared = false;
        for (size_t back = index + 1; back < expected_.size(); ++back)
            cleared |= reset_history_[back];
        bool want_valid = want.valid && !cleared;
        if (dut_.eq_valid != want_valid) {
            fail("eq_valid " + std::to_string(dut_.eq_valid));
            return;
        }
        if (!want_valid || !want.known)
            return;
        compared_ += 1;
        if (static_cast<int16_t>(dut_.eq_i) != want.i || static_cast<int16_t>(dut_.eq_q) != want.q)
            fail("eq mismatch " + std::to_string(static_cast<int16_t>(dut_.eq_i)) + " "
                 + std::to_string(want.i));
    }

    void fail(const std::string& what) {
        if (errors_ < 20)
            std::printf("cycle %ld [%s]: %s\n", now_, scenario_.c_str(), what.c_str());
        errors_ += 1;
    }

    void check(bool condition, const std::string& what) {
        if (!condition)
            fail(what);
    }

    void scenario(const char* name) {
        scenario_ = name;
        scenarios_ += 1;
    }

    // Every set in the filter history comes from a known word
    void mark_sets_known() { known_sets_ = true; }

    long now() const { return now_; }
    long last_load() const { return last_load_; }
    long last_swap() const { return last_swap_; }
    long swaps() const { return swaps_; }
    long late_events() const { return late_events_; }
    long acks() const { return acks_; }
    int errors() const { return errors_; }
    long compared() const { return compared_; }
    int scenarios() const { return scenarios_; }
    int active_context() const { return dut_.active_context; }
    bool change_pending() const { return dut_.change_pending; }
    int swapped_context() const { return swapped_context_; }
    const Word& direct(int context) const { return direct_[context]; }
    const Word& conj(int context) const { return conj_[context]; }
    void set_known(int context) { known_[context] = true; }
    std::mt19937& random() { return random_; }

private:
    Vobs_bench_top dut_;
    std::mt19937 random_;
    std::vector<Word> direct_;
    std::vector<Word> conj_;
    std::vector<bool> known_;
    TapSet model_set_;
    bool model_known_ = false;
    bool known_sets_ = false;
    bool loaded_ = false;
    std::deque<Sample> history_;
    std::vector<Expected> expected_;
    std::vector<bool> reset_history_;
    int i1_i_ = 0;
    int i1_q_ = 0;
    bool i1_valid_ = false;

    int gain_ = 3;
    bool flag_ = false;
    bool reset_ = true;
    bool test_mode_ = false;
    bool forced_ = false;
    int forced_i_ = 0;
    int forced_q_ = 0;
    bool access_valid_ = false;
    bool access_write_ = false;
    uint8_t access_address_ = 0;
    uint32_t access_data_ = 0;
    bool engine_valid_ = false;
    int engine_context_ = 0;
    Word engine_direct_ = Word(TAPS, Complex{0, 0});
    Word engine_conj_ = Word(TAPS, Complex{0, 0});
    bool engine_accept_ = true;
    bool engine_acked_ = false;

    bool expect_active_ = false;
    int expect_context_ = 0;
    long expect_earliest_ = 0;
    long expect_latest_ = 0;
    int swapped_context_ = -1;

    long now_ = 0;
    long last_load_ = -1;
    long last_swap_ = -1;
    long swaps_ = 0;
    long late_events_ = 0;
    long acks_ = 0;
    long compared_ = 0;
    int errors_ = 0;
    int scenarios_ = 0;
    std::string scenario_ = "start";
};

int context_of(int bin, int gain) { return bin * 16 + gain; }

}  // namespace

int main(int argc, char** argv) {
    Verilated::commandArgs(argc, argv);
    Bench bench(0xb0a5u + TAPS);

    // RESET RELEASE LOADS {0, GAIN} WITHOUT A FLAG
    bench.scenario("reset release");
    bench.set_gain(3);
    bench.cycles(10);
    bench.set_reset(false);
    bench.expect_swap(context_of(0, 3), bench.now(), bench.now() + 32);
    bench.cycles(40);
    bench.expect_done("reset release");
    bench.check(bench.active_context() == context_of(0, 3), "active_context after reset");

    // PRELOAD EVERY CONTEXT BY UPLOAD
    // Writes to the active context swap the new word in at once.
    bench.scenario("preload");
    for (int context = 0; context < CONTEXTS; ++context) {
        for (int branch = 0; branch < 2; ++branch) {
            if (context == context_of(0, 3))
                bench.expect_swap(context, bench.now(), bench.now() + 3 * TAPS + 40);
            bench.upload(context, branch, bench.random_word(), false);
            if (context == context_of(0, 3))
                bench.expect_done("write to active context");
        }
        bench.set_known(context);
    }

    // READBACK OF BOTH BRANCHES
    bench.scenario("readback");
    for (int context : {0, 19, 63}) {
        for (int branch = 0; branch < 2; ++branch) {
            Word word = bench.readback(context, branch);
            const Word& want = branch ? bench.conj(context) : bench.direct(context);
            for (int tap = 0; tap < TAPS; ++tap)
                bench.check(word[tap].real == want[tap].real && word[tap].imag == want[tap].imag,
                            "readback word");
        }
    }

    // RESET IN MID-TRAFFIC AT A STEADY GAIN
    bench.scenario("reset in traffic");
    bench.write_register(TEMP_BIN, 2);
    bench.expect_swap(context_of(2, 3), bench.now(), bench.now() + 32);
    bench.cycles(40);
    bench.expect_done("bin write");
    bench.set_reset(true);
    bench.cycles(8);
    bench.set_reset(false);
    bench.mark_sets_known();
    bench.expect_swap(context_of(0, 3), bench.now(), bench.now() + 32);
    bench.cycles(40);
    bench.expect_done("reset release");
    bench.cycles(20);

    // LATENCY FROM THE PINS
    // An impulse sampled at the edge closing cycle p reaches the output
    // register at the edge closing cycle p + latency - 1.
    bench.scenario("latency");
    bench.check(bench.compared() > 20, "outputs compared before the latency check");
    bench.force_sample(true, 0, 0);
    bench.cycles(2 * TAPS + 8);
    bench.force_sample(true, 1000, -700);
    long impulse = bench.now();
    bench.cycle();
    bench.force_sample(true, 0, 0);
    long first_output = -1;
    for (int count = 0; count < 12 && first_output < 0; ++count) {
        if (bench.output_nonzero())
            first_output = bench.now() - 1;
        else
            bench.cycle();
    }
    bench.force_sample(false, 0, 0);
    long latency = first_output - impulse + 1;
    std::printf("latency from obs pins to eq pins: %ld clk_obs cycles\n", latency);
    bench.check(latency == 7, "latency of 7 cycles");

    // GAIN CHANGE, FLAG 32 CYCLES AFTER THE ANNOUNCEMENT
    bench.scenario("flag after 32");
    long announce_pin = bench.now();
    bench.set_gain(5);
    bench.cycle();
    bench.cycles(2);
    bench.check(bench.change_pending(), "change_pending after announcement");
    bench.cycles(28);
    bench.check(bench.last_load() >= announce_pin && bench.last_load() - announce_pin <= 16,
                "prefetch within 16 cycles");
    std::printf("prefetch loaded %ld cycles after the announcement\n", bench.last_load() - announce_pin);
    bench.check(bench.active_context() == context_of(0, 3), "active context before the flag");
    bench.raise_flag();
    bench.expect_swap(context_of(0, 5), bench.now() + 1, bench.now() + 1);
    bench.cycles(3);
    bench.expect_done("flag");
    bench.check(bench.active_context() == context_of(0, 5), "active context after the flag");
    bench.check(!bench.change_pending(), "change_pending after the flag");
    bench.check(bench.late_events() == 0, "no tap_late on time");
    bench.cycles(20);

    // EARLY FLAG IS LATE
    bench.scenario("early flag");
    bench.set_gain(6);
    bench.cycle();
    bench.raise_flag();
    bench.expect_swap(context_of(0, 6), bench.now() + 2, bench.now() + 16);
    bench.cycles(20);
    bench.expect_done("late flag");
    bench.check(bench.late_events() == 1, "tap_late pulse");
    bench.check((bench.read_register(TAP_STATUS) >> 16) & 1, "tap_late sticky");
    bench.write_register(TAP_STATUS, 1u << 16);
    bench.check(((bench.read_register(TAP_STATUS) >> 16) & 1) == 0, "tap_late cleared");

    // FLAG IN THE SAME CYCLE AS THE ANNOUNCEMENT
    bench.scenario("flag with announcement");
    bench.set_gain(7);
    bench.raise_flag();
    bench.expect_swap(context_of(0, 7), bench.now() + 2, bench.now() + 16);
    bench.cycles(20);
    bench.expect_done("same-cycle flag");
    bench.check(bench.late_events() == 2, "tap_late for the same-cycle flag");

    // FLAG IN THE CYCLE THE PREFETCH COMPLETES IS ON TIME
    bench.scenario("flag at prefetch completion");
    bench.set_gain(4);
    bench.cycles(2);
    bench.raise_flag();
    bench.expect_swap(context_of(0, 4), bench.now() + 1, bench.now() + 1);
    bench.cycles(10);
    bench.expect_done("flag at prefetch completion");
    bench.check(bench.late_events() == 2, "no tap_late at prefetch completion");

    // FLAG WITH NO CHANGE PENDING
    bench.scenario("flag without change");
    bench.raise_flag();
    bench.cycles(10);
    bench.check(bench.active_context() == context_of(0, 4), "flag without change keeps the set");

    // WRITE TO THE PENDING CONTEXT, ENGINE AND UPLOAD
    bench.scenario("write to pending");
    bench.set_gain(8);
    bench.cycles(10);
    bench.engine_word(context_of(0, 8), bench.random_word(), bench.random_word(), true, 3);
    bench.upload(context_of(0, 8), 1, bench.random_word(), false);
    bench.cycles(40);
    bench.raise_flag();
    bench.expect_swap(context_of(0, 8), bench.now() + 1, bench.now() + 1);
    bench.cycles(10);
    bench.expect_done("flag after writes to pending");

    // WRITE TO THE PENDING CONTEXT JUST BEFORE ITS FLAG
    bench.scenario("write before flag");
    bench.set_gain(9);
    bench.cycles(20);
    bench.engine_word(context_of(0, 9), bench.random_word(), bench.random_word(), true, 0);
    bench.raise_flag();
    bench.expect_swap(context_of(0, 9), bench.now() + 1, bench.now() + 1);
    bench.cycles(10);
    bench.expect_done("flag right after a write");

    // WRITE TO THE ACTIVE CONTEXT, NO CHANGE PENDING
    bench.scenario("write to active");
    bench.expect_swap(context_of(0, 9), bench.now(), bench.now() + 32);
    bench.engine_word(context_of(0, 9), bench.random_word(), bench.random_word(), true, 4);
    bench.cycles(10);
    bench.expect_done("engine write to active");
    bench.expect_swap(context_of(0, 9), bench.now(), bench.now() + 3 * TAPS + 40);
    bench.upload(context_of(0, 9), 0, bench.random_word(), false);
    bench.cycles(10);
    bench.expect_done("upload to active");

    // WRITE TO THE ACTIVE CONTEXT WHILE A CHANGE IS PENDING
    bench.scenario("write to active while pending");
    bench.set_gain(10);
    bench.cycles(5);
    Word old_direct = bench.direct(context_of(0, 9));
    Word old_conj = bench.conj(context_of(0, 9));
    bench.engine_word(context_of(0, 9), bench.random_word(), bench.random_word(), true, 0);
    bench.cycles(40);
    bench.raise_flag();
    bench.expect_swap(context_of(0, 10), bench.now() + 1, bench.now() + 1);
    bench.cycles(10);
    bench.expect_done("flag after write to old active");

    // WRITE TO ANOTHER CONTEXT AND DROPPED ENGINE WORDS
    bench.scenario("engine words");
    uint32_t count_before = bench.read_register(ENGINE_WORD_COUNT);
    bench.engine_word(context_of(1, 1), bench.random_word(), bench.random_word(), true, 6);
    bench.check(bench.read_register(ENGINE_WORD_COUNT) == count_before + 1, "one count per engine word");
    bench.write_register(OBS_CTRL, 0);
    long acks_before = bench.acks();
    Word kept = bench.direct(context_of(0, 10));
    bench.engine_word(context_of(0, 10), bench.random_word(), bench.random_word(), false, 2);
    bench.check(bench.acks() == acks_before + 1, "dropped word acknowledged");
    bench.check(bench.read_register(ENGINE_WORD_COUNT) == count_before + 1, "dropped word not counted");
    Word still = bench.readback(context_of(0, 10), 0);
    for (int tap = 0; tap < TAPS; ++tap)
        bench.check(still[tap].real == kept[tap].real && still[tap].imag == kept[tap].imag,
                    "dropped word not written");
    bench.write_register(OBS_CTRL, 1);
    bench.write_register(ENGINE_WORD_COUNT, 0);
    bench.check(bench.read_register(ENGINE_WORD_COUNT) == 0, "ENGINE_WORD_COUNT write clears");

    // BIN WRITE AT A STEADY GAIN
    bench.scenario("bin write");
    bench.write_register(TEMP_BIN, 1);
    bench.expect_swap(context_of(1, 10), bench.now(), bench.now() + 32);
    bench.cycles(40);
    bench.expect_done("bin write");
    bench.check(bench.read_register(TEMP_BIN) == 1, "TEMP_BIN reads back");

    // BIN WRITE DURING A PENDING CHANGE IS HELD UNTIL THE FLAG
    bench.scenario("bin write during change");
    bench.set_gain(11);
    bench.cycles(20);
    bench.write_register(TEMP_BIN, 3);
    bench.write_register(TEMP_BIN, 2);
    long swaps_before = bench.swaps();
    bench.cycles(170);
    bench.check(bench.swaps() == swaps_before, "bin write held during the change");
    bench.check(bench.active_context() == context_of(1, 10), "capture tag is the old state");
    bench.raise_flag();
    bench.expect_swap(context_of(1, 11), bench.now() + 1, bench.now() + 1);
    bench.cycles(2);
    bench.expect_done("flag of the change");
    bench.expect_swap(context_of(2, 11), bench.now(), bench.now() + 32);
    bench.cycles(40);
    bench.expect_done("held bin write");
    bench.check(bench.swaps() == swaps_before + 2, "one load for two held bin writes");

    // ANNOUNCEMENT CHANGED WHILE PENDING
    bench.scenario("changed announcement");
    bench.set_gain(12);
    bench.cycles(8);
    bench.set_gain(13);
    bench.cycles(40);
    bench.raise_flag();
    bench.expect_swap(context_of(2, 13), bench.now() + 1, bench.now() + 1);
    bench.cycles(10);
    bench.expect_done("changed announcement");

    // UPLOAD WRITE AND READBACK IN ONE COMMAND
    bench.scenario("write and readback");
    Word fresh = bench.random_word();
    bench.upload(context_of(3, 0), 1, fresh, true);
    for (int tap = 0; tap < TAPS; ++tap) {
        uint32_t field = bench.read_register(TAP_READBACK + 4 * tap);
        bench.check(field == field_of(fresh[tap]), "readback of the word just written");
    }
    bench.check(bench.read_register(TAP_READBACK + 4 * TAPS) == 0 || TAPS == 6, "absent tap reads 0");

    // RESET DURING A PENDING CHANGE
    bench.scenario("reset while pending");
    bench.set_gain(14);
    bench.cycles(10);
    bench.set_reset(true);
    bench.cycles(8);
    bench.set_reset(false);
    bench.expect_swap(context_of(0, 14), bench.now(), bench.now() + 32);
    bench.cycles(40);
    bench.expect_done("reset while pending");
    bench.check(!bench.change_pending(), "no change pending after reset");

    // SRAMS DISABLED IN TEST MODE
    bench.scenario("test mode");
    bench.set_test_mode(true);
    bench.cycles(4);
    bench.set_test_mode(false);

    // RANDOM GAIN CHANGES WITH FLAGS AT 32 TO 64 CYCLES
    bench.scenario("random changes");
    std::uniform_int_distribution<int> gain_pick(0, 15);
    std::uniform_int_distribution<int> delay_pick(32, 64);
    int gain = 14;
    for (int change = 0; change < 200; ++change) {
        int next = gain_pick(bench.random());
        if (next == gain)
            next = (next + 1) % 16;
        bench.set_gain(next);
        bench.cycles(delay_pick(bench.random()));
        bench.raise_flag();
        bench.expect_swap(context_of(0, next), bench.now() + 1, bench.now() + 1);
        bench.cycles(1 + delay_pick(bench.random()) / 8);
        bench.expect_done("random change");
        gain = next;
    }
    bench.cycles(20);

    std::printf("TAPS=%d scenarios=%d swaps=%ld compared=%ld errors=%d\n", TAPS, bench.scenarios(),
                bench.swaps(), bench.compared(), bench.errors());
    if (bench.errors() != 0 || bench.compared() < 10000) {
        std::printf("FAIL\n");
        return 1;
    }
    std::printf("PASS\n");
    return 0;
}
