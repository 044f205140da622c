// =============================================================================
// cut_watch.cpp : frames completed with zero words after a reset
// =============================================================================

#include <algorithm>
#include <cstring>

#include "harness.h"
#include "verilated_syms.h"

namespace {

const char kShell[] = "TOP.parmacety_top.u_shell";
constexpr uint32_t kReplayFrame = 2;

}  // namespace

bool CutWatch::find(VerilatedContext* context, const std::string& scope, const char* name,
                    Probe& probe) {
    const VerilatedScope* found = context->scopeFind(scope.c_str());
    VerilatedVar* variable = found ? found->varFind(name) : nullptr;
    if (!variable)
        return false;
    probe.data = variable->datap();
    probe.bytes = variable->entSize();
    return true;
}

uint32_t CutWatch::read(const Probe& probe) {
    uint32_t value = 0;
    std::memcpy(&value, probe.data, std::min<uint32_t>(probe.bytes, sizeof value));
    return value;
}

bool CutWatch::attach(VerilatedContext* context) {
    std::string shell = kShell;
    std::string client = shell + ".u_sdram_store.u_client";
    attached_ = find(context, shell + ".u_clock_reset", "clk_proc", clock_) &&
                find(context, shell + ".u_ping_timing", "header_valid", header_valid_) &&
                find(context, shell + ".u_ping_timing", "header", header_) &&
                find(context, shell + ".u_link_rx", "padding", link_padding_) &&
                find(context, shell + ".u_link_rx", "word", link_word_) &&
                find(context, client, "replay_pad", replay_pad_) &&
                find(context, client, "replay_word", replay_word_) &&
                find(context, client, "replay_state", replay_state_);
    return attached_;
}

bool CutWatch::open(const std::string& path) {
    file_ = fopen(path.c_str(), "w");
    return file_ != nullptr;
}

// Values are read right after a rising edge of clk_proc. The word counter
// then names the next word to leave, which is the first zero word.
void CutWatch::sample(Time now) {
    if (!attached_ || !file_)
        return;
    bool clock = read(clock_) & 1;
    bool rose = clock && !clock_level_;
    clock_level_ = clock;
    if (!rose)
        return;
    unsigned long long ps = time_to_ps(now);

    if (read(header_valid_) & 1)
        fprintf(file_, "header %llu %08x\n", ps, read(header_));

    bool padding = read(link_padding_) & 1;
    if (padding && !link_padding_level_)
        fprintf(file_, "link %llu %u\n", ps, read(link_word_) & 0xFF);
    link_padding_level_ = padding;

    bool pad = (read(replay_pad_) & 1) && (read(replay_state_) & 3) == kReplayFrame;
    if (pad && !replay_pad_level_)
        fprintf(file_, "replay %llu %u\n", ps, read(replay_word_) & 0xFF);
    replay_pad_level_ = pad;
}

bool CutWatch::close() {
    if (!file_)
        return true;
    bool ok = fclose(file_) == 0;
    file_ = nullptr;
    return ok;
}
