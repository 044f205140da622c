// =============================================================================
// front_end.cpp : front-end lane serializer model
// =============================================================================

#include <algorithm>
#include <cstring>

#include "Vparmacety_top.h"
#include "harness.h"

namespace {

constexpr uint16_t kSyncWord = 0xF628;
constexpr double kLinkHz = 73.728e6;
constexpr double kExtSyncUs = 10.0;

// Last bit before idle, per lane
constexpr int kLastBit[5] = {879, 879, 879, 879, 815};
constexpr int kSamples[5] = {52, 52, 52, 52, 48};

// Error bits of a sent.bin record
constexpr uint8_t kCrcErrorMark = 1;
constexpr uint8_t kSyncErrorMark = 2;
constexpr uint8_t kCounterSkipMark = 4;
constexpr uint8_t kClockStopMark = 8;
constexpr uint8_t kLaneFaultMark = 16;

void put_u64(uint8_t* out, uint64_t value) {
    for (int i = 0; i < 8; ++i)
        out[i] = static_cast<uint8_t>(value >> (8 * i));
}

}  // namespace

uint16_t crc16_ccitt_false(const uint16_t* words, int count) {
    uint16_t crc = 0xFFFF;
    for (int w = 0; w < count; ++w) {
        crc ^= words[w];
        for (int bit = 0; bit < 16; ++bit)
            crc = static_cast<uint16_t>((crc & 0x8000) ? (crc << 1) ^ 0x1021 : crc << 1);
    }
    return crc;
}

// ---------------------------------------------------------------------------
// Timing
// ---------------------------------------------------------------------------

// Quarter q of the forwarded clock lies at origin + q * T/4. Even quarters
// are clock edges (rising when q is a multiple of 4) and odd quarters move
// the data to bit (q + 1) / 2, so every bit is centred on its edge. A lane
// offset moves its data later at the pins, and the taps of its delay cell
// later again at the capture cell. Every lane is driven one bit late, which
// keeps the sampling point and leaves the setup and hold window before each
// change in the future.
FrontEnd::FrontEnd(const Plan& plan, Vparmacety_top* top, Timer* timer, PllBank* plls,
                   ReferenceClock* reference, Scheduler* scheduler)
    : plan_(plan), top_(top), timer_(timer), plls_(plls), reference_(reference),
      lanes_(&top->fe_data_p, &top->fe_data_n, 0x1F, 0x5EED1u) {
    scheduler->add(&lanes_);
    double period = period_fs(kLinkHz, plan.ppm_link);
    quarter_ = period / 4.0;
    origin_ = 7.3e6;
    reference_->name = "forwarded link clock";
    reference_->period = period;
    next = std::llround(quarter_time(quarter_index_));

    // Last content bit of the last frame, then the drain time
    int64_t last_bit = 0;
    for (int lane = 0; lane < kLanes; ++lane)
        last_bit = std::max<int64_t>(last_bit, kLastBit[lane] + plan.lane_skew[lane]);
    int64_t bit = (plan.run_frames - 1) * kFrameBits + last_bit;
    end_time_ = std::llround(quarter_time(2 * bit + 1)) + time_from_us(plan.drain_us);

    // Lane faults, in bits on the wire whatever the lane skew
    for (int lane = 0; lane < kLanes; ++lane)
        lane_offset_ps_[lane] = plan.lane_offset_ps[lane];
    for (const PlanEvent& event : plan.events) {
        if (event.kind == EventKind::LaneOffset)
            offsets_moved_ = true;
        if (event.kind != EventKind::LaneStuck && event.kind != EventKind::LaneNoise)
            continue;
        LaneFault fault;
        fault.lane = event.lane;
        fault.from_bit = event.frame * kFrameBits;
        fault.to_bit = (event.frame + event.frames) * kFrameBits;
        fault.level = event.kind == EventKind::LaneStuck ? event.level : -1;
        faults_.push_back(fault);
        returns_.push_back({std::llround(quarter_time(2 * fault.to_bit + 1)), event.lane,
                            event.frame + event.frames, event.in_scan});
    }
    std::sort(returns_.begin(), returns_.end(),
              [](const LaneReturn& a, const LaneReturn& b) { return a.at < b.at; });
}

bool FrontEnd::open_log(const std::string& path) {
    log_ = fopen(path.c_str(), "wb");
    return log_ != nullptr;
}

void FrontEnd::close_log() {
    if (log_)
        fclose(log_);
    log_ = nullptr;
}

void FrontEnd::fire(Time now) {
    int64_t quarter = quarter_index_;

    // A PLL unlock that waits for a design state or an FCS end
    if (waiting_unlock_ && (unlock_due(now) || now >= unlock_deadline_)) {
        if (now >= unlock_deadline_)
            tb_error(now, "front end: no %s within the wait after slot %lld, PLL unlocked anyway",
                     waiting_unlock_->on.c_str(), static_cast<long long>(waiting_unlock_->frame));
        plls_->unlock(kReferenceOsc25, now, waiting_unlock_->us);
        if (unlock_target_ != kNever)
            tb_note("front end: Ethernet PLL unlocked at %.4f us, %.3f ns after the FCS end of the "
                    "next frame", time_to_us(now),
                    static_cast<double>(now - unlock_target_) * 1e-6 + waiting_unlock_->offset_ns);
        else
            tb_note("front end: Ethernet PLL unlocked at %.4f us on %s", time_to_us(now),
                    waiting_unlock_->on.c_str());
        waiting_unlock_ = nullptr;
        unlock_target_ = kNever;
    }
    bool stopped = quarter >= stop_from_quarter_ && quarter < stop_until_quarter_ - 1;

    if (quarter & 1) {
        // Data
        int64_t bit = (quarter + 1) / 2;
        if (bit % kFrameBits == 0)
            slot_start(bit / kFrameBits, now);
        stopped = quarter >= stop_from_quarter_ && quarter < stop_until_quarter_ - 1;
        uint8_t data = 0;
        if (!stopped)
            for (int lane = 0; lane < kLanes; ++lane)
                data |= static_cast<uint8_t>(fault_bit(lane, bit, lane_bit(lane, bit)) << lane);
        for (int lane = 0; lane < kLanes; ++lane) {
            uint8_t mask = static_cast<uint8_t>(1u << lane);
            if (((data ^ lane_levels_) & mask) == 0)
                continue;
            double at = quarter_time(quarter + 2) + lane_offset_ps_[lane] * 1000.0 +
                        g_delays->lane_taps(lane) * kTapFs;
            lanes_.change(std::llround(at), now, mask, data);
        }
        lane_levels_ = data;
    } else if (!stopped) {
        // Clock
        bool rising = (quarter & 3) == 0;
        top_->fe_clk_p = rising;
        top_->fe_clk_n = !rising;
        if (rising) {
            reference_->last_rise = quarter_time(quarter);
            if (quarter == stop_until_quarter_)
                plls_->reference_resumed(kReferenceLink, now);
        }
    }

    ++quarter_index_;
    next = std::llround(quarter_time(quarter_index_));
}

// ---------------------------------------------------------------------------
// Frame slots
// ---------------------------------------------------------------------------

void FrontEnd::slot_start(int64_t slot, Time now) {
    current_slot_ = slot;
    uint8_t crc_lanes = 0;
    uint8_t sync_lanes = 0;
    bool skip = false;

    // Events of this frame
    for (const PlanEvent& event : plan_.events) {
        if (event.frame != slot)
            continue;
        switch (event.kind) {
        case EventKind::CrcError:
            crc_lanes |= static_cast<uint8_t>(1 << event.lane);
            break;
        case EventKind::SyncError:
            sync_lanes |= static_cast<uint8_t>(1 << event.lane);
            break;
        case EventKind::CounterSkip:
            ++counter_offset_;
            skip = true;
            break;
        case EventKind::ClockStop: {
            // The clock stops low and restarts with a full rising edge
            int64_t quarter = quarter_index_;
            Time until = now + time_from_us(event.us);
            int64_t resume = quarter + 1;
            while (std::llround(quarter_time(resume)) < until || (resume & 3) != 0)
                ++resume;
            stop_from_quarter_ = quarter;
            stop_until_quarter_ = resume;
            stop_mark_ = true;
            top_->fe_clk_p = 0;
            top_->fe_clk_n = 1;
            plls_->reference_stopped(kReferenceLink, now);
            break;
        }
        case EventKind::TriggerOpen:
            trigger_open_from_ = slot;
            trigger_open_until_ = slot + event.frames;
            break;
        case EventKind::PllUnlock: {
            int reference = event.domain == "proc"  ? kReferenceOsc24
                            : event.domain == "eth" ? kReferenceOsc25
                                                    : kReferenceLink;
            // An FCS end is waited for ten frames at most, because the
            // packets of 128 beams leave in pairs eight frames apart
            if (event.on.empty()) {
                plls_->unlock(reference, now, event.us);
            } else {
                waiting_unlock_ = &event;
                unlock_since_ = now;
                unlock_target_ = kNever;
                unlock_deadline_ = now + std::llround(event.on == "fcs_end"
                                                          ? 10 * kFrameBits * 2 * quarter_
                                                          : 2 * kFrameBits * 4 * quarter_);
            }
            break;
        }
        case EventKind::LaneOffset:
            lane_offset_ps_[event.lane] = event.ps;
            tb_note("front end: lane %d data at %d ps from frame %lld", event.lane, event.ps,
                    static_cast<long long>(slot));
            break;
        case EventKind::RxcStop:
        case EventKind::LaneStuck:
        case EventKind::LaneNoise:
            break;
        }
    }

    // External sync pulse
    for (int64_t frame : plan_.sync_frames) {
        if (frame != slot)
            continue;
        top_->ext_sync = 1;
        timer_->at(now + time_from_us(kExtSyncUs), &top_->ext_sync, 0);
    }

    build_frame(slot, now, crc_lanes, sync_lanes, skip);
}

// The FCS end is taken from the first frame that starts after the wait
// begins, once its length is known, and the unlock follows it by the offset
bool FrontEnd::unlock_due(Time now) {
    if (waiting_unlock_->on != "fcs_end")
        return state && state(waiting_unlock_->on);
    if (unlock_target_ == kNever && frame_end) {
        Time end = frame_end(unlock_since_);
        if (end != kNever)
            unlock_target_ = end + std::llround(waiting_unlock_->offset_ns * 1e6);
    }
    return now >= unlock_target_;
}

void FrontEnd::trigger_rose(Time now) {
    ++triggers_seen_;
    int64_t sampling = current_slot_ + 1;
    if (sampling >= trigger_open_from_ && sampling < trigger_open_until_) {
        ++triggers_ignored_;
        return;
    }
    if (marker_pending_)
        tb_note("front end: second trigger at %.3f us in one frame", time_to_us(now));
    marker_pending_ = true;
}

void FrontEnd::build_frame(int64_t slot, Time, uint8_t crc_lanes, uint8_t sync_lanes, bool skip) {
    Frame& frame = frames_[slot & 1];
    bool stopped = quarter_index_ >= stop_from_quarter_ && quarter_index_ < stop_until_quarter_ - 1;
    frame.slot = slot;
    frame.sent = slot < plan_.run_frames && !stopped;

    // A marker of a frame lost in a clock stop is lost with it
    bool marker = marker_pending_;
    marker_pending_ = false;
    if (marker)
        last_marker_ = slot;

    uint8_t counter = static_cast<uint8_t>((slot + counter_offset_) & 0xFF);
    uint8_t status = 0;
    uint16_t header = static_cast<uint16_t>(counter << 8 | (marker ? 0x80 : 0) | status);
    int64_t age = last_marker_ >= 0 ? slot - last_marker_ : -1;
    int16_t samples[256];
    for (int element = 0; element < 256; ++element)
        samples[element] = plan_.echo_sample(age, element);

    // Lane frames
    int element = 0;
    for (int lane = 0; lane < kLanes; ++lane) {
        uint16_t* words = frame.words[lane];
        std::memset(words, 0, sizeof frame.words[lane]);
        words[0] = kSyncWord;
        words[1] = header;
        for (int i = 0; i < kSamples[lane]; ++i)
            words[2 + i] = static_cast<uint16_t>(samples[element++]);
        words[2 + kSamples[lane]] = crc16_ccitt_false(words + 1, 1 + kSamples[lane]);
        if (crc_lanes & (1 << lane))
            words[2 + kSamples[lane]] ^= 0xFFFF;
        if (sync_lanes & (1 << lane))
            words[0] ^= 0xFFFF;
    }

    if (!frame.sent)
        return;

    // Log record
    int64_t last_bit = 0;
    for (int lane = 0; lane < kLanes; ++lane)
        last_bit = std::max<int64_t>(last_bit, kLastBit[lane] + plan_.lane_skew[lane]);
    Time done = std::llround(quarter_time(2 * (slot * kFrameBits + last_bit) + 1));

    uint8_t record[16 + 512];
    std::memset(record, 0, sizeof record);
    put_u64(record, time_to_ps(done));
    record[8] = counter;
    record[9] = marker ? 1 : 0;
    record[10] = status;
    record[11] = static_cast<uint8_t>((crc_lanes ? kCrcErrorMark : 0) |
                                      (sync_lanes ? kSyncErrorMark : 0) |
                                      (skip ? kCounterSkipMark : 0) |
                                      (stop_mark_ ? kClockStopMark : 0) |
                                      (frame_faulted(slot) ? kLaneFaultMark : 0));
    for (int e = 0; e < 256; ++e) {
        record[16 + 2 * e] = static_cast<uint8_t>(samples[e]);
        record[17 + 2 * e] = static_cast<uint8_t>(static_cast<uint16_t>(samples[e]) >> 8);
    }
    if (log_ && fwrite(record, sizeof record, 1, log_) != 1)
        tb_error(done, "cannot write sent.bin");

    stop_mark_ = false;
    ++frames_sent_;
    if (marker)
        ++markers_sent_;
}

int FrontEnd::lane_bit(int lane, int64_t bit) const {
    int64_t position = bit - plan_.lane_skew[lane];
    if (position < 0)
        return 0;
    int64_t slot = position / kFrameBits;
    const Frame& frame = frames_[slot & 1];
    if (frame.slot != slot || !frame.sent)
        return 0;
    int offset = static_cast<int>(position % kFrameBits);
    return (frame.words[lane][offset >> 4] >> (15 - (offset & 15))) & 1;
}

// ---------------------------------------------------------------------------
// Lane faults and eye position
// ---------------------------------------------------------------------------

int FrontEnd::fault_bit(int lane, int64_t bit, int value) {
    for (const LaneFault& fault : faults_) {
        if (fault.lane != lane || bit < fault.from_bit || bit >= fault.to_bit)
            continue;
        if (fault.level >= 0)
            return fault.level;
        noise_state_ ^= noise_state_ << 13;
        noise_state_ ^= noise_state_ >> 17;
        noise_state_ ^= noise_state_ << 5;
        return static_cast<int>(noise_state_ >> 31);
    }
    return value;
}

// A frame is marked when a fault meets the content bits of any lane
bool FrontEnd::frame_faulted(int64_t slot) const {
    for (const LaneFault& fault : faults_) {
        int64_t first = slot * kFrameBits + plan_.lane_skew[fault.lane];
        int64_t last = first + kLastBit[fault.lane];
        if (fault.from_bit <= last && first < fault.to_bit)
            return true;
    }
    return false;
}

// Data change at odd quarters plus the lane delay, so the eye centre lies at
// even quarters plus that delay. Positive when the edge samples late.
double FrontEnd::centre_error(int lane, double edge) const {
    double delay = lane_offset_ps_[lane] * 1000.0 + g_delays->lane_taps(lane) * kTapFs;
    double position = (edge - origin_ - delay) / (2.0 * quarter_);
    return (position - std::round(position)) * 2.0 * quarter_;
}
