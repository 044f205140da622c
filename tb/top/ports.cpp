// =============================================================================
// ports.cpp : crossing ports at every domain reset release
// =============================================================================

#include <cstring>

#include "harness.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace {

const std::string kShell = "TOP.parmacety_top.u_shell";

// Nominal periods, for the window in which a port on the side that stays out
// of reset may still accept before the hold of the other side reaches it:
// three cycles of its own clock, four with a registered hold
const Time kPeriod[kDomains] = {13563000, 13563000, 8000000, 8000000, 10000000};
constexpr int kLateCycles = 4;

typedef PortMonitor::Values Values;
typedef PortMonitor::Test Test;

}  // namespace

// ---------------------------------------------------------------------------
// Ports
// ---------------------------------------------------------------------------

int PortMonitor::probe(const std::string& scope, const char* name, int domain) {
    const VerilatedScope* found = context_->scopeFind((kShell + scope).c_str());
    VerilatedVar* variable = found ? found->varFind(name) : nullptr;
    if (!variable) {
        missing_ += " " + scope.substr(1) + "." + name;
        return -1;
    }
    probes_.push_back({variable->datap(), variable->entSize()});
    if (domain >= 0)
        domain_probes_[domain].push_back(probes_.size() - 1);
    return static_cast<int>(probes_.size()) - 1;
}

void PortMonitor::add(const char* name, int domain, int peer, int hold, Test offer, Test accept,
                      bool open) {
    End end;
    end.name = name;
    end.domain = domain;
    end.peer = peer;
    end.hold = hold;
    end.offer = std::move(offer);
    end.accept = std::move(accept);
    end.open = open;
    ends_.push_back(std::move(end));
}

// A transfer is taken at a rising edge from the values just before it
// (before) and shows in the state just after it (after). Each offer is what
// the logic on that side of the port asks for before any reset gate.
bool PortMonitor::attach(VerilatedContext* context, const uint8_t* rx_ctl, std::string& error) {
    context_ = context;
    if (!context->scopeFind((kShell + ".u_clock_reset").c_str()))
        return false;
    static const char* const kClocks[kDomains] = {"clk_proc", "clk_link", "clk_eth_tx", "clk_eth_rx",
                                                  "clk_sdram"};
    for (int domain = 0; domain < kDomains; ++domain) {
        clock_[domain] = probe(".u_clock_reset", kClocks[domain], -1);
        reset_[domain] = probe(".u_clock_reset", (std::string("rst_") + kDomainNames[domain]).c_str(), -1);
    }

    // dual-clock FIFOs
    struct Fifo {
        const char* write;
        const char* read;
        const char* scope;
        int         writer;
        int         reader;
    };
    const Fifo fifos[] = {{"link_fifo_write", "link_fifo_read", ".u_link_rx.u_fifo", kDomainLink, kDomainProc},
                          {"command_fifo_write", "command_fifo_read", ".u_sdram_store.u_command_fifo",
                           kDomainProc, kDomainSdram},
                          {"return_fifo_write", "return_fifo_read", ".u_sdram_store.u_return_fifo",
                           kDomainSdram, kDomainProc}};
    for (const Fifo& fifo : fifos) {
        std::string scope = fifo.scope;
        int wr_hold = probe(scope, "wr_hold", fifo.writer);
        int rd_hold = probe(scope, "rd_hold", fifo.reader);
        int wr_valid = probe(scope, "wr_valid", fifo.writer);
        int wr_ready = probe(scope, "wr_ready", fifo.writer);
        int rd_valid = probe(scope, "rd_valid", fifo.reader);
        int rd_ready = probe(scope, "rd_ready", fifo.reader);
        // The job engine finishes a write record through a reset of the
        // writer, and those reads are not transfers of the crossing
        int rd_serving = probe(scope, "rd_serving", fifo.reader);
        Test offer = [=](const Values& b, const Values&) { return b[wr_valid] != 0; };
        // The link frame assembly drops its words while the FIFO holds, so
        // its own write strobes are the offer
        if (fifo.writer == kDomainLink) {
            int header = probe(".u_link_rx.u_assembly", "header_write", kDomainLink);
            int data = probe(".u_link_rx.u_assembly", "data_write", kDomainLink);
            offer = [=](const Values& b, const Values&) { return (b[header] | b[data]) != 0; };
        }
        add(fifo.write, fifo.writer, fifo.reader, wr_hold, offer,
            [=](const Values& b, const Values&) { return b[wr_valid] && b[wr_ready]; });
        add(fifo.read, fifo.reader, fifo.writer, rd_hold,
            [=](const Values& b, const Values&) { return b[rd_ready] != 0; },
            [=](const Values& b, const Values&) { return b[rd_valid] && b[rd_ready] && !b[rd_serving]; });
    }

    // toggle handshakes
    struct Handshake {
        const char* source;
        const char* destination;
        const char* scope;
        int         from;
        int         to;
    };
    const Handshake handshakes[] = {
        {"link_events_source", "link_events_destination", ".u_link_rx.u_events", kDomainLink, kDomainProc},
        {"link_settings_source", "link_settings_destination", ".u_link_rx.u_settings", kDomainProc,
         kDomainLink},
        {"link_state_source", "link_state_destination", ".u_link_rx.u_state", kDomainLink, kDomainProc},
        {"rx_settings_source", "rx_settings_destination", ".u_eth_receive.u_settings", kDomainProc,
         kDomainEthRx},
        {"rx_counters_source", "rx_counters_destination", ".u_eth_receive.u_counters", kDomainEthRx,
         kDomainProc}};
    for (const Handshake& handshake : handshakes) {
        std::string scope = handshake.scope;
        int src_valid = probe(scope, "src_valid", handshake.from);
        int src_ready = probe(scope, "src_ready", handshake.from);
        int src_hold = probe(scope, "src_hold", handshake.from);
        int dst_hold = probe(scope, "dst_hold", handshake.to);
        int seen = probe(scope, "request_seen", handshake.to);
        int acknowledge = probe(scope, "acknowledge", handshake.to);
        int dst_valid = probe(scope, "dst_valid", handshake.to);
        add(handshake.source, handshake.from, handshake.to, src_hold,
            [=](const Values& b, const Values&) { return b[src_valid] != 0; },
            [=](const Values& b, const Values&) { return b[src_valid] && b[src_ready]; });
        add(handshake.destination, handshake.to, handshake.from, dst_hold,
            [=](const Values& b, const Values&) { return b[seen] != b[acknowledge]; },
            [=](const Values&, const Values& a) { return a[dst_valid] != 0; });
    }

    // record rings: a record is offered for commit, and a committed record to
    // an idle reader, which takes it by raising its busy flag
    struct Ring {
        const char* write;
        const char* read;
        const char* scope;
        int         reader;
    };
    const Ring rings[] = {{"request_ring_write", "request_ring_read", ".u_eth_receive.u_requests", kDomainProc},
                          {"hostwrite_ring_write", "hostwrite_ring_read", ".u_eth_receive.u_hostwrites",
                           kDomainProc},
                          {"answer_ring_write", "answer_ring_read", ".u_eth_receive.u_answers", kDomainEthTx}};
    for (const Ring& ring : rings) {
        std::string scope = ring.scope;
        int commit = probe(scope, "wr_commit", kDomainEthRx);
        int ok = probe(scope, "wr_ok", kDomainEthRx);
        int wr_hold = probe(scope, "wr_hold", kDomainEthRx);
        int rd_hold = probe(scope, "rd_hold", ring.reader);
        int available = probe(scope, "rd_available", ring.reader);
        int busy = probe(scope, "rd_busy", ring.reader);
        int pointer = probe(scope, "rd_pointer", ring.reader);
        int seen = probe(scope, "wr_seen", ring.reader);
        add(ring.write, kDomainEthRx, ring.reader, wr_hold,
            [=](const Values& b, const Values&) { return b[commit] != 0; },
            [=](const Values& b, const Values&) { return b[ok] != 0; });
        add(ring.read, ring.reader, kDomainEthRx, rd_hold,
            [=](const Values& b, const Values&) { return b[pointer] != b[seen] && !b[busy]; },
            [=](const Values& b, const Values& a) { return b[available] && !b[busy] && a[busy]; });
    }

    // output buffer
    const std::string buffer = ".u_beam_output.u_buffer";
    int proc_hold = probe(buffer, "proc_hold", kDomainProc);
    int eth_hold = probe(buffer, "eth_hold", kDomainEthTx);
    int proc_clear = probe(buffer, "proc_clear", kDomainProc);
    int eth_clear = probe(buffer, "eth_clear", kDomainEthTx);
    int commit_valid = probe(buffer, "commit_valid", kDomainProc);
    int write_pointer = probe(buffer, "write_pointer", kDomainProc);
    int read_pointer = probe(buffer, "read_pointer", kDomainEthTx);
    int head_stage = probe(".u_beam_output.u_transmit", "head_stage", kDomainEthTx);
    add("packet_queue_push", kDomainProc, kDomainEthTx, proc_hold,
        [=](const Values& b, const Values&) { return b[commit_valid] != 0; },
        [=](const Values& b, const Values& a) { return a[write_pointer] != b[write_pointer] && !b[proc_clear]; });
    add("packet_queue_pop", kDomainEthTx, kDomainProc, eth_hold,
        [=](const Values& b, const Values&) { return b[head_stage] == 0; },
        [=](const Values& b, const Values& a) { return a[read_pointer] != b[read_pointer] && !b[eth_clear]; });

    int slot_done = probe(buffer, "slot_done", kDomainEthTx);
    int returned_toggle = probe(buffer, "returned_toggle", kDomainEthTx);
    int returned_sync = probe(buffer, "returned_sync", kDomainProc);
    int returned_seen = probe(buffer, "returned_seen", kDomainProc);
    int slot_returned = probe(buffer, "slot_returned", kDomainProc);
    add("slot_return_send", kDomainEthTx, kDomainProc, eth_hold,
        [=](const Values& b, const Values&) { return b[slot_done] != 0; },
        [=](const Values& b, const Values& a) { return a[returned_toggle] != b[returned_toggle] && !b[eth_clear]; });
    add("slot_return_take", kDomainProc, kDomainEthTx, proc_hold,
        [=](const Values& b, const Values&) { return b[returned_sync] != b[returned_seen]; },
        [=](const Values&, const Values& a) { return a[slot_returned] != 0; });

    int state = probe(".u_register_access", "state", kDomainProc);
    int reply_request = probe(buffer, "reply_request_chain", kDomainEthTx);
    int reply_returned = probe(buffer, "reply_returned", kDomainEthTx);
    constexpr uint32_t kReplyQueued = 8;  // STATE_QUEUE of register access
    // Register access takes a reply as sent when it leaves its queue state,
    // whatever the toggle does
    int proc_reset = reset_[kDomainProc];
    add("reply_send", kDomainProc, kDomainEthTx, proc_hold,
        [=](const Values& b, const Values&) { return b[state] == kReplyQueued; },
        [=](const Values& b, const Values& a) {
            return b[state] == kReplyQueued && a[state] != kReplyQueued && !b[proc_reset];
        });
    add("reply_take", kDomainEthTx, kDomainProc, eth_hold,
        [=](const Values& b, const Values&) { return ((b[reply_request] >> 1) & 1) != b[reply_returned]; },
        [=](const Values& b, const Values& a) { return a[reply_returned] != b[reply_returned] && !b[eth_clear]; });

    // The settings are repeated without pause, so the source always asks
    int config_request = probe(buffer, "config_request", kDomainProc);
    int config_allowed = probe(buffer, "config_allowed", kDomainEthTx);
    int config_chain = probe(buffer, "request_chain", kDomainEthTx);
    int config_acknowledge = probe(buffer, "config_acknowledge", kDomainEthTx);
    add("tx_settings_source", kDomainProc, kDomainEthTx, proc_hold,
        [](const Values&, const Values&) { return true; },
        [=](const Values& b, const Values& a) { return a[config_request] != b[config_request] && !b[proc_clear]; });
    add("tx_settings_destination", kDomainEthTx, kDomainProc, eth_hold,
        [=](const Values& b, const Values&) {
            return b[config_allowed] && ((b[config_chain] >> 1) & 1) != b[config_acknowledge];
        },
        [=](const Values& b, const Values& a) {
            return a[config_acknowledge] != b[config_acknowledge] && !b[eth_clear];
        });

    int readout_valid = probe(buffer, "readout_valid", kDomainProc);
    int readout_ready = probe(buffer, "readout_ready", kDomainProc);
    int readout_returned = probe(buffer, "readout_returned_gray", kDomainEthTx);
    int readout_written = probe(buffer, "readout_written_gray_sync", kDomainEthTx);
    add("readout_write", kDomainProc, kDomainEthTx, proc_hold,
        [=](const Values& b, const Values&) { return b[readout_valid] != 0; },
        [=](const Values& b, const Values&) { return b[readout_valid] && b[readout_ready]; });
    add("readout_read", kDomainEthTx, kDomainProc, eth_hold,
        [=](const Values& b, const Values&) { return b[readout_returned] != b[readout_written]; },
        [=](const Values& b, const Values& a) {
            return a[readout_returned] != b[readout_returned] && !b[eth_clear];
        });

    // RGMII receive pins, which take a frame from the first edge after release
    int rx_reset = reset_[kDomainEthRx];
    probes_.push_back({rx_ctl, 1});
    int ctl = static_cast<int>(probes_.size()) - 1;
    receive_pin_ = ctl;
    add("rgmii_receive", kDomainEthRx, -1, rx_reset,
        [=](const Values& b, const Values&) { return (b[ctl] & 1) != 0; },
        [=](const Values& b, const Values&) { return (b[ctl] & 1) && !b[rx_reset]; }, true);

    add_bars();
    if (!missing_.empty()) {
        error = "first-cycle monitor: signals not public:" + missing_;
        return false;
    }
    for (int domain = 0; domain < kDomains; ++domain)
        if (probes_[clock_[domain]].bytes != 1 || probes_[reset_[domain]].bytes != 1) {
            error = "first-cycle monitor: clock or reset of one bit expected";
            return false;
        }
    for (int domain = 0; domain < kDomains; ++domain)
        reset_bits_[domain] = static_cast<const uint8_t*>(probes_[reset_[domain]].data);
    before_.assign(probes_.size(), 0);
    after_.assign(probes_.size(), 0);
    attached_ = true;
    return true;
}

// ---------------------------------------------------------------------------
// Ends that no transfer can reach in the first cycle
// ---------------------------------------------------------------------------

void PortMonitor::bar(const char* name, int domain, const char* condition, Test test) {
    for (End& end : ends_)
        if (end.name == name) {
            end.bars.push_back({domain, condition, std::move(test)});
            return;
        }
    missing_ += std::string(" end ") + name;
}

// Each condition is read in the first cycle of the end's clock after the
// release, from registers of that clock, and must hold at every release
void PortMonitor::add_bars() {
    // link FIFO writer: the assembly stops its frame under the hold
    int fifo_hold = probe(".u_link_rx.u_fifo", "wr_hold", kDomainLink);
    int reading = probe(".u_link_rx.u_assembly", "reading", kDomainLink);
    int assembly_busy = probe(".u_link_rx.u_assembly", "busy", kDomainLink);
    Test assembly_stopped = [=](const Values& b, const Values&) {
        return b[fifo_hold] && !b[reading] && !b[assembly_busy];
    };
    bar("link_fifo_write", kDomainLink, "frame assembly stopped under wr_hold", assembly_stopped);
    bar("link_fifo_write", kDomainProc, "frame assembly stopped under wr_hold", assembly_stopped);

    // link events: cleared with rst_link
    int pending = probe(".u_link_rx", "events_pending", kDomainLink);
    bar("link_events_source", kDomainLink, "events_pending cleared",
        [=](const Values& b, const Values&) { return b[pending] == 0; });

    // handshake destinations after a source reset
    struct Destination {
        const char* name;
        const char* scope;
        int         domain;
        int         source;
    };
    const Destination destinations[] = {
        {"link_events_destination", ".u_link_rx.u_events", kDomainProc, kDomainLink},
        {"link_settings_destination", ".u_link_rx.u_settings", kDomainLink, kDomainProc},
        {"link_state_destination", ".u_link_rx.u_state", kDomainProc, kDomainLink},
        {"rx_settings_destination", ".u_eth_receive.u_settings", kDomainEthRx, kDomainProc},
        {"rx_counters_destination", ".u_eth_receive.u_counters", kDomainProc, kDomainEthRx}};
    for (const Destination& destination : destinations) {
        int hold = probe(destination.scope, "dst_hold", destination.domain);
        int seen = probe(destination.scope, "request_seen", destination.domain);
        int acknowledge = probe(destination.scope, "acknowledge", destination.domain);
        bar(destination.name, destination.source, "dst_hold, request chain and acknowledge cleared",
            [=](const Values& b, const Values&) { return b[hold] && !b[seen] && !b[acknowledge]; });
    }

    // SDRAM store client and job engine
    const std::string client = ".u_sdram_store.u_client";
    const std::string engine = ".u_sdram_store.u_engine";
    int job = probe(client, "job", kDomainProc);
    int start_words = probe(client, "start_words", kDomainProc);
    int sdram_ready = probe(client, "sdram_ready", kDomainProc);
    int readout_state = probe(client, "readout_state", kDomainProc);
    int replay_state = probe(client, "replay_state", kDomainProc);
    int engine_state = probe(engine, "state", kDomainSdram);
    int initialized = probe(engine, "initialized", kDomainSdram);
    int in_flight = probe(engine, "reads_in_flight", kDomainSdram);
    int return_hold = probe(".u_sdram_store.u_return_fifo", "rd_hold", kDomainProc);
    bar("command_fifo_write", kDomainProc, "no job and no start word in the client",
        [=](const Values& b, const Values&) { return b[job] == 0 && b[start_words] == 0; });
    bar("command_fifo_write", kDomainSdram, "sdram_ready low and no job in the client",
        [=](const Values& b, const Values&) { return !b[sdram_ready] && b[job] == 0; });
    bar("command_fifo_read", kDomainSdram, "job engine idle and SDRAM not initialized",
        [=](const Values& b, const Values&) { return b[engine_state] == 0 && !b[initialized]; });
    Test engine_idle = [=](const Values& b, const Values&) {
        return b[engine_state] == 0 && b[in_flight] == 0;
    };
    bar("return_fifo_write", kDomainSdram, "job engine idle, no read in flight", engine_idle);
    bar("return_fifo_write", kDomainProc, "job engine idle, no read in flight", engine_idle);
    // A frame or readout packet cut by the reset is finished with zeros, and
    // then the client pops nothing
    int replay_pad = probe(client, "replay_pad", kDomainProc);
    int readout_pad = probe(client, "readout_pad", kDomainProc);
    constexpr uint32_t kReplayFrame = 2;    // REPLAY_FRAME
    constexpr uint32_t kReadoutRecord = 2;  // READOUT_RECORD
    Test client_idle = [=](const Values& b, const Values&) {
        bool replay = b[replay_state] == 0 || (b[replay_state] == kReplayFrame && b[replay_pad]);
        bool readout = b[readout_state] != kReadoutRecord || b[readout_pad];
        return b[return_hold] && replay && readout;
    };
    bar("return_fifo_read", kDomainProc, "rd_hold, client reader idle or padding", client_idle);
    bar("return_fifo_read", kDomainSdram, "rd_hold, client reader idle or padding", client_idle);
    bar("readout_write", kDomainProc, "client readout idle",
        [=](const Values& b, const Values&) { return b[readout_state] == 0; });

    // record rings: no frame in the parser, nothing committed at the reader
    int in_frame = probe(".u_eth_receive.u_parser", "in_frame", kDomainEthRx);
    struct Ring {
        const char* write;
        const char* read;
        const char* scope;
        int         reader;
    };
    const Ring rings[] = {{"request_ring_write", "request_ring_read", ".u_eth_receive.u_requests", kDomainProc},
                          {"hostwrite_ring_write", "hostwrite_ring_read", ".u_eth_receive.u_hostwrites",
                           kDomainProc},
                          {"answer_ring_write", "answer_ring_read", ".u_eth_receive.u_answers", kDomainEthTx}};
    for (const Ring& ring : rings) {
        int hold = probe(ring.scope, "rd_hold", ring.reader);
        int pointer = probe(ring.scope, "rd_pointer", ring.reader);
        int seen = probe(ring.scope, "wr_seen", ring.reader);
        bar(ring.write, kDomainEthRx, "parser in no frame",
            [=](const Values& b, const Values&) { return b[in_frame] == 0; });
        bar(ring.read, kDomainEthRx, "rd_hold, no committed record",
            [=](const Values& b, const Values&) { return b[hold] && b[pointer] == b[seen]; });
    }

    // output buffer
    const std::string buffer = ".u_beam_output.u_buffer";
    int proc_hold = probe(buffer, "proc_hold", kDomainProc);
    int eth_hold = probe(buffer, "eth_hold", kDomainEthTx);
    int returned = probe(buffer, "readout_returned_gray", kDomainEthTx);
    int written = probe(buffer, "readout_written_gray_sync", kDomainEthTx);
    int reply_chain = probe(buffer, "reply_request_chain", kDomainEthTx);
    int reply_returned = probe(buffer, "reply_returned", kDomainEthTx);
    int returned_sync = probe(buffer, "returned_sync", kDomainProc);
    int returned_seen = probe(buffer, "returned_seen", kDomainProc);
    int config_chain = probe(buffer, "request_chain", kDomainEthTx);
    int config_acknowledge = probe(buffer, "config_acknowledge", kDomainEthTx);
    int active = probe(".u_beam_output.u_transmit", "active", kDomainEthTx);
    int access_state = probe(".u_register_access", "state", kDomainProc);
    Test commits_held = [=](const Values& b, const Values&) { return b[proc_hold] != 0; };
    bar("packet_queue_push", kDomainProc, "proc_hold, which the packet builder commits under", commits_held);
    bar("packet_queue_push", kDomainEthTx, "proc_hold, which the packet builder commits under", commits_held);
    Test readout_empty = [=](const Values& b, const Values&) {
        return b[eth_hold] && b[returned] == b[written];
    };
    // After rst_eth_tx itself the returned pointer is cleared only once the
    // handshake runs, so a stale pointer can differ then
    bar("readout_read", kDomainProc, "eth_hold, readout slots empty", readout_empty);
    bar("reply_send", kDomainProc, "register access idle",
        [=](const Values& b, const Values&) { return b[access_state] == 0; });
    bar("reply_take", kDomainProc, "eth_hold, reply toggles cleared",
        [=](const Values& b, const Values&) { return b[eth_hold] && !b[reply_chain] && !b[reply_returned]; });
    Test transmitter_stopped = [=](const Values& b, const Values&) { return b[active] == 0; };
    bar("slot_return_send", kDomainEthTx, "transmitter stopped", transmitter_stopped);
    bar("slot_return_send", kDomainProc, "transmitter stopped", transmitter_stopped);
    bar("slot_return_take", kDomainEthTx, "proc_hold, slot return toggles cleared",
        [=](const Values& b, const Values&) { return b[proc_hold] && !b[returned_sync] && !b[returned_seen]; });
    bar("tx_settings_destination", kDomainProc, "eth_hold, request chain and acknowledge cleared",
        [=](const Values& b, const Values&) {
            return b[eth_hold] && !b[config_chain] && !b[config_acknowledge];
        });
}

uint32_t PortMonitor::read(const Probe& probe) {
    switch (probe.bytes) {
    case 1: return *static_cast<const uint8_t*>(probe.data);
    case 2: return *static_cast<const uint16_t*>(probe.data);
    case 4: return *static_cast<const uint32_t*>(probe.data);
    default: return static_cast<uint32_t>(*static_cast<const uint64_t*>(probe.data));
    }
}

// ---------------------------------------------------------------------------
// Every evaluation
// ---------------------------------------------------------------------------

void PortMonitor::sample(Time now) {
    if (!attached_)
        return;

    // Idle between resets, with every reset low. A reset that rises wakes
    // the monitor with fresh values, and no port can fail a check at that
    // edge, because every hold and reset request was low before it.
    if (!active_) {
        uint8_t level = 0;
        for (int domain = 0; domain < kDomains; ++domain)
            level |= *reset_bits_[domain];
        if (!(level & 1))
            return;
        active_ = true;
        for (int domain = 0; domain < kDomains; ++domain) {
            clock_level_[domain] = *static_cast<const uint8_t*>(probes_[clock_[domain]].data) & 1;
            reset_level_[domain] = *static_cast<const uint8_t*>(probes_[reset_[domain]].data) & 1;
        }
        for (size_t i = 0; i < probes_.size(); ++i)
            before_[i] = after_[i] = read(probes_[i]);
        return;
    }

    // Every probe but the receive pin is a register or decoded from
    // registers and resets, so it changes only at a rising clock edge or with
    // a reset, and the values read then hold until the next edge
    bool rising[kDomains];
    bool any = false;
    bool reset_changed = false;
    for (int domain = 0; domain < kDomains; ++domain) {
        uint8_t clock = *static_cast<const uint8_t*>(probes_[clock_[domain]].data) & 1;
        uint8_t reset = *static_cast<const uint8_t*>(probes_[reset_[domain]].data) & 1;
        rising[domain] = clock && !clock_level_[domain];
        any = any || rising[domain];
        reset_changed = reset_changed || reset != reset_level_[domain];
        clock_level_[domain] = clock;
        reset_level_[domain] = reset;
    }
    if (!any && !reset_changed) {
        before_[receive_pin_] = *static_cast<const uint8_t*>(probes_[receive_pin_].data);
        after_[receive_pin_] = before_[receive_pin_];
        return;
    }
    if (reset_changed) {
        for (size_t i = 0; i < probes_.size(); ++i)
            after_[i] = read(probes_[i]);
    } else {
        for (int domain = 0; domain < kDomains; ++domain)
            if (rising[domain])
                for (size_t i : domain_probes_[domain])
                    after_[i] = read(probes_[i]);
    }

    // Releases, and the edge at which a domain's own reset request is set
    for (int domain = 0; domain < kDomains && any; ++domain) {
        if (!rising[domain])
            continue;
        bool in_reset = before_[reset_[domain]] & 1;
        reset_seen_[domain] = reset_seen_[domain] || in_reset;
        if (in_reset && request_time_[domain] == kNever)
            request_time_[domain] = now;
        if (!in_reset) {
            request_time_[domain] = kNever;
            if (reset_at_edge_[domain])
                release(domain, now);
        }
        reset_at_edge_[domain] = in_reset;
    }

    for (size_t index = 0; index < ends_.size() && any; ++index) {
        End& end = ends_[index];
        if (!rising[end.domain] || !reset_seen_[end.domain] ||
            (end.peer >= 0 && !reset_seen_[end.peer]))
            continue;
        // A port out of its hold, with the other side out of reset and no
        // release waiting on it, has nothing to check at this edge
        bool held = before_[end.hold] & 1;
        if (!held && end.waiting.empty() && end.unaccepted.empty() &&
            (end.peer < 0 || !(before_[reset_[end.peer]] & 1)))
            continue;
        bool offered = end.offer(before_, after_);
        bool accepted = end.accept(before_, after_);
        if (accepted)
            check_accept(end, now, held);

        for (size_t record_index : end.waiting) {
            Record& record = records_[record_index];
            record.seen = true;
            record.offered = offered;
            record.accepted = accepted;
            record.held = held;
            for (const Bar& bar : end.bars)
                record.barred = record.barred || (bar.domain == record.domain && record.release > 0);
            judge_first(record, now);
        }
        end.waiting.clear();
        if (accepted) {
            for (size_t record_index : end.unaccepted)
                records_[record_index].first_accept = now;
            end.unaccepted.clear();
        }
    }
    // after_ equals before_ outside this function, so only what was read
    // is copied back
    if (reset_changed) {
        before_ = after_;
    } else {
        for (int domain = 0; domain < kDomains; ++domain)
            if (rising[domain])
                for (size_t i : domain_probes_[domain])
                    before_[i] = after_[i];
    }
    before_[receive_pin_] = *static_cast<const uint8_t*>(probes_[receive_pin_].data);
    after_[receive_pin_] = before_[receive_pin_];
    if (any)
        rest();
}

// The monitor rests once every reset is low and every domain has seen an
// edge with it low, every hold is low, every first cycle is judged and every
// end that the plan names has taken a transfer since its release. Other
// ends then keep no first transfer time.
void PortMonitor::rest() {
    for (int domain = 0; domain < kDomains; ++domain)
        if (reset_level_[domain] || reset_at_edge_[domain])
            return;
    for (const End& end : ends_)
        if ((before_[end.hold] & 1) || !end.waiting.empty() || (end.followed && !end.unaccepted.empty()))
            return;
    for (End& end : ends_)
        end.unaccepted.clear();
    active_ = false;
}

void PortMonitor::follow(const std::string& port) {
    for (End& end : ends_)
        if (end.name == port)
            end.followed = true;
}

void PortMonitor::release(int domain, Time now) {
    int count = releases_[domain]++;
    for (size_t index = 0; index < ends_.size(); ++index) {
        End& end = ends_[index];
        if (end.domain != domain && end.peer != domain)
            continue;
        Record record;
        record.domain = domain;
        record.release = count;
        record.time = now;
        record.end = index;
        records_.push_back(record);
        end.waiting.push_back(records_.size() - 1);
        end.unaccepted.push_back(records_.size() - 1);
    }
}

// No port takes a transfer while its own side holds, and none takes one
// later than the window above after the other side has set its request. The
// hold covers the domain reset, or the local copy of it that the transmit
// side of the output buffer and the read side of a ring run on.
void PortMonitor::check_accept(const End& end, Time now, bool held) {
    if (held)
        tb_error(now, "ports: %s accepted a transfer while rst_%s or its reset handshake holds it",
                 end.name.c_str(), kDomainNames[end.domain]);
    if (end.peer < 0 || !(before_[reset_[end.peer]] & 1) || request_time_[end.peer] == kNever)
        return;
    Time late = request_time_[end.peer] + kLateCycles * kPeriod[end.domain];
    if (now > late)
        tb_error(now, "ports: %s accepted a transfer %.1f ns after rst_%s set its reset request",
                 end.name.c_str(), static_cast<double>(now - request_time_[end.peer]) * 1e-6,
                 kDomainNames[end.peer]);
}

// First cycle after a release, as the port table gives it: a port of a
// crossing holds on both sides until the handshake ends, and the receive
// pins take a frame at once
void PortMonitor::judge_first(const Record& record, Time now) {
    const End& end = ends_[record.end];
    // Power-up is left out, because the random initial state can leave
    // a toggle of the other side set until its own reset ends
    for (const Bar& bar : end.bars) {
        if (bar.domain != record.domain || record.release == 0)
            continue;
        if (!bar.test(before_, after_))
            tb_error(now, "ports: %s, first cycle after release %d of rst_%s: %s does not hold",
                     end.name.c_str(), record.release, kDomainNames[record.domain], bar.condition.c_str());
        else if (record.offered)
            tb_error(now, "ports: %s offered in the first cycle after release %d of rst_%s, where %s "
                          "leaves no offer", end.name.c_str(), record.release, kDomainNames[record.domain],
                     bar.condition.c_str());
    }
    if (end.open) {
        if (record.offered && !record.accepted)
            tb_error(now, "ports: %s refused the transfer of the first cycle after release %d of rst_%s",
                     end.name.c_str(), record.release, kDomainNames[record.domain]);
        return;
    }
    if (!record.held)
        tb_error(now, "ports: %s not held in the first cycle after release %d of rst_%s",
                 end.name.c_str(), record.release, kDomainNames[record.domain]);
    if (record.accepted)
        tb_error(now, "ports: %s accepted in the first cycle after release %d of rst_%s",
                 end.name.c_str(), record.release, kDomainNames[record.domain]);
}

// ---------------------------------------------------------------------------
// End of run
// ---------------------------------------------------------------------------

bool PortMonitor::finish(Time now, const Plan& plan, const std::string& path) {
    if (!attached_)
        return true;
    FILE* file = path.empty() ? nullptr : fopen(path.c_str(), "w");
    if (!path.empty() && !file)
        return false;
    if (file)
        fprintf(file, "# release domain index time_ps port offered outcome held accepted_after_ps barred\n");
    for (const Record& record : records_) {
        const End& end = ends_[record.end];
        const char* outcome = !record.seen ? "unseen" : !record.offered ? "none" :
                              record.accepted ? "accepted" : "refused";
        if (file)
            fprintf(file, "release %s %d %llu %s %d %s %d %lld %d\n", kDomainNames[record.domain],
                    record.release, static_cast<unsigned long long>(time_to_ps(record.time)),
                    end.name.c_str(), record.offered ? 1 : 0, outcome, record.held ? 1 : 0,
                    record.first_accept == kNever ? -1LL
                        : static_cast<long long>(time_to_ps(record.first_accept - record.time)),
                    record.barred ? 1 : 0);
    }
    if (file)
        fclose(file);

    // Ports the plan names: an offer in the first cycle after every release
    // it selects, refused or taken as the table says, and a transfer after it
    for (const FirstCycle& demand : plan.first_cycle) {
        int matched = 0;
        for (const Record& record : records_) {
            const End& end = ends_[record.end];
            if (end.name != demand.port || record.domain != demand.domain || record.release == 0 ||
                (demand.release > 0 && record.release != demand.release))
                continue;
            ++matched;
            if (!record.seen || !record.offered)
                tb_error(now, "ports: no offer at %s in the first cycle after release %d of rst_%s",
                         end.name.c_str(), record.release, kDomainNames[record.domain]);
            else if (record.first_accept == kNever)
                tb_error(now, "ports: %s never took a transfer after release %d of rst_%s",
                         end.name.c_str(), record.release, kDomainNames[record.domain]);
            else
                tb_note("ports: %s offered in the first cycle after release %d of rst_%s, %s, "
                        "first transfer %.1f ns after the release", end.name.c_str(), record.release,
                        kDomainNames[record.domain], record.accepted ? "accepted" : "refused",
                        static_cast<double>(record.first_accept - record.time) * 1e-6);
        }
        if (matched == 0)
            tb_error(now, "ports: the plan names %s after a release of rst_%s, and none came",
                     demand.port.c_str(), kDomainNames[demand.domain]);
    }
    return true;
}

bool PortMonitor::knows(const std::string& port) const {
    for (const End& end : ends_)
        if (end.name == port)
            return true;
    return false;
}
