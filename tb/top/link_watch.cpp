// =============================================================================
// link_watch.cpp : link training and lane eye centre watch
// =============================================================================

#include <cmath>

#include "harness.h"
#include "verilated_syms.h"

namespace {

const char* const kTrainingScope = "TOP.parmacety_top.u_shell.u_link_rx.u_training";
const char* const kPingScope = "TOP.parmacety_top.u_shell.u_ping_timing";
const char* const kClockScope = "TOP.parmacety_top.u_shell.u_clock_reset";
const char* const kLinkPll = "u_link_pll";
constexpr int kClkos = 1;

// Centre error of the scan, one point and tap rounding (Timing Budgets,
// section 3.2)
constexpr double kCentreLimitFs = 500000.0;

}  // namespace

// A plan with lane faults needs every signal, because its cases are judged
// by them. Other plans only get the reports.
bool LinkWatch::attach(VerilatedContext* context, const FrontEnd* front_end, const PllBank* plls,
                       std::string& error) {
    front_end_ = front_end;
    plls_ = plls;
    required_ = front_end->lane_faults();
    const VerilatedScope* scope = context->scopeFind(kTrainingScope);
    const char* const names[4] = {"training", "trained", "trainings", "point"};
    const uint8_t** slots[4] = {&training_, &trained_, &trainings_, &point_};
    std::string missing;
    for (int i = 0; i < 4; ++i) {
        VerilatedVar* variable = scope ? scope->varFind(names[i]) : nullptr;
        *slots[i] = variable ? static_cast<const uint8_t*>(variable->datap()) : nullptr;
        if (!variable)
            missing += std::string(" ") + kTrainingScope + "." + names[i];
    }

    // Frame headers at ping timing, sampled at the edges of clk_proc
    const VerilatedScope* ping = context->scopeFind(kPingScope);
    const VerilatedScope* clocks = context->scopeFind(kClockScope);
    VerilatedVar* valid = ping ? ping->varFind("header_valid") : nullptr;
    VerilatedVar* header = ping ? ping->varFind("header") : nullptr;
    VerilatedVar* clock = clocks ? clocks->varFind("clk_proc") : nullptr;
    if (valid && header && clock) {
        header_valid_ = static_cast<const uint8_t*>(valid->datap());
        header_ = static_cast<const uint32_t*>(header->datap());
        clk_proc_ = static_cast<const uint8_t*>(clock->datap());
    } else {
        missing += std::string(" ") + kPingScope + ".header_valid and header";
    }
    if (missing.empty() || !required_)
        return true;
    error = "lane faults need" + missing;
    return false;
}

bool LinkWatch::open_log(const std::string& path) {
    if (!required_)
        return true;
    log_ = fopen(path.c_str(), "w");
    return log_ != nullptr;
}

bool LinkWatch::centre_errors(double errors[5]) const {
    double origin = 0.0;
    double period = 0.0;
    if (!plls_->output_grid(kLinkPll, kClkos, origin, period))
        return false;
    double edge = origin + std::floor((plls_->current - origin) / (period / 2.0)) * period / 2.0;
    for (int lane = 0; lane < 5; ++lane)
        errors[lane] = front_end_->centre_error(lane, edge);
    return true;
}

std::string LinkWatch::describe(const double errors[5]) const {
    std::string text;
    char part[24];
    for (int lane = 0; lane < 5; ++lane) {
        snprintf(part, sizeof part, "%s%+.0f", lane ? " " : "", errors[lane] * 1e-3);
        text += part;
    }
    return text + " ps";
}

void LinkWatch::sample(Time now) {
    // Headers: the valid launched at a rising edge is read right after it
    if (log_ && clk_proc_) {
        uint8_t level = *clk_proc_ & 1;
        if (level && !clk_proc_level_ && (*header_valid_ & 1))
            fprintf(log_, "%llu %u %u %u\n", static_cast<unsigned long long>(time_to_ps(now)),
                    *header_ >> 24, (*header_ >> 23) & 1, (*header_ >> 15) & 1);
        clk_proc_level_ = level;
    }
    if (!training_)
        return;

    // Trainings
    bool training = *training_ & 1;
    if (training != was_training_) {
        was_training_ = training;
        double errors[5];
        if (training) {
            started_ = centre_errors(errors) ? now : 0;
        } else if (started_ > 0 && centre_errors(errors)) {
            tb_note("link: training %d from %.3f to %.3f us, %s, centre errors %s", *trainings_,
                    time_to_us(started_), time_to_us(now), (*trained_ & 1) ? "trained" : "not trained",
                    describe(errors).c_str());
        }
    }

    // Lane returns
    const auto& returns = front_end_->lane_returns();
    while (next_return_ < returns.size() && returns[next_return_].at <= now) {
        const FrontEnd::LaneReturn& back = returns[next_return_++];
        if (training && point_)
            tb_note("link: lane %d returns at %.3f us (frame %lld) in training %d at scan point %d",
                    back.lane, time_to_us(now), static_cast<long long>(back.frame), *trainings_,
                    *point_ & 0xF);
        else
            tb_note("link: lane %d returns at %.3f us (frame %lld) with no training running",
                    back.lane, time_to_us(now), static_cast<long long>(back.frame));
        if (back.in_scan && !training)
            tb_error(now, "lane %d returns outside a training scan", back.lane);
    }

    // Eye centres once the last frame has been sent, before the idle link
    // starts another training
    if (!stopped_ && now >= front_end_->last_frame_time()) {
        stopped_ = true;
        double errors[5];
        if (!centre_errors(errors)) {
            if (required_)
                tb_error(now, "no link PLL output to judge the lane eye centres");
            return;
        }
        for (double error : errors)
            worst_ = std::max(worst_, std::fabs(error));
        tb_note("link: centre errors when the front end stops %s, worst %.0f ps, limit %.0f ps%s",
                describe(errors).c_str(), worst_ * 1e-3, kCentreLimitFs * 1e-3,
                required_ ? "" : " (not judged)");
        if (required_ && training)
            tb_error(now, "a training runs when the front end stops");
        if (required_ && worst_ > kCentreLimitFs)
            tb_error(now, "a lane samples %.0f ps from its eye centre, beyond %.0f ps",
                     worst_ * 1e-3, kCentreLimitFs * 1e-3);
    }
}

void LinkWatch::finish(Time now, bool complete) {
    if (log_)
        fclose(log_);
    log_ = nullptr;
    if (!complete)
        return;
    if (required_ && !stopped_)
        tb_error(now, "the run ended before the lane eye centres were judged");
    if (required_ && next_return_ < front_end_->lane_returns().size())
        tb_error(now, "the run ended before every lane returned");
}
