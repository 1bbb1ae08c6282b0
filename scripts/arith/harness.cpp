// Multiplier and squarer check against C++ products

#include <atomic>
#include <chrono>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <mutex>
#include <string>
#include <thread>
#include <vector>

#include "Vdut.h"
#include "verilated.h"

#ifndef SQUARE
#define SQUARE 0
#endif
#if SQUARE
#define B_WIDTH 0
#define B_SIGNED 0
#endif

constexpr int OPERAND_BITS = A_WIDTH + B_WIDTH;
constexpr int PRODUCT_WIDTH = SQUARE ? 2 * A_WIDTH : A_WIDTH + B_WIDTH;
constexpr uint64_t A_MASK = (uint64_t{1} << A_WIDTH) - 1;
constexpr uint64_t B_MASK = (uint64_t{1} << B_WIDTH) - 1;
constexpr uint64_t PRODUCT_MASK = PRODUCT_WIDTH == 64 ? ~uint64_t{0} : (uint64_t{1} << PRODUCT_WIDTH) - 1;
constexpr uint64_t SPACE = uint64_t{1} << OPERAND_BITS;
static_assert(OPERAND_BITS <= 33 && PRODUCT_WIDTH <= 64, "operands too wide for the check");

struct Pair {
    uint64_t a;
    uint64_t b;
};

static std::string set_label;
static std::atomic<bool> stop{false};
static std::atomic<uint64_t> compared{0};
static std::mutex print_lock;
static bool failed = false;

static int64_t extend(uint64_t value, int width, bool is_signed) {
    if (is_signed && ((value >> (width - 1)) & 1)) return static_cast<int64_t>(value) - (int64_t{1} << width);
    return static_cast<int64_t>(value);
}

static uint64_t expected(const Pair& pair) {
    int64_t a = extend(pair.a, A_WIDTH, A_SIGNED);
    int64_t b = SQUARE ? a : extend(pair.b, B_WIDTH, B_SIGNED);
    return static_cast<uint64_t>(a * b) & PRODUCT_MASK;
}

static std::string operands(const Pair& pair) {
    char text[160];
    if (SQUARE)
        std::snprintf(text, sizeof text, "a=0x%" PRIx64 " (%" PRId64 ")", pair.a, extend(pair.a, A_WIDTH, A_SIGNED));
    else
        std::snprintf(text, sizeof text, "a=0x%" PRIx64 " (%" PRId64 ") b=0x%" PRIx64 " (%" PRId64 ")", pair.a,
                      extend(pair.a, A_WIDTH, A_SIGNED), pair.b, extend(pair.b, B_WIDTH, B_SIGNED));
    return text;
}

static void report(const std::string& message) {
    std::lock_guard<std::mutex> guard(print_lock);
    if (!failed) std::printf("ARITH FAIL %s: %s\n", set_label.c_str(), message.c_str());
    std::fflush(stdout);
    failed = true;
    stop = true;
}

// Mix a counter into a random 64-bit word (SplitMix64), so that pair n is the same for any thread count
static uint64_t mix(uint64_t value) {
    value += 0x9e3779b97f4a7c15ull;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ull;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebull;
    return value ^ (value >> 31);
}

// Corner values of one operand: most negative, zero, one, minus one, full scale, all ones, and each single bit set
// and cleared
static std::vector<uint64_t> corners(int width) {
    uint64_t mask = (uint64_t{1} << width) - 1;
    uint64_t top = uint64_t{1} << (width - 1);
    std::vector<uint64_t> values = {top, 0, 1, mask, top - 1, top + 1, mask - 1, 2};
    for (int bit = 0; bit < width; bit++) {
        values.push_back(uint64_t{1} << bit);
        values.push_back(mask ^ (uint64_t{1} << bit));
    }
    std::vector<uint64_t> unique;
    for (uint64_t value : values) {
        bool seen = false;
        for (uint64_t other : unique) seen |= other == value;
        if (!seen) unique.push_back(value);
    }
    return unique;
}

class Bench {
  public:
    explicit Bench(uint64_t seed) : context(new VerilatedContext) {
        context->randReset(2);
        context->randSeed(static_cast<int>(seed % 1000000007));
        model.reset(new Vdut{context.get()});
    }
    ~Bench() { model->final(); }

    void apply(const Pair& pair) {
        model->a = pair.a;
#if !SQUARE
        model->b = pair.b;
#endif
    }

    // Apply a pair with both clocks low, then raise them
    void cycle(const Pair& pair) {
        model->clk = 0;
        model->product_clk = 0;
        apply(pair);
        model->eval();
        model->clk = 1;
        model->product_clk = 1;
        model->eval();
    }

    uint64_t product() const { return static_cast<uint64_t>(model->p) & PRODUCT_MASK; }

    bool expect(uint64_t value, const std::string& what, const char* kind = "reset") {
        if (product() == value) return true;
        char text[240];
        std::snprintf(text, sizeof text, "%s: p=0x%" PRIx64 " %s, expected 0x%" PRIx64, kind, product(), what.c_str(),
                      value);
        report(text);
        return false;
    }

    // Check the reset of both registers: p is zero while rst_n is low, falls to zero with no clock edge, and is zero
    // after the first edge that follows, which takes the cleared entry stage
    bool reset_checks() {
        Pair busy = {(A_MASK >> 1) ^ 0x5, (B_MASK >> 1) ^ 0x3};
        model->rst_n = 1;
        model->clk = 0;
        model->product_clk = 0;
        apply(busy);
        model->eval();

        // Lower rst_n after a settled start, since the model sees the reset only on its falling edge
        model->rst_n = 0;
        model->eval();
        if (!expect(0, "while rst_n is low")) return false;
        model->rst_n = 1;
        for (int index = 0; index < 3; index++) cycle(busy);
        if (!expect(expected(busy), "for " + operands(busy) + " before the second reset", "product mismatch"))
            return false;
        if (expected(busy) == 0) {
            report("the pair before the second reset has a product of zero");
            return false;
        }
        model->rst_n = 0;
        model->eval();
        if (!expect(0, "after rst_n fell with clk high")) return false;
        cycle(busy);
        if (!expect(0, "at a clock edge while rst_n is low")) return false;
        model->clk = 0;
        model->product_clk = 0;
        model->eval();
        model->rst_n = 1;
        model->eval();
        return true;
    }

    // Compare every product with the pair that went in one edge before it, and count the comparisons
    template <typename Source>
    uint64_t run(uint64_t count, Source source) {
        if (!reset_checks() || count == 0) return 0;
        Pair previous = source(0);
        cycle(previous);
        if (!expect(0, "after the first edge from reset")) return 0;
        uint64_t done = 0;
        for (uint64_t index = 1; index <= count; index++) {
            Pair next = index < count ? source(index) : Pair{0, 0};
            cycle(next);
            if (product() != expected(previous)) {
                expect(expected(previous), "for " + operands(previous), "product mismatch");
                return done;
            }
            previous = next;
            done++;
            if ((done & 0xffff) == 0) {
                compared += 0x10000;
                if (stop) return done;
            }
        }
        compared += done & 0xffff;
        return done;
    }

  private:
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vdut> model;
};

int main(int argc, char** argv) {
    std::string mode = "sampled";
    uint64_t samples = 4000000;
    uint64_t seed = 1;
    int threads = 4;
    for (int index = 1; index + 1 < argc; index += 2) {
        std::string option = argv[index];
        const char* value = argv[index + 1];
        if (option == "--mode") mode = value;
        else if (option == "--pairs") samples = std::strtoull(value, nullptr, 10);
        else if (option == "--seed") seed = std::strtoull(value, nullptr, 10);
        else if (option == "--threads") threads = std::atoi(value);
        else if (option == "--label") set_label = value;
        else {
            std::printf("ARITH FAIL harness: unknown option %s\n", option.c_str());
            return 2;
        }
    }
    if ((argc - 1) % 2 != 0 || (mode != "sampled" && mode != "exhaustive") || threads < 1 || set_label.empty()) {
        std::printf("ARITH FAIL harness: usage: --label TEXT [--mode sampled|exhaustive] [--pairs N] [--seed N] "
                    "[--threads N]\n");
        return 2;
    }

    // Visit every pair when the space is no larger than the sample
    bool every = mode == "exhaustive" || SPACE <= samples;
    std::vector<Pair> corner_pairs;
    if (!every) {
        for (uint64_t a : corners(A_WIDTH)) {
            if (SQUARE) corner_pairs.push_back({a, 0});
            else
                for (uint64_t b : corners(B_WIDTH)) corner_pairs.push_back({a, b});
        }
    }
    uint64_t total = every ? SPACE : corner_pairs.size() + samples;
    const char* scope = !every ? "corner and random pairs" : SQUARE ? "every operand" : "every operand pair";
    std::printf("arith: %s: %s, %" PRIu64 " %s on %d threads\n", set_label.c_str(), scope, total,
                SQUARE ? "operands" : "pairs", threads);
    std::fflush(stdout);

    auto source = [&](uint64_t index) -> Pair {
        if (every) return SQUARE ? Pair{index, 0} : Pair{index >> B_WIDTH, index & B_MASK};
        if (index < corner_pairs.size()) return corner_pairs[index];
        uint64_t word = mix(seed * 0x100000001b3ull + index);
        return {word & A_MASK, SQUARE ? 0 : (word >> 32) & B_MASK};
    };

    auto start = std::chrono::steady_clock::now();
    std::vector<uint64_t> counts(threads, 0);
    std::vector<std::thread> workers;
    for (int thread = 0; thread < threads; thread++) {
        uint64_t first = total / threads * thread + std::min<uint64_t>(thread, total % threads);
        uint64_t length = total / threads + (static_cast<uint64_t>(thread) < total % threads ? 1 : 0);
        workers.emplace_back([&, thread, first, length] {
            Bench bench(mix(seed + thread));
            counts[thread] = bench.run(length, [&](uint64_t index) { return source(first + index); });
        });
    }

    // Report progress every tenth of a long run
    uint64_t next_report = total / 10;
    while (every && total > (uint64_t{1} << 28)) {
        bool running = compared < total && !stop;
        if (!running) break;
        std::this_thread::sleep_for(std::chrono::milliseconds(500));
        uint64_t seen = compared;
        if (seen >= next_report && seen < total) {
            double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
            std::printf("arith: %s: %" PRIu64 "%% of the pairs in %.0f s\n", set_label.c_str(), seen * 100 / total,
                        seconds);
            std::fflush(stdout);
            next_report = (seen * 10 / total + 1) * (total / 10);
        }
    }
    for (auto& worker : workers) worker.join();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();

    uint64_t sum = 0;
    for (uint64_t count : counts) sum += count;
    if (!failed && sum != total) {
        char text[120];
        std::snprintf(text, sizeof text, "%" PRIu64 " of %" PRIu64 " pairs compared", sum, total);
        report(text);
    }
    if (failed) return 1;
    std::printf("ARITH PASS %s: %" PRIu64 " %s in %.1f s\n", set_label.c_str(), sum, SQUARE ? "operands" : "pairs",
                seconds);
    return 0;
}
