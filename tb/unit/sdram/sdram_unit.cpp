// =============================================================================
// sdram_unit.cpp : SDRAM controller testbench with the device model
// =============================================================================

#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <memory>
#include <random>
#include <string>
#include <unordered_map>
#include <vector>

#include "Vsdram_unit_top.h"
#include "sdram_device.h"
#include "bench_common.h"
#include "verilated.h"

#ifndef CAS_LATENCY
#error "CAS_LATENCY must give the SDRAM_CAS_LATENCY of the build"
#endif

namespace {

constexpr int64_t kNs = 1000000;
constexpr int64_t kPeriod = 10 * kNs;
constexpr int64_t kPinDelay = 7500000;     // SDRAM clock pin 270 degrees late
constexpr int kRefresh = 780;
constexpr int kRefreshLate = 7;
constexpr int kReturnDepth = 8;
constexpr int kInitLimit = 25000;
constexpr double kCaptureNeed = 16.64;     // Mword/s, 130 words at 128 kHz
constexpr double kReadoutNeed = 27.17;     // Mword/s, 130 words per 598 byte times at 1 Gb/s
constexpr double kLinearClaim = 95.0;      // Mword/s, controller pipeline bound

struct Request {
    bool     write = false;
    uint32_t address = 0;
    uint32_t data = 0;
};

struct Issued {
    int64_t      cycle;
    SdramCommand kind;
    int          bank;
    int          address;
};

struct Access {
    int64_t  cycle;
    bool     write;
    uint32_t address;
};

uint32_t unwritten(uint32_t address) { return 0xDEADBEEFu ^ address; }

int bank_of(uint32_t address) { return (address >> 9) & 3; }
int row_of(uint32_t address) { return address >> 11; }

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------

class Bench : public CycleBench {
  public:
    Bench(VerilatedContext* context, uint32_t seed)
        : top_(new Vsdram_unit_top(context, "TOP")), device_(figures()), random_(seed) {
        device_.report = [this](int64_t, const std::string& message) { error("%s", message.c_str()); };
        device_.on_command = [this](int64_t cycle, SdramCommand kind, int bank, int address) {
            issued_.push_back({cycle, kind, bank, address});
            if (kind == SdramCommand::Refresh)
                refresh(cycle);
            if (kind == SdramCommand::Read)
                ++reads_on_pins_;
        };
        device_.on_access = [this](const SdramAccess& access) { accessed(access); };
        return_gate = [](int64_t) { return true; };
        offer_gate = [](int64_t) { return true; };
    }

    static SdramFigures figures() {
        SdramFigures f;
        f.cas_latency = CAS_LATENCY;
        f.tac_fs = CAS_LATENCY == 2 ? 6 * kNs : 5400000;
        return f;
    }

    const std::vector<Issued>& issued() const { return issued_; }
    const std::vector<Access>& accesses() const { return accesses_; }
    bool idle() const { return pending_.empty() && expected_.empty() && returns_.empty(); }

    void offer(const Request& request) { pending_.push_back(request); }

    // Reset, then the power-up sequence, then an idle stretch that fixes the
    // phase of the free-running refresh timer
    void start() {
        top_->rst_sdram = 1;
        top_->request_valid = 0;
        top_->return_ready = 1;
        for (int i = 0; i < 8; ++i)
            cycle_once();
        top_->rst_sdram = 0;
        int64_t limit = cycle_ + kInitLimit;
        while (!top_->initialized && cycle_ < limit)
            cycle_once();
        if (!top_->initialized) {
            error("initialized not seen within %d cycles", kInitLimit);
            return;
        }
        if (!device_.initialized())
            error("initialized before the device saw the mode register");
        init_cycle_ = cycle_;
        run(2 * kRefresh);
        if (refresh_origin_ < 0)
            error("no REFRESH in %d idle cycles after initialization", 2 * kRefresh);
    }

    void run(int cycles) {
        for (int i = 0; i < cycles; ++i)
            cycle_once();
    }

    bool drain(int limit) {
        int64_t end = cycle_ + limit;
        while (!idle() && cycle_ < end)
            cycle_once();
        run(CAS_LATENCY + 4);
        if (!idle()) {
            error("%zu requests, %zu accesses and %zu returns still pending after %d cycles",
                  pending_.size(), expected_.size(), returns_.size(), limit);
            pending_.clear();
            expected_.clear();
            returns_.clear();
            return false;
        }
        return true;
    }

    // Next REFRESH expected from the idle phase, at or after the cycle given
    int64_t next_refresh(int64_t from) const {
        if (refresh_origin_ < 0)
            return from;
        int64_t intervals = (from - refresh_origin_ + kRefresh - 1) / kRefresh;
        return refresh_origin_ + intervals * kRefresh;
    }

    void finish() {
        device_.finish(time_);
        top_->final();
    }

    std::function<bool(int64_t)> return_gate;
    std::function<bool(int64_t)> offer_gate;
    int64_t accepted_ = 0;
    int64_t returned_ = 0;
    int64_t first_accept_ = -1;
    int64_t last_accept_ = -1;
    int64_t last_return_ = -1;
    int     max_outstanding_ = 0;
    int     max_late_ = 0;
    int64_t refreshes_checked_ = 0;

  private:
    void cycle_once() {
        int64_t edge = cycle_ * kPeriod;

        // Inputs for this edge, and the handshakes they complete
        bool valid = !pending_.empty() && offer_gate(cycle_);
        top_->request_valid = valid;
        if (valid) {
            top_->request_write = pending_.front().write;
            top_->request_address = pending_.front().address;
            top_->request_wdata = pending_.front().data;
        }
        top_->return_ready = return_gate(cycle_);
        settle(edge);
        top_->clk_sdram = 0;
        top_->eval();
        // Outputs are not judged while the reset is asserted
        bool accept = valid && top_->request_ready && !top_->rst_sdram;
        bool pop = top_->return_valid && top_->return_ready && !top_->rst_sdram;
        uint32_t data = top_->return_data;

        top_->clk_sdram = 1;
        top_->eval();
        observe(edge);
        if (accept)
            accepted(edge);
        if (pop)
            returned(data);

        settle(edge + kPinDelay - kPeriod / 2);
        pin_clock_ = false;
        observe(edge + kPinDelay - kPeriod / 2);
        settle(edge + kPeriod / 2);
        top_->clk_sdram = 0;
        top_->eval();
        observe(edge + kPeriod / 2);
        settle(edge + kPinDelay);
        pin_clock_ = true;
        observe(edge + kPinDelay);

        int outstanding = static_cast<int>(reads_on_pins_ - returned_);
        if (outstanding > max_outstanding_)
            max_outstanding_ = outstanding;
        if (outstanding > kReturnDepth)
            error("%d reads issued and not returned, the return FIFO holds %d", outstanding,
                  kReturnDepth);
        ++cycle_;
        time_ = edge + kPinDelay;
    }

    void settle(int64_t until) {
        while (device_.next_event() <= until) {
            device_.advance(device_.next_event());
            top_->sdram_dq = device_.dq();
        }
        top_->sdram_dq = device_.dq();
    }

    void observe(int64_t now) {
        SdramPins pins;
        pins.clk = pin_clock_;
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
        device_.observe(now, pins);
    }

    void accepted(int64_t edge) {
        (void)edge;
        Request request = pending_.front();
        pending_.pop_front();
        if (request.write) {
            shadow_[request.address] = request.data;
        } else {
            auto found = shadow_.find(request.address);
            returns_.push_back(found == shadow_.end() ? unwritten(request.address) : found->second);
        }
        expected_.push_back(request);
        if (first_accept_ < 0)
            first_accept_ = cycle_;
        last_accept_ = cycle_;
        ++accepted_;
    }

    void returned(uint32_t data) {
        ++returned_;
        last_return_ = cycle_;
        if (returns_.empty()) {
            error("return word 0x%08x with no read outstanding", data);
            return;
        }
        if (data != returns_.front())
            error("read returned 0x%08x, expected 0x%08x", data, returns_.front());
        returns_.pop_front();
    }

    // Accesses reach the device in request order, each at its bank, row and
    // column
    void accessed(const SdramAccess& access) {
        uint32_t address = SdramDevice::word_address(access.bank, access.row, access.column);
        accesses_.push_back({access.cycle, access.write, address});
        if (expected_.empty()) {
            error("%s of 0x%06x with no request outstanding", access.write ? "WRITE" : "READ",
                  address);
            return;
        }
        const Request& request = expected_.front();
        if (request.write != access.write || request.address != address)
            error("%s of 0x%06x, the next request is a %s of 0x%06x",
                  access.write ? "WRITE" : "READ", address, request.write ? "write" : "read",
                  request.address);
        else if (access.write && access.data != request.data)
            error("WRITE of 0x%06x stores 0x%08x, the request carries 0x%08x", address,
                  access.data, request.data);
        expected_.pop_front();
    }

    // The refresh timer runs freely, so every REFRESH lies 0 to 7 cycles after
    // a multiple of 780 from the idle REFRESH, and no request command falls
    // between that due point and the REFRESH
    void refresh(int64_t cycle) {
        if (init_cycle_ < 0)
            return;
        if (refresh_origin_ < 0) {
            refresh_origin_ = cycle;
            return;
        }
        ++refreshes_checked_;
        int64_t late = (cycle - refresh_origin_) % kRefresh;
        if (late > max_late_ && late <= kRefreshLate)
            max_late_ = static_cast<int>(late);
        if (late > kRefreshLate)
            error("REFRESH %lld cycles after it fell due, the bound is %d",
                  static_cast<long long>(late), kRefreshLate);
        int64_t due = cycle - late;
        for (auto it = issued_.rbegin(); it != issued_.rend() && it->cycle >= due; ++it)
            if (it->cycle < cycle && (it->kind == SdramCommand::Active ||
                                      it->kind == SdramCommand::Read ||
                                      it->kind == SdramCommand::Write))
                error("request command at cycle %lld while the REFRESH of cycle %lld was due",
                      static_cast<long long>(it->cycle), static_cast<long long>(cycle));
    }

    std::unique_ptr<Vsdram_unit_top> top_;
    SdramDevice device_;
    std::mt19937 random_;
    bool    pin_clock_ = false;
    int64_t time_ = 0;
    int64_t init_cycle_ = -1;
    int64_t refresh_origin_ = -1;
    int64_t reads_on_pins_ = 0;
    std::deque<Request> pending_;
    std::deque<Request> expected_;
    std::deque<uint32_t> returns_;
    std::unordered_map<uint32_t, uint32_t> shadow_;
    std::vector<Issued> issued_;
    std::vector<Access> accesses_;
};

uint32_t address_of(int bank, int row, int column) {
    return SdramDevice::word_address(bank, row, column);
}

// ---------------------------------------------------------------------------
// Cases
// ---------------------------------------------------------------------------

// Commands of the window, as one line for the log
std::string trace(const Bench& bench, int64_t from, int64_t to) {
    static const char* names[] = {"NOP", "ACT", "RD", "WR", "PRE", "REF", "MRS", "BST"};
    std::string text;
    for (const Issued& c : bench.issued()) {
        if (c.cycle < from || c.cycle > to)
            continue;
        char item[48];
        bool all = c.kind == SdramCommand::Precharge && ((c.address >> 10) & 1);
        snprintf(item, sizeof item, " %s%s@%lld", names[static_cast<int>(c.kind)], all ? "A" : "",
                 static_cast<long long>(c.cycle - from));
        text += item;
    }
    return text;
}

// T-1 to T-3: a request offered in every cycle around a refresh falling due.
// The sweep starts 16 cycles ahead of the idle REFRESH cycle and ends 4 after
// it, so it covers the cycle in which the refresh falls due whatever the
// pipeline depth to the pins. Each kind must meet its counterexample.
void refresh_sweep(Bench& bench, Result& result) {
    int kinds_seen[3] = {0, 0, 0};
    int runs = 0;
    int errors_before = bench.errors();
    for (int kind = 0; kind < 3; ++kind) {
        for (int offset = -16; offset <= 4; ++offset) {
            int bank = (runs + kind) & 3;
            int row = 100 + runs;
            int column = (runs * 7) & 511;
            int64_t due = bench.next_refresh(bench.cycle() + 150);
            bench.run(static_cast<int>(due - 100 - bench.cycle()));
            if (kind == 0) {
                // open the row by a write, so the read is a hit
                bench.offer({true, address_of(bank, row, column), 0xA5000000u | runs});
                bench.drain(60);
            }
            bench.run(static_cast<int>(due + offset - bench.cycle()));
            int64_t offered = bench.cycle();
            bool write = kind == 2;
            bench.offer({write, address_of(bank, row, column), 0x5A000000u | runs});
            bench.drain(80);
            ++runs;

            // The access for the request is the last one logged
            const Access& access = bench.accesses().back();
            std::vector<Issued> window;
            for (const Issued& c : bench.issued())
                if (c.cycle >= offered && c.cycle <= access.cycle)
                    window.push_back(c);
            int64_t refresh_at = -1, precharge_at = -1;
            std::vector<int64_t> opens;
            for (const Issued& c : window) {
                if (c.kind == SdramCommand::Refresh && refresh_at < 0)
                    refresh_at = c.cycle;
                if (c.kind == SdramCommand::Precharge && ((c.address >> 10) & 1) && precharge_at < 0)
                    precharge_at = c.cycle;
                if (c.kind == SdramCommand::Active && c.bank == bank && (c.address & 0x1FFF) == row)
                    opens.push_back(c.cycle);
            }
            bool refreshed = refresh_at >= 0;
            if (kind == 0 && refreshed && precharge_at >= 0 && precharge_at < refresh_at &&
                opens.size() == 1 && opens[0] > refresh_at)
                ++kinds_seen[0];
            if (kind != 0 && refreshed && opens.size() == 1 && opens[0] > refresh_at)
                ++kinds_seen[1];
            if (kind != 0 && refreshed && opens.size() == 2 && opens[0] < precharge_at &&
                opens[1] > refresh_at)
                ++kinds_seen[2];
            if (getenv("SDRAM_TRACE"))
                printf("sweep kind %d offset %+d:%s\n", kind, offset,
                       trace(bench, offered, access.cycle).c_str());
        }
    }
    bool clean = bench.errors() == errors_before;
    result.record(clean && kinds_seen[0] > 0,
                  "T-1 read to the open row as the refresh falls due: PRECHARGE all, REFRESH, "
                  "ACTIVE, READ seen in %d of 21 offsets, data right", kinds_seen[0]);
    result.record(clean && kinds_seen[1] > 0,
                  "T-2 refresh due while a request could open its row: REFRESH first in %d of 42 "
                  "offsets, no request command after the due point, max %d cycles late",
                  kinds_seen[1], bench.max_late_);
    result.record(clean && kinds_seen[2] > 0,
                  "T-3 refresh due just after the request's ACTIVE: row opened again after tRFC "
                  "in %d of 42 offsets, data right", kinds_seen[2]);
}

// T-4: a WRITE to the row just read goes out CAS latency + 2 cycles after the
// READ, no earlier and, with nothing else queued, no later
void write_after_read(Bench& bench, Result& result) {
    int errors_before = bench.errors();
    int exact = 0, tries = 0;
    for (int i = 0; i < 12; ++i) {
        int64_t due = bench.next_refresh(bench.cycle() + 40);
        if (due - bench.cycle() < 200)
            bench.run(static_cast<int>(due - bench.cycle() + 30));
        int bank = i & 3;
        uint32_t base = address_of(bank, 300 + i, 16 * i);
        bench.offer({true, base, 0x10000000u + i});
        bench.drain(60);
        size_t first = bench.accesses().size();
        bench.offer({false, base});
        for (int k = 0; k < (i % 3); ++k)
            bench.offer({false, base + 1 + k});
        bench.offer({true, base + 8, 0x20000000u + i});
        bench.drain(80);
        const auto& log = bench.accesses();
        int64_t read = -1, written = -1;
        for (size_t k = first; k < log.size(); ++k) {
            if (!log[k].write)
                read = log[k].cycle;
            else if (written < 0)
                written = log[k].cycle;
        }
        ++tries;
        if (read >= 0 && written - read == CAS_LATENCY + 2)
            ++exact;
        else
            bench.error("WRITE %lld cycles after READ, expected %d",
                        static_cast<long long>(written - read), CAS_LATENCY + 2);
    }
    result.record(bench.errors() == errors_before && exact == tries,
                  "T-4 WRITE to the row just read at CAS latency %d: %d of %d at READ + %d cycles",
                  CAS_LATENCY, exact, tries, CAS_LATENCY + 2);
}

// T-5: reads with the return path held for long stretches
void held_return(Bench& bench, Result& result, std::mt19937& random) {
    int errors_before = bench.errors();
    int64_t returned = bench.returned_;
    std::vector<uint8_t> gate(200000);
    size_t position = 0;
    while (position < gate.size()) {
        int low = std::uniform_int_distribution<int>(0, 300)(random);
        int high = std::uniform_int_distribution<int>(1, 12)(random);
        for (int i = 0; i < low && position < gate.size(); ++i)
            gate[position++] = 0;
        for (int i = 0; i < high && position < gate.size(); ++i)
            gate[position++] = 1;
    }
    int64_t from = bench.cycle();
    bench.return_gate = [&gate, from](int64_t cycle) {
        size_t index = static_cast<size_t>(cycle - from);
        return index >= gate.size() || gate[index] != 0;
    };
    uint32_t base = address_of(1, 2000, 0);
    for (int i = 0; i < 3000; ++i)
        bench.offer({true, base + i, 0x30000000u ^ (i * 2654435761u)});
    for (int i = 0; i < 3000; ++i)
        bench.offer({false, base + i});
    bench.drain(200000);
    bench.return_gate = [](int64_t) { return true; };
    result.record(bench.errors() == errors_before && bench.returned_ - returned == 3000,
                  "T-5 3,000 reads with the return path held: %lld returned in order, at most %d "
                  "reads outstanding against a FIFO of %d",
                  static_cast<long long>(bench.returned_ - returned), bench.max_outstanding_,
                  kReturnDepth);
}

// Random streams against the shadow memory: linear, and mixed reads and
// writes over a few rows per bank with gaps and return stalls
void streams(Bench& bench, Result& result, std::mt19937& random) {
    int errors_before = bench.errors();
    uint32_t start = std::uniform_int_distribution<uint32_t>(0, (1u << 24) - 40000)(random);
    for (int i = 0; i < 20000; ++i)
        bench.offer({true, start + i, random()});
    for (int i = 0; i < 20000; ++i)
        bench.offer({false, start + i});
    bench.drain(400000);
    result.record(bench.errors() == errors_before,
                  "linear stream of 20,000 writes and reads from 0x%06x", start);

    errors_before = bench.errors();
    std::uniform_int_distribution<int> percent(0, 99);
    bench.offer_gate = [&random, &percent](int64_t) { return percent(random) >= 20; };
    int stall = 0;
    bench.return_gate = [&random, &percent, &stall](int64_t) {
        if (stall > 0)
            return --stall, false;
        if (percent(random) < 2)
            stall = percent(random);
        return true;
    };
    int rows[4][3];
    for (auto& bank : rows)
        for (int& row : bank)
            row = std::uniform_int_distribution<int>(0, 8191)(random);
    int reads = 0;
    for (int i = 0; i < 30000; ++i) {
        uint32_t address;
        if (percent(random) < 5) {
            address = random() & 0xFFFFFF;
        } else {
            int bank = percent(random) & 3;
            address = address_of(bank, rows[bank][percent(random) % 3], random() & 511);
        }
        bool write = percent(random) < 40;
        reads += !write;
        bench.offer({write, address, random()});
    }
    bench.drain(600000);
    bench.offer_gate = [](int64_t) { return true; };
    bench.return_gate = [](int64_t) { return true; };
    result.record(bench.errors() == errors_before,
                  "mixed stream of 30,000 requests (%d reads) over 12 rows with gaps and stalls",
                  reads);
}

// Bandwidth of a linear stream, offered in every cycle
void bandwidth(Bench& bench, Result& result) {
    const int words = 100000;
    for (int pass = 0; pass < 2; ++pass) {
        bool write = pass == 0;
        bench.drain(1000);
        int64_t first = bench.cycle();
        for (int i = 0; i < words; ++i)
            bench.offer({write, static_cast<uint32_t>(0x200000 + i), static_cast<uint32_t>(i)});
        bench.drain(2 * words);
        int64_t last = write ? bench.accesses().back().cycle : bench.last_return_;
        const auto& log = bench.accesses();
        int64_t start = log[log.size() - words].cycle;
        (void)first;
        double rate = words / ((last - start + 1) * 10e-9) * 1e-6;
        result.record(rate > kLinearClaim && rate > kCaptureNeed,
                      "linear %s bandwidth %.2f Mword/s over %d words (capture needs %.2f, "
                      "readout at most %.2f, the specification claims above %.0f)",
                      write ? "write" : "read", rate, words, kCaptureNeed, kReadoutNeed,
                      kLinearClaim);
    }
}

}  // namespace

int main(int argc, char** argv) {
    uint32_t seed = seed_argument(argc, argv);
    auto context = bench_context(argc, argv, seed);
    std::mt19937 random(seed);
    Result result;
    printf("sdram-unit: CAS latency %d, seed %u\n", CAS_LATENCY, seed);

    Bench bench(context.get(), seed);
    bench.start();
    result.record(bench.errors() == 0, "power-up: 200 us, PRECHARGE all, 8 REFRESH, mode register "
                  "with CAS latency %d, initialized at cycle %lld", CAS_LATENCY,
                  static_cast<long long>(bench.cycle()));
    refresh_sweep(bench, result);
    write_after_read(bench, result);
    held_return(bench, result, random);
    streams(bench, result, random);
    bandwidth(bench, result);
    bench.finish();
    result.record(bench.errors() == 0, "whole run: %d errors, %lld refreshes checked, %lld requests",
                  bench.errors(), static_cast<long long>(bench.refreshes_checked_),
                  static_cast<long long>(bench.accepted_));
    return result.summary();
}
