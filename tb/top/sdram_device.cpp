// =============================================================================
// sdram_device.cpp : SDR SDRAM device model with timing checks
// =============================================================================

#include "sdram_device.h"

#include <algorithm>
#include <cstdarg>
#include <cstdio>
#include <cstring>

namespace {

const char* kCommandNames[] = {"NOP", "ACTIVE", "READ", "WRITE", "PRECHARGE", "REFRESH",
                               "MODE REGISTER", "BURST TERMINATE"};

}  // namespace

SdramDevice::SdramDevice(const SdramFigures& figures) : figures_(figures) {
    row_refreshed_.assign(kRows, 0);
}

void SdramDevice::fail(int64_t now, const char* format, ...) {
    char text[512];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    ++errors_;
    std::string message = std::string("sdram: cycle ") + std::to_string(cycle_) + ": " + text;
    if (report)
        report(now, message);
    else
        fprintf(stderr, "ERROR: %s\n", message.c_str());
}

uint32_t SdramDevice::noise() {
    noise_ ^= noise_ << 13;
    noise_ ^= noise_ >> 17;
    noise_ ^= noise_ << 5;
    return noise_;
}

// ---------------------------------------------------------------------------
// Pins
// ---------------------------------------------------------------------------

void SdramDevice::observe(int64_t now, const SdramPins& pins) {
    if (!seen_pins_) {
        previous_pins_ = pins;
        seen_pins_ = true;
        if (pins.clk)
            rising(now, pins);
        return;
    }
    const SdramPins& old = previous_pins_;
    bool inputs = pins.cke != old.cke || pins.cs_n != old.cs_n || pins.ras_n != old.ras_n ||
                  pins.cas_n != old.cas_n || pins.we_n != old.we_n || pins.ba != old.ba ||
                  pins.a != old.a || pins.dqm != old.dqm ||
                  ((pins.dq ^ old.dq) & pins.dq_drive) != 0 || pins.dq_drive != old.dq_drive;
    bool rise = pins.clk && !old.clk;
    if (inputs && !rise) {
        // Hold after the last edge, in the same evaluation as a clock edge too
        if (last_rise_ >= 0 && now - last_rise_ < figures_.tih_fs && now != last_rise_)
            fail(now, "input changed %.3f ns after the clock edge, hold %.3f ns",
                 (now - last_rise_) * 1e-6, figures_.tih_fs * 1e-6);
        last_change_ = now;
    }
    if (pins.dq_drive != old.dq_drive) {
        previous_pins_ = pins;
        check_contention(now);
    }
    previous_pins_ = pins;
    if (rise) {
        if (inputs)
            fail(now, "inputs change in the evaluation of the clock edge");
        rising(now, pins);
    }
}

void SdramDevice::check_contention(int64_t now) {
    bool clash = (dq_driven_ & previous_pins_.dq_drive) != 0;
    if (clash && !contention_)
        fail(now, "DQ contention, device drives 0x%08x and controller 0x%08x", dq_driven_,
             previous_pins_.dq_drive);
    contention_ = clash;
}

// ---------------------------------------------------------------------------
// Clock edge
// ---------------------------------------------------------------------------

void SdramDevice::rising(int64_t now, const SdramPins& pins) {
    if (last_rise_ >= 0) {
        int64_t period = now - last_rise_;
        if (period < figures_.period_fs - figures_.period_slack_fs && !period_reported_) {
            period_reported_ = true;
            fail(now, "clock period %.3f ns, below %.3f ns", period * 1e-6,
                 (figures_.period_fs - figures_.period_slack_fs) * 1e-6);
        }
    } else {
        first_rise_ = now;
    }
    if (last_change_ >= 0 && now - last_change_ < figures_.tis_fs)
        fail(now, "input changed %.3f ns before the clock edge, setup %.3f ns",
             (now - last_change_) * 1e-6, figures_.tis_fs * 1e-6);
    last_rise_ = now;
    ++cycle_;

    // Retention: the counter's next row is the longest without a refresh
    if (state_ == State::Ready && !retention_reported_ &&
        now - row_refreshed_[refresh_row_] > figures_.retention_fs) {
        retention_reported_ = true;
        fail(now, "row %d not refreshed for %.3f ms", refresh_row_,
             (now - row_refreshed_[refresh_row_]) * 1e-12);
    }
    // Mean interval: the m-th REFRESH after the first of a run of them is due
    // m intervals after it, and must come within the late bound. A missed
    // deadline is judged at the next command, because a controller reset
    // stops refresh until a new power-up sequence, which is allowed.
    if (state_ == State::Ready && cycle_ > refresh_deadline_ && !late_pending_) {
        char text[200];
        if (refresh_origin_ < 0)
            snprintf(text, sizeof text, "no REFRESH within %d cycles of the mode register",
                     figures_.refresh_cycles + figures_.refresh_late);
        else
            snprintf(text, sizeof text, "REFRESH %lld after cycle %lld late, more than %lld x %d + %d cycles",
                     static_cast<long long>(refreshes_since_ + 1),
                     static_cast<long long>(refresh_origin_),
                     static_cast<long long>(refreshes_since_ + 1), figures_.refresh_cycles,
                     figures_.refresh_late);
        late_pending_ = true;
        late_message_ = text;
        late_time_ = now;
        refresh_origin_ = -1;
        refresh_deadline_ = INT64_MAX;
    }

    // CKE low is power-down or clock suspend, in which no command is taken.
    // The output of a READ already issued is not suspended in this model.
    dqm_[cycle_ % kPipe] = pins.dqm;
    if (pins.cke)
        command(now, pins);
    schedule_output(now);
}

// ---------------------------------------------------------------------------
// Commands
// ---------------------------------------------------------------------------

void SdramDevice::command(int64_t now, const SdramPins& pins) {
    SdramCommand kind = SdramCommand::Nop;
    if (!pins.cs_n) {
        int code = (pins.ras_n ? 4 : 0) | (pins.cas_n ? 2 : 0) | (pins.we_n ? 1 : 0);
        static const SdramCommand decode[8] = {
            SdramCommand::ModeRegister, SdramCommand::Refresh, SdramCommand::Precharge,
            SdramCommand::Active,       SdramCommand::Write,   SdramCommand::Read,
            SdramCommand::Terminate,    SdramCommand::Nop};
        kind = decode[code];
    }
    ++counts_[static_cast<int>(kind)];
    if (kind == SdramCommand::Nop)
        return;

    int  bank = pins.ba & 3;
    bool all = (pins.a >> 10) & 1;
    int  row = pins.a & 0x1FFF;
    if (on_command)
        on_command(cycle_, kind, bank, pins.a);

    // Power-up and initialization
    bool restart = kind == SdramCommand::Precharge && all && last_command_time_ >= 0 &&
                   now - last_command_time_ >= figures_.power_up_fs;
    if (late_pending_) {
        late_pending_ = false;
        if (!restart)
            fail(late_time_, "%s", late_message_.c_str());
    }
    if (state_ == State::PowerUp || restart) {
        if (kind != SdramCommand::Precharge || !all) {
            fail(now, "%s before initialization, PRECHARGE all must come first",
                 kCommandNames[static_cast<int>(kind)]);
        } else if (first_rise_ < 0 || now - first_rise_ < figures_.power_up_fs) {
            fail(now, "PRECHARGE all %.3f us after the clock started, the power-up wait is %.0f us",
                 (now - first_rise_) * 1e-9, figures_.power_up_fs * 1e-9);
        }
        state_ = State::InitRefresh;
        init_refreshes_ = 0;
        refresh_origin_ = -1;
    }
    last_command_time_ = now;

    if (cycle_ - last_mode_ < figures_.tmrd)
        fail(now, "%s %lld cycles after MODE REGISTER, tMRD is %d",
             kCommandNames[static_cast<int>(kind)], static_cast<long long>(cycle_ - last_mode_),
             figures_.tmrd);
    if (cycle_ - last_refresh_ < figures_.trfc)
        fail(now, "%s %lld cycles after REFRESH, tRFC is %d", kCommandNames[static_cast<int>(kind)],
             static_cast<long long>(cycle_ - last_refresh_), figures_.trfc);

    if (state_ == State::InitRefresh && kind != SdramCommand::Precharge &&
        kind != SdramCommand::Refresh && kind != SdramCommand::ModeRegister)
        fail(now, "%s before the mode register is loaded", kCommandNames[static_cast<int>(kind)]);

    switch (kind) {
    case SdramCommand::Active: {
        Bank& b = banks_[bank];
        if (b.open)
            fail(now, "ACTIVE to bank %d, whose row %d is open", bank, b.row);
        if (cycle_ - b.precharge < figures_.trp)
            fail(now, "ACTIVE %lld cycles after PRECHARGE of bank %d, tRP is %d",
                 static_cast<long long>(cycle_ - b.precharge), bank, figures_.trp);
        if (cycle_ - b.active < figures_.trc)
            fail(now, "ACTIVE %lld cycles after ACTIVE of bank %d, tRC is %d",
                 static_cast<long long>(cycle_ - b.active), bank, figures_.trc);
        if (cycle_ - last_active_ < figures_.trrd)
            fail(now, "ACTIVE %lld cycles after ACTIVE of another bank, tRRD is %d",
                 static_cast<long long>(cycle_ - last_active_), figures_.trrd);
        b.open = true;
        b.row = row;
        b.active = cycle_;
        last_active_ = cycle_;
        break;
    }
    case SdramCommand::Read:
    case SdramCommand::Write: {
        bool write = kind == SdramCommand::Write;
        Bank& b = banks_[bank];
        int column = pins.a & (kColumns - 1);
        if (all)
            fail(now, "%s with auto precharge, which the model leaves out", write ? "WRITE" : "READ");
        if (!b.open) {
            fail(now, "%s to bank %d, which is closed", write ? "WRITE" : "READ", bank);
            break;
        }
        if (cycle_ - b.active < figures_.trcd)
            fail(now, "%s %lld cycles after ACTIVE of bank %d, tRCD is %d",
                 write ? "WRITE" : "READ", static_cast<long long>(cycle_ - b.active), bank,
                 figures_.trcd);
        uint32_t address = word_address(bank, b.row, column);
        SdramAccess access{cycle_, write, bank, b.row, column, 0, pins.dqm};
        if (write) {
            uint32_t mask = 0;
            for (int i = 0; i < 4; ++i)
                if (!((pins.dqm >> i) & 1))
                    mask |= 0xFFu << (8 * i);
            if ((pins.dq_drive & mask) != mask)
                fail(now, "WRITE with DQ enables 0x%08x for byte mask 0x%08x", pins.dq_drive, mask);
            uint32_t value = (peek(address) & ~mask) | (pins.dq & mask);
            if (mask)
                poke(address, value);
            access.data = value;
            b.write = cycle_;
            last_write_ = cycle_;
        } else {
            if (mode_cas_ == 0) {
                fail(now, "READ without a CAS latency in the mode register");
                break;
            }
            Slot& slot = slots_[(cycle_ + mode_cas_) % kPipe];
            slot.valid = true;
            slot.data = peek(address);
            slot.drive = 0xFFFFFFFFu;
            access.data = slot.data;
            if (!stored(address))
                access.mask = 0xFF;   // never written
        }
        if (on_access)
            on_access(access);
        break;
    }
    case SdramCommand::Precharge:
        for (int i = 0; i < kBanks; ++i) {
            if (!all && i != bank)
                continue;
            Bank& b = banks_[i];
            if (b.open) {
                if (cycle_ - b.active < figures_.tras)
                    fail(now, "PRECHARGE %lld cycles after ACTIVE of bank %d, tRAS is %d",
                         static_cast<long long>(cycle_ - b.active), i, figures_.tras);
                if (cycle_ - b.write < figures_.twr)
                    fail(now, "PRECHARGE %lld cycles after WRITE to bank %d, tWR is %d",
                         static_cast<long long>(cycle_ - b.write), i, figures_.twr);
                b.precharge = cycle_;
            }
            b.open = false;
        }
        break;
    case SdramCommand::Refresh:
        for (int i = 0; i < kBanks; ++i) {
            if (banks_[i].open)
                fail(now, "REFRESH with bank %d open", i);
            if (cycle_ - banks_[i].precharge < figures_.trp)
                fail(now, "REFRESH %lld cycles after PRECHARGE of bank %d, tRP is %d",
                     static_cast<long long>(cycle_ - banks_[i].precharge), i, figures_.trp);
        }
        if (cycle_ - last_active_ < figures_.trc)
            fail(now, "REFRESH %lld cycles after ACTIVE, tRC is %d",
                 static_cast<long long>(cycle_ - last_active_), figures_.trc);
        last_refresh_ = cycle_;
        row_refreshed_[refresh_row_] = now;
        refresh_row_ = (refresh_row_ + 1) % kRows;
        if (state_ == State::InitRefresh) {
            ++init_refreshes_;
        } else if (refresh_origin_ < 0) {
            refresh_origin_ = cycle_;
            refreshes_since_ = 0;
        } else {
            ++refreshes_since_;
        }
        if (refresh_origin_ >= 0)
            refresh_deadline_ = refresh_origin_ +
                                (refreshes_since_ + 1) * figures_.refresh_cycles +
                                figures_.refresh_late;
        break;
    case SdramCommand::ModeRegister: {
        for (int i = 0; i < kBanks; ++i) {
            if (banks_[i].open)
                fail(now, "MODE REGISTER with bank %d open", i);
            if (cycle_ - banks_[i].precharge < figures_.trp)
                fail(now, "MODE REGISTER %lld cycles after PRECHARGE, tRP is %d",
                     static_cast<long long>(cycle_ - banks_[i].precharge), figures_.trp);
        }
        if (state_ == State::InitRefresh && init_refreshes_ < figures_.init_refreshes)
            fail(now, "MODE REGISTER after %d REFRESH commands, initialization needs %d",
                 init_refreshes_, figures_.init_refreshes);
        int burst = pins.a & 7;
        int order = (pins.a >> 3) & 1;
        int latency = (pins.a >> 4) & 7;
        int operating = (pins.a >> 7) & 3;
        if (pins.ba != 0 || (pins.a >> 10) != 0 || operating != 0)
            fail(now, "MODE REGISTER with reserved fields set, BA %d, A 0x%04x", pins.ba, pins.a);
        if (burst != 0 || order != 0)
            fail(now, "MODE REGISTER with burst length code %d, order %d, expected 0 and 0",
                 burst, order);
        if (latency != 2 && latency != 3)
            fail(now, "MODE REGISTER with CAS latency code %d", latency);
        else if (latency != figures_.cas_latency)
            fail(now, "MODE REGISTER sets CAS latency %d, the build uses %d", latency,
                 figures_.cas_latency);
        mode_cas_ = (latency == 2 || latency == 3) ? latency : figures_.cas_latency;
        last_mode_ = cycle_;
        if (state_ == State::InitRefresh) {
            state_ = State::Ready;
            ++initializations_;
            refresh_origin_ = -1;
            refresh_deadline_ = cycle_ + figures_.refresh_cycles + figures_.refresh_late;
            if (initializations_ == 1)
                row_refreshed_.assign(kRows, now);
        }
        break;
    }
    case SdramCommand::Terminate:
        fail(now, "BURST TERMINATE, which a burst length of 1 never needs");
        break;
    case SdramCommand::Nop:
        break;
    }
}

// ---------------------------------------------------------------------------
// Read data on DQ
// ---------------------------------------------------------------------------

void SdramDevice::schedule_output(int64_t now) {
    Slot& outgoing = slots_[cycle_ % kPipe];
    Slot& next = slots_[(cycle_ + 1) % kPipe];
    // Read DQM has a latency of two cycles
    uint8_t mask = dqm_[(cycle_ + kPipe - 1) % kPipe];
    next.drive = 0;
    for (int i = 0; i < 4; ++i)
        if (!((mask >> i) & 1))
            next.drive |= 0xFFu << (8 * i);
    Slot incoming = next;
    outgoing_drive_ = outgoing.valid ? outgoing.drive : 0;
    outgoing.valid = false;
    incoming_ = incoming;
    hold_at_ = (outgoing_drive_ || incoming.valid) ? now + figures_.toh_fs : INT64_MAX;
    data_at_ = (outgoing_drive_ || incoming.valid) ? now + figures_.tac_fs : INT64_MAX;
    next_event_ = hold_at_ < data_at_ ? hold_at_ : data_at_;
}

void SdramDevice::advance(int64_t now) {
    if (now >= hold_at_) {
        hold_at_ = INT64_MAX;
        dq_ = noise();
        dq_driven_ = outgoing_drive_ | (incoming_.valid ? incoming_.drive : 0);
        check_contention(now);
    }
    if (now >= data_at_) {
        data_at_ = INT64_MAX;
        if (incoming_.valid) {
            dq_ = (incoming_.data & incoming_.drive) | (noise() & ~incoming_.drive);
            dq_driven_ = incoming_.drive;
        } else {
            dq_ = noise();
            dq_driven_ = 0;
        }
        check_contention(now);
    }
    next_event_ = hold_at_ < data_at_ ? hold_at_ : data_at_;
}

// ---------------------------------------------------------------------------
// Memory
// ---------------------------------------------------------------------------

bool SdramDevice::stored(uint32_t address) const {
    auto page = pages_.find(address >> 12);
    if (page == pages_.end())
        return false;
    uint32_t offset = address & 4095;
    return (page->second->written[offset >> 6] >> (offset & 63)) & 1;
}

uint32_t SdramDevice::peek(uint32_t address) const {
    auto page = pages_.find(address >> 12);
    if (page == pages_.end())
        return 0xDEADBEEFu ^ address;
    return page->second->data[address & 4095];
}

void SdramDevice::poke(uint32_t address, uint32_t value) {
    auto& page = pages_[address >> 12];
    if (!page) {
        page.reset(new Page);
        for (uint32_t i = 0; i < 4096; ++i)
            page->data[i] = 0xDEADBEEFu ^ ((address & ~4095u) | i);
        std::memset(page->written, 0, sizeof page->written);
    }
    uint32_t offset = address & 4095;
    page->data[offset] = value;
    page->written[offset >> 6] |= 1ull << (offset & 63);
}

void SdramDevice::for_each_stored(const std::function<void(uint32_t, uint32_t)>& visit) const {
    std::vector<uint32_t> keys;
    for (const auto& page : pages_)
        keys.push_back(page.first);
    std::sort(keys.begin(), keys.end());
    for (uint32_t key : keys) {
        const Page& page = *pages_.at(key);
        for (uint32_t i = 0; i < 4096; ++i)
            if ((page.written[i >> 6] >> (i & 63)) & 1)
                visit((key << 12) | i, page.data[i]);
    }
}

void SdramDevice::finish(int64_t now) {
    if (late_pending_ && now - last_command_time_ < figures_.power_up_fs)
        fail(late_time_, "%s", late_message_.c_str());
    if (state_ == State::Ready && !retention_reported_) {
        for (int row = 0; row < kRows; ++row)
            if (now - row_refreshed_[row] > figures_.retention_fs) {
                fail(now, "row %d not refreshed for %.3f ms at the end", row,
                     (now - row_refreshed_[row]) * 1e-12);
                break;
            }
    }
}
