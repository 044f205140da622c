// =============================================================================
// sdram.cpp : SDRAM device model on the design's SDRAM pins
// =============================================================================

#include <cstdio>

#include "Vparmacety_top.h"
#include "harness.h"
#include "sdram_device.h"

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
