// =============================================================================
// phy_rx.cpp : RGMII receive driver for host frames
// =============================================================================

#include <cmath>
#include <cstring>

#include "Vparmacety_top.h"
#include "harness.h"

namespace {

constexpr double kRxHz = 125e6;
constexpr int64_t kMinimumGap = 12;
constexpr int kPreamble = 7;
constexpr uint8_t kSfd = 0xD5;

// In-band status between frames: link up, 1000 Mb/s, full duplex
constexpr uint8_t kInbandStatus = 0xD;

constexpr uint32_t kFcsBad = 1;

// RXC rising edges from the first edge after the last byte of a frame to the
// edge at which the ring sees its commit, and the least distance kept between
// an aimed release and the RXC edges either side of it
constexpr int64_t kCommitEdges = 11;
constexpr double kAimMargin = 250000.0;

// Data valid 1.2 ns either side of RXC at the pins, so each change may fall
// 0.8 ns either side of its nominal time (timing budgets, RGMII receive)
constexpr Time kDataSpread = 800000;

uint16_t be16(const uint8_t* data) { return static_cast<uint16_t>(data[0] << 8 | data[1]); }

void put_u32(uint8_t* out, uint32_t value) {
    for (int i = 0; i < 4; ++i)
        out[i] = static_cast<uint8_t>(value >> (8 * i));
}

}  // namespace

// Quarter q of RXC lies at origin + q * T/4 at the pins. Even quarters are
// RXC edges (rising when q is a multiple of 4) and odd quarters move the
// data, so data are stable for 2 ns either side of every edge at the pins.
// The capture cells see RXC clock_lag later and each data pin after the taps
// of its delay cell. Both are driven one quarter after their pin time, so the
// window before a data change never lies in the past.
PhyReceive::PhyReceive(const Plan& plan, Vparmacety_top* top, const FrontEnd* front_end,
                       Time answer_timeout, Scheduler* scheduler, double clock_lag_ns)
    : plan_(plan), top_(top), front_end_(front_end), answer_timeout_(answer_timeout),
      clock_lag_(std::llround(clock_lag_ns * 1e6)),
      rxd_(&top->rgmii_rxd, nullptr, 0x0F, 0x2A7Eu, kDataSpread),
      rx_ctl_(&top->rgmii_rx_ctl, nullptr, 0x01, 0x3C11u, kDataSpread),
      rxc_(&top->rgmii_rxc, nullptr, 0x01, 1u) {
    scheduler->add(&rxd_);
    scheduler->add(&rx_ctl_);
    scheduler->add(&rxc_);
    quarter_ = period_fs(kRxHz, plan.ppm_phy_rx) / 4.0;
    origin_ = 0.7e6;
    idle_bytes_ = kMinimumGap;
    sent_at_.assign(plan.host.size(), kNever);
    answered_.assign(plan.host.size(), false);
    timeout_reported_.assign(plan.host.size(), false);
    next = std::llround(quarter_time(0));
    if (pipeline() + clock_lag_ >= std::llround(2 * quarter_))
        tb_error(kNever, "host: RXC lag of %.2f ns reaches the reset watch half a cycle later",
                 clock_lag_ns);
}

bool PhyReceive::attach_resets(const uint8_t* const* resets) {
    bool complete = true;
    for (int domain = 0; domain < kDomains; ++domain) {
        resets_[domain] = resets[domain];
        complete = complete && resets[domain] != nullptr;
    }
    return complete;
}

bool PhyReceive::open_log(const std::string& path) {
    log_ = fopen(path.c_str(), "wb");
    return log_ != nullptr;
}

void PhyReceive::close_log(bool complete) {
    if (complete && sending_)
        tb_error(kNever, "host: run ended while host frame %zu was on the wire", next_item_ - 1);
    if (complete && next_item_ < plan_.host.size())
        tb_error(kNever, "host: %zu of %zu host frames sent before the run ended", next_item_,
                 plan_.host.size());
    if (complete && next_item_ < plan_.host.size() && plan_.host[next_item_].release >= 0)
        tb_error(kNever, "host: frame %zu waited for a release of rst_%s that never came", next_item_,
                 kDomainNames[plan_.host[next_item_].release]);
    if (log_)
        fclose(log_);
    log_ = nullptr;
}

// ---------------------------------------------------------------------------
// Pins
// ---------------------------------------------------------------------------

void PhyReceive::fire(Time now) {
    uint8_t levels = rx_levels_;
    switch (quarter_index_ & 3) {
    case 0:
        rxc_.set(now + pipeline() + clock_lag_, 1, 1);
        ++rising_edges_;
        break;
    case 1:
        levels = static_cast<uint8_t>((enable_ ? byte_ >> 4 : kInbandStatus) | enable_ << 4);
        break;
    case 2:
        watch_resets(now);
        rxc_.set(now + pipeline() + clock_lag_, 1, 0);
        break;
    default:
        next_byte(now);
        levels = static_cast<uint8_t>((enable_ ? byte_ & 0x0F : kInbandStatus) | enable_ << 4);
        stop_events(now);
        break;
    }

    // Data pins through their delay cells, RX_CTL behind cell 4
    for (int index = 0; index < 5; ++index) {
        uint8_t mask = static_cast<uint8_t>(1u << index);
        if (((levels ^ rx_levels_) & mask) == 0)
            continue;
        Time at = now + pipeline() + std::llround(g_delays->rx_taps(index) * kTapFs);
        if (index < 4)
            rxd_.change(at, now, mask, levels & 0x0F);
        else
            rx_ctl_.change(at, now, 1, levels >> 4);
    }
    rx_levels_ = levels;

    ++quarter_index_;
    next = std::llround(quarter_time(quarter_index_));
}

// ---------------------------------------------------------------------------
// Frames
// ---------------------------------------------------------------------------

void PhyReceive::next_byte(Time now) {
    // End of frame, logged with the FCS as sent
    if (sending_ && position_ == wire_.size()) {
        sending_ = false;
        idle_bytes_ = 0;
        const uint8_t* frame = wire_.data() + kPreamble + 1;
        size_t length = wire_.size() - kPreamble - 1;
        uint32_t fcs = static_cast<uint32_t>(frame[length - 4]) |
                       static_cast<uint32_t>(frame[length - 3]) << 8 |
                       static_cast<uint32_t>(frame[length - 2]) << 16 |
                       static_cast<uint32_t>(frame[length - 1]) << 24;
        uint32_t flags = crc32_ethernet(frame, length - 4) == fcs ? 0 : kFcsBad;
        uint8_t header[16];
        uint64_t time_ps = time_to_ps(now);
        for (int i = 0; i < 8; ++i)
            header[i] = static_cast<uint8_t>(time_ps >> (8 * i));
        put_u32(header + 8, static_cast<uint32_t>(length));
        put_u32(header + 12, flags);
        if (log_ && (fwrite(header, sizeof header, 1, log_) != 1 ||
                     fwrite(frame, length, 1, log_) != 1))
            tb_error(now, "cannot write host.bin");
    }

    if (!sending_ && idle_bytes_ >= kMinimumGap && ready(now) && released(plan_.host[next_item_], now) &&
        aimed(plan_.host[next_item_], now)) {
        const HostFrame& item = plan_.host[next_item_];
        wire_.assign(kPreamble, 0x55);
        wire_.push_back(kSfd);
        wire_.insert(wire_.end(), item.bytes.begin(), item.bytes.end());
        position_ = 0;
        sending_ = true;
        sent_at_[next_item_] = now;
        ++next_item_;
        armed_edge_ = -1;
    }

    enable_ = sending_;
    if (sending_)
        byte_ = wire_[position_++];
    else
        ++idle_bytes_;
}

bool PhyReceive::ready(Time now) {
    if (next_item_ >= plan_.host.size())
        return false;
    const HostFrame& item = plan_.host[next_item_];
    if (front_end_->current_slot() < item.at_frame)
        return false;
    if (item.mdio_bit >= 0 && !(mdio_reached && mdio_reached(item.mdio_bit)))
        return false;
    if (item.after < 0 || answered_[static_cast<size_t>(item.after)])
        return true;
    // A late answer is an error, and the waiting frame is sent anyway
    size_t after = static_cast<size_t>(item.after);
    if (now - sent_at_[after] < answer_timeout_)
        return false;
    if (!timeout_reported_[after]) {
        timeout_reported_[after] = true;
        ++timeouts_;
        tb_error(now, "host: no answer to host frame %zu within %.0f us, host frame %zu sent anyway",
                 after, time_to_us(answer_timeout_), next_item_);
    }
    return true;
}

// ---------------------------------------------------------------------------
// Domain resets
// ---------------------------------------------------------------------------

// Called half a cycle after the rising RXC edge of this byte leaves the pin.
// The design sees that edge a quarter and the clock lag later, which the
// constructor keeps inside the half cycle. rst_eth_rx changes only on that
// edge, so a release seen here took effect on it.
void PhyReceive::watch_resets(Time now) {
    for (int domain = 0; domain < kDomains; ++domain) {
        if (!resets_[domain])
            continue;
        uint8_t value = *resets_[domain] & 1;
        if (reset_seen_[domain] && !value) {
            release_edge_[domain] = rising_edges_;
            release_time_[domain] = now;
        }
        reset_seen_[domain] = value;
    }

    // The first byte of a frame started by a release is on the pins at the
    // first edge after it, so the logic of that domain samples it in its
    // first cycle out of reset
    if (first_byte_edge_ >= 0) {
        int domain = first_byte_domain_;
        if (rising_edges_ != first_byte_edge_)
            tb_error(now, "host: first byte of frame %zu at RXC edge %lld, expected at edge %lld",
                     next_item_ - 1, static_cast<long long>(rising_edges_),
                     static_cast<long long>(first_byte_edge_));
        else if (reset_seen_[domain])
            tb_error(now, "host: rst_%s asserted again at the first byte of host frame %zu",
                     kDomainNames[domain], next_item_ - 1);
        else if (domain == kDomainEthRx && release_edge_[domain] != first_byte_edge_ - 1)
            tb_error(now, "host: frame %zu starts at RXC edge %lld, rst_eth_rx released at edge %lld",
                     next_item_ - 1, static_cast<long long>(first_byte_edge_),
                     static_cast<long long>(release_edge_[domain]));
        else
            tb_note("host frame %zu: first byte at %.4f us, %.1f ns after the release of rst_%s",
                    next_item_ - 1, time_to_us(now),
                    static_cast<double>(now - release_time_[domain]) * 1e-6, kDomainNames[domain]);
        first_byte_edge_ = -1;
    }
}

// A frame tied to a release waits, once it is otherwise due, for the next
// release of its domain and starts on the byte that follows it
bool PhyReceive::released(const HostFrame& item, Time now) {
    if (item.release < 0)
        return true;
    int domain = item.release;
    if (!resets_[domain]) {
        tb_error(now, "host: frame %zu waits for rst_%s, which the design does not show",
                 next_item_, kDomainNames[domain]);
        return true;
    }
    if (armed_edge_ < 0)
        armed_edge_ = rising_edges_;
    if (release_edge_[domain] < armed_edge_)
        return false;
    if (release_edge_[domain] != rising_edges_) {
        tb_error(now, "host: frame %zu missed the first byte after the release of rst_%s",
                 next_item_, kDomainNames[domain]);
        return true;
    }
    first_byte_edge_ = rising_edges_ + 1;
    first_byte_domain_ = domain;
    return true;
}

// A frame aimed at a release waits until its domain is held in reset by a
// PLL unlock. It starts on the first byte whose commit edge has a clock edge
// of that domain less than one RXC period before it, and the unlock is cut
// short so that the reset synchronizer releases on that clock edge: lock
// returns half a cycle after the third edge before it.
bool PhyReceive::aimed(const HostFrame& item, Time now) {
    if (item.commit < 0)
        return true;
    int domain = item.commit;
    if (!resets_[domain] || !(*resets_[domain] & 1))
        return false;
    const char* pll = domain == kDomainProc ? "u_proc_pll" : "u_eth_pll";
    double origin = 0.0;
    double period = 0.0;
    if (!g_plls->grid(pll, origin, period)) {
        tb_error(now, "host: frame %zu: no running %s to aim the release of rst_%s", next_item_, pll,
                 kDomainNames[domain]);
        return true;
    }

    // Commit edge of the frame if it starts on this byte
    int64_t bytes = kPreamble + 1 + static_cast<int64_t>(item.bytes.size());
    int64_t quarter = quarter_index_ + 4 * (bytes + kCommitEdges) + 1;
    double commit = quarter_time(quarter) + static_cast<double>(pipeline() + clock_lag_);
    double edge = origin + std::floor((commit - kAimMargin - origin) / period) * period;
    if (edge <= commit - 4.0 * quarter_ + kAimMargin)
        return false;

    Time lock = std::llround(edge - 2.5 * period);
    if (!g_plls->relock(pll, lock, now)) {
        tb_error(now, "host: frame %zu: %s is not held by an unlock beyond %.4f us", next_item_, pll,
                 time_to_us(lock));
        return true;
    }
    tb_note("host frame %zu: commit at %.4f us, rst_%s released at the clk_%s edge %.2f ns before it",
            next_item_, commit * 1e-9, kDomainNames[domain],
            domain == kDomainProc ? "proc" : "eth_tx", (commit - edge) * 1e-6);
    return true;
}

// RXC stops low between frames and resumes with a full rising edge
void PhyReceive::stop_events(Time now) {
    while (next_stop_ < plan_.events.size() && plan_.events[next_stop_].kind != EventKind::RxcStop)
        ++next_stop_;
    if (next_stop_ >= plan_.events.size() || sending_ || enable_)
        return;
    const PlanEvent& event = plan_.events[next_stop_];
    if (front_end_->current_slot() < event.frame)
        return;
    ++next_stop_;
    origin_ += static_cast<double>(time_from_us(event.us));
    tb_note("host: RXC stopped at %.4f us for %.1f us", time_to_us(now), event.us);
}

// An answer goes to the oldest host frame still waiting that it matches,
// among those that are due one
void PhyReceive::transmitted(Time, const uint8_t* frame, size_t length, uint32_t flags) {
    if (flags)
        return;
    for (size_t i = 0; i < next_item_; ++i) {
        if (!plan_.host[i].answered || answered_[i] || !answers(plan_.host[i].bytes, frame, length))
            continue;
        answered_[i] = true;
        ++answers_;
        return;
    }
}

// ARP reply, ICMP echo reply or UDP reply to a request, by its addresses,
// ports and, for a register reply, the session and sequence numbers
bool PhyReceive::answers(const std::vector<uint8_t>& request, const uint8_t* frame,
                         size_t length) {
    const uint8_t* asked = request.data();
    if (request.size() < 50 || length < 50 || be16(asked + 12) != be16(frame + 12))
        return false;
    if (be16(asked + 12) == 0x0806)
        return be16(frame + 20) == 2 && std::memcmp(frame + 28, asked + 38, 4) == 0 &&
               std::memcmp(frame + 38, asked + 28, 4) == 0;
    if (be16(asked + 12) != 0x0800 || asked[23] != frame[23] ||
        std::memcmp(frame + 30, asked + 26, 4) != 0)
        return false;
    if (asked[23] == 1)
        return asked[34] == 8 && frame[34] == 0 && std::memcmp(frame + 38, asked + 38, 4) == 0;
    if (asked[23] == 17)
        return be16(frame + 36) == be16(asked + 34) && be16(frame + 34) == be16(asked + 36) &&
               std::memcmp(frame + 42, asked + 42, 8) == 0;
    return false;
}
