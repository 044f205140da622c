// =============================================================================
// mdio.cpp : clause 22 PHY management model on the MDIO pins
// =============================================================================

#include <cstdarg>
#include <cstring>
#include <iterator>

#include "Vparmacety_top.h"
#include "harness.h"

namespace {

constexpr Time kNs = 1000000;

// Pin timing at the PHY (IEEE 802.3 clause 22.3)
constexpr Time kMdcPeriodMin = 400 * kNs;
constexpr Time kMdcHighMin   = 160 * kNs;
constexpr Time kMdcLowMin    = 160 * kNs;
constexpr Time kSetupMin     = 10 * kNs;
constexpr Time kHoldMin      = 10 * kNs;

// A frame whose MDC has no rising edge for this long has stopped
constexpr Time kStall = 1000 * kNs;

// MDC and MDIO are idle this long after phy_reset_n falls: the synchronizer
// and the output register, three cycles of clk_proc
constexpr Time kResetIdle = 40700 * kNs / 1000;

// Auto-negotiation is shortened to keep runs short
constexpr Time kAutoneg = 40000 * kNs;

constexpr int kPreambleBits = 32;
constexpr int kFrameBits    = 32;

// Frame bits after the preamble
constexpr int kBitOpFirst   = 2;
constexpr int kBitPhyFirst  = 4;
constexpr int kBitRegFirst  = 9;
constexpr int kBitTurnFirst = 14;
constexpr int kBitDataFirst = 16;

constexpr int kOpWrite = 1;
constexpr int kOpRead  = 2;

// Register defaults of the model
constexpr uint16_t kControlDefault   = 0x1140;  // auto-negotiation, full duplex, 1000 Mb/s
constexpr uint16_t kStatusAbilities  = 0x7909;  // 10/100 abilities, extended status and capability
constexpr uint16_t kIdentifierHigh   = 0x0D5E;
constexpr uint16_t kIdentifierLow    = 0x5C01;
constexpr uint16_t kAdvertiseDefault = 0x01E1;  // 10/100 half and full duplex, selector 802.3
constexpr uint16_t kPartnerAbilities = 0xC5E1;
constexpr uint16_t kGigabitDefault   = 0x0300;  // 1000BASE-T full and half duplex advertised
constexpr uint16_t kExtendedStatus   = 0x3000;

constexpr uint16_t kControlReset     = 0x8000;
constexpr uint16_t kControlAutoneg   = 0x1000;
constexpr uint16_t kControlPowerDown = 0x0800;
constexpr uint16_t kControlRestart   = 0x0200;

// Writable registers and the bits they keep
uint16_t writable_mask(int reg) {
    switch (reg) {
    case 0:  return 0xFDFF & ~kControlReset;
    case 4:  return 0xFFFF;
    case 9:  return 0xFF00;
    default: return 0;
    }
}

}  // namespace

MdioPhy::MdioPhy(const Plan& plan, Vparmacety_top* top, const FrontEnd* front_end)
    : plan_(plan), top_(top), front_end_(front_end),
      read_delay_(std::llround(plan.mdio_read_delay_ns * 1e6)), random_(0x6D64u) {
    defaults();
}

// ---------------------------------------------------------------------------
// Registers and link
// ---------------------------------------------------------------------------

void MdioPhy::defaults() {
    std::memset(registers_, 0, sizeof registers_);
    registers_[0] = kControlDefault;
    registers_[2] = kIdentifierHigh;
    registers_[3] = kIdentifierLow;
    registers_[4] = kAdvertiseDefault;
    registers_[9] = kGigabitDefault;
    registers_[15] = kExtendedStatus;
    link_latched_low_ = true;
}

uint16_t MdioPhy::read_register(int reg, bool side_effects) {
    uint16_t value = registers_[reg & 31];
    switch (reg) {
    case 1:
        value = static_cast<uint16_t>(kStatusAbilities | (autoneg_done_ ? 0x0020 : 0) |
                                      (link_up_ && !link_latched_low_ ? 0x0004 : 0));
        // Link status latches low until read
        if (side_effects)
            link_latched_low_ = false;
        break;
    case 5:
        value = autoneg_done_ ? kPartnerAbilities : 0;
        break;
    case 10:
        value = static_cast<uint16_t>(
            (link_up_ ? 0x3000 : 0) | (autoneg_done_ && plan_.partner_full ? 0x0800 : 0) |
            (autoneg_done_ && plan_.partner_half ? 0x0400 : 0));
        break;
    default:
        break;
    }
    return value;
}

void MdioPhy::write_register(Time now, int reg, uint16_t data) {
    uint16_t mask = writable_mask(reg);
    if (mask == 0)
        return;
    if (reg == 0 && (data & kControlReset)) {
        defaults();
        restart_autoneg(now);
        return;
    }
    registers_[reg] = static_cast<uint16_t>((registers_[reg] & ~mask) | (data & mask));
    if (reg == 0 && (data & (kControlRestart | kControlPowerDown)))
        restart_autoneg(now);
}

void MdioPhy::restart_autoneg(Time now) {
    set_link(now, false);
    autoneg_done_ = false;
    autoneg_at_ = kNever;
    if (in_reset_ || !partner_up_ || (registers_[0] & kControlPowerDown))
        return;
    autoneg_at_ = now + ((registers_[0] & kControlAutoneg) ? kAutoneg : 0);
}

void MdioPhy::set_link(Time now, bool up) {
    if (up == link_up_)
        return;
    link_up_ = up;
    if (!up)
        link_latched_low_ = true;
    if (log_)
        fprintf(log_, "%llu link %d\n", static_cast<unsigned long long>(time_to_ps(now)), up);
}

void MdioPhy::follow_partner(Time now) {
    int64_t slot = front_end_ ? front_end_->current_slot() : -1;
    while (next_link_event_ < plan_.link_events.size() &&
           plan_.link_events[next_link_event_].first <= slot) {
        partner_up_ = plan_.link_events[next_link_event_].second;
        ++next_link_event_;
        if (partner_up_)
            restart_autoneg(now);
        else {
            set_link(now, false);
            autoneg_done_ = false;
            autoneg_at_ = kNever;
        }
    }
    if (now >= autoneg_at_) {
        autoneg_at_ = kNever;
        autoneg_done_ = true;
        set_link(now, true);
    }
}

// ---------------------------------------------------------------------------
// Log
// ---------------------------------------------------------------------------

bool MdioPhy::open_log(const std::string& path) {
    log_ = fopen(path.c_str(), "w");
    return log_ != nullptr;
}

void MdioPhy::close_log(Time now, bool complete) {
    if (complete && in_frame_ && now - last_rise_ >= kStall)
        fail(now, "frame cut: MDC stopped at bit %d of a frame and the run ended", bit_ + kPreambleBits);
    if (!log_)
        return;
    if (complete) {
        for (int reg : {0, 1, 2, 3, 4, 5, 9, 10, 15})
            fprintf(log_, "%llu register %d %d 0x%04x\n",
                    static_cast<unsigned long long>(time_to_ps(now)), plan_.mdio_address, reg,
                    read_register(reg, false));
        fprintf(log_, "%llu end\n", static_cast<unsigned long long>(time_to_ps(now)));
    }
    fclose(log_);
    log_ = nullptr;
}

void MdioPhy::fail(Time now, const char* format, ...) {
    char text[256];
    va_list arguments;
    va_start(arguments, format);
    vsnprintf(text, sizeof text, format, arguments);
    va_end(arguments);
    ++errors_;
    tb_error(now, "mdio: %s", text);
}

void MdioPhy::log_frame(Time now, const char* state) {
    ++frames_;
    if (!log_)
        return;
    fprintf(log_, "%llu frame %llu %s %d %d 0x%04x %s\n",
            static_cast<unsigned long long>(time_to_ps(now)),
            static_cast<unsigned long long>(time_to_ps(frame_start_)),
            op_ == kOpWrite ? "write" : op_ == kOpRead ? "read" : "bad", phy_, reg_, data_, state);
}

// ---------------------------------------------------------------------------
// Line
// ---------------------------------------------------------------------------

// Pull-up when nobody drives; during contention the FPGA level is taken
uint8_t MdioPhy::line() const {
    if (fpga_enable_)
        return fpga_value_;
    if (phy_enable_)
        return phy_value_;
    return 1;
}

// The PHY output is known again read_delay_ after the MDC rise that moves it.
// Until then the bus shows random levels where the value changes.
void MdioPhy::drive(Time rise, bool enable, uint8_t value) {
    uint8_t before = phy_enable_target_ ? phy_value_target_ : 1;
    uint8_t after = enable ? value : 1;
    phy_enable_target_ = enable;
    phy_value_target_ = value;
    if (enable)
        phy_busy_ = true;
    if (before != after) {
        for (int step = 1; step < 5; ++step) {
            random_ = random_ * 1103515245u + 12345u;
            add_change({rise + read_delay_ * step / 5, true, static_cast<uint8_t>(random_ >> 16 & 1)});
        }
    }
    add_change({rise + read_delay_, enable, value});
    schedule();
}

void MdioPhy::add_change(const Change& change) {
    auto position = changes_.end();
    while (position != changes_.begin() && std::prev(position)->at > change.at)
        --position;
    changes_.insert(position, change);
}

void MdioPhy::schedule() {
    next = changes_.empty() ? kNever : changes_.front().at;
    if (in_frame_ && !stalled_ && last_rise_ + kStall < next)
        next = last_rise_ + kStall;
}

void MdioPhy::fire(Time now) {
    while (!changes_.empty() && changes_.front().at <= now) {
        phy_enable_ = changes_.front().enable;
        phy_value_ = changes_.front().value;
        changes_.erase(changes_.begin());
        if (!phy_enable_)
            phy_busy_ = phy_enable_target_;
    }
    if (in_frame_ && !stalled_ && now - last_rise_ >= kStall) {
        stalled_ = true;
        stall_bit_ = bit_;
    }
    top_->phy_mdio = line();
    schedule();
}

// ---------------------------------------------------------------------------
// Pins
// ---------------------------------------------------------------------------

void MdioPhy::observe(Time now, bool settled) {
    uint8_t mdc = top_->phy_mdc & 1;
    uint8_t enable = top_->phy_mdio__en & 1;
    uint8_t value = enable ? (top_->phy_mdio__out & 1) : 1;
    uint8_t reset_n = top_->phy_reset_n & 1;
    uint8_t sampled = line();

    follow_partner(now);

    // PHY reset
    if (first_) {
        first_ = false;
        reset_n_ = reset_n;
        mdc_ = mdc;
    }
    if (reset_n != reset_n_) {
        reset_n_ = reset_n;
        if (log_)
            fprintf(log_, "%llu reset %d\n", static_cast<unsigned long long>(time_to_ps(now)), reset_n);
        if (!reset_n) {
            reset_fall_ = now;
            idle_reported_ = false;
            if (in_frame_) {
                if (settled)
                    tb_note("mdio: frame cut by the PHY reset at %.4f us, bit %d, MDC %s", time_to_us(now),
                            bit_ + kPreambleBits, stalled_ ? "stopped" : "running");
                log_frame(now, "cut");
            }
            in_frame_ = false;
            stalled_ = false;
            in_reset_ = true;
            changes_.clear();
            phy_enable_ = phy_enable_target_ = false;
            phy_busy_ = false;
            defaults();
            set_link(now, false);
            autoneg_done_ = false;
            autoneg_at_ = kNever;
        } else if (in_reset_) {
            in_reset_ = false;
            ones_ = 0;
            defaults();
            restart_autoneg(now);
        }
    }

    // Processing reset, reported where it lands
    if (processing_reset_) {
        uint8_t asserted = *processing_reset_ & 1;
        if (asserted && !processing_reset_level_ && settled) {
            if (in_frame_)
                tb_note("mdio: rst_proc asserted at %.4f us at bit %d of a %s frame to PHY %d", time_to_us(now),
                        bit_ + kPreambleBits, op_ == kOpRead ? "read" : op_ == kOpWrite ? "write" : "new",
                        phy_);
            else
                tb_note("mdio: rst_proc asserted at %.4f us between frames, %d ones since the last",
                        time_to_us(now), ones_);
            if (log_)
                fprintf(log_, "%llu rst_proc %d\n", static_cast<unsigned long long>(time_to_ps(now)),
                        in_frame_ ? bit_ + kPreambleBits : -1);
        }
        processing_reset_level_ = asserted;
    }

    if (!settled) {
        fpga_enable_ = enable;
        fpga_value_ = value;
        mdc_ = mdc;
        top_->phy_mdio = line();
        return;
    }
    if (!watching_) {
        watching_ = true;
        fpga_changed_ = now;
        last_rise_ = last_fall_ = kNever;
    }

    // A PHY in reset ignores the pins, and the unit must have let them go
    // within the bound. Power-up counts as a fall at time 0.
    if (!reset_n_) {
        if ((mdc || enable) && now - reset_fall_ > kResetIdle && !idle_reported_) {
            idle_reported_ = true;
            fail(now, "MDC %s and MDIO %s while phy_reset_n is low, %.1f ns after it fell, idle after "
                      "%.1f ns required", mdc ? "high" : "low", enable ? "driven" : "released",
                 (now - reset_fall_) * 1e-6, kResetIdle * 1e-6);
        }
        if (value != fpga_value_)
            fpga_changed_ = now;
        fpga_enable_ = enable;
        fpga_value_ = value;
        if (mdc != mdc_) {
            mdc_ = mdc;
            if (mdc)
                last_rise_ = now;
            else
                last_fall_ = now;
        }
        hold_armed_ = false;
        ones_ = 0;
        top_->phy_mdio = line();
        schedule();
        return;
    }

    // FPGA drive: hold after the last rising edge, then contention
    bool driven = fpga_enable_;
    bool changed = value != fpga_value_;
    if (changed || enable != fpga_enable_) {
        if (changed && hold_armed_ && now - last_rise_ < kHoldMin)
            fail(now, "MDIO hold %.1f ns after MDC rose, %.0f ns required", (now - last_rise_) * 1e-6,
                 kHoldMin * 1e-6);
        if (changed)
            fpga_changed_ = now;
        fpga_enable_ = enable;
        fpga_value_ = value;
    }
    if (now - last_rise_ >= kHoldMin)
        hold_armed_ = false;
    if (fpga_enable_ && phy_busy_ && !contention_reported_) {
        contention_reported_ = true;
        fail(now, "MDIO driven by the FPGA while the PHY may drive it (read of register %d, bit %d)",
             reg_, in_frame_ ? bit_ + kPreambleBits : kPreambleBits + kFrameBits);
    }

    // MDC edges
    if (mdc != mdc_) {
        mdc_ = mdc;
        if (mdc)
            rise(now, sampled, changed, driven);
        else {
            if (last_rise_ != kNever && now - last_rise_ < kMdcHighMin)
                fail(now, "MDC high for %.1f ns, %.0f ns required", (now - last_rise_) * 1e-6,
                     kMdcHighMin * 1e-6);
            last_fall_ = now;
        }
    }
    top_->phy_mdio = line();
    schedule();
}

// One MDC rising edge: timing of the clock and of the FPGA drive, then the
// bit as the PHY samples it, which is the line before this evaluation
void MdioPhy::rise(Time now, uint8_t sampled, bool changed_now, bool driven) {
    if (last_fall_ != kNever && now - last_fall_ < kMdcLowMin)
        fail(now, "MDC low for %.1f ns, %.0f ns required", (now - last_fall_) * 1e-6, kMdcLowMin * 1e-6);
    if (last_rise_ != kNever && now - last_rise_ < kMdcPeriodMin)
        fail(now, "MDC period %.1f ns, %.0f ns required", (now - last_rise_) * 1e-6,
             kMdcPeriodMin * 1e-6);
    if (driven && (changed_now || now - fpga_changed_ < kSetupMin))
        fail(now, "MDIO setup %.1f ns before MDC rose, %.0f ns required",
             changed_now ? 0.0 : (now - fpga_changed_) * 1e-6, kSetupMin * 1e-6);
    if (changed_now && driven)
        fail(now, "MDIO hold 0.0 ns after MDC rose, %.0f ns required", kHoldMin * 1e-6);
    hold_armed_ = driven;
    Time previous = last_rise_;
    last_rise_ = now;

    // Access before the PHY has seen its first reset
    if (in_reset_) {
        if (driven || !sampled)
            fail(now, "MDIO access while phy_reset_n is low");
        ones_ = 0;
        return;
    }

    // A frame whose MDC stopped goes on with its next edge, as a PHY would
    if (in_frame_ && stalled_) {
        fail(now, "frame cut: MDC stopped for %.3f us at bit %d", (now - previous) * 1e-9,
             stall_bit_ + kPreambleBits);
        whole_ = false;
        stalled_ = false;
    }

    if (!in_frame_)
        preamble(now, sampled);
    else
        frame_bit(now, sampled, driven);
}

void MdioPhy::preamble(Time now, uint8_t sampled) {
    rises_[rise_count_++ % (kPreambleBits + 1)] = now;
    if (sampled) {
        ++ones_;
        return;
    }
    in_frame_ = true;
    bit_ = 0;
    op_ = 0;
    phy_ = 0;
    reg_ = 0;
    data_ = 0;
    whole_ = true;
    stalled_ = false;
    contention_reported_ = false;
    read_drive_reported_ = false;
    accepted_ = ones_ >= kPreambleBits;
    frame_start_ = ones_ >= kPreambleBits ? rises_[rise_count_ % (kPreambleBits + 1)] : now;
    if (!accepted_) {
        fail(now, "frame starts after a preamble of %d ones, 32 required", ones_);
        // The frame before was probably cut and completed by these ones
        if (last_write_)
            fail(now, "register %d of PHY %d holds 0x%04x from a write that this preamble may have "
                      "completed", last_write_reg_, last_write_phy_, last_write_data_);
    }
    last_write_ = false;
    ones_ = 0;
}

void MdioPhy::frame_bit(Time now, uint8_t sampled, bool driven) {
    ++bit_;
    int bit = bit_;
    if (bit == 1 && !sampled) {
        fail(now, "start bits 00, 01 required");
        whole_ = false;
    }
    if (bit >= kBitOpFirst && bit < kBitPhyFirst)
        op_ = op_ << 1 | sampled;
    if (bit == kBitPhyFirst - 1 && op_ != kOpRead && op_ != kOpWrite) {
        fail(now, "op code %d%d", op_ >> 1, op_ & 1);
        whole_ = false;
    }
    if (bit >= kBitPhyFirst && bit < kBitRegFirst)
        phy_ = phy_ << 1 | sampled;
    if (bit >= kBitRegFirst && bit < kBitTurnFirst)
        reg_ = reg_ << 1 | sampled;
    bool addressed = accepted_ && whole_ && phy_ == plan_.mdio_address;

    // Turnaround: 10 driven by the FPGA on a write, Z0 on a read
    if (bit == kBitTurnFirst) {
        if (op_ == kOpRead) {
            if (driven)
                fail(now, "the FPGA drives the first turnaround bit of a read");
            if (addressed) {
                data_ = read_register(reg_, true);
                drive(now, true, 0);
            }
        } else if (op_ == kOpWrite && (!driven || !sampled)) {
            fail(now, "write turnaround bit 1 is %s", driven ? "0" : "not driven");
        }
    }
    if (bit > kBitTurnFirst && op_ == kOpRead && driven && !read_drive_reported_) {
        read_drive_reported_ = true;
        fail(now, "the FPGA drives bit %d of a read", bit + kPreambleBits);
    }
    if (bit == kBitTurnFirst + 1 && op_ == kOpWrite && (!driven || sampled))
        fail(now, "write turnaround bit 2 is %s", driven ? "1" : "not driven");

    // Data
    if (bit >= kBitDataFirst - 1 && bit < kBitDataFirst + 15 && op_ == kOpRead && addressed)
        drive(now, true, static_cast<uint8_t>(data_ >> (kBitDataFirst + 14 - bit) & 1));
    if (bit >= kBitDataFirst && op_ == kOpWrite) {
        if (!driven)
            fail(now, "write data bit %d not driven", kBitDataFirst + kFrameBits - 1 - bit);
        data_ = static_cast<uint16_t>(data_ << 1 | sampled);
    }
    if (bit < kFrameBits - 1)
        return;

    // End of frame
    if (op_ == kOpRead) {
        if (addressed)
            drive(now, false, 1);
        else
            data_ = 0xFFFF;
        log_frame(now, addressed ? "whole" : "absent");
    } else {
        if (addressed) {
            write_register(now, reg_, data_);
            last_write_ = true;
            last_write_reg_ = reg_;
            last_write_phy_ = phy_;
            last_write_data_ = data_;
        }
        log_frame(now, !accepted_ || !whole_ ? "broken" : addressed ? "whole" : "absent");
    }
    in_frame_ = false;
    ones_ = 0;
}

bool MdioPhy::at_bit(int bit) const {
    return in_frame_ && !stalled_ && bit_ + kPreambleBits >= bit;
}

void MdioPhy::report() const {
    tb_note("mdio: %lld frames, %lld errors", static_cast<long long>(frames_),
            static_cast<long long>(errors_));
}
