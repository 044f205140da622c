// =============================================================================
// plan.cpp : stimulus plan and echo file reader
// =============================================================================

#include <cmath>
#include <cstring>
#include <fstream>
#include <sstream>

#include "harness.h"

const char* const kDomainNames[kDomains] = {"proc", "link", "eth_tx", "eth_rx", "sdram"};

int domain_index(const std::string& name) {
    for (int domain = 0; domain < kDomains; ++domain)
        if (name == kDomainNames[domain])
            return domain;
    return -1;
}

namespace {

bool fail(std::string& error, int line, const std::string& text) {
    error = "plan.txt line " + std::to_string(line) + ": " + text;
    return false;
}

// Every word of a line must be used, so a typo never passes silently
bool finished(std::istringstream& words) {
    std::string rest;
    return !(words >> rest);
}

}  // namespace

bool Plan::load(const std::string& directory, std::string& error) {
    std::ifstream file(directory + "/plan.txt");
    if (!file) {
        error = "cannot open " + directory + "/plan.txt";
        return false;
    }

    // Lines
    std::string text;
    int line = 0;
    bool have_skew = false;
    while (std::getline(file, text)) {
        ++line;
        size_t hash = text.find('#');
        if (hash != std::string::npos)
            text.resize(hash);
        std::istringstream words(text);
        std::string key;
        if (!(words >> key))
            continue;

        bool ok = true;
        if (key == "beams") {
            ok = static_cast<bool>(words >> beams);
        } else if (key == "run_frames") {
            ok = static_cast<bool>(words >> run_frames);
        } else if (key == "drain_us") {
            ok = static_cast<bool>(words >> drain_us);
        } else if (key == "ppm") {
            std::string clock;
            double value = 0.0;
            ok = static_cast<bool>(words >> clock >> value);
            if (clock == "osc24")
                ppm_osc24 = value;
            else if (clock == "osc25")
                ppm_osc25 = value;
            else if (clock == "link")
                ppm_link = value;
            else if (clock == "phy_rx")
                ppm_phy_rx = value;
            else
                return fail(error, line, "unknown clock '" + clock + "'");
        } else if (key == "lane_skew_bits") {
            for (int lane = 0; lane < 5 && ok; ++lane)
                ok = static_cast<bool>(words >> lane_skew[lane]);
            have_skew = true;
        } else if (key == "lane_offset_ps") {
            for (int lane = 0; lane < 5 && ok; ++lane)
                ok = static_cast<bool>(words >> lane_offset_ps[lane]) && lane_offset_ps[lane] >= 0 &&
                     lane_offset_ps[lane] < 6782;
        } else if (key == "echo_frames") {
            ok = static_cast<bool>(words >> echo_frames);
        } else if (key == "sync") {
            int64_t frame = 0;
            ok = static_cast<bool>(words >> frame);
            sync_frames.push_back(frame);
        } else if (key == "event") {
            PlanEvent event;
            std::string kind;
            ok = static_cast<bool>(words >> event.frame >> kind);
            if (!ok)
                return fail(error, line, "bad event");
            if (kind == "crc_error" || kind == "sync_error") {
                event.kind = kind == "crc_error" ? EventKind::CrcError : EventKind::SyncError;
                ok = static_cast<bool>(words >> event.lane) && event.lane >= 0 && event.lane < 5;
            } else if (kind == "counter_skip") {
                event.kind = EventKind::CounterSkip;
            } else if (kind == "clock_stop") {
                event.kind = EventKind::ClockStop;
                ok = static_cast<bool>(words >> event.us) && event.us > 0.0;
            } else if (kind == "trigger_open") {
                event.kind = EventKind::TriggerOpen;
                ok = static_cast<bool>(words >> event.frames) && event.frames > 0;
            } else if (kind == "lane_stuck" || kind == "lane_noise") {
                event.kind = kind == "lane_stuck" ? EventKind::LaneStuck : EventKind::LaneNoise;
                ok = static_cast<bool>(words >> event.lane) && event.lane >= 0 && event.lane < 5;
                if (ok && event.kind == EventKind::LaneStuck)
                    ok = static_cast<bool>(words >> event.level) && (event.level == 0 || event.level == 1);
                ok = ok && static_cast<bool>(words >> event.frames) && event.frames > 0;
                std::string option;
                if (ok && words >> option)
                    ok = option == "in_scan";
                event.in_scan = ok && option == "in_scan";
            } else if (kind == "lane_offset") {
                event.kind = EventKind::LaneOffset;
                ok = static_cast<bool>(words >> event.lane >> event.ps) && event.lane >= 0 &&
                     event.lane < 5 && event.ps >= 0 && event.ps < 6782;
            } else if (kind == "rxc_stop") {
                event.kind = EventKind::RxcStop;
                ok = static_cast<bool>(words >> event.us) && event.us > 0.0;
            } else if (kind == "pll_unlock") {
                event.kind = EventKind::PllUnlock;
                ok = static_cast<bool>(words >> event.domain >> event.us) && event.us > 0.0 &&
                     (event.domain == "proc" || event.domain == "eth" || event.domain == "link");
                std::string option;
                if (ok && words >> option)
                    ok = option == "on" && static_cast<bool>(words >> event.on) &&
                         (event.on == "settings_acknowledged" ||
                          (event.on == "fcs_end" && static_cast<bool>(words >> event.offset_ns) &&
                           std::fabs(event.offset_ns) <= 1000.0)) &&
                         event.domain == "eth";
            } else {
                return fail(error, line, "unknown event '" + kind + "'");
            }
            events.push_back(event);
        } else if (key == "host") {
            HostFrame frame;
            int64_t length = 0;
            int answered = -1;
            ok = static_cast<bool>(words >> frame.at_frame >> length >> frame.after >> answered) &&
                 frame.at_frame >= 0 && length >= 64 && length <= 1518 && frame.after >= -1 &&
                 frame.after < static_cast<int64_t>(host.size()) && (answered == 0 || answered == 1);
            frame.answered = answered == 1;
            std::string option;
            if (ok && words >> option && option == "mdio") {
                ok = static_cast<bool>(words >> frame.mdio_bit) && frame.mdio_bit >= 32 &&
                     frame.mdio_bit < 64;
            } else if (ok && !option.empty()) {
                std::string domain;
                ok = (option == "release" || option == "commit") && static_cast<bool>(words >> domain);
                int index = domain_index(domain);
                if (ok && index < 0)
                    return fail(error, line, "unknown domain '" + domain + "'");
                if (option == "commit" && index != kDomainProc && index != kDomainEthTx)
                    return fail(error, line, "a commit can meet a release of rst_proc or rst_eth_tx only");
                (option == "release" ? frame.release : frame.commit) = index;
            }
            if (ok && frame.after >= 0 && !host[static_cast<size_t>(frame.after)].answered)
                return fail(error, line, "host frame waits for a frame that gets no answer");
            frame.bytes.resize(static_cast<size_t>(ok ? length : 0));
            host.push_back(frame);
        } else if (key == "mdio_phy") {
            ok = static_cast<bool>(words >> mdio_address) && mdio_address >= 0 && mdio_address < 32;
        } else if (key == "mdio_read_delay_ns") {
            ok = static_cast<bool>(words >> mdio_read_delay_ns) && mdio_read_delay_ns > 0.0 &&
                 mdio_read_delay_ns < 1000.0;
        } else if (key == "mdio_partner") {
            int full = -1;
            int half = -1;
            ok = static_cast<bool>(words >> full >> half) && (full == 0 || full == 1) &&
                 (half == 0 || half == 1);
            partner_full = full == 1;
            partner_half = half == 1;
        } else if (key == "mdio_link") {
            int64_t frame = 0;
            int up = -1;
            ok = static_cast<bool>(words >> frame >> up) && frame >= 0 && (up == 0 || up == 1) &&
                 (link_events.empty() || link_events.back().first < frame);
            link_events.emplace_back(frame, up == 1);
        } else if (key == "first_cycle") {
            FirstCycle demand;
            std::string domain;
            ok = static_cast<bool>(words >> domain >> demand.port >> demand.release) &&
                 demand.release >= 0;
            demand.domain = domain_index(domain);
            if (ok && demand.domain < 0)
                return fail(error, line, "unknown domain '" + domain + "'");
            first_cycle.push_back(demand);
        } else {
            return fail(error, line, "unknown item '" + key + "'");
        }
        if (!ok || !finished(words))
            return fail(error, line, "cannot parse '" + text + "'");
    }

    // Completeness
    if (beams != 128 && beams != 256)
        return fail(error, line, "beams missing or not 128/256");
    if (run_frames <= 0)
        return fail(error, line, "run_frames missing");
    if (drain_us < 0.0)
        return fail(error, line, "drain_us missing");
    if (echo_frames < 0)
        return fail(error, line, "echo_frames missing");
    if (!have_skew)
        return fail(error, line, "lane_skew_bits missing");
    // Half a frame less one bit, the most that alignment by counter accepts
    for (int lane = 0; lane < 5; ++lane)
        if (lane_skew[lane] < 0 || lane_skew[lane] > 575)
            return fail(error, line, "lane skew outside 0..575 bits");

    // Echo samples
    std::string echo_path = directory + "/echo.bin";
    std::ifstream echo_file(echo_path, std::ios::binary | std::ios::ate);
    if (!echo_file) {
        error = "cannot open " + echo_path;
        return false;
    }
    size_t expected = static_cast<size_t>(echo_frames) * 256 * 2;
    if (static_cast<size_t>(echo_file.tellg()) != expected) {
        error = echo_path + " holds " + std::to_string(static_cast<long long>(echo_file.tellg())) +
                " bytes, expected " + std::to_string(expected);
        return false;
    }
    echo_file.seekg(0);
    std::vector<uint8_t> raw(expected);
    echo_file.read(reinterpret_cast<char*>(raw.data()), static_cast<std::streamsize>(expected));
    echo.resize(expected / 2);
    for (size_t i = 0; i < echo.size(); ++i)
        echo[i] = static_cast<int16_t>(raw[2 * i] | (raw[2 * i + 1] << 8));

    // Host frames, back to back in plan order
    if (host.empty())
        return true;
    std::string host_path = directory + "/host_frames.bin";
    std::ifstream host_file(host_path, std::ios::binary | std::ios::ate);
    if (!host_file) {
        error = "cannot open " + host_path;
        return false;
    }
    size_t total = 0;
    for (const HostFrame& frame : host)
        total += frame.bytes.size();
    if (static_cast<size_t>(host_file.tellg()) != total) {
        error = host_path + " holds " + std::to_string(static_cast<long long>(host_file.tellg())) +
                " bytes, the host lines " + std::to_string(total);
        return false;
    }
    host_file.seekg(0);
    for (HostFrame& frame : host)
        host_file.read(reinterpret_cast<char*>(frame.bytes.data()),
                       static_cast<std::streamsize>(frame.bytes.size()));
    return static_cast<bool>(host_file);
}

int16_t Plan::echo_sample(int64_t age, int element) const {
    if (age < 0 || age >= echo_frames)
        return 0;
    return echo[static_cast<size_t>(age) * 256 + element];
}
