// =============================================================================
// bearing_unit.cpp : bearing angle unit testbench driver
// =============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <vector>

#include "Vbearing_angle.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 17;
constexpr int32_t kScaledLow = -4096;
constexpr int32_t kScaledHigh = 4095;
constexpr int32_t kShortPart = 2048;
constexpr uint32_t kPartMask = (1u << 25) - 1;
constexpr size_t kFlushWords = 1 << 16;

int32_t unsigned_part(int32_t value) { return value >= 0 ? value : -value - 1; }

// -----------------------------------------------------------------------------
// Clocked model
// -----------------------------------------------------------------------------

class Bench {
public:
    explicit Bench(VerilatedContext *context) : top_(new Vbearing_angle(context)) {
        top_->clk = 0;
        top_->eval();
        held_ = top_->angle;
    }

    ~Bench() { top_->final(); }

    // The inputs change while the clock is low, and the output must keep the
    // value of the last rising edge until the next one.
    uint16_t cycle(int32_t real, int32_t imag) {
        top_->vector_real = static_cast<uint32_t>(real) & kPartMask;
        top_->vector_imag = static_cast<uint32_t>(imag) & kPartMask;
        top_->clk = 0;
        top_->eval();
        if (top_->angle != held_) {
            if (moved_ < 10)
                fprintf(stderr, "ERROR: angle moved from %u to %u before the rising edge, cycle %lld\n",
                        held_, top_->angle, static_cast<long long>(cycles_));
            moved_++;
        }
        top_->clk = 1;
        top_->eval();
        held_ = top_->angle;
        cycles_++;
        return held_;
    }

    int64_t cycles() const { return cycles_; }
    int64_t moved() const { return moved_; }

private:
    std::unique_ptr<Vbearing_angle> top_;
    uint16_t held_ = 0;
    int64_t  cycles_ = 0;
    int64_t  moved_ = 0;
};

// -----------------------------------------------------------------------------
// Angle stream
// -----------------------------------------------------------------------------

// One vector enters per cycle, and the angle of vector k is read after the
// rising edge of cycle k + kLatency - 1.
class Stream {
public:
    explicit Stream(Bench &bench) : bench_(bench) { buffer_.reserve(kFlushWords); }

    void feed(int32_t real, int32_t imag) {
        uint16_t angle = bench_.cycle(real, imag);
        if (++fed_ >= kLatency)
            put(angle);
    }

    bool finish() {
        for (int index = 1; index < kLatency; index++)
            put(bench_.cycle(0, 0));
        flush();
        return written_ == fed_ && !failed_;
    }

    int64_t fed() const { return fed_; }
    int64_t written() const { return written_; }

private:
    void put(uint16_t angle) {
        buffer_.push_back(angle);
        if (buffer_.size() == kFlushWords)
            flush();
    }

    void flush() {
        if (buffer_.empty())
            return;
        if (fwrite(buffer_.data(), sizeof(uint16_t), buffer_.size(), stdout) != buffer_.size())
            failed_ = true;
        else
            written_ += static_cast<int64_t>(buffer_.size());
        buffer_.clear();
    }

    Bench &bench_;
    std::vector<uint16_t> buffer_;
    int64_t fed_ = 0;
    int64_t written_ = 0;
    bool    failed_ = false;
};

// -----------------------------------------------------------------------------
// Latency probe
// -----------------------------------------------------------------------------

// Vector A is held until the pipe is full, then B enters for one cycle. The
// output must hold the angle of A on every cycle but one, and show B exactly
// kLatency rising edges after the edge that took it in.
bool probe_latency(Bench &bench) {
    const int32_t held_real = 0, held_imag = -1;
    const int32_t pulse_real = -2, pulse_imag = 1;
    const int settle = 2 * kLatency;

    uint16_t steady = 0;
    int checked = 0;
    bool ok = true;
    for (int index = 0; index < settle; index++) {
        uint16_t angle = bench.cycle(held_real, held_imag);
        if (index == kLatency)
            steady = angle;
        if (index <= kLatency)
            continue;
        checked++;
        if (angle != steady) {
            fprintf(stderr, "ERROR: angle of a held vector changed from %u to %u\n", steady, angle);
            ok = false;
        }
    }

    int edges = 0;
    int seen = 0;
    bench.cycle(pulse_real, pulse_imag);
    for (int index = 2; index <= settle; index++) {
        uint16_t angle = bench.cycle(held_real, held_imag);
        checked += angle == steady;
        if (angle != steady) {
            fprintf(stderr, "bearing_unit: pulse angle %u after %d edges\n", angle, index);
            edges = index;
            seen++;
        }
    }

    if (seen != 1 || edges != kLatency) {
        fprintf(stderr, "ERROR: pulse seen on %d cycles, last after %d edges, expected once after %d\n",
                seen, edges, kLatency);
        ok = false;
    }
    if (ok)
        fprintf(stderr, "bearing_unit: latency %d cycles, output steady over %d held cycles\n",
                kLatency, checked);
    return ok;
}

// -----------------------------------------------------------------------------
// Vector sets
// -----------------------------------------------------------------------------

// Every vector in -4,096..4,095 whose larger part is 12 bits long, the first
// part rising in the outer loop and the second in the inner one.
void feed_scaled(Stream &stream) {
    for (int32_t real = kScaledLow; real <= kScaledHigh; real++) {
        bool short_real = unsigned_part(real) < kShortPart;
        for (int32_t imag = kScaledLow; imag <= kScaledHigh; imag++) {
            if (short_real && unsigned_part(imag) < kShortPart)
                continue;
            stream.feed(real, imag);
        }
    }
}

bool feed_file(Stream &stream, const char *path) {
    FILE *file = fopen(path, "rb");
    if (!file) {
        fprintf(stderr, "ERROR: cannot open %s\n", path);
        return false;
    }
    int32_t pair[2];
    size_t count;
    while ((count = fread(pair, sizeof(int32_t), 2, file)) == 2)
        stream.feed(pair[0], pair[1]);
    bool ok = count == 0 && !ferror(file);
    if (!ok)
        fprintf(stderr, "ERROR: %s ends inside a vector\n", path);
    fclose(file);
    return ok;
}

}  // namespace

// -----------------------------------------------------------------------------
// Main
// -----------------------------------------------------------------------------

int main(int argc, char **argv) {
    bool scaled = false;
    const char *vectors = nullptr;
    for (int index = 1; index < argc; index++) {
        if (!strcmp(argv[index], "--scaled"))
            scaled = true;
        else if (!strcmp(argv[index], "--vectors") && index + 1 < argc)
            vectors = argv[++index];
        else if (argv[index][0] != '+') {
            fprintf(stderr, "usage: %s [--scaled] [--vectors FILE]\n", argv[0]);
            return 2;
        }
    }

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    Bench bench(context.get());
    bool ok = probe_latency(bench);

    Stream stream(bench);
    if (scaled)
        feed_scaled(stream);
    if (vectors)
        ok = feed_file(stream, vectors) && ok;
    ok = stream.finish() && ok;

    if (bench.moved() > 0) {
        fprintf(stderr, "ERROR: angle moved between rising edges on %lld cycles\n",
                static_cast<long long>(bench.moved()));
        ok = false;
    }
    fprintf(stderr, "bearing_unit: %lld vectors fed, %lld angles written, %lld cycles\n",
            static_cast<long long>(stream.fed()), static_cast<long long>(stream.written()),
            static_cast<long long>(bench.cycles()));
    return ok ? 0 : 1;
}
