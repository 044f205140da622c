// =============================================================================
// main.cpp : top-level testbench scheduler and run control
// =============================================================================

#include <chrono>
#include <cmath>
#include <cstdarg>
#include <cstdlib>
#include <cstring>
#include <memory>

#include "Vparmacety_top.h"
#include "harness.h"
#include "verilated.h"
#include "verilated_syms.h"

#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

#ifndef TB_BEAMS
#error "TB_BEAMS must give the BEAMS value of the build"
#endif

// ---------------------------------------------------------------------------
// Errors
// ---------------------------------------------------------------------------

namespace {

int g_errors = 0;
constexpr int kPrintedErrors = 40;

}  // namespace

void tb_error(Time now, const char* format, ...) {
    ++g_errors;
    if (g_errors > kPrintedErrors) {
        if (g_errors == kPrintedErrors + 1)
            fprintf(stderr, "ERROR: further errors are counted, not printed\n");
        return;
    }
    va_list arguments;
    va_start(arguments, format);
    if (now == kNever)
        fprintf(stderr, "ERROR: ");
    else
        fprintf(stderr, "ERROR: %.4f us: ", time_to_us(now));
    vfprintf(stderr, format, arguments);
    fprintf(stderr, "\n");
    va_end(arguments);
}

void tb_note(const char* format, ...) {
    va_list arguments;
    va_start(arguments, format);
    printf("tb: ");
    vprintf(format, arguments);
    printf("\n");
    va_end(arguments);
}

int tb_error_count() { return g_errors; }

// ---------------------------------------------------------------------------
// Scheduler and simple sources
// ---------------------------------------------------------------------------

Time Scheduler::earliest() {
    if (!pending_.empty()) {
        sources_.insert(sources_.end(), pending_.begin(), pending_.end());
        pending_.clear();
    }
    Time earliest = kNever;
    for (const Source* source : sources_)
        if (source->next < earliest)
            earliest = source->next;
    return earliest;
}

void Scheduler::fire_due(Time now) {
    for (Source* source : sources_)
        if (source->next == now)
            source->fire(now);
}

PinClock::PinClock(const char* clock_name, uint8_t* clock_pin, double nominal_hz, double ppm,
                   double phase_fs)
    : name(clock_name), period(period_fs(nominal_hz, ppm)), origin(phase_fs), pin(clock_pin) {
    next = std::llround(origin);
}

void PinClock::fire(Time) {
    *pin = (half_cycles & 1) ? 0 : 1;
    if (reference && !(half_cycles & 1))
        reference->last_rise = origin + static_cast<double>(half_cycles) * period / 2.0;
    ++half_cycles;
    next = std::llround(origin + static_cast<double>(half_cycles) * period / 2.0);
}

void Timer::at(Time when, uint8_t* pin, uint8_t value) {
    actions_.push_back({when, pin, value});
    if (when < next)
        next = when;
}

void Timer::fire(Time now) {
    next = kNever;
    for (size_t i = 0; i < actions_.size();) {
        if (actions_[i].at <= now) {
            *actions_[i].pin = actions_[i].value;
            actions_[i] = actions_.back();
            actions_.pop_back();
            continue;
        }
        if (actions_[i].at < next)
            next = actions_[i].at;
        ++i;
    }
}

// ---------------------------------------------------------------------------
// Output ports
// ---------------------------------------------------------------------------

namespace {

struct Port {
    const char* name;
    const void* data;
    size_t      size;
};

#define TB_PORT(name) Port{#name, &top->name, sizeof(top->name)}

std::vector<Port> output_ports(Vparmacety_top* top) {
    return {TB_PORT(fe_ref_p),      TB_PORT(fe_ref_n),      TB_PORT(fe_trigger),
            TB_PORT(rgmii_txc),     TB_PORT(rgmii_txd),     TB_PORT(rgmii_tx_ctl),
            TB_PORT(phy_mdc),       TB_PORT(phy_mdio__out), TB_PORT(phy_mdio__en),
            TB_PORT(phy_reset_n),   TB_PORT(sdram_dq__out), TB_PORT(sdram_dq__en),
            TB_PORT(sdram_dqm),     TB_PORT(sdram_a),       TB_PORT(sdram_ba),
            TB_PORT(sdram_cs_n),    TB_PORT(sdram_ras_n),   TB_PORT(sdram_cas_n),
            TB_PORT(sdram_we_n),    TB_PORT(sdram_cke),     TB_PORT(sdram_clk),
            TB_PORT(status)};
}

// Verilator is two-state, so an unknown output shows up as a value that
// depends on the random initial state. Two runs with different seeds must
// therefore drive identical outputs after reset.
class OutputRecorder {
  public:
    OutputRecorder(Vparmacety_top* top) : ports_(output_ports(top)) {
        for (const Port& port : ports_)
            size_ += port.size;
        current_.resize(size_);
        previous_.assign(size_, 0xA5);
    }

    bool open(const std::string& path, bool compare) {
        compare_ = compare;
        if (!compare) {
            file_ = fopen(path.c_str(), "wb");
            return file_ != nullptr;
        }
        FILE* file = fopen(path.c_str(), "rb");
        if (!file)
            return false;
        std::vector<uint8_t> record(8 + size_);
        while (fread(record.data(), record.size(), 1, file) == 1)
            reference_.insert(reference_.end(), record.begin(), record.end());
        fclose(file);
        return !reference_.empty();
    }

    void sample(Time now) {
        size_t offset = 0;
        for (const Port& port : ports_) {
            std::memcpy(current_.data() + offset, port.data, port.size);
            offset += port.size;
        }
        if (current_ == previous_)
            return;
        previous_ = current_;
        ++changes_;
        uint8_t stamp[8];
        uint64_t time = static_cast<uint64_t>(now);
        for (int i = 0; i < 8; ++i)
            stamp[i] = static_cast<uint8_t>(time >> (8 * i));
        if (!compare_) {
            if (file_ && (fwrite(stamp, 8, 1, file_) != 1 ||
                          fwrite(current_.data(), size_, 1, file_) != 1))
                tb_error(now, "cannot write the output trace");
            return;
        }
        if (mismatch_)
            return;
        size_t record = 8 + size_;
        if (position_ + record > reference_.size()) {
            mismatch_ = true;
            tb_error(now, "outputs change beyond the reference trace (unknown state?)");
            return;
        }
        const uint8_t* expected = reference_.data() + position_;
        position_ += record;
        if (std::memcmp(expected, stamp, 8) == 0 &&
            std::memcmp(expected + 8, current_.data(), size_) == 0)
            return;
        mismatch_ = true;
        uint64_t expected_time = 0;
        for (int i = 0; i < 8; ++i)
            expected_time |= static_cast<uint64_t>(expected[i]) << (8 * i);
        if (expected_time != time)
            tb_error(now, "outputs change here, with the other initial state at %.4f us",
                     time_to_us(static_cast<Time>(expected_time)));
        offset = 0;
        for (const Port& port : ports_) {
            if (std::memcmp(expected + 8 + offset, current_.data() + offset, port.size) != 0)
                tb_error(now, "output %s differs between random initial states", port.name);
            offset += port.size;
        }
    }

    void finish(Time now) {
        if (file_)
            fclose(file_);
        file_ = nullptr;
        if (compare_ && !mismatch_ && position_ != reference_.size())
            tb_error(now, "outputs stop changing before the reference trace ends");
    }

    int64_t changes() const { return changes_; }

  private:
    std::vector<Port>    ports_;
    size_t               size_ = 0;
    std::vector<uint8_t> current_;
    std::vector<uint8_t> previous_;
    std::vector<uint8_t> reference_;
    size_t               position_ = 0;
    bool                 compare_ = false;
    bool                 mismatch_ = false;
    int64_t              changes_ = 0;
    FILE*                file_ = nullptr;
};

// ---------------------------------------------------------------------------
// Options
// ---------------------------------------------------------------------------

struct Options {
    std::string directory;
    int         seed = 1;
    double      lock_us = 2.0;
    double      check_lock_us = 50.0;
    double      settle_us = 10.0;
    double      x_window_us = 200.0;
    std::string x_reference;
    double      timeout_s = 1800.0;
    double      answer_timeout_us = 1500.0;
    double      stop_us = -1.0;
    std::string vcd;
    double      vcd_from_us = 0.0;
    double      vcd_to_us = 1e9;
    double      rx_clock_lag_ns = 1.7;
    int         rx_taps = -1;
};

[[noreturn]] void usage(const char* message) {
    fprintf(stderr, "ERROR: %s\n", message);
    fprintf(stderr,
            "usage: Vparmacety_top --dir DIR [--seed N] [--x-reference FILE] [--x-window-us US]\n"
            "       [--timeout-s S] [--answer-timeout-us US] [--stop-us US] [--pll-lock-us US] [--settle-us US] [--vcd FILE"
            " --vcd-from-us US --vcd-to-us US]\n"
            "       [--rx-clock-lag-ns NS] [--rx-taps N]\n");
    std::exit(2);
}

double number(const std::string& key, const std::string& value) {
    char* end = nullptr;
    double result = std::strtod(value.c_str(), &end);
    if (value.empty() || *end != '\0' || !std::isfinite(result))
        usage(("bad number for " + key).c_str());
    return result;
}

Options parse(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string key = argv[i];
        if (key.rfind("+", 0) == 0)
            continue;
        if (i + 1 >= argc)
            usage(("missing value for " + key).c_str());
        std::string value = argv[++i];
        if (key == "--dir")
            options.directory = value;
        else if (key == "--seed")
            options.seed = static_cast<int>(number(key, value));
        else if (key == "--x-reference")
            options.x_reference = value;
        else if (key == "--x-window-us")
            options.x_window_us = number(key, value);
        else if (key == "--timeout-s")
            options.timeout_s = number(key, value);
        else if (key == "--answer-timeout-us")
            options.answer_timeout_us = number(key, value);
        else if (key == "--stop-us")
            options.stop_us = number(key, value);
        else if (key == "--settle-us")
            options.settle_us = number(key, value);
        else if (key == "--pll-lock-us")
            options.lock_us = number(key, value);
        else if (key == "--vcd")
            options.vcd = value;
        else if (key == "--vcd-from-us")
            options.vcd_from_us = number(key, value);
        else if (key == "--vcd-to-us")
            options.vcd_to_us = number(key, value);
        else if (key == "--rx-clock-lag-ns")
            options.rx_clock_lag_ns = number(key, value);
        else if (key == "--rx-taps")
            options.rx_taps = static_cast<int>(number(key, value));
        else
            usage(("unknown option " + key).c_str());
    }
    if (options.directory.empty())
        usage("--dir is required");
    if (options.seed <= 0)
        usage("--seed must be positive");
    if (options.rx_clock_lag_ns < 0.0 || options.rx_clock_lag_ns > 4.0)
        usage("--rx-clock-lag-ns must be 0 to 4");
    if (options.rx_taps < -1 || options.rx_taps > 127)
        usage("--rx-taps must be 0 to 127");
    return options;
}

}  // namespace

// ---------------------------------------------------------------------------
// Run
// ---------------------------------------------------------------------------

int main(int argc, char** argv) {
    Options options = parse(argc, argv);
    auto wall_start = std::chrono::steady_clock::now();

    Plan plan;
    std::string error;
    if (!plan.load(options.directory, error)) {
        fprintf(stderr, "ERROR: %s\n", error.c_str());
        return 2;
    }
    if (plan.beams != TB_BEAMS) {
        fprintf(stderr, "ERROR: plan is for %d beams, this build has %d\n", plan.beams, TB_BEAMS);
        return 2;
    }

    // Model with a random initial state
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->randReset(2);
    context->randSeed(options.seed);
    auto top = std::make_unique<Vparmacety_top>(context.get(), "TOP");

#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace;
    if (!options.vcd.empty()) {
        context->traceEverOn(true);
        trace = std::make_unique<VerilatedVcdC>();
        top->trace(trace.get(), 99);
        trace->open(options.vcd.c_str());
    }
#else
    if (!options.vcd.empty())
        usage("--vcd needs a build with tracing");
#endif

    // Reference clocks and models
    DelayCells delays;
    delays.force_rx_taps = options.rx_taps;
    g_delays = &delays;
    Scheduler scheduler;
    ReferenceClock references[kReferences];
    PllBank plls;
    g_plls = &plls;
    plls.bind(&scheduler, references, options.lock_us);

    PinClock osc24("osc_24m", &top->osc_24m, 24.576e6, plan.ppm_osc24, 1.1e6);
    PinClock osc25("osc_25m", &top->osc_25m, 25e6, plan.ppm_osc25, 2.9e6);
    references[kReferenceOsc24].name = "osc_24m";
    references[kReferenceOsc24].period = osc24.period;
    osc24.reference = &references[kReferenceOsc24];
    references[kReferenceOsc25].name = "osc_25m";
    references[kReferenceOsc25].period = osc25.period;
    osc25.reference = &references[kReferenceOsc25];

    Timer timer;
    FrontEnd front_end(plan, top.get(), &timer, &plls, &references[kReferenceLink], &scheduler);
    Phy phy;
    PhyReceive phy_rx(plan, top.get(), &front_end, time_from_us(options.answer_timeout_us),
                      &scheduler, options.rx_clock_lag_ns);
    phy.listener = [&phy_rx](Time when, const uint8_t* frame, size_t length, uint32_t flags) {
        phy_rx.transmitted(when, frame, length, flags);
    };
    OutputRecorder recorder(top.get());
    SdramModel sdram(top.get(), TB_SDRAM_CAS_LATENCY);
    MdioPhy mdio(plan, top.get(), &front_end);
    phy_rx.mdio_reached = [&mdio](int bit) { return mdio.at_bit(bit); };
    scheduler.add(&mdio);
    scheduler.add(&sdram);
    scheduler.add(&osc24);
    scheduler.add(&osc25);
    scheduler.add(&phy_rx);
    scheduler.add(&timer);
    scheduler.add(&front_end);

    bool compare = !options.x_reference.empty();
    std::string x_path = compare ? options.x_reference : options.directory + "/outputs.trace";
    // The repeat run only compares outputs and leaves the logs alone
    bool logs = compare || (front_end.open_log(options.directory + "/sent.bin") &&
                            phy.open_log(options.directory + "/packets.bin") &&
                            phy_rx.open_log(options.directory + "/host.bin") &&
                            mdio.open_log(options.directory + "/mdio.txt"));
    if (!logs || !recorder.open(x_path, compare)) {
        fprintf(stderr, "ERROR: cannot open the output files in %s\n", options.directory.c_str());
        return 2;
    }

    // Every input starts defined, because the random initial state covers
    // the top-level ports as well
    top->osc_24m = 0;
    top->osc_25m = 0;
    top->fe_clk_p = 0;
    top->fe_clk_n = 1;
    top->fe_data_p = 0;
    top->fe_data_n = 0x1F;
    top->rgmii_rxc = 0;
    top->rgmii_rxd = 0;
    top->rgmii_rx_ctl = 0;
    top->ext_sync = 0;
    top->phy_mdio = 1;
    top->sdram_dq = 0;
    top->eval();
    if (plls.count() == 0)
        tb_error(0, "no EHXPLLL instance in the design");

    // Domain resets, read through the public signals of probes.vlt
    const uint8_t* resets[kDomains] = {};
    if (const VerilatedScope* scope = context->scopeFind("TOP.parmacety_top.u_shell.u_clock_reset")) {
        for (int domain = 0; domain < kDomains; ++domain) {
            VerilatedVar* variable = scope->varFind((std::string("rst_") + kDomainNames[domain]).c_str());
            resets[domain] = variable ? static_cast<const uint8_t*>(variable->datap()) : nullptr;
        }
    }
    bool complete = phy_rx.attach_resets(resets);
    mdio.attach_processing_reset(resets[kDomainProc]);

    // Crossing ports, required once the plan names one
    PortMonitor ports;
    if (!ports.attach(context.get(), &top->rgmii_rx_ctl, error) && !error.empty()) {
        fprintf(stderr, "ERROR: %s\n", error.c_str());
        return 2;
    }
    // The network settings acknowledge is set and equals the request seen,
    // so it cannot change at the edge that raises the hold, and it keeps its
    // value until the handshake clears it after the release
    const uint8_t* settings_acknowledge = nullptr;
    const uint8_t* settings_request = nullptr;
    if (const VerilatedScope* scope = context->scopeFind("TOP.parmacety_top.u_shell.u_beam_output.u_buffer")) {
        if (VerilatedVar* variable = scope->varFind("config_acknowledge"))
            settings_acknowledge = static_cast<const uint8_t*>(variable->datap());
        if (VerilatedVar* variable = scope->varFind("request_chain"))
            settings_request = static_cast<const uint8_t*>(variable->datap());
    }
    front_end.state = [=](const std::string& name) {
        return name == "settings_acknowledged" && settings_acknowledge && settings_request &&
               (*settings_acknowledge & 1) && (*settings_request & 2);
    };
    front_end.frame_end = [&phy](Time since) { return phy.frame_end_after(since); };

    LinkWatch link_watch;
    if (!link_watch.attach(context.get(), &front_end, &plls, error)) {
        fprintf(stderr, "ERROR: %s\n", error.c_str());
        return 2;
    }
    if (!compare && !link_watch.open_log(options.directory + "/headers.txt")) {
        fprintf(stderr, "ERROR: cannot open headers.txt in %s\n", options.directory.c_str());
        return 2;
    }

    for (const FirstCycle& demand : plan.first_cycle) {
        if (!ports.attached() || !ports.knows(demand.port)) {
            fprintf(stderr, "ERROR: the plan names port %s, which the design does not show\n",
                    demand.port.c_str());
            return 2;
        }
        ports.follow(demand.port);
    }
    SdramTrace sdram_trace;
    if (sdram_trace.attach(context.get()) && !compare &&
        !sdram_trace.open(options.directory + "/sdram_trace.txt")) {
        fprintf(stderr, "ERROR: cannot open sdram_trace.txt in %s\n", options.directory.c_str());
        return 2;
    }
    CutWatch cut_watch;
    if (cut_watch.attach(context.get()) && !compare && !cut_watch.open(options.directory + "/cuts.txt")) {
        fprintf(stderr, "ERROR: cannot open cuts.txt in %s\n", options.directory.c_str());
        return 2;
    }
    FILE* reset_log = nullptr;
    uint8_t reset_state[kDomains] = {1, 1, 1, 1, 1};
    if (complete && !compare) {
        reset_log = fopen((options.directory + "/resets.txt").c_str(), "w");
        if (!reset_log) {
            fprintf(stderr, "ERROR: cannot open resets.txt in %s\n", options.directory.c_str());
            return 2;
        }
    }
    for (const HostFrame& frame : plan.host)
        if (frame.release >= 0 && !complete) {
            fprintf(stderr, "ERROR: the plan starts host frames at reset releases, and the design "
                            "shows no domain resets\n");
            return 2;
        }

    Time stop = front_end.end_time();
    if (options.stop_us >= 0.0)
        stop = std::min(stop, time_from_us(options.stop_us));
    Time lock_check = time_from_us(options.check_lock_us);
    Time x_start = kNever;
    Time x_end = kNever;

    uint8_t trigger = top->fe_trigger;
    uint8_t phy_txc = top->rgmii_txc;
    uint8_t phy_txd = top->rgmii_txd;
    uint8_t phy_ctl = top->rgmii_tx_ctl;
    uint8_t ref_clock = top->fe_ref_p;
    int64_t ref_edges = 0;
    Time ref_first = 0;
    Time ref_last = 0;
    uint64_t evaluations = 0;
    bool timed_out = false;
    Time now = 0;

    // Main loop
    while (true) {
        now = scheduler.earliest();
        if (now > stop)
            break;

        // Lock time-out, and the window of the unknown-state check
        if (x_start == kNever && plls.all_locked()) {
            x_start = now + time_from_us(options.settle_us);
            x_end = x_start + time_from_us(options.x_window_us);
            if (compare)
                stop = std::min(stop, x_end);
        }
        if (now >= lock_check) {
            lock_check = kNever;
            if (x_start == kNever) {
                tb_error(now, "time-out: PLLs not locked after %.0f us", options.check_lock_us);
                timed_out = true;
                break;
            }
        }

        context->time(static_cast<uint64_t>(now / 1000));
        plls.current = now;
        scheduler.fire_due(now);
        top->eval();
        sdram.observe(now);
        ports.sample(now);
        link_watch.sample(now);
        sdram_trace.sample(now);
        cut_watch.sample(now);

        // Observers. Outputs before the reset release are unknown, so the
        // trigger and the PHY are ignored until the window opens.
        bool settled = now >= x_start;
        if (top->fe_trigger != trigger) {
            trigger = top->fe_trigger;
            if (trigger && settled)
                front_end.trigger_rose(now);
        }
        if (top->rgmii_txc != phy_txc || top->rgmii_txd != phy_txd ||
            top->rgmii_tx_ctl != phy_ctl) {
            phy_txc = top->rgmii_txc;
            phy_txd = top->rgmii_txd;
            phy_ctl = top->rgmii_tx_ctl;
            if (settled)
                phy.observe(now, phy_txc, phy_txd, phy_ctl);
        }
        if (top->fe_ref_p != ref_clock) {
            ref_clock = top->fe_ref_p;
            if (ref_clock) {
                if (ref_edges == 0)
                    ref_first = now;
                ref_last = now;
                ++ref_edges;
            }
        }
        mdio.observe(now, settled);
        if (reset_log) {
            for (int domain = 0; domain < kDomains; ++domain) {
                uint8_t value = *resets[domain] & 1;
                if (value == reset_state[domain])
                    continue;
                reset_state[domain] = value;
                fprintf(reset_log, "%llu %s %d\n", static_cast<unsigned long long>(time_to_ps(now)),
                        kDomainNames[domain], value);
            }
        }
        if (now >= x_start && now <= x_end)
            recorder.sample(now);

#if VM_TRACE
        if (trace && now >= time_from_us(options.vcd_from_us) &&
            now <= time_from_us(options.vcd_to_us))
            trace->dump(context->time());
#endif

        if ((++evaluations & 0xFFFF) == 0) {
            double elapsed = std::chrono::duration<double>(std::chrono::steady_clock::now() -
                                                           wall_start).count();
            if (elapsed > options.timeout_s) {
                tb_error(now, "time-out: %.0f s of wall time", options.timeout_s);
                timed_out = true;
                break;
            }
        }
    }

    // Close
    top->final();
#if VM_TRACE
    if (trace)
        trace->close();
#endif
    sdram.finish(now, compare ? std::string() : options.directory);
    front_end.close_log();
    if (!sdram_trace.close())
        tb_error(kNever, "cannot write sdram_trace.txt");
    if (!cut_watch.close())
        tb_error(kNever, "cannot write cuts.txt");
    phy.close_log();
    phy_rx.close_log(!compare && !timed_out && options.stop_us < 0.0);
    mdio.close_log(now, !compare && !timed_out && options.stop_us < 0.0);
    recorder.finish(now);
    if (!compare && !timed_out && options.stop_us < 0.0 &&
        !ports.finish(now, plan, options.directory + "/firstcycle.txt"))
        tb_error(kNever, "cannot write firstcycle.txt");
    link_watch.finish(now, !compare && !timed_out && options.stop_us < 0.0);
    if (reset_log)
        fclose(reset_log);
    plls.report();
    delays.report();
    mdio.report();

    double wall = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start)
                      .count();
    double simulated_us = time_to_us(std::min(now, stop));

    // Reference output frequency against the oscillator
    if (!compare && !timed_out && simulated_us > 100.0) {
        double expected = 16.384e6 * (1.0 + plan.ppm_osc24 * 1e-6);
        if (ref_edges < 100) {
            tb_error(kNever, "fe_ref toggled %lld times", static_cast<long long>(ref_edges));
        } else {
            double measured = (ref_edges - 1) / (static_cast<double>(ref_last - ref_first) * 1e-15);
            double ppm = (measured / expected - 1.0) * 1e6;
            if (std::fabs(ppm) > 1.0)
                tb_error(kNever, "fe_ref at %.6f MHz, %.1f ppm off", measured * 1e-6, ppm);
        }
    }
    if (compare && recorder.changes() == 0)
        tb_error(kNever, "no output change in the unknown-state window");

    printf("tb: beams %d, seed %d, %.1f us simulated in %.1f s, %llu evaluations\n", TB_BEAMS,
           options.seed, simulated_us, wall, static_cast<unsigned long long>(evaluations));
    printf("tb: front end sent %lld frames (%lld markers), %lld triggers (%lld ignored)\n",
           static_cast<long long>(front_end.frames_sent()),
           static_cast<long long>(front_end.markers_sent()),
           static_cast<long long>(front_end.triggers_seen()),
           static_cast<long long>(front_end.triggers_ignored()));
    printf("tb: phy saw %lld frames, %lld flagged, %lld timing violations, min setup %.3f ns,"
           " min hold %.3f ns\n",
           static_cast<long long>(phy.frames()), static_cast<long long>(phy.bad_frames()),
           static_cast<long long>(phy.violations()), phy.min_setup_ns(), phy.min_hold_ns());
    if (!plan.host.empty())
        printf("tb: host sent %lld of %zu frames, %lld answers seen, %lld waits timed out\n",
               static_cast<long long>(phy_rx.frames_sent()), plan.host.size(),
               static_cast<long long>(phy_rx.answers_seen()),
               static_cast<long long>(phy_rx.waits_timed_out()));
    printf("tb: speed %.1f frames/s, %.3f ms of simulated time per second\n",
           static_cast<double>(front_end.frames_sent()) / wall, simulated_us * 1e-3 / wall);
    printf("tb: %s, %d errors\n", g_errors ? "FAIL" : "PASS", g_errors);
    return g_errors ? 1 : 0;
}
