// =============================================================================
// sdram.cpp : SDRAM device model on the design's SDRAM pins
// =============================================================================

#include <algorithm>
#include <cstdio>
#include <cstring>

#include "Vparmacety_top.h"
#include "harness.h"
#include "sdram_device.h"
#include "verilated_syms.h"

SdramModel::SdramModel(Vparmacety_top* top, int cas_latency) : top_(top) {
    SdramFigures figures;
    figures.cas_latency = cas_latency;
    figures.tac_fs = cas_latency == 2 ? 6000000 : 5400000;
    device_ = std::make_unique<SdramDevice>(figures);
    device_->report = [](int64_t now, const std::string& message) {
        tb_error(now, "%s", message.c_str());
    };
}

SdramModel::~SdramModel() = default;

void SdramModel::fire(Time now) {
    device_->advance(now);
    top_->sdram_dq = device_->dq();
    next = device_->next_event();
}

void SdramModel::observe(Time now) {
    SdramPins pins;
    pins.clk = top_->sdram_clk;
    pins.cke = top_->sdram_cke;
    pins.cs_n = top_->sdram_cs_n;
    pins.ras_n = top_->sdram_ras_n;
    pins.cas_n = top_->sdram_cas_n;
    pins.we_n = top_->sdram_we_n;
    pins.ba = top_->sdram_ba;
    pins.a = top_->sdram_a;
    pins.dqm = top_->sdram_dqm;
    pins.dq = top_->sdram_dq__out;
    pins.dq_drive = top_->sdram_dq__en;
    device_->observe(now, pins);
    next = device_->next_event();

    if (device_->count(SdramCommand::Read) != reads_) {
        reads_ = device_->count(SdramCommand::Read);
        read_first_ = read_first_ < 0 ? now : read_first_;
        read_last_ = now;
    }
    if (device_->count(SdramCommand::Write) != writes_) {
        writes_ = device_->count(SdramCommand::Write);
        write_first_ = write_first_ < 0 ? now : write_first_;
        write_last_ = now;
    }
}

bool SdramModel::finish(Time now, const std::string& directory) {
    device_->finish(now);
    const SdramDevice& d = *device_;
    tb_note("sdram %lld initializations, CAS latency %d, %lld ACTIVE, %lld READ, %lld WRITE, "
            "%lld PRECHARGE, %lld REFRESH",
            static_cast<long long>(d.initializations()), d.mode_cas_latency(),
            static_cast<long long>(d.count(SdramCommand::Active)),
            static_cast<long long>(d.count(SdramCommand::Read)),
            static_cast<long long>(d.count(SdramCommand::Write)),
            static_cast<long long>(d.count(SdramCommand::Precharge)),
            static_cast<long long>(d.count(SdramCommand::Refresh)));
    if (writes_)
        tb_note("sdram WRITE from %.3f to %.3f us", time_to_us(write_first_), time_to_us(write_last_));
    if (reads_)
        tb_note("sdram READ from %.3f to %.3f us", time_to_us(read_first_), time_to_us(read_last_));
    if (directory.empty())
        return true;
    std::string path = directory + "/sdram.bin";
    FILE* file = fopen(path.c_str(), "wb");
    if (!file) {
        tb_error(now, "cannot write %s", path.c_str());
        return false;
    }
    bool ok = true;
    d.for_each_stored([&](uint32_t address, uint32_t value) {
        uint32_t pair[2] = {address, value};
        ok = ok && fwrite(pair, sizeof pair, 1, file) == 1;
    });
    ok = fclose(file) == 0 && ok;
    if (!ok)
        tb_error(now, "cannot write %s", path.c_str());
    return ok;
}

// ---------------------------------------------------------------------------
// Replay and record word trace
// ---------------------------------------------------------------------------

namespace {

const char kStore[] = "TOP.parmacety_top.u_shell.u_sdram_store";
constexpr uint32_t kReplayBit = 1u << 14;
constexpr uint64_t kKindWord = 0;
constexpr uint64_t kKindStart = 2;

}  // namespace

// A design without the SDRAM store, such as the self-test top, has no trace
bool SdramTrace::attach(VerilatedContext* context) {
    std::string store = kStore;
    std::string client = store + ".u_client";
    std::string fifo = store + ".u_command_fifo";
    attached_ = clock_.find(context, "TOP.parmacety_top.u_shell.u_clock_reset", "clk_proc") &&
                reset_.find(context, "TOP.parmacety_top.u_shell.u_clock_reset", "rst_proc") &&
                frame_valid_.find(context, client.c_str(), "frame_valid") &&
                frame_ready_.find(context, client.c_str(), "frame_ready") &&
                frame_last_.find(context, client.c_str(), "frame_last") &&
                frame_data_.find(context, client.c_str(), "frame_data") &&
                push_valid_.find(context, fifo.c_str(), "wr_valid") &&
                push_ready_.find(context, fifo.c_str(), "wr_ready") &&
                push_data_.find(context, fifo.c_str(), "wr_data");
    return attached_;
}

bool SdramTrace::open(const std::string& path) {
    file_ = fopen(path.c_str(), "w");
    return file_ != nullptr;
}

// Transfers are taken at a rising edge of clk_proc from the values of the
// evaluation before it
void SdramTrace::sample(Time now) {
    if (!attached_ || !file_)
        return;
    bool clock = clock_.read() & 1;
    bool reset = reset_.read() & 1;
    unsigned long long ps = time_to_ps(now);

    if (clock && !clock_level_ && !reset_level_) {
        bool take = (before_[0] & 1) && (before_[1] & 1);
        bool last = before_[2] & 1;
        if (take && !in_frame_)
            header_ = static_cast<uint32_t>(before_[3]);
        if (take && last && (header_ & kReplayBit))
            fprintf(file_, "replay %llu %08x\n", ps, header_);
        if (take)
            in_frame_ = !last;

        if ((before_[4] & 1) && (before_[5] & 1)) {
            uint64_t kind = before_[6] >> 32 & 3;
            if (kind == kKindWord)
                ++words_;
            if (kind == kKindStart) {
                fprintf(file_, "start %llu %08x\n", ps, static_cast<uint32_t>(before_[6]));
                words_ = 0;
            }
        }
    }
    if (reset && !reset_level_) {
        fprintf(file_, "reset %llu %lld\n", ps, static_cast<long long>(words_));
        in_frame_ = false;
    }
    clock_level_ = clock;
    reset_level_ = reset;

    const SignalProbe* probes[7] = {&frame_valid_, &frame_ready_, &frame_last_, &frame_data_,
                              &push_valid_,  &push_ready_,  &push_data_};
    for (int i = 0; i < 7; ++i)
        before_[i] = probes[i]->read();
}

bool SdramTrace::close() {
    if (!file_)
        return true;
    bool ok = fclose(file_) == 0;
    file_ = nullptr;
    return ok;
}
