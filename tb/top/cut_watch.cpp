// =============================================================================
// cut_watch.cpp : frames completed with zero words after a reset
// =============================================================================

#include "harness.h"

namespace {

const char kShell[] = "TOP.parmacety_top.u_shell";
constexpr uint32_t kReplayFrame = 2;

}  // namespace

bool CutWatch::attach(VerilatedContext* context) {
    std::string shell = kShell;
    std::string client = shell + ".u_sdram_store.u_client";
    attached_ = clock_.find(context, shell + ".u_clock_reset", "clk_proc") &&
                header_valid_.find(context, shell + ".u_ping_timing", "header_valid") &&
                header_.find(context, shell + ".u_ping_timing", "header") &&
                link_padding_.find(context, shell + ".u_link_rx", "padding") &&
                link_word_.find(context, shell + ".u_link_rx", "word") &&
                replay_pad_.find(context, client, "replay_pad") &&
                replay_word_.find(context, client, "replay_word") &&
                replay_state_.find(context, client, "replay_state");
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
    bool clock = clock_.read() & 1;
    bool rose = clock && !clock_level_;
    clock_level_ = clock;
    if (!rose)
        return;
    unsigned long long ps = time_to_ps(now);

    if (header_valid_.read() & 1)
        fprintf(file_, "header %llu %08x\n", ps, static_cast<uint32_t>(header_.read()));

    bool padding = link_padding_.read() & 1;
    if (padding && !link_padding_level_)
        fprintf(file_, "link %llu %u\n", ps, static_cast<unsigned>(link_word_.read() & 0xFF));
    link_padding_level_ = padding;

    bool pad = (replay_pad_.read() & 1) && (replay_state_.read() & 3) == kReplayFrame;
    if (pad && !replay_pad_level_)
        fprintf(file_, "replay %llu %u\n", ps, static_cast<unsigned>(replay_word_.read() & 0xFF));
    replay_pad_level_ = pad;
}

bool CutWatch::close() {
    if (!file_)
        return true;
    bool ok = fclose(file_) == 0;
    file_ = nullptr;
    return ok;
}
