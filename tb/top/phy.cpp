// =============================================================================
// phy.cpp : RGMII transmit decoder and timing checker
// =============================================================================

#include <algorithm>
#include <cstring>

#include "harness.h"

namespace {

constexpr uint32_t kFcsBad = 1;
constexpr uint32_t kPreambleBad = 2;
constexpr uint32_t kTimingBad = 4;
constexpr uint32_t kTxError = 8;

constexpr int64_t kMinimumGap = 12;

void put_u32(uint8_t* out, uint32_t value) {
    for (int i = 0; i < 4; ++i)
        out[i] = static_cast<uint8_t>(value >> (8 * i));
}

}  // namespace

uint32_t crc32_ethernet(const uint8_t* data, size_t length) {
    static uint32_t table[256];
    static bool ready = false;
    if (!ready) {
        for (uint32_t i = 0; i < 256; ++i) {
            uint32_t value = i;
            for (int bit = 0; bit < 8; ++bit)
                value = (value & 1) ? (value >> 1) ^ 0xEDB88320u : value >> 1;
            table[i] = value;
        }
        ready = true;
    }
    uint32_t crc = 0xFFFFFFFFu;
    for (size_t i = 0; i < length; ++i)
        crc = table[(crc ^ data[i]) & 0xFF] ^ (crc >> 8);
    return ~crc;
}

bool Phy::open_log(const std::string& path) {
    log_ = fopen(path.c_str(), "wb");
    return log_ != nullptr;
}

void Phy::close_log() {
    if (in_frame_)
        tb_error(kNever, "rgmii: run ended inside a frame of %zu bytes", bytes_.size());
    if (log_)
        fclose(log_);
    log_ = nullptr;
}

// ---------------------------------------------------------------------------
// Pins
// ---------------------------------------------------------------------------

// The PHY adds no delay, so TXD and TX_CTL must be stable for the setup time
// before and the hold time after every TXC edge. A change in the same step as
// an edge is a race and fails both.
void Phy::observe(Time now, bool txc, uint8_t txd, bool tx_ctl) {
    bool data_changed = txd != txd_ || tx_ctl != tx_ctl_;
    bool clock_changed = txc != txc_;

    if (clock_changed) {
        Time setup = data_changed ? 0 : now - data_changed_;
        if (clock_edges_ >= 2) {
            if (setup < min_setup_)
                min_setup_ = setup;
            if (setup < kSetup) {
                ++violations_;
                tb_error(now, "rgmii: TXD/TX_CTL setup %.3f ns before TXC %s", setup * 1e-6,
                         txc ? "rise" : "fall");
            }
        }
        ++clock_edges_;
        if (txc) {
            if (last_rise_ > 0)
                txc_period_ = now - last_rise_;
            last_rise_ = now;
        }

        // Sample the values held before this step
        if (txc) {
            low_nibble_ = txd_ & 0x0F;
            rise_enable_ = tx_ctl_;
        } else {
            byte_done(now, rise_enable_, rise_enable_ != tx_ctl_,
                      static_cast<uint8_t>(low_nibble_ | (txd_ & 0x0F) << 4));
        }
        txc_edge_ = now;
    }

    if (data_changed) {
        Time hold = now - txc_edge_;
        if (clock_edges_ >= 2) {
            if (hold < min_hold_)
                min_hold_ = hold;
            if (hold < kHold) {
                ++violations_;
                tb_error(now, "rgmii: TXD/TX_CTL hold %.3f ns after TXC", hold * 1e-6);
            }
        }
        data_changed_ = now;
    }

    txc_ = txc;
    txd_ = txd;
    tx_ctl_ = tx_ctl;
}

// ---------------------------------------------------------------------------
// Frames
// ---------------------------------------------------------------------------

void Phy::byte_done(Time now, bool enable, bool error, uint8_t value) {
    if (enable) {
        if (!in_frame_) {
            in_frame_ = true;
            frame_start_ = now;
            frame_end_ = kNever;
            bytes_.clear();
            flags_ = 0;
            frame_violations_ = violations_;
            if (frames_ > 0 && idle_bytes_ < kMinimumGap)
                tb_error(now, "rgmii: inter-frame gap of %lld bytes",
                         static_cast<long long>(idle_bytes_));
        }
        bytes_.push_back(value);
        if (error)
            flags_ |= kTxError;
        predict_end();
        return;
    }

    if (in_frame_)
        frame_done(now);
    ++idle_bytes_;
    if (error && !idle_error_seen_) {
        idle_error_seen_ = true;
        tb_error(now, "rgmii: TX_ER asserted outside a frame");
    }
}

// FCS end of the frame on the pins, the TXC rise that starts the first idle
// byte, once its length is known from the IPv4 header or the ARP type
void Phy::predict_end() {
    constexpr size_t kKnown = 8 + 18;
    if (bytes_.size() != kKnown || bytes_[7] != 0xD5 || txc_period_ <= 0)
        return;
    const uint8_t* frame = bytes_.data() + 8;
    size_t length = 0;
    if (frame[12] == 0x08 && frame[13] == 0x00)
        length = std::max<size_t>(14 + (frame[16] << 8 | frame[17]), 60) + 4;
    else if (frame[12] == 0x08 && frame[13] == 0x06)
        length = 64;
    if (length == 0)
        return;
    frame_end_ = last_rise_ + static_cast<Time>(8 + length - (kKnown - 1)) * txc_period_;
}

Time Phy::frame_end_after(Time since) const {
    return frame_start_ != kNever && frame_start_ >= since ? frame_end_ : kNever;
}

void Phy::frame_done(Time now) {
    in_frame_ = false;
    idle_bytes_ = 0;
    if (violations_ != frame_violations_)
        flags_ |= kTimingBad;

    // Preamble and SFD
    size_t start = 0;
    bool preamble = bytes_.size() >= 8 && bytes_[7] == 0xD5;
    for (size_t i = 0; preamble && i < 7; ++i)
        preamble = bytes_[i] == 0x55;
    if (preamble) {
        start = 8;
    } else {
        flags_ |= kPreambleBad;
        for (size_t i = 0; i < bytes_.size() && i < 16; ++i)
            if (bytes_[i] == 0xD5) {
                start = i + 1;
                break;
            }
    }
    const uint8_t* frame = bytes_.data() + start;
    size_t length = bytes_.size() - start;

    // FCS, sent least significant byte first
    bool fcs = false;
    if (length >= 4) {
        uint32_t sent = static_cast<uint32_t>(frame[length - 4]) |
                        static_cast<uint32_t>(frame[length - 3]) << 8 |
                        static_cast<uint32_t>(frame[length - 2]) << 16 |
                        static_cast<uint32_t>(frame[length - 1]) << 24;
        fcs = crc32_ethernet(frame, length - 4) == sent;
    }
    if (!fcs)
        flags_ |= kFcsBad;

    ++frames_;
    if (flags_)
        ++bad_frames_;

    uint8_t header[16];
    uint64_t time_ps = time_to_ps(now);
    for (int i = 0; i < 8; ++i)
        header[i] = static_cast<uint8_t>(time_ps >> (8 * i));
    put_u32(header + 8, static_cast<uint32_t>(length));
    put_u32(header + 12, flags_);
    if (log_ && (fwrite(header, sizeof header, 1, log_) != 1 ||
                 (length && fwrite(frame, length, 1, log_) != 1)))
        tb_error(now, "cannot write packets.bin");
    if (listener)
        listener(now, frame, length, flags_);
}
