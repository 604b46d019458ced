#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <string>
#include <vector>

#include "Vkalman.h"
#include "Vkalman___024root.h"
#include "verilated.h"

static Vkalman *dut;
static uint64_t cycle_count = 0;
static long failures = 0;

// CAPTURE SIDE
static std::vector<uint64_t> bank_pairs;
static int read_delay_valid[3] = {0, 0, 0};
static uint64_t read_delay_data[3] = {0, 0, 0};

// TAP LINK
static int link_busy = 0;
static long words_taken = 0;
static const int TAP_WORDS = (24 * TAPS + 31) / 32;
static uint32_t last_direct[TAP_WORDS], last_conj[TAP_WORDS];

static void tick() {
    // tap link: takes a word, then stays busy for a while
    dut->tap_taken = 0;
    dut->eval();
    if (dut->tap_valid && link_busy == 0) {
        dut->tap_taken = 1;
        for (int i = 0; i < TAP_WORDS; i++) {
            last_direct[i] = dut->tap_direct[i];
            last_conj[i] = dut->tap_conj[i];
        }
        words_taken++;
        link_busy = 24;
    } else if (link_busy > 0) {
        link_busy--;
    }

    // capture read data two cycles after rd_en
    dut->cap_rd_data = read_delay_valid[1] ? read_delay_data[1] : 0xDEADBEEFDEADBEEFull;
    dut->eval();
    int enable = dut->cap_rd_en;
    int address = dut->cap_rd_addr;

    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
    cycle_count++;

    read_delay_valid[1] = read_delay_valid[0];
    read_delay_data[1] = read_delay_data[0];
    read_delay_valid[0] = enable;
    read_delay_data[0] = (enable && address < (int)bank_pairs.size()) ? bank_pairs[address] : 0;
}

// REGISTER ACCESS
static void reg_write(int address, uint32_t data) {
    dut->reg_valid = 1;
    dut->reg_write = 1;
    dut->reg_addr = address;
    dut->reg_wdata = data;
    tick();
    dut->reg_valid = 0;
    dut->reg_write = 0;
    tick();
}

static uint32_t reg_read(int address) {
    dut->reg_valid = 1;
    dut->reg_write = 0;
    dut->reg_addr = address;
    tick();
    dut->reg_valid = 0;
    uint32_t data = dut->reg_rdata;
    tick();
    return data;
}

static void wait_status_clear(uint32_t mask) {
    for (int i = 0; i < 100000; i++) {
        if ((reg_read(0x18) & mask) == 0)
            return;
    }
    printf("FAIL: status bits %x never cleared\n", mask);
    failures++;
}

static std::vector<uint64_t> read_hex(const std::string &path) {
    std::vector<uint64_t> values;
    FILE *file = fopen(path.c_str(), "r");
    if (!file) {
        printf("FAIL: cannot open %s\n", path.c_str());
        exit(2);
    }
    char line[128];
    while (fgets(line, sizeof line, file)) {
        if (line[0] == '\n' || line[0] == 0) continue;
        values.push_back(strtoull(line, nullptr, 16));
    }
    fclose(file);
    return values;
}

struct Wide {
    uint32_t word[TAP_WORDS];
};

static std::vector<Wide> read_wide(const std::string &path) {
    std::vector<Wide> values;
    FILE *file = fopen(path.c_str(), "r");
    if (!file) {
        printf("FAIL: cannot open %s\n", path.c_str());
        exit(2);
    }
    char line[128];
    while (fgets(line, sizeof line, file)) {
        std::string text(line);
        while (!text.empty() && (text.back() == '\n' || text.back() == '\r')) text.pop_back();
        if (text.size() != (size_t)(6 * TAPS)) continue;
        text.insert(0, 8 * TAP_WORDS - text.size(), '0');
        Wide value;
        for (int i = 0; i < TAP_WORDS; i++)
            value.word[TAP_WORDS - 1 - i] = (uint32_t)strtoul(text.substr(8 * i, 8).c_str(), nullptr, 16);
        values.push_back(value);
    }
    fclose(file);
    return values;
}

static void check(const char *what, uint64_t got, uint64_t want) {
    if (got != want) {
        printf("MISMATCH %s: got %llx, expected %llx\n", what, (unsigned long long)got, (unsigned long long)want);
        failures++;
    }
}

static void reset(int cycles) {
    dut->rst = 1;
    for (int i = 0; i < cycles; i++) tick();
    dut->rst = 0;
    tick();
}

static int run_case(const std::string &folder, const std::string &name) {
    std::string base = folder + "/" + name;
    std::vector<uint64_t> pairs = read_hex(base + "_pairs.hex");
    std::vector<uint64_t> settings = read_hex(base + "_settings.hex");
    std::vector<uint64_t> state = read_hex(base + "_state.hex");
    std::vector<uint64_t> result = read_hex(base + "_result.hex");
    std::vector<Wide> taps = read_wide(base + "_taps.hex");
    int context = (int)settings[4];
    int banks = (int)settings[5];
    long before = failures;

    reset(8);
    reg_write(0x204, (uint32_t)settings[0]);
    reg_write(0x208, (uint32_t)settings[1]);
    reg_write(0x20C, (uint32_t)settings[2]);
    reg_write(0x210, (uint32_t)settings[3]);
    reg_write(0x214, (uint32_t)context);
    wait_status_clear(2);
    reg_write(0x234, (uint32_t)context);
    wait_status_clear(4);
    static const char *names[9] = {"g", "phi", "tau", "P00", "P01", "P02", "P11", "P12", "P22"};
    for (int i = 0; i < 9; i++) {
        char what[64];
        snprintf(what, sizeof what, "%s init %s", name.c_str(), names[i]);
        check(what, reg_read(0x240 + 4 * i), state[i]);
    }
    reg_write(0x200, 1);

    for (int bank = 0; bank < banks; bank++) {
        uint32_t updates_before = reg_read(0x220);
        uint32_t nonfinite_before = reg_read(0x224);
        uint32_t banks_before = reg_read(0x228);
        long taken_before = words_taken;
        bank_pairs.assign(pairs.begin() + 256 * bank, pairs.begin() + 256 * (bank + 1));
        dut->cap_ready = 1;
        dut->cap_context = context;
        int done = 0, released = 0;
        for (long i = 0; i < 40000 && !done; i++) {
            tick();
            if (dut->cap_release) released = 1;
            if (dut->bank_done) done = 1;
        }

        // The read side drops ready at the edge that takes the release, so ready is still high in the
        // release cycle.
        tick();
        dut->cap_ready = 0;
        if (!done || !released) {
            printf("FAIL: %s bank %d did not finish\n", name.c_str(), bank);
            failures++;
            return 1;
        }
        for (int i = 0; i < 200; i++) tick();

        char what[96];
        snprintf(what, sizeof what, "%s bank %d UPDATE_COUNT increment", name.c_str(), bank);
        check(what, reg_read(0x220) - updates_before, result[4 * bank]);
        snprintf(what, sizeof what, "%s bank %d NONFINITE_COUNT increment", name.c_str(), bank);
        check(what, reg_read(0x224) - nonfinite_before, result[4 * bank + 1]);
        snprintf(what, sizeof what, "%s bank %d BANK_COUNT increment", name.c_str(), bank);
        check(what, reg_read(0x228) - banks_before, 1);
        snprintf(what, sizeof what, "%s bank %d no bank in progress after the release", name.c_str(), bank);
        check(what, reg_read(0x218) & 1, 0);
        snprintf(what, sizeof what, "%s bank %d GAIN_RE", name.c_str(), bank);
        check(what, reg_read(0x22C), result[4 * bank + 2]);
        snprintf(what, sizeof what, "%s bank %d GAIN_IM", name.c_str(), bank);
        check(what, reg_read(0x230), result[4 * bank + 3]);

        reg_write(0x234, (uint32_t)context);
        wait_status_clear(4);
        for (int i = 0; i < 9; i++) {
            snprintf(what, sizeof what, "%s bank %d %s", name.c_str(), bank, names[i]);
            check(what, reg_read(0x240 + 4 * i), state[9 * (bank + 1) + i]);
        }

        // taps: the last word taken is the one formed after the last stored update
        if (result[4 * bank] > 0) {
            for (int i = 0; i < TAP_WORDS; i++) {
                snprintf(what, sizeof what, "%s bank %d direct taps word %d", name.c_str(), bank, i);
                check(what, last_direct[i], taps[2 * bank].word[i]);
                snprintf(what, sizeof what, "%s bank %d conjugate taps word %d", name.c_str(), bank, i);
                check(what, last_conj[i], taps[2 * bank + 1].word[i]);
            }
            if (words_taken == taken_before) {
                printf("MISMATCH %s bank %d: no tap word sent\n", name.c_str(), bank);
                failures++;
            }
        } else {
            snprintf(what, sizeof what, "%s bank %d tap words sent", name.c_str(), bank);
            check(what, words_taken - taken_before, 0);
        }
    }
    uint32_t longest = reg_read(0x21C);
    printf("%s: %d banks, UPDATE_MAX_CYCLES %u, tap words taken %ld, %s\n", name.c_str(), banks, longest,
           words_taken, failures == before ? "pass" : "FAIL");
    if (longest > 96) {
        printf("FAIL: update longer than 96 cycles\n");
        failures++;
    }
    return 0;
}

// RESET DURING A STORE
// The reset is raised in the cycle a store starts, or one or two cycles later. The store must still write
// all three words, and the state read back afterwards must be the one that store wrote.
static int store_reset(const std::string &folder, int offset, int which_store) {
    std::string base = folder + "/kalman_workload";
    std::vector<uint64_t> pairs = read_hex(base + "_pairs.hex");
    std::vector<uint64_t> settings = read_hex(base + "_settings.hex");
    int context = (int)settings[4];
    long before = failures;

    reset(8);
    reg_write(0x204, (uint32_t)settings[0]);
    reg_write(0x208, (uint32_t)settings[1]);
    reg_write(0x20C, (uint32_t)settings[2]);
    reg_write(0x210, (uint32_t)settings[3]);
    reg_write(0x214, (uint32_t)context);
    wait_status_clear(2);
    reg_write(0x200, 1);
    bank_pairs.assign(pairs.begin(), pairs.begin() + 256);
    dut->cap_ready = 1;
    dut->cap_context = context;

    int stores = 0;
    uint64_t written[3][2] = {{0}};
    int words = 0;
    bool hit = false;
    for (long i = 0; i < 40000 && !hit; i++) {
        dut->eval();
        if (dut->rootp->kalman__DOT__u_state__DOT__write_now && dut->rootp->kalman__DOT__u_state__DOT__store) {
            stores++;
            if (stores == which_store) hit = true;
        }
        if (!hit) tick();
    }
    // from here the store runs its three words; rst rises at the chosen offset
    for (int i = 0; i < 200; i++) {
        if (i == offset) dut->rst = 1;
        dut->eval();
        if (dut->rootp->kalman__DOT__u_state__DOT__write_now) {
            int word = dut->rootp->kalman__DOT__u_state__DOT__write_word;
            if (words < 3 && word == words) {
                written[word][0] = dut->rootp->kalman__DOT__u_state__DOT__write_a;
                written[word][1] = dut->rootp->kalman__DOT__u_state__DOT__write_b;
            }
            words++;
        }
        tick();
    }
    dut->rst = 0;
    dut->cap_ready = 0;
    tick();
    char what[96];
    snprintf(what, sizeof what, "reset at store %d + %d: words written", which_store, offset);
    check(what, words, 3);
    reg_write(0x234, (uint32_t)context);
    wait_status_clear(4);
    uint32_t expect[9] = {(uint32_t)written[0][0], (uint32_t)(written[0][0] >> 32), (uint32_t)written[0][1],
                          (uint32_t)(written[0][1] >> 32), (uint32_t)written[1][0], (uint32_t)(written[1][0] >> 32),
                          (uint32_t)written[1][1], (uint32_t)(written[1][1] >> 32), (uint32_t)written[2][0]};
    for (int i = 0; i < 9; i++) {
        snprintf(what, sizeof what, "reset at store %d + %d: STATE_READ %d", which_store, offset, i);
        check(what, reg_read(0x240 + 4 * i), expect[i]);
    }
    printf("reset %d cycles after the start of store %d: %s\n", offset, which_store,
           failures == before ? "pass" : "FAIL");
    return 0;
}

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    std::string folder = argc > 1 ? argv[1] : "tests/cases";
    dut = new Vkalman;
    dut->clk = 0;
    dut->rst = 1;
    dut->scan_en = 0;
    dut->test_mode = 0;
    dut->cap_ready = 0;
    dut->reg_valid = 0;
    dut->eval();

    const char *cases[] = {"kalman_workload", "kalman_loopgain", "kalman_zero_ref", "kalman_huge_p"};
    for (const char *name : cases) run_case(folder, name);
    // further arguments name extra cases as FOLDER/NAME
    for (int extra = 2; extra < argc; extra++) {
        std::string path = argv[extra];
        size_t slash = path.rfind('/');
        run_case(path.substr(0, slash), path.substr(slash + 1));
    }
    for (int offset = 0; offset < 3; offset++) store_reset(folder, offset, 20 + offset);

    printf("cycles %llu, mismatches %ld\n", (unsigned long long)cycle_count, failures);
    delete dut;
    return failures ? 1 : 0;
}
