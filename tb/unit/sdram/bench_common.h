// =============================================================================
// bench_common.h : run setup and report lines of the SDRAM unit testbenches
// =============================================================================

#pragma once

#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "verilated.h"

// Seed of the run (--seed), which also sets the random initial state
inline uint32_t seed_argument(int argc, char** argv) {
    uint32_t seed = 1;
    for (int i = 1; i + 1 < argc; ++i)
        if (std::strcmp(argv[i], "--seed") == 0)
            seed = static_cast<uint32_t>(std::strtoul(argv[i + 1], nullptr, 0));
    return seed;
}

inline std::unique_ptr<VerilatedContext> bench_context(int argc, char** argv, uint32_t seed) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->randReset(2);
    context->randSeed(static_cast<int>(seed));
    return context;
}

// Cycle count and errors of a testbench. Every error is counted, and the
// first thirty are printed with their cycle.
class CycleBench {
  public:
    void error(const char* format, ...) __attribute__((format(printf, 2, 3))) {
        if (++errors_ > 30)
            return;
        char text[600];
        va_list arguments;
        va_start(arguments, format);
        vsnprintf(text, sizeof text, format, arguments);
        va_end(arguments);
        printf("ERROR: cycle %lld: %s\n", static_cast<long long>(cycle_), text);
    }
    int errors() const { return errors_; }
    int64_t cycle() const { return cycle_; }

  protected:
    int64_t cycle_ = 0;

  private:
    int errors_ = 0;
};

// One PASS or FAIL line per check, then the summary line of the make rules
struct Result {
    int passed = 0;
    int failed = 0;
    void record(bool ok, const char* format, ...) __attribute__((format(printf, 3, 4))) {
        char text[400];
        va_list arguments;
        va_start(arguments, format);
        vsnprintf(text, sizeof text, format, arguments);
        va_end(arguments);
        printf("%s %s\n", ok ? "PASS" : "FAIL", text);
        passed += ok;
        failed += !ok;
    }
    int summary() const {
        printf("%d passed, %d failed\n", passed, failed);
        return failed ? 1 : 0;
    }
};
