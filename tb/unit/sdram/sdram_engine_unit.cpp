// =============================================================================
// sdram_engine_unit.cpp : SDRAM job engine against its port rules
// =============================================================================

#include <algorithm>
#include <cstdio>
#include <deque>
#include <memory>
#include <random>
#include <unordered_map>

#include "Vsdram_engine.h"
#include "bench_common.h"
#include "verilated.h"

namespace {

constexpr int kDepth = 512;         // words in each crossing FIFO
constexpr int kFreeLag = 3;         // cycles before a pop shows in the free count
constexpr int kReleaseQuiet = 2;    // cycles after a hold in which the command FIFO offers nothing
constexpr int kWriteLag = 3;        // cycles before a word written shows at the read side
constexpr int kHoldLimit = 2000;
constexpr int kReadLatency = 9;     // request to read data, linear stream in an open row
constexpr int kRecordWords = 130;
constexpr int kEndLimit = 20000;

constexpr uint64_t kKindWord = 0;
constexpr uint64_t kKindAddress = 1;
constexpr uint64_t kKindStart = 2;
constexpr uint64_t kKindAbort = 3;
constexpr uint64_t kKindEnd = 1;

constexpr int kCapture = 1;
constexpr int kReplay = 2;
constexpr int kReadout = 3;
constexpr int kHostWrite = 4;
constexpr uint32_t kDone = 2;
constexpr uint32_t kAborted = 3;

bool writes(int code) { return code == kCapture || code == kHostWrite; }

uint32_t unwritten(uint32_t address) { return 0xC0DE0000u ^ (address * 2654435761u); }

// Job as the client sees it, from its start words to its end message
struct Job {
    bool     active = false;
    int      code = 0;
    uint32_t start = 0;
    int      count = 0;
    int64_t  sent = 0;       // record words handed to the command FIFO
    int64_t  requested = 0;  // requests the controller took
    int64_t  received = 0;   // record words in the return FIFO
    bool     aborted = false;
    int64_t  finish = 0;     // after a crossing reset, the end of the record in progress
    uint32_t seed = 0;
    int64_t words() const { return static_cast<int64_t>(count) * kRecordWords; }
    uint32_t word(int64_t n) const { return seed * 2246822519u ^ static_cast<uint32_t>(n) * 3266489917u; }
};

// ---------------------------------------------------------------------------
// Bench
// ---------------------------------------------------------------------------
// The bench plays both crossing FIFOs and the controller's request port in
// clk_sdram. The holds of the two FIFOs may rise and fall in different
// cycles, because each has its own synchronizers. The return FIFO clears and
// holds its port at once. The command FIFO keeps serving an engine that is
// busy with a record and answers the reset, clearing and holding its port,
// only in a later cycle in which the engine is not busy.

class Bench : public CycleBench {
  public:
    explicit Bench(VerilatedContext* context, uint32_t seed)
        : top_(new Vsdram_engine(context, "TOP")), random_(seed) {}

    const Job& job() const { return job_; }
    int64_t tightest() const { return tightest_; }

    // Controls, taken from the next cycle
    bool initialized = false;
    bool reset = false;
    bool up_hold = false;
    bool reader_held = false;
    int  request_gaps = 0;   // percent of cycles in which the controller refuses a request
    int  feed = 75;          // percent of cycles in which a record word is offered

    void run(int cycles) {
        for (int i = 0; i < cycles; ++i)
            step();
    }

    // Start words of a job, then its record words as room allows
    void start(int code, uint32_t start, int count) {
        job_ = Job();
        job_.active = true;
        job_.code = code;
        job_.start = start;
        job_.count = count;
        job_.seed = ++seeds_;
        down_.push_back({kKindAddress << 32 | start, cycle_ + kWriteLag});
        down_.push_back({kKindStart << 32 | static_cast<uint64_t>(code) << 29 | static_cast<uint32_t>(count),
                         cycle_ + kWriteLag});
    }

    void abort() {
        job_.aborted = true;
        down_.push_back({kKindAbort << 32, cycle_ + kWriteLag});
    }

    // Runs until the end message of the job, feeding record words
    bool finish(const char* what) {
        int64_t limit = cycle_ + kEndLimit;
        while (job_.active && cycle_ < limit)
            step();
        if (job_.active) {
            error("%s: no end message within %d cycles", what, kEndLimit);
            job_.active = false;
            return false;
        }
        return true;
    }

    // A crossing reset with the holds rising at the cycles given, counted from
    // now. The return FIFO holds for `length` cycles, the command FIFO for
    // `length` cycles after it answers. A write job may finish the record in
    // progress when the first hold is seen, and no more.
    void crossing_reset(int up_rise, int down_rise, int length) {
        int first = std::min(up_rise, down_rise);
        int64_t answered = -1;
        for (int i = 0; i < kHoldLimit; ++i) {
            up_hold = i >= up_rise && i < up_rise + length;
            if (i == down_rise)
                down_request_ = true;
            if (down_answered_ && answered < 0)
                answered = i;
            if (answered >= 0 && i >= answered + length && i >= down_rise + length)
                down_request_ = down_answered_ = false;
            if (i == first + 1) {
                job_.active = false;
                job_.finish = writes(job_.code) ? (job_.requested + kRecordWords - 1) /
                                                      kRecordWords * kRecordWords : 0;
                // A record opened before the hold and not ended in its first
                // cycle is served whole, also before its first word is taken
                if (writes(job_.code) && job_.requested % kRecordWords == 0 && busy_before_ && busy_)
                    job_.finish += kRecordWords;
            }
            if (i > first && i > down_rise && !up_hold && !down_request_)
                break;
            step();
        }
        if (down_request_)
            error("command FIFO not answered within %d cycles", kHoldLimit);
        up_hold = down_request_ = down_answered_ = false;
        if (writes(job_.code) && job_.requested != job_.finish)
            error("record cut by the crossing reset: %lld words written, the record ends at %lld",
                  static_cast<long long>(job_.requested), static_cast<long long>(job_.finish));
        job_.finish = 0;
    }

    // Runs until the job has requested `words` words
    void run_to(int64_t words) {
        int64_t limit = cycle_ + kEndLimit;
        while (job_.active && job_.requested < words && cycle_ < limit)
            step();
        if (job_.requested < words)
            error("job stopped at word %lld before word %lld", static_cast<long long>(job_.requested),
                  static_cast<long long>(words));
    }

    uint32_t memory(uint32_t address) const {
        auto found = memory_.find(address);
        return found == memory_.end() ? unwritten(address) : found->second;
    }

  private:
    void step() {
        busy_before_ = busy_;
        bool rst = reset;
        bool down_held = rst || down_request_ || down_answered_;
        bool up_held = rst || up_hold;

        // The command FIFO serves a busy engine through its hold, and stays
        // quiet for two cycles after the hold
        bool serving = busy_ && !rst && !down_answered_;
        bool down_stop = down_held && !serving;
        if (rst)
            down_.clear();
        if (down_held)
            down_quiet_ = kReleaseQuiet;
        if (up_held) {
            up_.clear();
            std::fill(std::begin(pops_), std::end(pops_), 0);
        }
        if (rst) {
            returns_.clear();
            in_flight_ = 0;
            job_.active = false;
        }

        // Record words of a write job enter the command FIFO as room allows
        if (job_.active && writes(job_.code) && !job_.aborted && !down_held &&
            job_.sent < job_.words() && down_.size() < kDepth &&
            static_cast<int>(random_() % 100) < feed) {
            down_.push_back({kKindWord << 32 | job_.word(job_.sent), cycle_ + kWriteLag});
            ++job_.sent;
        }
        int visible = 0;
        while (visible < static_cast<int>(down_.size()) && down_[visible].second <= cycle_)
            ++visible;

        int unseen = 0;
        for (int pops : pops_)
            unseen += pops;
        int free = up_held ? 0 : kDepth - static_cast<int>(up_.size()) - unseen;
        bool down_valid = !down_stop && (serving || down_quiet_ == 0) && visible > 0;
        bool returning = !returns_.empty() && returns_.front().first <= cycle_;
        bool request_ready = initialized && !rst && static_cast<int>(random_() % 100) >= request_gaps;

        top_->rst_sdram = rst;
        top_->initialized = initialized;
        top_->down_valid = down_valid;
        top_->down_data = down_valid ? down_.front().first : 0;
        top_->down_fill = down_stop ? 0 : static_cast<uint32_t>(visible);
        top_->down_in_reset = down_held;
        top_->up_ready = !up_held && static_cast<int>(up_.size()) < kDepth;
        top_->up_free = static_cast<uint32_t>(free);
        top_->up_in_reset = up_held;
        top_->request_ready = request_ready;
        top_->return_valid = returning;
        top_->return_data = returning ? returns_.front().second : 0;
        top_->clk_sdram = 0;
        top_->eval();

        bool pop = down_valid && top_->down_ready;
        bool request = top_->request_valid && request_ready;
        bool write_taken = request && top_->request_write;
        bool push = top_->up_valid && top_->up_ready;
        bool taken = returning && top_->return_ready;
        // The engine sees a hold one cycle late, so its rules apply from the
        // third cycle after one
        held_recent_ = (held_recent_ << 1 | (down_held || up_held)) & 7;
        bool quiet = held_recent_ == 0;

        // A command word leaves the FIFO only once the controller is initialized
        if (pop && !initialized)
            error("command word 0x%09llx taken before the controller is initialized",
                  static_cast<unsigned long long>(down_.front().first));

        // The engine never holds a record or an end for a full FIFO
        if (quiet && top_->up_valid && !top_->up_ready)
            error("engine waits with a %s for the return FIFO (free count %d)",
                  top_->up_data >> 32 == kKindEnd ? "end" : "record", free);

        // Room for every read in flight and the end
        if (quiet && job_.active && !writes(job_.code)) {
            int64_t slack = free - in_flight_;
            if (slack < tightest_)
                tightest_ = slack;
            if (slack < 1)
                error("free count %d leaves no room for %lld reads in flight and the end", free,
                      static_cast<long long>(in_flight_));
        }

        if (request)
            requested(static_cast<bool>(top_->request_write), top_->request_address, top_->request_wdata);
        if (push)
            pushed(top_->up_data);

        top_->clk_sdram = 1;
        top_->eval();
        ++cycle_;

        // Every record taken whole is counted one cycle after its last write
        if (whole_due_ >= 0 && top_->whole_count != static_cast<uint32_t>(whole_due_ / kRecordWords))
            error("whole record count %u one cycle after %lld words of the job", top_->whole_count,
                  static_cast<long long>(whole_due_));
        whole_due_ = write_taken ? job_.requested : -1;

        if (pop)
            down_.pop_front();
        if (!down_held && down_quiet_ > 0)
            --down_quiet_;

        // The command FIFO answers in a cycle after its hold rose in which the
        // engine is not busy, and then empties
        if (down_held && down_hold_seen_ && !busy_ && !rst)
            down_answered_ = true;
        if (down_answered_)
            down_.clear();
        down_hold_seen_ = down_held;
        busy_ = top_->down_busy;
        if (taken) {
            returns_.pop_front();
            --in_flight_;
        }
        if (push)
            up_.push_back(top_->up_data);
        for (int i = kFreeLag - 1; i > 0; --i)
            pops_[i] = pops_[i - 1];
        pops_[0] = 0;
        if (!up_held && !reader_held && !up_.empty() && random_() % 2 == 0) {
            up_.pop_front();
            pops_[0] = 1;
        }
    }

    // Requests of the running job only, in order from its start address
    void requested(bool write, uint32_t address, uint32_t data) {
        if (!write) {
            returns_.push_back({cycle_ + kReadLatency, memory(address)});
            ++in_flight_;
        } else {
            memory_[address] = data;
        }
        if (!job_.active && !(write && job_.requested < job_.finish)) {
            error("%s of 0x%06x with no job running", write ? "write" : "read", address);
            return;
        }
        uint32_t expected = job_.start + static_cast<uint32_t>(job_.requested);
        if (write != writes(job_.code) || address != expected || job_.requested >= job_.words())
            error("%s of 0x%06x, job %d expects its word %lld at 0x%06x", write ? "write" : "read",
                  address, job_.code, static_cast<long long>(job_.requested), expected);
        else if (write && data != job_.word(job_.requested))
            error("write of 0x%06x carries 0x%08x, word %lld of the job is 0x%08x", address, data,
                  static_cast<long long>(job_.requested), job_.word(job_.requested));
        ++job_.requested;
    }

    // Records in order from the start address, then the end with its status
    void pushed(uint64_t message) {
        uint64_t kind = message >> 32;
        uint32_t value = static_cast<uint32_t>(message);
        if (!job_.active) {
            error("message 0x%09llx with no job running", static_cast<unsigned long long>(message));
            return;
        }
        if (kind != kKindEnd) {
            uint32_t address = job_.start + static_cast<uint32_t>(job_.received);
            if (writes(job_.code) || job_.received >= job_.words() || value != memory(address))
                error("record word %lld is 0x%08x, job %d expects 0x%08x",
                      static_cast<long long>(job_.received), value, job_.code, memory(address));
            ++job_.received;
            return;
        }
        int64_t moved = writes(job_.code) ? job_.requested : job_.received;
        bool whole = moved == job_.words();
        if (value != (whole ? kDone : kAborted) && !(job_.aborted && value == kAborted))
            error("end with status %u after %lld of %lld words", value, static_cast<long long>(moved),
                  static_cast<long long>(job_.words()));
        if (!writes(job_.code) && moved != job_.requested)
            error("end after %lld of the %lld words read", static_cast<long long>(moved),
                  static_cast<long long>(job_.requested));
        job_.active = false;
    }

    std::unique_ptr<Vsdram_engine> top_;
    std::mt19937 random_;
    Job job_;
    uint32_t seeds_ = 0;
    std::deque<std::pair<uint64_t, int64_t>> down_;   // word, first cycle it shows
    std::deque<uint64_t> up_;
    bool down_request_ = false;
    bool down_answered_ = false;
    bool down_hold_seen_ = false;
    bool busy_ = false;
    bool busy_before_ = false;
    int pops_[kFreeLag] = {};
    int down_quiet_ = 0;
    std::deque<std::pair<int64_t, uint32_t>> returns_;
    int64_t in_flight_ = 0;
    int64_t tightest_ = kDepth;
    int64_t whole_due_ = -1;   // words requested by the last cycle's write
    std::unordered_map<uint32_t, uint32_t> memory_;
    unsigned held_recent_ = 7;
};

// ---------------------------------------------------------------------------
// Cases
// ---------------------------------------------------------------------------

// rst_sdram, then a job offered while the controller initializes. Its words
// stay in the FIFO until initialized rises.
void offer_at_power_up(Bench& bench, int code, uint32_t address, int count, int wait) {
    bench.reset = true;
    bench.initialized = false;
    bench.run(4);
    bench.reset = false;
    bench.start(code, address, count);
    bench.run(wait);
    bench.initialized = true;
    bench.finish("job offered before initialization");
}

void power_up(Bench& bench, Result& result) {
    int mark = bench.errors();
    offer_at_power_up(bench, kCapture, 0x1000, 2, 200);
    result.record(bench.errors() == mark,
                  "capture offered 200 cycles before initialization, taken after it");
}

void jobs(Bench& bench, Result& result) {
    int mark = bench.errors();
    bench.start(kHostWrite, 0x3F0, 3);
    bench.finish("host write");
    bench.start(kReadout, 0x3F0, 3);
    bench.finish("readout");
    result.record(bench.errors() == mark, "host write of 3 records across a row, read back by readout");
    mark = bench.errors();

    bench.request_gaps = 30;
    bench.start(kCapture, 0x20000, 4);
    bench.finish("capture with request gaps");
    bench.start(kReplay, 0x20000, 4);
    bench.finish("replay with request gaps");
    bench.request_gaps = 0;
    result.record(bench.errors() == mark,
                  "capture and replay of 4 records with the controller refusing 30 %% of requests");
}

// The return path held until no read is offered, then a release or an abort.
// The last reads before the stop meet one new request and one record in each
// cycle, the case in which the room compare has no margin beyond the end.
void held_reads(Bench& bench, Result& result) {
    for (int abort = 0; abort < 2; ++abort) {
        int mark = bench.errors();
        bench.reader_held = true;
        bench.start(kReadout, 0x40000, 6);
        bench.run(1500);
        int64_t stopped_at = bench.job().requested;
        if (abort)
            bench.abort();
        else
            bench.reader_held = false;
        bench.run(400);
        bench.reader_held = false;
        bench.finish(abort ? "aborted held readout" : "held readout");
        bench.run(1200);
        result.record(bench.errors() == mark,
                      "readout of 6 records with the return path held, reads stopped after %lld "
                      "words, then %s", static_cast<long long>(stopped_at),
                      abort ? "aborted" : "released");
    }
    printf("sdram-engine-unit: tightest room %lld words beyond the reads in flight\n",
           static_cast<long long>(bench.tightest()));
}

// A crossing reset at every offset from the start words of a job, with the
// hold of either FIFO up to two cycles ahead of the other. After the reset
// the engine must stay idle until the next start, whatever word it held.
void crossing_sweep(Bench& bench, Result& result) {
    int mark = bench.errors();
    int runs = 0;
    for (int code : {kReadout, kCapture}) {
        for (int skew = -2; skew <= 2; ++skew) {
            for (int offset = 0; offset <= 10; ++offset) {
                uint32_t address = 0x80000 + 0x400 * static_cast<uint32_t>(runs++);
                bench.start(code, address, 2);
                bench.run(offset);
                bench.crossing_reset(std::max(0, -skew), std::max(0, skew), 12);
                bench.run(80);
                bench.start(kHostWrite, address + 0x200, 1);
                bench.finish("host write after a crossing reset");
            }
        }
    }
    result.record(bench.errors() == mark,
                  "crossing reset at 11 offsets from a start, holds up to 2 cycles apart, %d runs, "
                  "idle after each", runs);
}

// A crossing reset inside a record and around the start of the next, with
// the record words all in the FIFO and either hold a cycle ahead, once with
// the controller taking every request and once refusing 30 % of them. The
// record in progress must be written whole and no other started.
void record_cuts(Bench& bench, Result& result) {
    int mark = bench.errors();
    int runs = 0;
    bench.feed = 100;
    const int cuts[][2] = {{131, 0}, {195, 0}, {259, 0}, {260, 0}, {260, 1}, {260, 2}, {260, 3},
                           {260, 4}, {261, 0}};
    for (int gaps : {0, 30}) {
        bench.request_gaps = gaps;
        for (int skew = -1; skew <= 1; ++skew) {
            for (const auto& cut : cuts) {
                uint32_t address = 0xA0000 + 0x400 * static_cast<uint32_t>(runs++);
                bench.start(kCapture, address, 3);
                bench.run_to(cut[0]);
                bench.run(cut[1]);
                bench.crossing_reset(std::max(0, -skew), std::max(0, skew), 12);
                bench.run(80);
                bench.start(kHostWrite, address + 0x200, 1);
                bench.finish("host write after a cut record");
            }
        }
    }
    bench.request_gaps = 0;
    bench.feed = 75;
    result.record(bench.errors() == mark,
                  "crossing reset inside a record and 0 to 4 cycles after one, %d runs with 0 and "
                  "30 %% of the requests refused, the record in progress written whole", runs);
}

void sdram_reset(Bench& bench, Result& result) {
    int mark = bench.errors();
    bench.start(kCapture, 0x90000, 3);
    bench.run(150);
    offer_at_power_up(bench, kReadout, 0x90000, 1, 100);
    result.record(bench.errors() == mark,
                  "rst_sdram in mid-capture, readout offered before initialization");
}

}  // namespace

int main(int argc, char** argv) {
    uint32_t seed = seed_argument(argc, argv);
    auto context = bench_context(argc, argv, seed);
    printf("sdram-engine-unit: seed %u\n", seed);

    Bench bench(context.get(), seed);
    Result result;
    power_up(bench, result);
    jobs(bench, result);
    held_reads(bench, result);
    crossing_sweep(bench, result);
    record_cuts(bench, result);
    sdram_reset(bench, result);
    printf("sdram-engine-unit: %lld cycles, %d errors\n", static_cast<long long>(bench.cycle()),
           bench.errors());
    return result.summary();
}
