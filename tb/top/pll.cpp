// =============================================================================
// pll.cpp : PLL output scheduling and lock behaviour
// =============================================================================

#include <cmath>
#include <cstdlib>
#include <cstring>

#include "harness.h"
#include "svdpi.h"
#include "verilated_syms.h"

PllBank* g_plls = nullptr;

namespace {

// Device limits of the ECP5 PLL
constexpr double kVcoMinHz = 400e6;
constexpr double kVcoMaxHz = 800e6;
constexpr double kPfdMinHz = 3.125e6;
constexpr double kPfdMaxHz = 400e6;

const char* const kOutputNames[4] = {"CLKOP", "CLKOS", "CLKOS2", "CLKOS3"};

uint8_t* find_variable(const VerilatedScope* scope, const char* name) {
    VerilatedVar* variable = scope->varFind(name);
    return variable ? static_cast<uint8_t*>(variable->datap()) : nullptr;
}

}  // namespace

// ---------------------------------------------------------------------------
// Output clocks
// ---------------------------------------------------------------------------

// Output edges lie on a fixed grid, origin + n * period / 2, with rising
// edges at even n. Stopping and restarting keeps the grid.
void PllOutput::start(double from) {
    double half = period / 2.0;
    int64_t edge = static_cast<int64_t>(std::ceil((from - origin) / half));
    if (edge & 1)
        ++edge;
    half_cycles = edge;
    parked = false;
    stopping = false;
    next = std::llround(origin + static_cast<double>(half_cycles) * half);
}

void PllOutput::park() {
    if (parked)
        return;
    if (half_cycles & 1) {
        stopping = true;  // let the high phase finish
    } else {
        parked = true;
        next = kNever;
    }
}

// After the grid moves, the next edge is the first one after now that keeps
// the output toggling, so a long step stretches one level and never turns
// time back.
void PllOutput::regrid(Time now) {
    if (parked)
        return;
    double half = period / 2.0;
    int64_t edge = static_cast<int64_t>(std::ceil((static_cast<double>(now) + 1.0 - origin) / half));
    if ((edge & 1) != (half_cycles & 1))
        ++edge;
    half_cycles = edge;
    next = std::llround(origin + static_cast<double>(half_cycles) * half);
}

void PllOutput::fire(Time) {
    uint8_t mask = static_cast<uint8_t>(1u << index);
    bool rising = (half_cycles & 1) == 0;
    if (rising)
        *pll->clock_drive |= mask;
    else
        *pll->clock_drive &= static_cast<uint8_t>(~mask);
    ++half_cycles;
    if (!rising && stopping) {
        stopping = false;
        parked = true;
        next = kNever;
        return;
    }
    next = std::llround(origin + static_cast<double>(half_cycles) * period / 2.0);
}

// ---------------------------------------------------------------------------
// Bank
// ---------------------------------------------------------------------------

void PllBank::bind(Scheduler* scheduler, ReferenceClock* references, double lock_us) {
    scheduler_ = scheduler;
    references_ = references;
    lock_delay_ = time_from_us(lock_us);
    scheduler_->add(this);
}

int PllBank::attach(const char* scope, uint8_t* const* variables, int clki_div, int clkfb_div,
                    int feedback, int enables, const int* dividers, const int* phases) {
    plls_.push_back(std::make_unique<Pll>());
    Pll* pll = plls_.back().get();
    pll->handle = static_cast<int>(plls_.size()) - 1;
    pll->scope = scope;
    pll->clock_drive = variables[0];
    pll->lock_drive = variables[1];
    pll->reference_seen = variables[2];
    pll->clki_div = clki_div;
    pll->clkfb_div = clkfb_div;
    pll->feedback = feedback;
    pll->enables = enables;
    for (int i = 0; i < 4; ++i) {
        pll->divider[i] = dividers[i];
        pll->phase_eighths[i] = phases[i];
        pll->outputs[i].pll = pll;
        pll->outputs[i].index = i;
        scheduler_->add(&pll->outputs[i]);
    }
    if (feedback < 0)
        tb_error(current, "%s: feedback path not modelled (use CLKOP..CLKOS3 or INT_*)", scope);
    else if (!(enables & (1 << feedback)))
        tb_error(current, "%s: feedback output %s is disabled", scope, kOutputNames[feedback]);
    return pll->handle;
}

void PllBank::reference_edge(int handle, bool reset, Time now) {
    Pll& pll = *plls_.at(static_cast<size_t>(handle));
    if (pll.reference >= 0)
        return;
    pll.in_reset = pll.in_reset || reset;

    // Reference identification
    int found = -1;
    for (int r = 0; r < kReferences; ++r) {
        if (references_[r].last_rise >= 0.0 && std::llround(references_[r].last_rise) == now) {
            if (found >= 0)
                tb_error(now, "%s: reference edge matches two sources", pll.scope.c_str());
            found = r;
        }
    }
    if (found < 0) {
        tb_error(now, "%s: CLKI rose with no harness clock edge", pll.scope.c_str());
        *pll.reference_seen = 1;
        return;
    }
    pll.reference = found;
    *pll.reference_seen = 1;

    // Frequencies and limits
    const ReferenceClock& reference = references_[found];
    int feedback_divider = pll.divider[pll.feedback < 0 ? 0 : pll.feedback];
    double pfd_hz = 1e15 / reference.period / pll.clki_div;
    pll.vco_period = reference.period * pll.clki_div / (pll.clkfb_div * feedback_divider);
    double vco_hz = 1e15 / pll.vco_period;
    if (pfd_hz < kPfdMinHz || pfd_hz > kPfdMaxHz)
        tb_error(now, "%s: PFD at %.3f MHz outside the device range", pll.scope.c_str(),
                 pfd_hz * 1e-6);
    if (vco_hz < kVcoMinHz || vco_hz > kVcoMaxHz)
        tb_error(now, "%s: VCO at %.3f MHz outside the device range", pll.scope.c_str(),
                 vco_hz * 1e-6);

    // Output grids, phases relative to the feedback output
    int feedback_phase = pll.phase_eighths[pll.feedback < 0 ? 0 : pll.feedback];
    for (int i = 0; i < 4; ++i) {
        PllOutput& output = pll.outputs[i];
        output.period = pll.vco_period * pll.divider[i];
        output.origin = reference.last_rise +
                        (pll.phase_eighths[i] - feedback_phase) * pll.vco_period / 8.0;
        pll.configured_origin[i] = output.origin;
    }
    if (reference.running && !pll.in_reset)
        start(pll, now);
}

void PllBank::start(Pll& pll, Time now) {
    pll.running = true;
    for (int i = 0; i < 4; ++i)
        if (pll.enables & (1 << i))
            pll.outputs[i].start(static_cast<double>(now));
    pll.lock_at = now + lock_delay_;
    reschedule();
}

void PllBank::stop(Pll& pll) {
    pll.running = false;
    *pll.lock_drive = 0;
    pll.lock_at = kNever;
    for (int i = 0; i < 4; ++i)
        pll.outputs[i].park();
    reschedule();
}

void PllBank::reset(int handle, bool value, Time now) {
    Pll& pll = *plls_.at(static_cast<size_t>(handle));
    pll.in_reset = value;
    if (value)
        stop(pll);
    else if (pll.reference >= 0 && references_[pll.reference].running)
        start(pll, now);
}

// Select 0..2 are CLKOS..CLKOS3 and 3 is CLKOP. One step is an eighth of a
// VCO period, and a direction of 1 advances the output. The loop would undo
// a step of the feedback output, so that is an error.
void PllBank::phase_step(int handle, int select, bool direction, Time now) {
    Pll& pll = *plls_.at(static_cast<size_t>(handle));
    int index = select == 3 ? 0 : select + 1;
    if (index == pll.feedback) {
        tb_error(now, "%s: phase step on the feedback output %s", pll.scope.c_str(),
                 kOutputNames[index]);
        return;
    }
    if (pll.reference < 0)
        return;
    PllOutput& output = pll.outputs[index];
    output.origin += (direction ? -1.0 : 1.0) * pll.vco_period / 8.0;
    pll.steps[index] += direction ? -1 : 1;
    output.regrid(now);
}

// PHASELOADREG returns the selected output to its configured phase
void PllBank::phase_load(int handle, int select, Time now) {
    Pll& pll = *plls_.at(static_cast<size_t>(handle));
    int index = select == 3 ? 0 : select + 1;
    if (pll.reference < 0 || index == pll.feedback)
        return;
    PllOutput& output = pll.outputs[index];
    output.origin = pll.configured_origin[index];
    pll.steps[index] = 0;
    output.regrid(now);
}

void PllBank::reference_stopped(int reference, Time) {
    references_[reference].running = false;
    for (const auto& pll : plls_)
        if (pll->reference == reference)
            stop(*pll);
}

void PllBank::reference_resumed(int reference, Time now) {
    references_[reference].running = true;
    for (const auto& pll : plls_)
        if (pll->reference == reference && !pll->in_reset)
            start(*pll, now);
}

void PllBank::unlock(int reference, Time now, double us) {
    bool any = false;
    for (const auto& pll : plls_) {
        if (pll->reference != reference)
            continue;
        pll->unlocked_since = now;
        pll->unlock_until = now + time_from_us(us);
        any = true;
    }
    if (!any)
        tb_error(now, "pll_unlock: no PLL runs from the %s reference", references_[reference].name);
    fire(now);
}

// Lock follows the running state after the settle time, except while an
// unlock event holds it low
void PllBank::fire(Time now) {
    for (const auto& pll : plls_) {
        bool held = now >= pll->unlocked_since && now < pll->unlock_until;
        bool locked = pll->running && now >= pll->lock_at && !held;
        if (locked && !*pll->lock_drive && now > last_lock_)
            last_lock_ = now;
        *pll->lock_drive = locked ? 1 : 0;
    }
    reschedule();
}

void PllBank::reschedule() {
    next = kNever;
    for (const auto& pll : plls_) {
        if (pll->lock_at > current && pll->lock_at < next)
            next = pll->lock_at;
        if (pll->unlock_until > current && pll->unlock_until < next)
            next = pll->unlock_until;
    }
}

// Rising edges of CLKOP, origin + n * period, of the PLL whose scope ends so
bool PllBank::grid(const std::string& scope_end, double& origin, double& period) const {
    for (const auto& pll : plls_) {
        const std::string& scope = pll->scope;
        if (pll->reference < 0 || scope.size() < scope_end.size() ||
            scope.compare(scope.size() - scope_end.size(), scope_end.size(), scope_end) != 0)
            continue;
        origin = pll->outputs[0].origin;
        period = pll->outputs[0].period;
        return true;
    }
    return false;
}

// Edges of one output, origin + n * period / 2, rising at even n
bool PllBank::output_grid(const std::string& scope_end, int index, double& origin,
                          double& period) const {
    for (const auto& pll : plls_) {
        const std::string& scope = pll->scope;
        if (pll->reference < 0 || !(pll->enables & (1 << index)) || scope.size() < scope_end.size() ||
            scope.compare(scope.size() - scope_end.size(), scope_end.size(), scope_end) != 0)
            continue;
        origin = pll->outputs[index].origin;
        period = pll->outputs[index].period;
        return true;
    }
    return false;
}

// Ends an unlock event early, so that lock returns at a chosen time. The
// PLL must be running and held by an unlock that lasts beyond it.
bool PllBank::relock(const std::string& scope_end, Time at, Time now) {
    for (const auto& pll : plls_) {
        const std::string& scope = pll->scope;
        if (scope.size() < scope_end.size() ||
            scope.compare(scope.size() - scope_end.size(), scope_end.size(), scope_end) != 0)
            continue;
        if (!pll->running || at <= now || now < pll->unlocked_since || at >= pll->unlock_until)
            return false;
        pll->unlock_until = at;
        reschedule();
        return true;
    }
    return false;
}

bool PllBank::all_locked() const {
    for (const auto& pll : plls_)
        if (!*pll->lock_drive)
            return false;
    return !plls_.empty();
}

void PllBank::report() const {
    for (const auto& pll : plls_) {
        if (pll->reference < 0) {
            tb_note("pll %s: no reference", pll->scope.c_str());
            continue;
        }
        std::string line;
        char text[96];
        for (int i = 0; i < 4; ++i) {
            if (!(pll->enables & (1 << i)))
                continue;
            const PllOutput& output = pll->outputs[i];
            const PllOutput& feedback = pll->outputs[pll->feedback < 0 ? 0 : pll->feedback];
            double degrees = std::fmod((output.origin - feedback.origin) / output.period * 360.0 +
                                           720.0, 360.0);
            snprintf(text, sizeof text, " %s %.4f MHz %.1f deg", kOutputNames[i],
                     1e9 / output.period, degrees);
            line += text;
            if (pll->steps[i] == 0)
                continue;
            snprintf(text, sizeof text, " (%+d steps)", pll->steps[i]);
            line += text;
        }
        tb_note("pll %s: %s, VCO %.3f MHz,%s", pll->scope.c_str(),
                references_[pll->reference].name, 1e9 / pll->vco_period, line.c_str());
    }
}

// ---------------------------------------------------------------------------
// DPI entry points of the EHXPLLL model
// ---------------------------------------------------------------------------

extern "C" int tb_pll_attach(int clki_div, int clkfb_div, int feedback, int enables, int div0,
                             int div1, int div2, int div3, int phase0, int phase1, int phase2,
                             int phase3) {
    const VerilatedScope* scope = static_cast<const VerilatedScope*>(svGetScope());
    int dividers[4] = {div0, div1, div2, div3};
    int phases[4] = {phase0, phase1, phase2, phase3};
    uint8_t* variables[3] = {find_variable(scope, "clock_drive"), find_variable(scope, "lock_drive"),
                             find_variable(scope, "reference_seen")};
    if (!variables[0] || !variables[1] || !variables[2]) {
        fprintf(stderr, "ERROR: %s: EHXPLLL model variables are not public\n", scope->name());
        std::exit(2);
    }
    return g_plls->attach(scope->name(), variables, clki_div, clkfb_div, feedback, enables,
                          dividers, phases);
}

extern "C" void tb_pll_reference(int handle, svBit reset) {
    g_plls->reference_edge(handle, reset != 0, g_plls->current);
}

extern "C" void tb_pll_reset(int handle, svBit value) {
    g_plls->reset(handle, value != 0, g_plls->current);
}

extern "C" void tb_pll_phase_step(int handle, int select, svBit direction) {
    g_plls->phase_step(handle, select & 3, direction != 0, g_plls->current);
}

extern "C" void tb_pll_phase_load(int handle, int select) {
    g_plls->phase_load(handle, select & 3, g_plls->current);
}
