// =============================================================================
// harness.h : top-level testbench declarations
// =============================================================================

#pragma once

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <vector>

#include "verilated.h"

class Vparmacety_top;

// ---------------------------------------------------------------------------
// Time
// ---------------------------------------------------------------------------

// Simulation time in femtoseconds, so drifted periods keep their fractions
typedef int64_t Time;

constexpr Time kNever = INT64_MAX;

inline Time time_from_us(double us) { return static_cast<Time>(us * 1e9 + 0.5); }
inline double time_to_us(Time t) { return static_cast<double>(t) * 1e-9; }
inline uint64_t time_to_ps(Time t) { return static_cast<uint64_t>((t + 500) / 1000); }

// Period in femtoseconds of a clock at nominal_hz drifted by ppm
inline double period_fs(double nominal_hz, double ppm) {
    return 1e15 / (nominal_hz * (1.0 + ppm * 1e-6));
}

// ---------------------------------------------------------------------------
// Errors
// ---------------------------------------------------------------------------

void tb_error(Time now, const char* format, ...) __attribute__((format(printf, 2, 3)));
void tb_note(const char* format, ...) __attribute__((format(printf, 1, 2)));
int tb_error_count();

// ---------------------------------------------------------------------------
// Plan
// ---------------------------------------------------------------------------

enum class EventKind {
    CrcError, SyncError, CounterSkip, ClockStop, TriggerOpen, PllUnlock, RxcStop,
    LaneStuck, LaneNoise, LaneOffset
};

// Domain resets the harness watches, in the order of the RESET register bits
enum Domain { kDomainProc = 0, kDomainLink, kDomainEthTx, kDomainEthRx, kDomainSdram, kDomains };

extern const char* const kDomainNames[kDomains];
int domain_index(const std::string& name);

struct PlanEvent {
    int64_t     frame  = 0;
    EventKind   kind   = EventKind::CrcError;
    int         lane   = 0;
    double      us     = 0.0;
    int64_t     frames = 0;
    std::string domain;
    std::string on;  // a PLL unlock waits for this design state
    int         level   = 0;      // stuck lane level
    int         ps      = 0;      // new lane offset at the pins
    bool        in_scan = false;  // the lane must return during a training scan
    double      offset_ns = 0.0;  // or this long after the FCS end of the next frame (fcs_end)
};

// One frame the host sends on the RGMII receive pins, from destination MAC
// through FCS, once the front end has started frame at_frame and, when after
// is not -1, once the answer to that earlier host frame has been seen
struct HostFrame {
    int64_t              at_frame = 0;
    int64_t              after    = -1;
    bool                 answered = false;  // an answer is due
    int                  release  = -1;     // domain whose reset release starts it
    int                  commit   = -1;     // domain whose reset release meets its commit
    int                  mdio_bit = -1;     // sent once an MDIO frame reaches this bit of 64
    std::vector<uint8_t> bytes;
};

// A crossing port that must see an offer in the first cycle of its domain
// after a release of rst_<domain>, every release after power-up or one
struct FirstCycle {
    int         domain  = 0;
    std::string port;
    int         release = 0;
};

struct Plan {
    int                    beams       = -1;
    int64_t                run_frames  = -1;
    double                 drain_us    = -1.0;
    double                 ppm_osc24   = 0.0;
    double                 ppm_osc25   = 0.0;
    double                 ppm_link    = 0.0;
    double                 ppm_phy_rx  = 0.0;
    int                    lane_skew[5] = {0, 0, 0, 0, 0};
    int                    lane_offset_ps[5] = {0, 0, 0, 0, 0};
    int                    echo_frames = -1;
    std::vector<int64_t>   sync_frames;
    std::vector<PlanEvent> events;
    std::vector<int16_t>   echo;
    std::vector<HostFrame> host;
    std::vector<FirstCycle> first_cycle;

    // PHY management model: its address, the link partner and its abilities
    int                    mdio_address = 1;
    double                 mdio_read_delay_ns = 300.0;
    bool                   partner_full = true;
    bool                   partner_half = true;
    std::vector<std::pair<int64_t, bool>> link_events;

    bool load(const std::string& directory, std::string& error);
    int16_t echo_sample(int64_t age, int element) const;
};

// ---------------------------------------------------------------------------
// Scheduler
// ---------------------------------------------------------------------------

class Source {
  public:
    virtual ~Source() = default;
    virtual void fire(Time now) = 0;
    Time next = kNever;
};

class Scheduler {
  public:
    void add(Source* source) { pending_.push_back(source); }
    Time earliest();
    void fire_due(Time now);

  private:
    std::vector<Source*> sources_;
    std::vector<Source*> pending_;
};

// Reference inputs the harness drives, so a PLL can be tied to its source
enum Reference { kReferenceOsc24 = 0, kReferenceOsc25 = 1, kReferenceLink = 2, kReferences = 3 };

struct ReferenceClock {
    const char* name       = "";
    double      period     = 0.0;
    double      last_rise  = -1.0;  // fs, exact
    bool        running    = true;
};

// Free-running clock on one input pin
class PinClock : public Source {
  public:
    PinClock(const char* name, uint8_t* pin, double nominal_hz, double ppm, double phase_fs);
    void fire(Time now) override;
    const char* name;
    double      period;
    double      origin;
    int64_t     half_cycles = 0;
    uint8_t*    pin;
    ReferenceClock* reference = nullptr;
};

// One-shot pin changes
class Timer : public Source {
  public:
    struct Action {
        Time     at;
        uint8_t* pin;
        uint8_t  value;
    };
    void at(Time when, uint8_t* pin, uint8_t value);
    void fire(Time now) override;

  private:
    std::vector<Action> actions_;
};

// ---------------------------------------------------------------------------
// Input timing at the capture cells
// ---------------------------------------------------------------------------

// Assumed figures: one DELAYF tap, and the setup and hold window of an
// IDDRX1F cell (timing budgets, front-end link and RGMII receive)
constexpr double kTapFs = 25000.0;
constexpr Time kCaptureSetup = 500000;
constexpr Time kCaptureHold = 500000;

// Bits of one input port as the capture cells see them. Each change is
// preceded by a random level from hold before to setup after the change,
// widened by the spread of the driving device, so a clock edge in that window
// samples either level.
class PinLine : public Source {
  public:
    PinLine(uint8_t* pin, uint8_t* complement, uint8_t width_mask, uint32_t seed,
            Time spread = 0);
    void change(Time at, Time now, uint8_t mask, uint8_t value);
    void set(Time at, uint8_t mask, uint8_t value);
    void fire(Time now) override;

  private:
    struct Level {
        uint8_t mask;
        uint8_t value;
    };
    uint32_t random_bit();
    uint8_t*                 pin_;
    uint8_t*                 complement_;
    uint8_t                  width_mask_;
    uint32_t                 state_;
    Time                     spread_;
    std::multimap<Time, Level> levels_;
};

// Tap counts of the DELAYF models, found by instance name: a cell in a
// scope named after a lane carries that lane, one named rx a receive pin
class DelayCells {
  public:
    void attach(const char* scope, const uint8_t* taps);
    int lane_taps(int lane) const { return lanes_[lane] ? *lanes_[lane] & 0x7F : 0; }
    int rx_taps(int index) const {
        return force_rx_taps >= 0 ? force_rx_taps : rx_[index] ? *rx_[index] & 0x7F : 0;
    }
    int force_rx_taps = -1;
    void report() const;

  private:
    const uint8_t* lanes_[5] = {};
    const uint8_t* rx_[5] = {};
    int            attached_ = 0;
};

extern DelayCells* g_delays;

// ---------------------------------------------------------------------------
// PLL models
// ---------------------------------------------------------------------------

class PllOutput : public Source {
  public:
    void fire(Time now) override;
    void start(double from);
    void park();
    void regrid(Time now);
    struct Pll* pll = nullptr;
    int         index = 0;
    double      period = 0.0;
    double      origin = 0.0;
    int64_t     half_cycles = 0;
    bool        parked = true;
    bool        stopping = false;
};

struct Pll {
    int         handle = 0;
    std::string scope;
    uint8_t*    clock_drive = nullptr;
    uint8_t*    lock_drive = nullptr;
    uint8_t*    reference_seen = nullptr;
    int         clki_div = 1;
    int         clkfb_div = 1;
    int         feedback = 0;
    int         enables = 0;
    int         divider[4] = {8, 8, 8, 8};
    int         phase_eighths[4] = {0, 0, 0, 0};
    double      configured_origin[4] = {0.0, 0.0, 0.0, 0.0};
    int         steps[4] = {0, 0, 0, 0};
    int         reference = -1;
    double      vco_period = 0.0;
    bool        in_reset = false;
    bool        running = false;
    Time        lock_at = kNever;
    Time        unlock_until = 0;
    Time        unlocked_since = 0;
    PllOutput   outputs[4];
};

class PllBank : public Source {
  public:
    void bind(Scheduler* scheduler, ReferenceClock* references, double lock_us);
    int  attach(const char* scope, uint8_t* const* variables, int clki_div, int clkfb_div,
                int feedback, int enables, const int* dividers, const int* phases);
    void reference_edge(int handle, bool reset, Time now);
    void reset(int handle, bool value, Time now);
    void phase_step(int handle, int select, bool direction, Time now);
    void phase_load(int handle, int select, Time now);
    void reference_stopped(int reference, Time now);
    void reference_resumed(int reference, Time now);
    void unlock(int reference, Time now, double us);
    void fire(Time now) override;
    bool all_locked() const;
    bool grid(const std::string& scope_end, double& origin, double& period) const;
    bool output_grid(const std::string& scope_end, int index, double& origin, double& period) const;
    bool relock(const std::string& scope_end, Time at, Time now);
    Time last_lock_time() const { return last_lock_; }
    size_t count() const { return plls_.size(); }
    void report() const;
    Time current = 0;

  private:
    void start(Pll& pll, Time now);
    void stop(Pll& pll);
    void reschedule();
    Scheduler*            scheduler_ = nullptr;
    ReferenceClock*       references_ = nullptr;
    Time                  lock_delay_ = 0;
    Time                  last_lock_ = 0;
    std::vector<std::unique_ptr<Pll>> plls_;
};

extern PllBank* g_plls;

// ---------------------------------------------------------------------------
// Front-end link model
// ---------------------------------------------------------------------------

class FrontEnd : public Source {
  public:
    FrontEnd(const Plan& plan, Vparmacety_top* top, Timer* timer, PllBank* plls,
             ReferenceClock* reference, Scheduler* scheduler);
    bool open_log(const std::string& path);
    void close_log();
    void fire(Time now) override;
    void trigger_rose(Time now);
    Time end_time() const { return end_time_; }
    Time last_frame_time() const { return end_time_ - time_from_us(plan_.drain_us); }
    int64_t frames_sent() const { return frames_sent_; }
    int64_t markers_sent() const { return markers_sent_; }
    int64_t triggers_seen() const { return triggers_seen_; }
    int64_t triggers_ignored() const { return triggers_ignored_; }
    int64_t current_slot() const { return current_slot_; }

    // Design states that a PLL unlock can wait for, by name, and the
    // predicted FCS end of the first frame on the RGMII pins that starts at
    // or after a time (kNever while not known)
    std::function<bool(const std::string&)> state;
    std::function<Time(Time)> frame_end;

    // Lane faults with the clock running, and the eye of each lane
    struct LaneReturn {
        Time    at;
        int     lane;
        int64_t frame;
        bool    in_scan;
    };
    const std::vector<LaneReturn>& lane_returns() const { return returns_; }
    bool lane_faults() const { return !faults_.empty() || offsets_moved_; }
    double centre_error(int lane, double edge) const;

  private:
    static constexpr int kLanes = 5;
    static constexpr int kFrameBits = 1152;
    static constexpr int kWords = kFrameBits / 16;

    struct Frame {
        int64_t  slot = -1;
        bool     sent = false;
        uint16_t words[kLanes][kWords];
    };

    double quarter_time(int64_t quarter) const { return origin_ + quarter * quarter_; }
    void slot_start(int64_t slot, Time now);
    void build_frame(int64_t slot, Time now, uint8_t crc_lanes, uint8_t sync_lanes, bool skip);
    bool unlock_due(Time now);
    int  lane_bit(int lane, int64_t bit) const;
    int  fault_bit(int lane, int64_t bit, int value);
    bool frame_faulted(int64_t slot) const;

    struct LaneFault {
        int     lane;
        int64_t from_bit;
        int64_t to_bit;
        int     level;  // -1 toggles at random
    };

    const Plan&      plan_;
    Vparmacety_top*  top_;
    Timer*           timer_;
    PllBank*         plls_;
    ReferenceClock*  reference_;
    double           origin_ = 0.0;
    double           quarter_ = 0.0;
    int64_t          quarter_index_ = -1;
    int64_t          current_slot_ = -1;
    Frame            frames_[2];
    int64_t          counter_offset_ = 0;
    int64_t          last_marker_ = -1;
    bool             marker_pending_ = false;
    int64_t          trigger_open_from_ = -1;
    int64_t          trigger_open_until_ = -1;
    const PlanEvent* waiting_unlock_ = nullptr;
    Time             unlock_deadline_ = 0;
    Time             unlock_since_ = 0;
    Time             unlock_target_ = kNever;
    int64_t          stop_from_quarter_ = INT64_MAX;
    int64_t          stop_until_quarter_ = INT64_MAX;
    bool             stop_mark_ = false;
    Time             end_time_ = 0;
    int64_t          frames_sent_ = 0;
    int64_t          markers_sent_ = 0;
    int64_t          triggers_seen_ = 0;
    int64_t          triggers_ignored_ = 0;
    uint8_t          lane_levels_ = 0;
    PinLine          lanes_;
    FILE*            log_ = nullptr;
    std::vector<LaneFault>  faults_;
    std::vector<LaneReturn> returns_;
    int              lane_offset_ps_[kLanes] = {};
    bool             offsets_moved_ = false;
    uint32_t         noise_state_ = 0x2545F491u;
};

uint16_t crc16_ccitt_false(const uint16_t* words, int count);

// ---------------------------------------------------------------------------
// Public signals
// ---------------------------------------------------------------------------

// A signal made public by probes.vlt, read in place
struct SignalProbe {
    const void* data  = nullptr;
    uint32_t    bytes = 0;

    bool     find(VerilatedContext* context, const std::string& scope, const char* name);
    uint64_t read() const;
};

// ---------------------------------------------------------------------------
// Link training watch
// ---------------------------------------------------------------------------

// Follows the eye training of the link receiver through the public signals
// of probes.vlt. It reports every training, the scan point at each lane
// return, and the eye centre error of every lane when the front end stops.
// With lane faults it logs every frame header that reaches ping timing.
class LinkWatch {
  public:
    bool attach(VerilatedContext* context, const FrontEnd* front_end, const PllBank* plls,
                std::string& error);
    bool open_log(const std::string& path);
    void sample(Time now);
    void finish(Time now, bool complete);

  private:
    bool centre_errors(double errors[5]) const;
    std::string describe(const double errors[5]) const;

    const FrontEnd* front_end_ = nullptr;
    const PllBank*  plls_ = nullptr;
    const uint8_t*  training_ = nullptr;
    const uint8_t*  trained_ = nullptr;
    const uint8_t*  trainings_ = nullptr;
    const uint8_t*  point_ = nullptr;
    const uint8_t*  clk_proc_ = nullptr;
    const uint8_t*  header_valid_ = nullptr;
    const uint32_t* header_ = nullptr;
    uint8_t         clk_proc_level_ = 1;
    FILE*           log_ = nullptr;
    bool            required_ = false;
    bool            was_training_ = false;
    Time            started_ = 0;
    size_t          next_return_ = 0;
    bool            stopped_ = false;
    double          worst_ = 0.0;
};

// ---------------------------------------------------------------------------
// Frames cut by a reset
// ---------------------------------------------------------------------------

// Logs every frame header that reaches ping timing and the first zero word
// of each frame that the link receiver or replay completes after a reset
// emptied its FIFO, to cuts.txt. A design without those signals gets no log.
class CutWatch {
  public:
    bool attach(VerilatedContext* context);
    bool open(const std::string& path);
    void sample(Time now);
    bool close();

  private:
    SignalProbe clock_, header_valid_, header_;
    SignalProbe link_padding_, link_word_;
    SignalProbe replay_pad_, replay_word_, replay_state_;
    bool  attached_ = false;
    bool  clock_level_ = true;
    bool  link_padding_level_ = false;
    bool  replay_pad_level_ = false;
    FILE* file_ = nullptr;
};

// ---------------------------------------------------------------------------
// RGMII PHY transmit model
// ---------------------------------------------------------------------------

class Phy {
  public:
    // Called with every frame seen, from destination MAC through FCS
    std::function<void(Time, const uint8_t*, size_t, uint32_t)> listener;

    bool open_log(const std::string& path);
    void close_log();
    void observe(Time now, bool txc, uint8_t txd, bool tx_ctl);
    int64_t frames() const { return frames_; }
    int64_t bad_frames() const { return bad_frames_; }
    int64_t violations() const { return violations_; }
    Time frame_end_after(Time since) const;
    double  min_setup_ns() const { return min_setup_ == kNever ? -1.0 : min_setup_ * 1e-6; }
    double  min_hold_ns() const { return min_hold_ == kNever ? -1.0 : min_hold_ * 1e-6; }

  private:
    void byte_done(Time now, bool enable, bool error, uint8_t value);
    void predict_end();
    void frame_done(Time now);

    static constexpr Time kSetup = 1000000;  // 1.0 ns
    static constexpr Time kHold  = 1000000;

    bool     txc_ = false;
    Time     last_rise_ = 0;
    Time     txc_period_ = 0;
    Time     frame_start_ = kNever;
    Time     frame_end_ = kNever;
    uint8_t  txd_ = 0;
    bool     tx_ctl_ = false;
    Time     data_changed_ = 0;
    Time     txc_edge_ = 0;
    Time     min_setup_ = kNever;
    Time     min_hold_ = kNever;
    int64_t  clock_edges_ = 0;
    uint8_t  low_nibble_ = 0;
    bool     rise_enable_ = false;
    bool     in_frame_ = false;
    bool     idle_error_seen_ = false;
    uint32_t flags_ = 0;
    int64_t  idle_bytes_ = 0;
    int64_t  frame_violations_ = 0;
    std::vector<uint8_t> bytes_;
    int64_t  frames_ = 0;
    int64_t  bad_frames_ = 0;
    int64_t  violations_ = 0;
    FILE*    log_ = nullptr;
};

uint32_t crc32_ethernet(const uint8_t* data, size_t length);

// ---------------------------------------------------------------------------
// RGMII PHY receive model
// ---------------------------------------------------------------------------

// Drives RXC, RXD and RX_CTL as a PHY in RGMII-RXID mode: RXC is delayed so
// that every data change falls midway between two RXC edges at the pins. The
// capture cells see RXC later still, by the insertion delay of the clock
// network, and the data after the taps of their delay cells.
class PhyReceive : public Source {
  public:
    PhyReceive(const Plan& plan, Vparmacety_top* top, const FrontEnd* front_end, Time answer_timeout,
               Scheduler* scheduler, double clock_lag_ns);
    bool attach_resets(const uint8_t* const* resets);
    bool open_log(const std::string& path);
    void close_log(bool complete);
    void fire(Time now) override;
    void transmitted(Time now, const uint8_t* frame, size_t length, uint32_t flags);
    int64_t frames_sent() const { return static_cast<int64_t>(next_item_); }
    int64_t answers_seen() const { return answers_; }
    int64_t waits_timed_out() const { return timeouts_; }

    // Whether an MDIO frame has reached a bit, for frames aimed at one
    std::function<bool(int)> mdio_reached;

  private:
    double quarter_time(int64_t quarter) const { return origin_ + quarter * quarter_; }
    Time pipeline() const { return std::llround(quarter_); }
    void next_byte(Time now);
    bool ready(Time now);
    void watch_resets(Time now);
    bool released(const HostFrame& item, Time now);
    bool aimed(const HostFrame& item, Time now);
    void stop_events(Time now);
    static bool answers(const std::vector<uint8_t>& request, const uint8_t* frame, size_t length);

    const Plan&          plan_;
    Vparmacety_top*      top_;
    const FrontEnd*      front_end_;
    Time                 answer_timeout_;
    double               origin_ = 0.0;
    double               quarter_ = 0.0;
    int64_t              quarter_index_ = 0;
    size_t               next_item_ = 0;
    bool                 sending_ = false;
    std::vector<uint8_t> wire_;
    size_t               position_ = 0;
    int64_t              idle_bytes_ = 0;
    uint8_t              byte_ = 0;
    bool                 enable_ = false;
    std::vector<Time>    sent_at_;
    std::vector<bool>    answered_;
    std::vector<bool>    timeout_reported_;
    int64_t              answers_ = 0;
    int64_t              timeouts_ = 0;
    Time                 clock_lag_ = 0;
    uint8_t              rx_levels_ = 0;
    PinLine              rxd_;
    PinLine              rx_ctl_;
    PinLine              rxc_;
    FILE*                log_ = nullptr;

    // Domain resets and the host frames started by their release
    const uint8_t*       resets_[kDomains] = {};
    uint8_t              reset_seen_[kDomains] = {1, 1, 1, 1, 1};
    int64_t              release_edge_[kDomains] = {-1, -1, -1, -1, -1};
    Time                 release_time_[kDomains] = {0, 0, 0, 0, 0};
    int64_t              armed_edge_ = -1;
    int64_t              first_byte_edge_ = -1;
    int                  first_byte_domain_ = -1;
    int64_t              rising_edges_ = 0;

    // RXC stops, between frames only
    size_t               next_stop_ = 0;
    Time                 stopped_until_ = -1;
};

// ---------------------------------------------------------------------------
// PHY management model
// ---------------------------------------------------------------------------

// A clause 22 PHY on phy_mdc, phy_mdio and phy_reset_n. It checks the pin
// timing and the frames that the FPGA drives, answers reads at its address
// after the worst-case clock-to-data time, and logs every frame to mdio.txt.
class MdioPhy : public Source {
  public:
    MdioPhy(const Plan& plan, Vparmacety_top* top, const FrontEnd* front_end);
    void attach_processing_reset(const uint8_t* reset) { processing_reset_ = reset; }
    bool open_log(const std::string& path);
    void close_log(Time now, bool complete);
    void fire(Time now) override;
    void observe(Time now, bool settled);
    bool at_bit(int bit) const;
    int64_t frames() const { return frames_; }
    void report() const;

  private:
    struct Change {
        Time    at;
        bool    enable;
        uint8_t value;
    };
    void defaults();
    uint16_t read_register(int reg, bool side_effects);
    void write_register(Time now, int reg, uint16_t data);
    void restart_autoneg(Time now);
    void set_link(Time now, bool up);
    void follow_partner(Time now);
    void fail(Time now, const char* format, ...) __attribute__((format(printf, 3, 4)));
    void log_frame(Time now, const char* state);
    uint8_t line() const;
    void drive(Time rise, bool enable, uint8_t value);
    void add_change(const Change& change);
    void schedule();
    void rise(Time now, uint8_t sampled, bool changed_now, bool driven);
    void preamble(Time now, uint8_t sampled);
    void frame_bit(Time now, uint8_t sampled, bool driven);

    const Plan&      plan_;
    Vparmacety_top*  top_;
    const FrontEnd*  front_end_;
    Time             read_delay_;
    uint32_t         random_;
    FILE*            log_ = nullptr;
    const uint8_t*   processing_reset_ = nullptr;
    uint8_t          processing_reset_level_ = 1;

    // Registers and link
    uint16_t         registers_[32];
    bool             link_up_ = false;
    bool             link_latched_low_ = true;
    bool             autoneg_done_ = false;
    Time             autoneg_at_ = kNever;
    bool             partner_up_ = true;
    size_t           next_link_event_ = 0;

    // Pins
    bool             first_ = true;
    bool             watching_ = false;
    bool             in_reset_ = true;
    uint8_t          reset_n_ = 0;
    uint8_t          mdc_ = 0;
    uint8_t          fpga_enable_ = 0;
    uint8_t          fpga_value_ = 1;
    Time             fpga_changed_ = 0;
    Time             last_rise_ = kNever;
    Time             last_fall_ = kNever;
    bool             hold_armed_ = false;
    bool             phy_enable_ = false;
    uint8_t          phy_value_ = 1;
    bool             phy_enable_target_ = false;
    uint8_t          phy_value_target_ = 1;
    bool             phy_busy_ = false;
    Time             reset_fall_ = 0;
    bool             idle_reported_ = false;
    std::vector<Change> changes_;

    // Frame decoder
    int              ones_ = 0;
    Time             rises_[33] = {};  // the preamble and the first start bit
    int64_t          rise_count_ = 0;
    bool             in_frame_ = false;
    bool             accepted_ = false;
    bool             whole_ = false;
    bool             stalled_ = false;
    int              stall_bit_ = 0;
    bool             contention_reported_ = false;
    bool             read_drive_reported_ = false;
    int              bit_ = 0;
    int              op_ = 0;
    int              phy_ = 0;
    int              reg_ = 0;
    uint16_t         data_ = 0;
    Time             frame_start_ = 0;
    bool             last_write_ = false;
    int              last_write_reg_ = 0;
    int              last_write_phy_ = 0;
    uint16_t         last_write_data_ = 0;
    int64_t          frames_ = 0;
    int64_t          errors_ = 0;
};

// ---------------------------------------------------------------------------
// Crossing ports at domain reset releases
// ---------------------------------------------------------------------------

// Watches the handshake of both ends of every crossing, at the rising edges
// of their clocks, from the public signals of probes.vlt
class PortMonitor {
  public:
    typedef std::vector<uint32_t> Values;
    typedef std::function<bool(const Values&, const Values&)> Test;

    bool attach(VerilatedContext* context, const uint8_t* rx_ctl, std::string& error);
    bool attached() const { return attached_; }
    bool knows(const std::string& port) const;
    void follow(const std::string& port);
    void sample(Time now);
    bool finish(Time now, const Plan& plan, const std::string& path);

  private:
    struct Probe {
        const void* data;
        uint32_t    bytes;
    };
    struct Bar {
        int         domain = 0;  // release that the condition follows
        std::string condition;
        Test        test;
    };
    struct End {
        std::string name;
        int         domain = 0;
        int         peer = -1;
        bool        open = false;  // a transfer in the first cycle is taken
        int         hold = -1;
        Test        offer;
        Test        accept;
        std::vector<size_t> waiting;     // records whose first cycle is still to come
        std::vector<size_t> unaccepted;  // records with no transfer since their release
        std::vector<Bar>    bars;        // why no offer can come after a release
        bool                followed = false;  // named by the plan
    };
    struct Record {
        int    domain = 0;
        int    release = 0;
        Time   time = 0;
        size_t end = 0;
        bool   seen = false;
        bool   offered = false;
        bool   accepted = false;
        bool   held = false;
        bool   barred = false;
        Time   first_accept = kNever;
    };

    int probe(const std::string& scope, const char* name, int domain);
    void add(const char* name, int domain, int peer, int hold, Test offer, Test accept,
             bool open = false);
    void bar(const char* name, int domain, const char* condition, Test test);
    void rest();
    void add_bars();
    static uint32_t read(const Probe& probe);
    void release(int domain, Time now);
    void check_accept(const End& end, Time now, bool held);
    void judge_first(const Record& record, Time now);

    VerilatedContext*   context_ = nullptr;
    bool                attached_ = false;
    bool                active_ = true;
    std::string         missing_;
    std::vector<Probe>  probes_;
    std::vector<size_t> domain_probes_[kDomains];  // registers of each clock
    std::vector<End>    ends_;
    std::vector<Record> records_;
    Values              before_;
    Values              after_;
    int                 receive_pin_ = -1;
    uint8_t             clock_level_[kDomains] = {};
    uint8_t             reset_level_[kDomains] = {};
    int                 clock_[kDomains] = {};
    int                 reset_[kDomains] = {};
    const uint8_t*      reset_bits_[kDomains] = {};
    bool                reset_at_edge_[kDomains] = {};
    bool                reset_seen_[kDomains] = {};  // the random initial state is over
    Time                request_time_[kDomains] = {kNever, kNever, kNever, kNever, kNever};
    int                 releases_[kDomains] = {};
};

// ---------------------------------------------------------------------------
// SDRAM device model on the SDRAM pins
// ---------------------------------------------------------------------------

#ifndef TB_SDRAM_CAS_LATENCY
#define TB_SDRAM_CAS_LATENCY 3
#endif

class SdramDevice;

class SdramModel : public Source {
  public:
    SdramModel(Vparmacety_top* top, int cas_latency);
    ~SdramModel() override;
    void fire(Time now) override;
    void observe(Time now);
    // Reports the commands seen and, with a directory, writes every stored
    // word to sdram.bin as address and data pairs
    bool finish(Time now, const std::string& directory);

  private:
    Vparmacety_top*              top_;
    std::unique_ptr<SdramDevice> device_;

    // first and last READ and WRITE seen, for the release rate record
    int64_t reads_  = 0;
    int64_t writes_ = 0;
    Time    read_first_  = -1;
    Time    read_last_   = -1;
    Time    write_first_ = -1;
    Time    write_last_  = -1;
};

// Replayed frames delivered to conditioning, start messages and the record
// words sent to clk_sdram before each rst_proc, from the public signals of
// probes.vlt, written to sdram_trace.txt
class SdramTrace {
  public:
    bool attach(VerilatedContext* context);
    bool open(const std::string& path);
    void sample(Time now);
    bool close();

  private:
    SignalProbe clock_, reset_;
    SignalProbe frame_valid_, frame_ready_, frame_last_, frame_data_;
    SignalProbe push_valid_, push_ready_, push_data_;
    bool     attached_ = false;
    bool     clock_level_ = true;
    bool     reset_level_ = true;
    uint64_t before_[7] = {};
    bool     in_frame_ = false;
    uint32_t header_ = 0;
    int64_t  words_ = 0;
    FILE*    file_ = nullptr;
};
