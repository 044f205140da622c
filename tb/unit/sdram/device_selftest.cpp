// =============================================================================
// device_selftest.cpp : SDRAM device model against illegal sequences
// =============================================================================

#include <algorithm>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

#include "sdram_device.h"

namespace {

constexpr int64_t kNs = 1000000;
constexpr int64_t kPeriod = 10 * kNs;
constexpr int64_t kPinDelay = 7500000;   // SDRAM clock pin 270 degrees late

// ---------------------------------------------------------------------------
// Command driver
// ---------------------------------------------------------------------------
// Launches one command per clk_sdram edge, as the controller's I/O registers
// would, and captures DQ at each edge as its input registers would.

struct Command {
    SdramCommand kind = SdramCommand::Nop;
    int      bank = 0;
    int      a = 0;
    uint32_t data = 0;
    uint32_t drive = 0;
    uint8_t  dqm = 0;
};

class Driver {
  public:
    explicit Driver(const SdramFigures& figures) : device(figures) {
        device.report = [this](int64_t, const std::string& message) {
            messages.push_back(message);
        };
    }

    void run(const Command& command, int64_t launch_offset = 0) {
        int64_t edge = time_;
        SdramPins pins = pins_;
        pins.cke = true;
        pins.cs_n = command.kind == SdramCommand::Nop;
        static const int codes[] = {7, 3, 5, 4, 2, 1, 0, 6};
        int code = codes[static_cast<int>(command.kind)];
        pins.ras_n = (code >> 2) & 1;
        pins.cas_n = (code >> 1) & 1;
        pins.we_n = code & 1;
        pins.ba = static_cast<uint8_t>(command.bank);
        pins.a = static_cast<uint16_t>(command.a);
        pins.dqm = command.dqm;
        pins.dq = command.data;
        pins.dq_drive = command.drive;

        // Launch, pin clock fall and rise, in time order
        struct Step { int64_t at; int what; };
        std::vector<Step> steps = {{edge + launch_offset, 0},
                                   {edge + kPinDelay - kPeriod / 2, 1},
                                   {edge + kPinDelay, 2}};
        std::sort(steps.begin(), steps.end(),
                  [](const Step& x, const Step& y) { return x.at < y.at; });
        settle(edge);
        captured.push_back(device.dq());
        for (const Step& step : steps) {
            settle(step.at);
            if (step.what == 0) {
                bool clock = pins_.clk;
                pins_ = pins;
                pins_.clk = clock;
            } else {
                pins_.clk = step.what == 2;
            }
            device.observe(step.at, pins_);
        }
        time_ = edge + kPeriod;
    }

    void nop(int cycles) {
        for (int i = 0; i < cycles; ++i)
            run(Command{});
    }

    void wait_us(double us) { nop(static_cast<int>(us * 100.0)); }

    void initialize(int refreshes = 8, int cas_latency = 3) {
        wait_us(200.1);
        run(Command{SdramCommand::Precharge, 0, 1 << 10});
        nop(2);
        for (int i = 0; i < refreshes; ++i) {
            run(Command{SdramCommand::Refresh});
            nop(6);
        }
        run(Command{SdramCommand::ModeRegister, 0, cas_latency << 4});
        nop(2);
    }

    void settle(int64_t until) {
        while (device.next_event() <= until)
            device.advance(device.next_event());
    }

    SdramDevice device;
    std::vector<std::string> messages;
    std::vector<uint32_t> captured;

  private:
    SdramPins pins_;
    int64_t   time_ = 0;
};

Command active(int bank, int row) { return Command{SdramCommand::Active, bank, row}; }
Command read(int bank, int column) { return Command{SdramCommand::Read, bank, column}; }
Command write(int bank, int column, uint32_t data) {
    return Command{SdramCommand::Write, bank, column, data, 0xFFFFFFFFu};
}
Command precharge(int bank) { return Command{SdramCommand::Precharge, bank, 0}; }
Command precharge_all() { return Command{SdramCommand::Precharge, 0, 1 << 10}; }
Command refresh() { return Command{SdramCommand::Refresh}; }

// ---------------------------------------------------------------------------
// Cases
// ---------------------------------------------------------------------------

struct Case {
    const char* name;
    const char* expected;   // part of the first message, empty for a legal sequence
    std::function<void(Driver&)> body;
    std::function<void(SdramFigures&)> figures;
};

// A legal sequence: writes, reads of every word back at the capture edge,
// refreshes on time
void legal(Driver& d, int cas_latency) {
    d.initialize(8, cas_latency);
    d.run(active(0, 5));
    d.nop(1);
    d.run(active(1, 9));
    d.run(write(0, 3, 0x11223344));
    d.run(write(1, 4, 0x55667788));
    d.run(Command{SdramCommand::Write, 1, 5, 0xAABBCCDD, 0xFFFFFFFFu, 0x5});
    d.nop(cas_latency + 1);
    size_t first = d.captured.size();
    d.run(read(0, 3));
    d.run(read(1, 4));
    d.run(read(1, 5));
    d.nop(cas_latency + 2);
    uint32_t expected[3] = {0x11223344, 0x55667788, (0xDEADBEEFu ^ ((9u << 11) | (1u << 9) | 5u))};
    expected[2] = (expected[2] & 0x00FF00FFu) | 0xAA00CC00u;
    for (int i = 0; i < 3; ++i) {
        uint32_t got = d.captured[first + i + cas_latency + 1];
        if (got != expected[i])
            d.messages.push_back("selftest: read " + std::to_string(i) + " captured wrong data");
    }
    d.nop(4);
    d.run(precharge_all());
    d.nop(1);
    d.run(refresh());
    d.nop(770);
    d.run(refresh());
    d.nop(779);
    d.run(refresh());
    d.nop(20);
}

std::vector<Case> cases() {
    std::vector<Case> list;
    list.push_back({"legal sequence, CAS latency 3", "", [](Driver& d) { legal(d, 3); }, nullptr});
    list.push_back({"legal sequence, CAS latency 2", "", [](Driver& d) { legal(d, 2); },
                    [](SdramFigures& f) { f.cas_latency = 2; f.tac_fs = 6 * kNs; }});
    list.push_back({"read data valid at capture edge CL + 1 alone", "",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 1));
                        d.nop(1);
                        d.run(write(0, 0, 0xCAFEF00D));
                        d.nop(4);
                        size_t first = d.captured.size();
                        d.run(read(0, 0));
                        d.nop(6);
                        if (d.captured[first + 3] == 0xCAFEF00D)
                            d.messages.push_back("selftest: data valid at edge CL, expected CL + 1");
                        if (d.captured[first + 5] == 0xCAFEF00D)
                            d.messages.push_back("selftest: data still valid at edge CL + 2");
                        if (d.captured[first + 4] != 0xCAFEF00D)
                            d.messages.push_back("selftest: right edge captured wrong data");
                    },
                    nullptr});
    list.push_back({"command before the power-up wait", "power-up wait",
                    [](Driver& d) {
                        d.wait_us(150);
                        d.run(precharge_all());
                    },
                    nullptr});
    list.push_back({"first command not PRECHARGE all", "PRECHARGE all must come first",
                    [](Driver& d) {
                        d.wait_us(201);
                        d.run(refresh());
                    },
                    nullptr});
    list.push_back({"mode register after 7 REFRESH", "initialization needs 8",
                    [](Driver& d) { d.initialize(7); }, nullptr});
    list.push_back({"ACTIVE before the mode register", "before the mode register",
                    [](Driver& d) {
                        d.wait_us(201);
                        d.run(precharge_all());
                        d.nop(3);
                        d.run(active(0, 0));
                    },
                    nullptr});
    list.push_back({"CAS latency 2 in the mode register, build at 3", "CAS latency 2",
                    [](Driver& d) { d.initialize(8, 2); }, nullptr});
    list.push_back({"tMRD", "tMRD",
                    [](Driver& d) {
                        d.wait_us(201);
                        d.run(precharge_all());
                        d.nop(2);
                        for (int i = 0; i < 8; ++i) {
                            d.run(refresh());
                            d.nop(6);
                        }
                        d.run(Command{SdramCommand::ModeRegister, 0, 3 << 4});
                        d.run(active(0, 0));
                    },
                    nullptr});
    list.push_back({"tRCD", "tRCD",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(2, 7));
                        d.run(read(2, 0));
                    },
                    nullptr});
    list.push_back({"tRP", "tRP",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(2, 7));
                        d.nop(5);
                        d.run(precharge(2));
                        d.run(active(2, 8));
                    },
                    nullptr});
    list.push_back({"tRAS", "tRAS",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(3, 7));
                        d.nop(2);
                        d.run(precharge(3));
                    },
                    nullptr});
    list.push_back({"tRC, with tRC set above tRAS + tRP", "tRC",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(1, 7));
                        d.nop(4);
                        d.run(precharge(1));
                        d.nop(1);
                        d.run(active(1, 8));
                    },
                    [](SdramFigures& f) { f.trc = 9; }});
    list.push_back({"tRRD", "tRRD",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 7));
                        d.run(active(1, 7));
                    },
                    nullptr});
    list.push_back({"tWR", "tWR",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 7));
                        d.nop(4);
                        d.run(write(0, 1, 5));
                        d.run(precharge(0));
                    },
                    nullptr});
    list.push_back({"tRFC", "tRFC",
                    [](Driver& d) {
                        d.initialize();
                        d.run(refresh());
                        d.nop(4);
                        d.run(active(0, 0));
                    },
                    nullptr});
    list.push_back({"REFRESH with a bank open", "REFRESH with bank 2 open",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(2, 0));
                        d.nop(8);
                        d.run(refresh());
                    },
                    nullptr});
    list.push_back({"READ to a closed bank", "which is closed",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 0));
                        d.nop(2);
                        d.run(read(1, 0));
                    },
                    nullptr});
    list.push_back({"WRITE after PRECHARGE of its bank", "which is closed",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 0));
                        d.nop(5);
                        d.run(precharge_all());
                        d.nop(1);
                        d.run(write(0, 0, 1));
                    },
                    nullptr});
    list.push_back({"ACTIVE to an open bank", "whose row 4 is open",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 4));
                        d.nop(8);
                        d.run(active(0, 5));
                    },
                    nullptr});
    list.push_back({"WRITE CAS latency + 1 cycles after READ", "DQ contention",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 4));
                        d.nop(2);
                        d.run(read(0, 0));
                        d.nop(3);
                        d.run(write(0, 1, 7));
                    },
                    nullptr});
    list.push_back({"WRITE without write data", "DQ enables",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 4));
                        d.nop(2);
                        d.run(Command{SdramCommand::Write, 0, 1, 7, 0x0000FFFFu});
                    },
                    nullptr});
    list.push_back({"command 1 ns before the pin clock edge", "setup",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 4), kPinDelay - kNs);
                    },
                    nullptr});
    list.push_back({"command 0.5 ns after the pin clock edge", "hold",
                    [](Driver& d) {
                        d.initialize();
                        d.run(active(0, 4), kPinDelay - kPeriod + kNs / 2);
                    },
                    nullptr});
    list.push_back({"no REFRESH after the mode register", "no REFRESH within",
                    [](Driver& d) {
                        d.initialize();
                        d.nop(800);
                    },
                    nullptr});
    list.push_back({"REFRESH every 786 cycles, so the mean drifts", "late",
                    [](Driver& d) {
                        d.initialize();
                        for (int i = 0; i < 4; ++i) {
                            d.run(refresh());
                            d.nop(785);
                        }
                    },
                    nullptr});
    list.push_back({"refresh stopped by a reinitialization after 200 us", "",
                    [](Driver& d) {
                        d.initialize();
                        d.run(refresh());
                        d.nop(779);
                        d.run(refresh());
                        d.initialize();
                        d.run(refresh());
                        d.nop(100);
                    },
                    nullptr});
    list.push_back({"refresh stopped for 100 us, then PRECHARGE all", "late",
                    [](Driver& d) {
                        d.initialize();
                        d.run(refresh());
                        d.nop(779);
                        d.run(refresh());
                        d.wait_us(100);
                        d.run(precharge_all());
                    },
                    nullptr});
    list.push_back({"row retention, with a 100 us retention time", "not refreshed",
                    [](Driver& d) {
                        d.initialize();
                        for (int i = 0; i < 14; ++i) {
                            d.run(refresh());
                            d.nop(779);
                        }
                    },
                    [](SdramFigures& f) { f.retention_fs = 100000 * kNs; }});
    list.push_back({"BURST TERMINATE", "BURST TERMINATE",
                    [](Driver& d) {
                        d.initialize();
                        d.run(Command{SdramCommand::Terminate});
                    },
                    nullptr});
    return list;
}

}  // namespace

int main(int argc, char** argv) {
    bool verbose = argc > 1 && std::strcmp(argv[1], "-v") == 0;
    int passed = 0;
    int failed = 0;
    for (const Case& c : cases()) {
        SdramFigures figures;
        if (c.figures)
            c.figures(figures);
        Driver driver(figures);
        c.body(driver);
        driver.device.finish(driver.captured.size() * kPeriod);
        bool legal = c.expected[0] == '\0';
        bool ok;
        std::string first = driver.messages.empty() ? "no error" : driver.messages.front();
        if (legal)
            ok = driver.messages.empty();
        else
            ok = !driver.messages.empty() && first.find(c.expected) != std::string::npos;
        printf("%s %s: %s\n", ok ? "PASS" : "FAIL", c.name, first.c_str());
        if (verbose || !ok)
            for (size_t i = 1; i < driver.messages.size() && i < 6; ++i)
                printf("     %s\n", driver.messages[i].c_str());
        passed += ok;
        failed += !ok;
    }
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
