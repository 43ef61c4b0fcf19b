// Scenario reader and standalone runner
#include "scenario.h"

#include <cctype>
#include <fstream>
#include <sstream>
#include <stdexcept>

#include "frames.h"
#include "siphash.h"
#include "topology.h"

namespace qlb {

namespace {

const char* drop_names[] = {"none", "fcs", "runt", "too_long", "rx_overflow", "port_disabled", "not_forwarded",
                            "malformed", "unroutable", "no_server", "budget", "queue_full", "no_mac",
                            "report_bad", "report_gap", "report_busy", "neighbour", "clock_loss"};
const char* status_names[] = {"applied", "repeat", "unknown", "exists", "full", "ambiguous", "no_record",
                              "count_full"};

uint64_t number(const std::string& text) { return std::stoull(text, nullptr, 0); }

Bytes hex_bytes(const std::string& text, int line) {
    if (text.size() % 2) throw std::runtime_error("line " + std::to_string(line) + ": odd hex length");
    Bytes b;
    for (size_t i = 0; i < text.size(); i += 2) {
        if (!std::isxdigit(static_cast<unsigned char>(text[i])) || !std::isxdigit(static_cast<unsigned char>(text[i + 1])))
            throw std::runtime_error("line " + std::to_string(line) + ": not hex");
        b.push_back(uint8_t(std::stoul(text.substr(i, 2), nullptr, 16)));
    }
    return b;
}

}  // namespace

int drop_by_name(const std::string& name) {
    for (int i = 0; i < 18; i++)
        if (name == drop_names[i]) return i;
    return -1;
}

int status_by_name(const std::string& name) {
    for (int i = 0; i < 8; i++)
        if (name == status_names[i]) return i;
    return -1;
}

Scenario read_scenario(const std::string& path) {
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot open " + path);
    Scenario s;
    s.name = path;
    std::string text;
    int line = 0;
    while (std::getline(in, text)) {
        line++;
        size_t hash = text.find('#');
        if (hash != std::string::npos) text.erase(hash);
        std::istringstream fields(text);
        std::vector<std::string> w;
        for (std::string word; fields >> word;) w.push_back(word);
        if (w.empty()) continue;

        Step step;
        step.line = line;
        auto need = [&](size_t n) {
            if (w.size() < n) throw std::runtime_error(path + " line " + std::to_string(line) + ": too few fields");
        };
        const std::string& op = w[0];
        if (op == "reg") {
            need(3);
            step.kind = Step::Reg;
            step.addr = uint32_t(number(w[1]));
            step.data = uint32_t(number(w[2]));
        } else if (op == "frame") {
            need(3);
            step.kind = Step::Frame;
            step.port = int(number(w[1]));
            step.bytes = hex_bytes(w[2], line);
            for (size_t i = 3; i < w.size(); i++) {
                if (w[i] == "hold") step.hold = true;
                else if (w[i] == "phy_error") step.error = RxError::Phy;
                else if (w[i].rfind("phy_error=", 0) == 0) {
                    step.error = RxError::Phy;
                    step.error_at = int(number(w[i].substr(10)));
                    if (step.error_at >= int(step.bytes.size()))
                        throw std::runtime_error(path + " line " + std::to_string(line) + ": RX_ER past the frame end");
                } else if (w[i] == "clock_loss") step.error = RxError::ClockLoss;
                else if (w[i][0] == '@') step.label = w[i];
                else throw std::runtime_error(path + " line " + std::to_string(line) + ": unknown frame flag " + w[i]);
            }
        } else if (op == "end") {
            need(2);
            step.kind = Step::End;
            step.port = int(number(w[1]));
        } else if (op == "wait") {
            need(2);
            step.kind = Step::Wait;
            step.count = number(w[1]);
        } else if (op == "clock_stop" || op == "clock_start") {
            need(2);
            step.kind = op == "clock_stop" ? Step::ClockStop : Step::ClockStart;
            step.port = int(number(w[1]));
        } else if (op == "reset") {
            need(2);
            if (w[1] != "core") throw std::runtime_error(path + " line " + std::to_string(line) + ": only core reset");
            step.kind = Step::Reset;
        } else if (op == "scan") {
            need(2);
            if (w[1] == "pass") {
                step.kind = Step::ScanPass;
            } else {
                step.kind = Step::Scan;
                step.count = number(w[1]);
            }
        } else if (op == "fill") {
            need(5);
            step.kind = Step::Fill;
            step.slot = int(number(w[1]));
            step.first_seq = uint32_t(number(w[2]));
            step.records = int(number(w[3]));
            step.per_record = int(number(w[4]));
        } else if (op == "sequence") {
            need(3);
            step.kind = Step::Sequence;
            step.slot = int(number(w[1]));
            step.first_seq = uint32_t(number(w[2]));
        } else if (op == "include") {
            need(2);
            size_t slash = path.rfind('/');
            std::string dir = slash == std::string::npos ? "" : path.substr(0, slash + 1);
            Scenario inner = read_scenario(dir + w[1]);
            for (const Step& inner_step : inner.steps) s.steps.push_back(inner_step);
            continue;
        } else if (op == "expect") {
            need(3);
            step.kind = Step::Expect;
            step.words.assign(w.begin() + 1, w.end());
        } else {
            throw std::runtime_error(path + " line " + std::to_string(line) + ": unknown step " + op);
        }
        s.steps.push_back(step);
    }
    return s;
}

// Fill keys are chosen, not encrypted: key i lands in bucket i / 32 of every bank with tag i % 32,
// so 32 keys fill one bucket in each of the eight banks and 32,768 keys fill the table.
Bytes fill_cid(int index) {
    Key128 k;
    uint64_t bucket = uint64_t(index / 32), tag = uint64_t(index % 32);
    uint64_t high = siphash24(Topology::report_key(0).data(), reinterpret_cast<const uint8_t*>(&index), sizeof index);
    for (int bit = 0; bit < 128; bit++) {
        int value;
        if (bit < 80) value = int((bucket >> (bit % 10)) & 1);
        else if (bit < 99) value = int((tag >> (bit - 80)) & 1);
        else value = int((high >> (bit - 99)) & 1);
        if (value) k.b[15 - bit / 8] |= uint8_t(1 << (bit % 8));
    }
    Bytes cid(17);
    cid[0] = uint8_t(1 << 5 | 16);
    for (int i = 0; i < 16; i++) cid[1 + i] = k.b[i];
    return cid;
}

std::vector<Bytes> fill_frames(const Step& step) {
    std::vector<Bytes> frames;
    uint32_t seq = step.first_seq;
    int index = 0;
    for (int r = 0; r < step.records; r++) {
        Bytes first = fill_cid(index);
        for (int c = 0; c < step.per_record; c++, index++) {
            if (c == 0)
                frames.push_back(Topology::report(step.slot, 1, seq++, first, {}, 0x0a640000u + uint32_t(r), 5000));
            else
                frames.push_back(Topology::report(step.slot, 2, seq++, fill_cid(index), first, 0, 0));
        }
    }
    return frames;
}

namespace {

struct Checker {
    Model& model;
    ScenarioResult& result;

    void verdict(bool ok, const Step& step, const std::string& detail) {
        if (ok) {
            result.passed++;
            return;
        }
        result.failed++;
        std::string text = "line " + std::to_string(step.line) + ": expect";
        for (auto& w : step.words) text += " " + w;
        result.failures.push_back(text + " (" + detail + ")");
    }

    int frame_id(const std::string& label) {
        auto it = result.frame_ids.find(label);
        return it == result.frame_ids.end() ? -1 : it->second;
    }

    void expect(const Step& step) {
        const auto& w = step.words;
        if (w[0][0] == '@') {
            int id = frame_id(w[0]);
            if (id < 0) return verdict(false, step, "no such frame");
            const FrameFate& f = model.fates()[id];
            std::string what = w[1];
            if (what == "forward") {
                if (w.size() < 3) return verdict(false, step, "forward needs a port");
                return verdict(f.kind == FrameFate::Forwarded && !f.fcs_failed && f.out_port == int(number(w[2])), step,
                               "kind " + std::to_string(f.kind) + " port " + std::to_string(f.out_port) +
                                   " reason " + std::to_string(f.reason));
            }
            if (what == "drop") {
                if (w.size() < 3) return verdict(false, step, "drop needs a reason");
                int reason = drop_by_name(w[2]);
                if (reason < 0) return verdict(false, step, "unknown reason");
                return verdict(f.kind == FrameFate::Dropped && f.reason == reason, step,
                               "kind " + std::to_string(f.kind) + " reason " + drop_names[f.reason < 18 ? f.reason : 0]);
            }
            if (what == "aborted") {
                return verdict(f.kind == FrameFate::Forwarded && f.fcs_failed, step, "kind " + std::to_string(f.kind));
            }
            if (what == "ack") {
                if (w.size() < 3) return verdict(false, step, "ack needs a status");
                int status = status_by_name(w[2]);
                return verdict(f.kind == FrameFate::Report && f.ack_status == status && status >= 0, step,
                               "kind " + std::to_string(f.kind) + " status " +
                                   (f.ack_status >= 0 ? status_names[f.ack_status] : "none"));
            }
            if (what == "reply") return verdict(f.kind == FrameFate::Neighbour, step, "kind " + std::to_string(f.kind));
            return verdict(false, step, "unknown frame assertion");
        }
        if (w[0] == "counter") {
            if (w.size() < 3) return verdict(false, step, "counter needs a value");
            uint32_t got = model.read_reg(uint32_t(number(w[1])));
            return verdict(got == uint32_t(number(w[2])), step, "read " + std::to_string(got));
        }
        if (w[0] == "entries") {
            int got = model.table_entries();
            return verdict(got == int(number(w[1])), step, "table holds " + std::to_string(got));
        }
        if (w[0] == "records") {
            int got = model.records_in_use();
            return verdict(got == int(number(w[1])), step, "records in use " + std::to_string(got));
        }
        if (w[0] == "record") {
            if (w.size() < 4) return verdict(false, step, "record needs pointer, word and value");
            // a record named by a frame is the one that its ISSUE_NEW took
            int ptr;
            if (w[1][0] == '@') {
                int id = frame_id(w[1]);
                if (id < 0) return verdict(false, step, "no such frame");
                ptr = model.fates()[id].record;
                if (ptr < 0) return verdict(false, step, "the frame took no record");
            } else {
                ptr = int(number(w[1]));
            }
            uint64_t got = model.record_word(uint16_t(ptr), int(number(w[2])));
            char text[40];
            std::snprintf(text, sizeof text, "word 0x%09llx", static_cast<unsigned long long>(got));
            return verdict(got == number(w[3]), step, text);
        }
        if (w[0] == "output") {
            if (w.size() < 3) return verdict(false, step, "output needs a count");
            size_t got = model.expected(int(number(w[1]))).size();
            return verdict(got == number(w[2]), step, std::to_string(got) + " frames");
        }
        if (w[0] == "seq") {
            if (w.size() < 3) return verdict(false, step, "seq needs a value");
            uint32_t got = model.expected_sequence(int(number(w[1])));
            return verdict(got == uint32_t(number(w[2])), step, "next " + std::to_string(got));
        }
        verdict(false, step, "unknown assertion");
    }
};

}  // namespace

ScenarioResult run_scenario(const Scenario& scenario, Model& model) {
    ScenarioResult result;
    Checker checker{model, result};
    for (const Step& step : scenario.steps) {
        switch (step.kind) {
        case Step::Reg:
            model.write_reg(step.addr, step.data);
            break;
        case Step::Frame: {
            int id = int(model.fates().size());
            model.run_frame(step.port, step.bytes, step.error, step.hold);
            if (!step.label.empty()) result.frame_ids[step.label] = id;
            break;
        }
        case Step::End:
            model.release_frame(step.port);
            break;
        case Step::Wait:
            model.advance(step.count);
            break;
        case Step::ClockStop:
            model.on_clock_loss(step.port);
            break;
        case Step::ClockStart:
            break;
        case Step::Reset:
            model.reset_core();
            break;
        case Step::Scan:
            model.run_scan(int(step.count));
            break;
        case Step::ScanPass:
            model.run_scan_pass();
            break;
        case Step::Fill:
            for (const Bytes& f : fill_frames(step)) model.run_frame(Topology::server_port(step.slot), f);
            break;
        case Step::Sequence:
            model.force_sequence(step.slot, step.first_seq);
            break;
        case Step::Expect:
            checker.expect(step);
            break;
        }
        if (!model.last_error().empty()) {
            result.failed++;
            result.failures.push_back("line " + std::to_string(step.line) + ": model refused an event: " +
                                      model.last_error());
            return result;
        }
    }
    return result;
}

}  // namespace qlb
