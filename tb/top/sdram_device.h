// =============================================================================
// sdram_device.h : SDR SDRAM device model with timing checks
// =============================================================================

#pragma once

#include <cstdint>
#include <climits>
#include <functional>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

// ---------------------------------------------------------------------------
// Part figures
// ---------------------------------------------------------------------------
// Minimum times in SDRAM clock cycles, as rounded up for a 10 ns clock, and
// pin timing in femtoseconds

struct SdramFigures {
    int     cas_latency     = 3;      // expected in the mode register
    int     trcd            = 2;
    int     trp             = 2;
    int     tras            = 5;
    int     trc             = 6;
    int     trrd            = 2;
    int     twr             = 2;
    int     trfc            = 7;
    int     tmrd            = 2;
    int     refresh_cycles  = 780;    // tREFI
    int     refresh_late    = 7;      // bound on a REFRESH after it falls due
    int     init_refreshes  = 8;
    int64_t power_up_fs     = 200000000000LL;   // 200 us
    int64_t retention_fs    = 64000000000000LL; // 64 ms for every row
    int64_t period_fs       = 10000000;         // 10 ns
    int64_t period_slack_fs = 10000;            // 0.1 %
    int64_t tis_fs          = 1500000;
    int64_t tih_fs          = 800000;
    int64_t tac_fs          = 5400000;          // 6.0 ns at CAS latency 2
    int64_t toh_fs          = 2700000;
};

// Pins seen by the device. dq_drive is the controller's output enable.
struct SdramPins {
    bool     clk   = false;
    bool     cke   = false;
    bool     cs_n  = true;
    bool     ras_n = true;
    bool     cas_n = true;
    bool     we_n  = true;
    uint8_t  ba    = 0;
    uint16_t a     = 0;
    uint8_t  dqm   = 0xF;
    uint32_t dq    = 0;
    uint32_t dq_drive = 0;
};

enum class SdramCommand { Nop, Active, Read, Write, Precharge, Refresh, ModeRegister, Terminate };

// One access as the device executed it
struct SdramAccess {
    int64_t  cycle;
    bool     write;
    int      bank;
    int      row;
    int      column;
    uint32_t data;     // written word, or the word the read returns
    uint8_t  mask;     // DQM
};

class SdramDevice {
  public:
    static constexpr int kBanks   = 4;
    static constexpr int kRows    = 8192;
    static constexpr int kColumns = 512;

    explicit SdramDevice(const SdramFigures& figures);

    // Failures go to this sink, which the owner points at its error count
    std::function<void(int64_t now, const std::string& message)> report;
    // Called for every READ and WRITE the device executes
    std::function<void(const SdramAccess&)> on_access;
    // Called for every command other than NOP, with the address pins
    std::function<void(int64_t cycle, SdramCommand command, int bank, int address)> on_command;

    // Pins after every evaluation of the design. A rising clock samples the
    // command, and any other input change is checked against setup and hold.
    void observe(int64_t now, const SdramPins& pins);

    // Output drive: the time of the next change, and the state after it
    int64_t next_event() const { return next_event_; }
    void    advance(int64_t now);
    uint32_t dq() const { return dq_; }
    uint32_t dq_driven() const { return dq_driven_; }

    void finish(int64_t now);

    // Memory by the word address of the address map (row, bank, column)
    static uint32_t word_address(int bank, int row, int column) {
        return (static_cast<uint32_t>(row) << 11) | (static_cast<uint32_t>(bank) << 9) |
               static_cast<uint32_t>(column);
    }
    bool     stored(uint32_t address) const;
    uint32_t peek(uint32_t address) const;
    void     poke(uint32_t address, uint32_t value);
    void     for_each_stored(const std::function<void(uint32_t, uint32_t)>& visit) const;

    bool    initialized() const { return state_ == State::Ready; }
    int     mode_cas_latency() const { return mode_cas_; }
    int64_t cycles() const { return cycle_; }
    int64_t count(SdramCommand command) const { return counts_[static_cast<int>(command)]; }
    int64_t initializations() const { return initializations_; }
    int64_t errors() const { return errors_; }

  private:
    enum class State { PowerUp, InitRefresh, Ready };

    struct Bank {
        bool    open = false;
        int     row = 0;
        int64_t active = -1000000;
        int64_t precharge = -1000000;
        int64_t write = -1000000;
    };

    // Read data, one entry per SDRAM clock cycle
    struct Slot {
        bool     valid = false;
        uint32_t data = 0;
        uint32_t drive = 0;
    };

    struct Page {
        uint32_t data[4096];
        uint64_t written[64];
    };

    void fail(int64_t now, const char* format, ...) __attribute__((format(printf, 3, 4)));
    void rising(int64_t now, const SdramPins& pins);
    void command(int64_t now, const SdramPins& pins);
    bool since(int64_t now, int64_t event, int cycles, const char* rule, const char* what);
    void check_contention(int64_t now);
    void schedule_output(int64_t now);
    uint32_t noise();

    SdramFigures figures_;
    State   state_ = State::PowerUp;
    int64_t cycle_ = -1;
    int64_t last_rise_ = -1;
    int64_t first_rise_ = -1;
    int64_t last_command_time_ = -1;
    int64_t last_change_ = -1;
    int64_t last_refresh_ = -1000000;
    int64_t last_active_ = -1000000;
    int64_t last_mode_ = -1000000;
    int64_t last_write_ = -1000000;
    int64_t refresh_origin_ = -1;      // cycle of the first REFRESH of a run
    int64_t refresh_deadline_ = INT64_MAX;
    bool    late_pending_ = false;
    std::string late_message_;
    int64_t late_time_ = 0;
    int64_t refreshes_since_ = 0;
    int     init_refreshes_ = 0;
    int     mode_cas_ = 0;
    int64_t initializations_ = 0;
    Bank    banks_[kBanks];
    std::vector<int64_t> row_refreshed_;
    int     refresh_row_ = 0;
    bool    retention_reported_ = false;
    bool    period_reported_ = false;

    // Read pipeline. The data of a READ at cycle n are those of cycle
    // n + CL, valid from tAC after edge n + CL - 1 to tOH after edge n + CL.
    static constexpr int kPipe = 8;
    Slot     slots_[kPipe];
    uint8_t  dqm_[kPipe] = {0xF, 0xF, 0xF, 0xF, 0xF, 0xF, 0xF, 0xF};
    int64_t  hold_at_ = INT64_MAX;     // previous data end, bus invalid
    int64_t  data_at_ = INT64_MAX;     // next data valid, or bus released
    Slot     incoming_;
    uint32_t outgoing_drive_ = 0;
    int64_t  next_event_ = INT64_MAX;
    uint32_t dq_ = 0;
    uint32_t dq_driven_ = 0;
    bool     contention_ = false;
    uint32_t noise_ = 0x1D872B41u;

    SdramPins previous_pins_;
    bool      seen_pins_ = false;

    std::unordered_map<uint32_t, std::unique_ptr<Page>> pages_;
    int64_t counts_[8] = {};
    int64_t errors_ = 0;
};
