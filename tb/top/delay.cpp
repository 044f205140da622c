// =============================================================================
// delay.cpp : delay cell taps and input timing at capture cells
// =============================================================================

#include <cstdlib>
#include <cstring>
#include <string>

#include "harness.h"
#include "svdpi.h"
#include "verilated_syms.h"

DelayCells* g_delays = nullptr;

// ---------------------------------------------------------------------------
// Pin levels
// ---------------------------------------------------------------------------

PinLine::PinLine(uint8_t* pin, uint8_t* complement, uint8_t width_mask, uint32_t seed,
                 Time spread)
    : pin_(pin), complement_(complement), width_mask_(width_mask), state_(seed | 1u),
      spread_(spread) {}

uint32_t PinLine::random_bit() {
    state_ ^= state_ << 13;
    state_ ^= state_ >> 17;
    state_ ^= state_ << 5;
    return state_ >> 31;
}

// The window of a change never reaches the next, because bits last 4 ns or
// more. A window that would start in the past could not be sampled, so it is
// an error.
void PinLine::change(Time at, Time now, uint8_t mask, uint8_t value) {
    Time window = at - kCaptureHold - spread_;
    if (window < now) {
        tb_error(now, "input change at %.4f us leaves no time for its setup and hold window",
                 time_to_us(at));
        window = now;
    }
    uint8_t noise = 0;
    for (int bit = 0; bit < 8; ++bit)
        if ((mask >> bit) & 1)
            noise |= static_cast<uint8_t>(random_bit() << bit);
    levels_.emplace(window, Level{mask, noise});
    levels_.emplace(at + kCaptureSetup + spread_, Level{mask, value});
    next = levels_.begin()->first;
}

void PinLine::set(Time at, uint8_t mask, uint8_t value) {
    levels_.emplace(at, Level{mask, value});
    next = levels_.begin()->first;
}

void PinLine::fire(Time now) {
    while (!levels_.empty() && levels_.begin()->first <= now) {
        const Level& level = levels_.begin()->second;
        *pin_ = static_cast<uint8_t>((*pin_ & ~level.mask) | (level.value & level.mask));
        levels_.erase(levels_.begin());
    }
    if (complement_)
        *complement_ = static_cast<uint8_t>(~*pin_ & width_mask_);
    next = levels_.empty() ? kNever : levels_.begin()->first;
}

// ---------------------------------------------------------------------------
// Delay cells
// ---------------------------------------------------------------------------

namespace {

// Index in the last [n] or __BRA__n__KET__ of a scope name, or -1
int last_index(const std::string& name) {
    size_t open = name.rfind('[');
    size_t skip = 1;
    size_t bra = name.rfind("__BRA__");
    if (bra != std::string::npos && (open == std::string::npos || bra > open)) {
        open = bra;
        skip = 7;
    }
    if (open == std::string::npos)
        return -1;
    return std::atoi(name.c_str() + open + skip);
}

}  // namespace

void DelayCells::attach(const char* scope, const uint8_t* taps) {
    std::string name(scope);
    int index = last_index(name);
    size_t lane = name.rfind("lane");
    size_t rx = name.rfind("rx");
    const uint8_t** slot = nullptr;
    if (index >= 0 && index < 5 && lane != std::string::npos &&
        (rx == std::string::npos || lane > rx))
        slot = &lanes_[index];
    else if (index >= 0 && index < 5 && rx != std::string::npos)
        slot = &rx_[index];
    if (!slot) {
        tb_error(0, "%s: DELAYF instance is neither a lane nor a receive pin", scope);
        return;
    }
    if (*slot)
        tb_error(0, "%s: second DELAYF instance for one input", scope);
    *slot = taps;
    ++attached_;
}

void DelayCells::report() const {
    std::string line;
    char text[32];
    for (int lane = 0; lane < 5; ++lane) {
        snprintf(text, sizeof text, " %d", lane_taps(lane));
        line += text;
    }
    line += ", receive";
    for (int index = 0; index < 5; ++index) {
        snprintf(text, sizeof text, " %d", rx_taps(index));
        line += text;
    }
    tb_note("delay cells: %d attached, lane taps%s", attached_, line.c_str());
}

// ---------------------------------------------------------------------------
// DPI entry point of the DELAYF model
// ---------------------------------------------------------------------------

extern "C" void tb_delay_attach() {
    const VerilatedScope* scope = static_cast<const VerilatedScope*>(svGetScope());
    VerilatedVar* variable = scope->varFind("taps");
    if (!variable) {
        fprintf(stderr, "ERROR: %s: DELAYF model taps are not public\n", scope->name());
        std::exit(2);
    }
    g_delays->attach(scope->name(), static_cast<const uint8_t*>(variable->datap()));
}
