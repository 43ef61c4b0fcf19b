// Scenario runner, event feed into the reference model, and output checking
#include <algorithm>
#include <climits>
#include <cstdarg>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <map>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <vector>

#include "crc32.h"
#include "verilated.h"
#if VM_COVERAGE
#include "verilated_cov.h"
#endif
#include "frames.h"
#include "qlb_model.h"
#include "scenario.h"

using namespace qlb;

namespace {

// actions for the SV runner, numbered as in tb_top.sv
enum Action {
    ACT_DONE = 0, ACT_REG = 1, ACT_READ = 2, ACT_WAIT = 3, ACT_SETTLE = 4, ACT_RESET = 5,
    ACT_BUCKET = 6, ACT_SCAN = 7, ACT_PEEK = 8, ACT_STATE = 9, ACT_FAST_SCAN = 11, ACT_MDIO_WAIT = 12,
    ACT_BLOCK = 13,
    // handled here, never returned
    ACT_FRAME = 100, ACT_CONTROL = 101, ACT_EXPECT = 102, ACT_LATENCY = 103, ACT_SCAN_PASS = 104,
    ACT_FAIL = 105, ACT_MAC_WINDOW = 106
};

enum ResetKind { RESET_CORE = 0, RESET_125 = 1, RESET_RX = 2, RESET_PIN = 3 };

enum RxFlag { F_PHY = 1, F_CLOCK_LOSS = 2, F_STOP = 4, F_START = 8, F_PAUSE = 16 };

constexpr uint32_t REG_SCAN_INTERVAL = 0x002D;
constexpr uint32_t REG_RPT_INDEX = 0x0058;
constexpr uint32_t REG_RPT_SEQ = 0x005E;
constexpr uint32_t REG_EVENTS = 0x08A0;
constexpr uint32_t REG_PORT_MAC = 0x0018;   // + 2p, high word first
constexpr int64_t WAIT_LIMIT = 3000000;   // core cycles a single wait may take in simulation
constexpr int LATE_GONE_LIMIT = 15;       // cycles from the next frame's word, or the raise, until a late request's parser goes on

// A TX MAC that starts a frame just before the reset reaches it puts the preamble on the wire up
// to three clk_125 cycles later, after the bench has seen the core reset. No frame starts within
// this time after a reset, because every reset lasts at least 2 us.
constexpr int64_t RESET_TX_LAG_PS = 100000;

struct RxItem {
    Bytes bytes;
    int flags = 0;
    int gap = 0;
    RxError error = RxError::None;
    int error_at = -1;
    std::string label;
    std::string latency;
};

struct Plan {
    int kind = ACT_DONE;
    int64_t a = 0, b = 0, c = 0;
    int port = 0;
    RxItem item;
    std::vector<std::string> words;
    std::string where;
};

struct Ev {
    enum Kind { Parse, Grant, FrameEnd, Link, GenLink, ReportIn, ClockLoss, Epoch, RegWrite, Neighbour } kind = Parse;
    int port = 0, a = 0, b = 0, c = 0;
    int64_t at_ps = 0;
    bool has_desc = false;
    int desc_cls = 0, desc_reason = 0;
};

struct Received {
    int port = 0;
    Bytes bytes;
    int errors = 0;
    int64_t first_ps = 0;
};

// where a frame was when a core reset landed
enum Place { ON_RX_WIRE = 0, IN_CARD = 1, ON_TX_WIRE = 2 };

// A frame that the last core reset met. Its outcome is free, but bounded: it leaves whole and
// good, leaves cut short with the inverted FCS, or is not seen at all.
struct Met {
    int id = -1;   // model frame, -1 for a generated frame or one the model never saw
    int in_port = 0, out_port = -1;
    int place = IN_CARD;
    std::string label;
    std::string outcome;   // empty while not seen
};

struct Pending {
    OutFrame frame;
    bool matched = false;
    std::vector<uint64_t> source_macs;   // source MACs it may also carry, from a PORT_MAC write in flight
};

// a frame of a latency class, for the rate figures
struct Measured {
    int port = 0;
    int64_t start_ps = 0;
    int out_port = -1;
    int64_t out_ps = -1;
};

// activity in one microsecond of simulated time
struct Bin {
    uint32_t reads = 0, writes = 0, turnarounds = 0, decisions = 0;
    uint32_t grants[4] = {};
};

struct Stat {
    int count = 0;
    double sum = 0, min = 1e30, max = 0;
    void add(double value) {
        count++;
        sum += value;
        min = std::min(min, value);
        max = std::max(max, value);
    }
};

struct Bench {
    Model model;
    std::string name;
    std::vector<Plan> plan;
    size_t next = 0;
    const Plan* current = nullptr;
    int passed = 0, failed = 0, messages = 0;
    bool backdoor_buckets = true;
    bool pins_only = false;   // a netlist: no observed signals, the model runs in its own order
    std::string latency_class;
    uint32_t scan_interval = 256;
    int reset_via = RESET_CORE;

    // RX side
    std::deque<RxItem> rx_queue[NUM_PORTS];
    RxItem rx_current[NUM_PORTS];
    std::map<int, int64_t> rx_start_ps;
    std::map<int, std::string> frame_class;
    std::map<std::string, int> labels;
    int ppm_base[NUM_PORTS] = {37, -81, 64, -12, 95, -55};

    // observed events, in clk_core order
    std::deque<Ev> events;
    std::deque<Ev> grants;
    bool desc_since_parse[NUM_PORTS] = {};
    int desc_cls[NUM_PORTS] = {}, desc_reason[NUM_PORTS] = {};
    uint64_t scan_decided = 0;
    std::deque<Ev> recent_grants;   // in decision order, for the race windows
    int windows_seen[2] = {};
    int join_peak = 0;
    int neighbours_picked = 0, neighbours_late = 0, late_gone_max = -1;
    bool mac_window[NUM_PORTS] = {};
    uint32_t mac_before[NUM_PORTS][2] = {};

    // TX side
    Bytes tx_bytes[NUM_PORTS];
    std::vector<Pending> pending[NUM_PORTS];
    std::vector<Received> unmatched;
    std::vector<std::pair<int, bool>> matched_frames;   // model frame id, good FCS
    int table_mismatches = 0, sram_mismatches = 0;
    int cut_short = 0;
    int reset_cut = 0;
    int settle_failures = 0;
    int emitted[NUM_PORTS] = {};
    int received[NUM_PORTS] = {};
    int64_t reset_start_ps = -1;
    bool at_reset(int64_t first_ps) const { return reset_start_ps >= 0 && first_ps <= reset_start_ps + RESET_TX_LAG_PS; }

    // frames in flight at the last core reset
    std::vector<Met> met;
    std::vector<Pending> met_outputs[NUM_PORTS];   // their expected outputs, each matched at most once
    std::vector<size_t> met_entry[NUM_PORTS];       // the entry of met for each
    size_t met_scan_from = 0;                        // frames before this one ended before the last reset
    std::vector<int> frame_port;                     // input port of each model frame
    int rx_on_wire[NUM_PORTS] = {-1, -1, -1, -1, -1, -1};   // frame between its SFD and its last byte
    struct Lost {
        int port;
        std::string label;
        int64_t at_ps;
    };
    std::vector<Lost> lost;   // frames whose SFD came while their RX domain was in reset
    int64_t now_ps = 0;
    std::map<std::string, Stat> latency;
    std::map<int, Measured> measured;
    std::vector<Bin> bins;
    int sram_last = 0, sram_idle = 0;
    bool live = false;   // register writes without settling first
    bool at_once = false;   // register accesses back to back, each tried once
    bool irq_watch = false;

    Bin& bin() {
        size_t at = size_t(now_ps / 1000000);
        if (bins.size() <= at) bins.resize(at + 1);
        return bins[at];
    }
    void figures();

    void check(bool ok, const char* format, ...) __attribute__((format(printf, 3, 4)));
    void model_result(bool ok, const char* what);
    void load(const std::string& path);
    void add_step(const Step& s, bool burst, const std::string& where);
    void directive(const std::vector<std::string>& w, const std::string& where, bool* burst);
    void pull();
    bool ready(const Ev& e, int* need_port);
    void feed(const Ev& e);
    void collect_expected();
    void match();
    bool match_met(const Received& got);
    void note_reset();
    void flush_at_reset();
    void in_flight(const Plan& p);
    bool quiet(int busy, std::string* why);
    void expect(const Plan& p);
    void note_windows(const Ev& e);
    int64_t record_of(const std::string& label);
    int finish();
};

Bench* bench = nullptr;

void Bench::check(bool ok, const char* format, ...) {
    if (ok) {
        passed++;
        return;
    }
    failed++;
    if (messages++ < 30) {
        char text[1200];
        va_list args;
        va_start(args, format);
        std::vsnprintf(text, sizeof text, format, args);
        va_end(args);
        std::printf("FAIL %s at %.3f us: %s\n", name.c_str(), double(now_ps) * 1e-6, text);
    }
}

void Bench::model_result(bool ok, const char* what) {
    if (ok && model.last_error().empty()) return;
    check(false, "model refused %s: %s", what, model.last_error().c_str());
    model.clear_error();
}

std::vector<std::string> split(const std::string& text) {
    std::istringstream in(text);
    std::vector<std::string> words;
    for (std::string w; in >> w;) words.push_back(w);
    return words;
}

uint64_t number(const std::string& text) { return std::stoull(text, nullptr, 0); }

// plan

// Testbench steps that the standalone model does not know are comments that
// start with "#tb", so that every case file still runs in qlb_run.
void Bench::directive(const std::vector<std::string>& w, const std::string& where, bool* burst) {
    Plan p;
    p.where = where;
    if (w.empty()) return;
    if (w[0] == "burst") {
        *burst = true;
        return;
    }
    if (w[0] == "live") {
        live = true;
        return;
    }
    if (w[0] == "at_once") {
        at_once = true;
        return;
    }
    if (w[0] == "irq") {
        irq_watch = true;
        return;
    }
    if (w[0] == "serial" || w[0] == "settle") {
        if (w[0] == "serial") *burst = false, live = false, at_once = false;
        p.kind = ACT_SETTLE;
    } else if (w[0] == "run" && w.size() >= 2) {
        // core cycles pass while queued frames keep flowing
        p.kind = ACT_WAIT;
        p.a = int64_t(number(w[1]));
    } else if (w[0] == "pause" && w.size() >= 3) {
        // the port idles for this many byte times, with its clock running or not
        p.kind = ACT_CONTROL;
        p.port = int(number(w[1]));
        p.item.flags = F_PAUSE;
        p.item.gap = int(number(w[2]));
    } else if ((w[0] == "block" || w[0] == "unblock") && w.size() >= 2) {
        // a testbench backdoor: the core stops or resumes taking words from the RX FIFO of a port
        p.kind = ACT_BLOCK;
        p.a = int64_t(number(w[1]));
        p.b = w[0] == "block";
        if (p.a < 0 || p.a >= NUM_PORTS) throw std::runtime_error(where + ": no port " + w[1]);
    } else if (w[0] == "window" && w.size() >= 2) {
        // the case must have made this race in the card at least once
        if (w[1] != "sibling_scan" && w[1] != "retire_scan")
            throw std::runtime_error(where + ": unknown race window " + w[1]);
        p.kind = ACT_EXPECT;
        p.words = {"window", w[1]};
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
    } else if ((w[0] == "free_mac" || w[0] == "fixed_mac") && w.size() >= 2) {
        // Between the two, a frame that leaves PORT may carry the port's old MAC, the new
        // high word with the old low word, or the new MAC, because the write is in flight
        p.kind = ACT_MAC_WINDOW;
        p.port = int(number(w[1]));
        p.a = w[0] == "free_mac";
    } else if (w[0] == "in_flight" && w.size() >= 4) {
        // the last core reset must have met this many frames on the RX wires, inside the card
        // and on the TX wires
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        p.kind = ACT_EXPECT;
        p.words = {"in_flight", w[1], w[2], w[3]};
    } else if (w[0] == "join_peak" && w.size() >= 2) {
        // the join must have held this many grants at once by here
        p.kind = ACT_EXPECT;
        p.words = {"join_peak", w[1]};
    } else if (w[0] == "latency" && w.size() >= 2) {
        p.kind = ACT_LATENCY;
        p.words = {w[1]};
    } else if (w[0] == "reset" && w.size() >= 2) {
        p.kind = ACT_RESET;
        if (w[1] == "125") p.a = RESET_125;
        else if (w[1] == "pin") p.a = RESET_PIN;
        else if (w[1] == "rx" && w.size() >= 3) p.a = RESET_RX, p.b = int64_t(number(w[2]));
        else throw std::runtime_error(where + ": unknown #tb reset");
    } else if (w[0] == "reset_via" && w.size() >= 2) {
        // the next "reset core" goes through clk_125 or the board reset pin
        reset_via = w[1] == "125" ? RESET_125 : w[1] == "pin" ? RESET_PIN : RESET_CORE;
        return;
    } else if (w[0] == "read" && w.size() >= 2) {
        // a register read whose value is compared with the model, and with a
        // given value where one follows
        if (!at_once) plan.push_back(Plan{ACT_WAIT, 128, 0, 0, 0, {}, {}, where});
        p.kind = ACT_EXPECT;
        p.words = {"counter", w[1], w.size() >= 3 && w[2][0] != '#' ? w[2] : "model"};
    } else if (w[0] == "gap" && w.size() >= 3) {
        // idle bytes after every later frame of a port
        p.kind = ACT_CONTROL;
        p.port = int(number(w[1]));
        p.item.gap = int(number(w[2]));
        p.item.flags = -1;
    } else {
        throw std::runtime_error(where + ": unknown #tb directive " + w[0]);
    }
    plan.push_back(p);
}

void Bench::add_step(const Step& s, bool burst, const std::string& where) {
    Plan p;
    p.where = where;
    switch (s.kind) {
    case Step::Reg:
        p.kind = (backdoor_buckets && !at_once && s.addr >= 0x1000 && s.addr < 0x2000) ? ACT_BUCKET : ACT_REG;
        p.a = s.addr;
        p.b = s.data;
        p.c = at_once;
        if (p.kind == ACT_REG && !live && !at_once) plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});

        // a write that starts an MDIO frame returns once MDIO_STATUS shows it done
        if (s.addr >= REG_MDIO_CTRL && s.addr < REG_MDIO_CTRL + 2 * MDIO_BUSES && !((s.addr - REG_MDIO_CTRL) & 1) &&
            (s.data >> 31)) {
            plan.push_back(p);
            p.kind = ACT_MDIO_WAIT;
            p.a = s.addr + 1;
        }
        break;
    case Step::Frame:
        p.kind = ACT_FRAME;
        p.port = s.port;
        p.item.bytes = s.bytes;
        p.item.error = s.error;
        p.item.label = s.label;
        p.item.error_at = s.error_at;
        if (s.error == RxError::Phy) p.item.flags |= F_PHY;
        if (s.error == RxError::ClockLoss) p.item.flags |= F_CLOCK_LOSS;
        plan.push_back(p);
        if (!burst) plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        return;
    case Step::End:
        return;
    case Step::Wait:
        p.kind = ACT_WAIT;
        p.a = int64_t(s.count);
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        if (p.a > WAIT_LIMIT) {
            p.kind = ACT_FAIL;
            p.words = {"wait of " + std::to_string(s.count) + " core cycles is past the simulation limit"};
        }
        break;
    case Step::ClockStop:
    case Step::ClockStart:
        p.kind = ACT_CONTROL;
        p.port = s.port;
        p.item.flags = s.kind == Step::ClockStop ? F_STOP : F_START;
        break;
    case Step::Reset:
        // under burst the reset meets the frames still on their way
        if (!burst) plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        p.kind = ACT_RESET;
        p.a = reset_via;
        reset_via = RESET_CORE;
        break;
    case Step::Scan:
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        p.kind = ACT_SCAN;
        p.a = int64_t(s.count);
        break;
    case Step::ScanPass:
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        p.kind = ACT_SCAN_PASS;
        break;
    case Step::Fill:
        for (const Bytes& frame : fill_frames(s)) {
            Plan f;
            f.kind = ACT_FRAME;
            f.port = s.slot == 0x5f ? 5 : s.slot + 1;
            f.item.bytes = frame;
            f.where = where;
            plan.push_back(f);
        }
        p.kind = ACT_SETTLE;
        break;
    case Step::Sequence: {
        // RPT_SEQ is writable: select the slot, then set its expected number
        Plan index;
        index.kind = ACT_REG;
        index.a = 0x0058;
        index.b = s.slot;
        index.where = where;
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        plan.push_back(index);
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        p.kind = ACT_REG;
        p.a = 0x005E;
        p.b = s.first_seq;
        break;
    }
    case Step::Expect:
        if (at_once) {
            p.kind = ACT_EXPECT;
            p.words = s.words;
            break;
        }
        plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, where});
        // a counter takes its pending events once a sweep of 92 cycles
        if (!s.words.empty() && s.words[0] == "counter") plan.push_back(Plan{ACT_WAIT, 128, 0, 0, 0, {}, {}, where});
        p.kind = ACT_EXPECT;
        p.words = s.words;
        break;
    }
    plan.push_back(p);
}

// Walks the top file beside read_scenario so that "#tb" lines keep their
// place between the steps, including those of included files.
void Bench::load(const std::string& path) {
    Scenario scenario = read_scenario(path);
    std::ifstream in(path);
    std::string text;
    size_t index = 0;
    int line = 0;
    bool burst = false;
    std::string dir = path.substr(0, path.rfind('/') + 1);
    while (std::getline(in, text)) {
        line++;
        std::string where = path + ":" + std::to_string(line);
        std::vector<std::string> w = split(text);
        if (w.empty()) continue;
        if (w[0] == "#tb") {
            directive(std::vector<std::string>(w.begin() + 1, w.end()), where, &burst);
            continue;
        }
        if (w[0][0] == '#') continue;
        size_t count = 1;
        if (w[0] == "include") count = read_scenario(dir + w[1]).steps.size();
        for (size_t i = 0; i < count && index < scenario.steps.size(); i++, index++)
            add_step(scenario.steps[index], burst, where);
    }
    plan.push_back(Plan{ACT_SETTLE, 0, 0, 0, 0, {}, {}, path + ":end"});

    // counters at the end: every drop reason and event, and the main port counts
    std::vector<uint32_t> counters;
    for (uint32_t r = 1; r <= 17; r++) counters.push_back(REG_DROP_COUNT + r);
    for (uint32_t e = 0; e < 16; e++) counters.push_back(REG_EVENTS + e);
    for (uint32_t p = 0; p < NUM_PORTS; p++)
        for (uint32_t k : {PC_RX_FRAMES, PC_FCS, PC_RUNT, PC_RX_OVERFLOW, PC_TX_FRAMES, PC_TX_BYTES, PC_TX_ABORT,
                           PC_CLOCK_LOSS})
            counters.push_back(REG_PORT_COUNT + 16 * p + k);
    for (uint32_t addr : counters) {
        Plan p;
        p.kind = ACT_EXPECT;
        p.words = {"counter", std::to_string(addr), "model"};
        p.where = path + ":end";
        plan.push_back(p);
    }
    plan.push_back(Plan{ACT_STATE, 0, 0, 0, 0, {}, {}, path + ":end"});
}

// event feed

bool Bench::ready(const Ev& e, int* need_port) {
    OpKind kind;
    *need_port = e.port;
    switch (e.kind) {
    case Ev::Grant:
        if (e.a == int(Source::Parser)) return model.pending_grant(Source::Parser, e.port, &kind);
        if (e.a == int(Source::Report)) {
            *need_port = -1;
            return model.pending_grant(Source::Report, 0, &kind);
        }
        *need_port = -1;
        return true;
    case Ev::FrameEnd: return model.pending_frame_end(e.port);
    case Ev::Link: return model.pending_link(e.port);
    case Ev::GenLink: return model.pending_gen_link(e.port);
    case Ev::ReportIn: return model.pending_report(e.port);
    default: return true;
    }
}

void Bench::feed(const Ev& e) {
    char what[160];
    static bool trace = std::getenv("TB_TRACE") != nullptr;
    if (trace)
        std::printf("trace %.3f us: event %d port %d %d %d %d desc %d granted in cycle %lld\n", double(now_ps) * 1e-6,
                    int(e.kind), e.port, e.a, e.b, e.c, int(e.has_desc), static_cast<long long>(e.at_ps / 12800));
    switch (e.kind) {
    case Ev::Parse: {
        ParseOutcome outcome = ParseOutcome(e.a);
        Drop reason = Drop(e.b);
        FrameClass cls = FrameClass::Any;
        if (e.has_desc) {
            check(outcome == ParseOutcome::Desc,
                  "port %d: a descriptor (class %d, reason %d) went to the arbiter but the parse event says "
                  "outcome %d reason %d", e.port, e.desc_cls, e.desc_reason, e.a, e.b);
            outcome = ParseOutcome::Desc;
            reason = Drop(e.desc_reason);
            if (e.desc_cls == int(FrameClass::Drop)) cls = FrameClass::Drop;
        } else {
            check(outcome != ParseOutcome::Desc, "port %d: parse event says descriptor, none was handed over", e.port);
        }
        std::snprintf(what, sizeof what, "parse on port %d outcome %d reason %d", e.port, int(outcome), int(reason));
        model_result(model.on_parse(e.port, outcome, reason, cls), what);
        break;
    }
    case Ev::Grant: {
        if (e.a == int(Source::Scanner)) scan_decided++;
        std::snprintf(what, sizeof what, "grant source %d port %d kind %d ptr %d", e.a, e.port, e.b, e.c);
        Ev noted = e;
        if (e.a == int(Source::Scanner)) noted.c = model.scan_location().pack();
        model_result(model.on_grant(Source(e.a), e.port, OpKind(e.b), uint16_t(e.c)), what);
        note_windows(noted);
        break;
    }
    case Ev::FrameEnd:
        std::snprintf(what, sizeof what, "frame end on port %d good %d", e.port, e.a);
        model_result(model.on_frame_end(e.port, e.a != 0), what);
        break;
    case Ev::Link:
        std::snprintf(what, sizeof what, "link of port %d queue full %d", e.port, e.a);
        model_result(model.on_link(e.port, e.a != 0), what);
        break;
    case Ev::GenLink:
        std::snprintf(what, sizeof what, "generated frame of %d bytes linked to port %d queue full %d", e.a, e.port, e.b);
        model_result(model.on_gen_link(e.port, e.a, e.b != 0), what);
        break;
    case Ev::ReportIn:
        std::snprintf(what, sizeof what, "report in on port %d busy %d", e.port, e.a);
        model_result(model.on_report_in(e.port, e.a != 0), what);
        break;
    case Ev::Neighbour:
        std::snprintf(what, sizeof what, "neighbour request of port %d %s", e.port, e.a ? "let go late" : "picked");
        model_result(model.on_neighbour_release(e.port, e.a != 0), what);
        break;
    case Ev::ClockLoss: model.on_clock_loss(e.port); break;
    case Ev::Epoch: model.set_epoch(uint16_t(e.a)); break;
    case Ev::RegWrite:
        model.write_reg(uint32_t(e.a), uint32_t(e.b));
        if (uint32_t(e.a) == REG_SCAN_INTERVAL) scan_interval = uint32_t(e.b) & 0xffff;
        break;
    }
}

// Prints the grants of the last 200 cycles before a decision that closed a
// race window, with their clk_core cycles, so that a run shows where it fell
void Bench::note_windows(const Ev& e) {
    static const char* kinds[] = {"FRAME", "ISSUE_NEW", "SIBLING_FIND", "SIBLING_ADD", "RETIRE_FIND",
                                  "RETIRE_DEL", "ACTIVE_PATH", "SCAN", "SCAN_DEL"};
    recent_grants.push_back(e);
    if (recent_grants.size() > 24) recent_grants.pop_front();
    int now[2] = {model.sibling_scan_windows(), model.retire_scan_windows()};
    for (int w = 0; w < 2; w++) {
        if (now[w] == windows_seen[w]) continue;
        windows_seen[w] = now[w];
        std::printf("window %s %d closed by %s ptr %d:\n", w ? "retire_scan" : "sibling_scan", now[w],
                    kinds[e.b % 9], e.c);
        for (const Ev& g : recent_grants) {
            if (g.a == int(Source::Parser) || g.at_ps < e.at_ps - 200 * 12800) continue;
            std::printf("  cycle %lld  %-12s %s %d\n", static_cast<long long>(g.at_ps / 12800), kinds[g.b % 9],
                        g.a == int(Source::Scanner) ? "location" : "ptr", g.c);
        }
    }
}

// A parse event can come after events that depend on it (the report unit
// takes a report, and the arbiter can grant a descriptor, before the parser's
// end stage signals the outcome), so a blocked event pulls the next parse
// event of its port forward. Nothing else is reordered.
void Bench::pull() {
    while (!events.empty()) {
        int need = -1;
        if (ready(events.front(), &need)) {
            Ev e = events.front();
            events.pop_front();
            feed(e);
            continue;
        }
        bool pulled = false;
        for (auto it = events.begin() + 1; it != events.end(); ++it) {
            if (it->kind == Ev::Parse && (need < 0 || it->port == need)) {
                Ev e = *it;
                events.erase(it);
                feed(e);
                pulled = true;
                break;
            }
        }
        if (!pulled) break;
    }
    collect_expected();
    match();
}

void Bench::collect_expected() {
    for (int o = 0; o < NUM_PORTS; o++) {
        OutFrame f;
        while (model.pop_expected(o, &f)) {
            Pending q{f, false, {}};
            if (mac_window[o]) {
                uint32_t hi = model.read_reg(REG_PORT_MAC + 2 * uint32_t(o)) & 0xffff;
                uint32_t lo = model.read_reg(REG_PORT_MAC + 2 * uint32_t(o) + 1);
                q.source_macs = {uint64_t(mac_before[o][0] & 0xffff) << 32 | mac_before[o][1],
                                 uint64_t(hi) << 32 | mac_before[o][1], uint64_t(hi) << 32 | lo};
            }
            pending[o].push_back(q);
            emitted[o]++;
        }
    }
}

bool same_data(const Bytes& a, const Bytes& b) {
    if (a.size() != b.size() || a.size() < 4) return false;
    return std::equal(a.begin(), a.end() - 4, b.begin());
}

// the same frame apart from a source MAC of the given set
bool same_but_source(const Pending& q, const Bytes& got) {
    const Bytes& want = q.frame.bytes;
    if (q.source_macs.empty() || want.size() != got.size() || want.size() < 16) return false;
    if (!std::equal(want.begin(), want.begin() + 6, got.begin()) || !std::equal(want.begin() + 12, want.end() - 4, got.begin() + 12))
        return false;
    uint64_t source = 0;
    for (int i = 6; i < 12; i++) source = source << 8 | got[size_t(i)];
    return std::find(q.source_macs.begin(), q.source_macs.end(), source) != q.source_macs.end();
}

// Order is free between inputs, kept within one input, and generated frames match as a set
void Bench::match() {
    for (size_t r = 0; r < unmatched.size();) {
        Received& got = unmatched[r];
        if (at_reset(got.first_ps)) {
            if (match_met(got)) unmatched.erase(unmatched.begin() + long(r));
            else r++;
            continue;
        }
        std::vector<Pending>& list = pending[got.port];
        int found = -1;
        for (size_t i = 0; i < list.size() && found < 0; i++) {
            if (list[i].matched || (!same_data(list[i].frame.bytes, got.bytes) && !same_but_source(list[i], got.bytes)))
                continue;
            bool blocked = false;
            if (list[i].frame.in_port != GENERATED) {
                for (size_t j = 0; j < i && !blocked; j++) {
                    const OutFrame& earlier = list[j].frame;
                    if (list[j].matched || earlier.in_port != list[i].frame.in_port) continue;
                    bool may_skip = earlier.may_fail ||
                                    (earlier.frame_id >= 0 && model.fates()[earlier.frame_id].fcs_failed);
                    if (!may_skip) blocked = true;
                }
            }
            if (!blocked) found = int(i);
        }
        // A frame whose input failed may also be cut short, if it ends with the
        // inverted FCS of what was sent
        bool cut = false;
        if (found < 0 && !fcs_good(got.bytes)) {
            Bytes data(got.bytes.begin(), got.bytes.end() - 4);
            uint32_t crc = ~crc32(data.data(), data.size());
            bool inverted_own = true;
            for (int k = 0; k < 4; k++) inverted_own &= got.bytes[data.size() + size_t(k)] == uint8_t(crc >> (8 * k));
            for (size_t i = 0; i < list.size() && found < 0 && inverted_own; i++) {
                const OutFrame& f = list[i].frame;
                bool failing = f.may_fail || (f.frame_id >= 0 && model.fates()[f.frame_id].fcs_failed);
                if (!list[i].matched && failing && f.bytes.size() > got.bytes.size() &&
                    std::equal(data.begin(), data.end(), f.bytes.begin()))
                    found = int(i);
            }
            cut = found >= 0;
        }
        if (found < 0) {
            r++;
            continue;
        }
        if (cut) {
            Pending& hit = list[size_t(found)];
            hit.matched = true;
            cut_short++;
            if (hit.frame.frame_id >= 0) matched_frames.push_back({hit.frame.frame_id, false});
            unmatched.erase(unmatched.begin() + long(r));
            continue;
        }
        Pending& hit = list[size_t(found)];
        hit.matched = true;
        Bytes want = hit.frame.bytes;
        if (!same_data(want, got.bytes)) {
            // a source MAC of the free set: the FCS is judged on what was sent
            want.assign(got.bytes.begin(), got.bytes.end() - 4);
            append_fcs(want);
        }
        bool good = std::equal(want.end() - 4, want.end(), got.bytes.end() - 4);
        bool inverted = true;
        for (int k = 0; k < 4; k++) inverted &= uint8_t(~want[want.size() - 4 + k]) == got.bytes[got.bytes.size() - 4 + k];
        check(good || inverted, "port %d: frame of %zu bytes from input %d ends with an FCS that is neither right nor inverted",
              got.port, got.bytes.size(), hit.frame.in_port);
        check(hit.frame.frame_id >= 0 || good, "port %d: generated frame with a bad FCS", got.port);
        if (hit.frame.frame_id >= 0) {
            matched_frames.push_back({hit.frame.frame_id, good});
            auto start = rx_start_ps.find(hit.frame.frame_id);
            auto cls = frame_class.find(hit.frame.frame_id);
            if (start != rx_start_ps.end() && cls != frame_class.end())
                latency[cls->second].add(double(got.first_ps - start->second) * 1e-3);
            auto m = measured.find(hit.frame.frame_id);
            if (m != measured.end()) {
                m->second.out_port = got.port;
                m->second.out_ps = got.first_ps;
            }
        }
        unmatched.erase(unmatched.begin() + long(r));
    }

    // Matched entries only slow the search down on long runs
    for (auto& list : pending) {
        if (list.size() < 512) continue;
        list.erase(std::remove_if(list.begin(), list.end(), [](const Pending& q) { return q.matched; }), list.end());
    }
}

// What a reset leaves of a frame on the wire: a prefix of its data, padded with zeros to 60 bytes
bool reset_cut_of(const Bytes& want, const Bytes& data) {
    size_t length = want.size() - 4;
    if (data.size() < 60 || data.size() > length) return false;
    size_t same = 0;
    while (same < data.size() && data[same] == want[same]) same++;
    if (same == data.size()) return true;
    return data.size() == 60 && std::all_of(data.begin() + long(same), data.end(), [](uint8_t b) { return b == 0; });
}

// A frame that was on a TX wire when the last core reset landed
bool Bench::match_met(const Received& got) {
    std::vector<Pending>& list = met_outputs[got.port];
    Bytes data(got.bytes.begin(), got.bytes.end() - 4);
    bool good = fcs_good(got.bytes);
    uint32_t crc = ~crc32(data.data(), data.size());
    bool inverted = true;
    for (int k = 0; k < 4; k++) inverted &= got.bytes[data.size() + size_t(k)] == uint8_t(crc >> (8 * k));
    for (size_t i = 0; i < list.size(); i++) {
        if (list[i].matched) continue;
        bool whole = good && (same_data(list[i].frame.bytes, got.bytes) || same_but_source(list[i], got.bytes));
        if (!whole && !(inverted && reset_cut_of(list[i].frame.bytes, data))) continue;
        list[i].matched = true;
        Met& m = met[met_entry[got.port][i]];
        m.place = ON_TX_WIRE;
        m.outcome = whole ? "left whole" : "cut after " + std::to_string(data.size()) + " of " +
                                               std::to_string(list[i].frame.bytes.size() - 4) + " bytes";
        return true;
    }
    return false;
}

// An event that waits for a parse event, which the parser in reset will never send, is fed with
// the model's own parse, so that every frame that the card linked has its expected output
void Bench::flush_at_reset() {
    while (!events.empty()) {
        pull();
        int port = -1;
        if (events.empty() || ready(events.front(), &port)) continue;
        ParseOutcome outcome;
        Drop reason;
        FrameClass cls;
        if (port < 0 || !model.own_parse(port, &outcome, &reason, &cls)) break;
        Ev e;
        e.kind = Ev::Parse;
        e.port = port;
        e.a = int(outcome);
        e.b = int(reason);
        e.has_desc = outcome == ParseOutcome::Desc;
        e.desc_cls = int(cls);
        e.desc_reason = int(reason);
        if (std::getenv("TB_TRACE")) std::printf("trace at the reset: parse of port %d from the model\n", port);
        feed(e);
    }
}

// Takes stock of the frames in flight as a core reset lands, and moves their expected outputs aside
void Bench::note_reset() {
    if (std::getenv("TB_TRACE")) {
        for (const Ev& e : events)
            std::printf("trace at the reset: event %d port %d %d %d %d left\n", int(e.kind), e.port, e.a, e.b, e.c);
        for (const Ev& e : grants)
            std::printf("trace at the reset: grant source %d port %d kind %d undecided\n", e.a, e.port, e.b);
        for (int o = 0; o < NUM_PORTS; o++)
            if (!tx_bytes[o].empty()) std::printf("trace at the reset: %zu bytes on TX wire %d\n", tx_bytes[o].size(), o);
    }
    met.clear();
    std::map<int, size_t> entry;
    auto add = [&](int id, int in_port, int place) {
        Met m;
        m.id = id;
        m.in_port = in_port;
        m.place = place;
        met.push_back(m);
        if (id >= 0) entry[id] = met.size() - 1;
        return met.size() - 1;
    };
    for (int p = 0; p < NUM_PORTS; p++)
        if (rx_on_wire[p] >= 0) add(rx_on_wire[p], p, ON_RX_WIRE);

    // every frame since the previous reset that the card has not finished
    std::set<int> left;
    for (auto& m : matched_frames) left.insert(m.first);
    const std::vector<FrameFate>& fates = model.fates();
    for (size_t id = met_scan_from; id < fates.size(); id++) {
        const FrameFate& f = fates[id];
        bool open = f.kind == FrameFate::Pending ||
                    (f.kind == FrameFate::Forwarded && !f.fcs_failed && !left.count(int(id))) ||
                    (f.kind == FrameFate::Report && f.ack_status < 0);
        if (open && !entry.count(int(id))) add(int(id), id < frame_port.size() ? frame_port[id] : -1, IN_CARD);
    }
    met_scan_from = fates.size();

    for (int o = 0; o < NUM_PORTS; o++) {
        met_outputs[o].clear();
        met_entry[o].clear();
        for (Pending& q : pending[o]) {
            if (q.matched) continue;
            auto it = entry.find(q.frame.frame_id);
            size_t index = it != entry.end() ? it->second : add(q.frame.frame_id, q.frame.in_port, IN_CARD);
            met[index].out_port = o;
            met_outputs[o].push_back(q);
            met_entry[o].push_back(index);
        }
    }
    for (auto& [label, id] : labels)
        if (entry.count(id)) met[entry[id]].label = label;
}

// The last core reset met at least the given number of frames in each place
void Bench::in_flight(const Plan& p) {
    static const char* places[] = {"on an RX wire", "inside the card", "on a TX wire"};
    int count[3] = {};
    std::vector<Met> all = met;

    // a frame lost in its preamble can come a few ns before the bench sees the reset
    for (const Lost& l : lost) {
        if (reset_start_ps < 0 || l.at_ps < reset_start_ps - 1000000) continue;
        Met m;
        m.in_port = l.port;
        m.place = ON_RX_WIRE;
        m.label = l.label;
        all.push_back(m);
    }
    std::printf("reset at %.3f us met %zu frames in flight\n", double(reset_start_ps) * 1e-6, all.size());
    for (const Met& m : all) {
        count[m.place]++;
        std::string from = m.in_port == GENERATED ? "generated" : "from port " + std::to_string(m.in_port);
        std::string to = m.out_port >= 0 ? " to port " + std::to_string(m.out_port) : "";
        std::printf("  frame %d %s %s%s %s: %s\n", m.id, m.label.empty() ? "-" : m.label.c_str(), from.c_str(),
                    to.c_str(), places[m.place], m.outcome.empty() ? "not seen" : m.outcome.c_str());
    }
    int want[3];
    for (int k = 0; k < 3; k++) want[k] = int(number(p.words[size_t(k) + 1]));
    check(reset_start_ps >= 0 && count[0] >= want[0] && count[1] >= want[1] && count[2] >= want[2],
          "%s: the reset met %d frames on the RX wires, %d inside the card and %d on the TX wires, not at least %d, %d "
          "and %d", p.where.c_str(), count[0], count[1], count[2], want[0], want[1], want[2]);
}

bool Bench::quiet(int busy, std::string* why) {
    std::ostringstream text;
    for (int p = 0; p < NUM_PORTS; p++) {
        if (!rx_queue[p].empty() || ((busy >> p) & 1)) text << " RX" << p << " sending";
        if (model.pending_parse(p)) text << " parse" << p;
        OpKind kind;
        if (model.pending_grant(Source::Parser, p, &kind)) text << " descriptor" << p;
        if (model.pending_frame_end(p)) text << " end" << p;
        if (model.pending_link(p)) text << " link" << p;
        if (model.pending_report(p)) text << " report" << p;
        if (model.pending_neighbour(p)) text << " neighbour" << p;
        for (const Pending& q : pending[p]) {
            bool may_skip = q.frame.may_fail || (q.frame.frame_id >= 0 && model.fates()[q.frame.frame_id].fcs_failed);
            if (!q.matched && !may_skip) {
                text << " output" << p;
                break;
            }
        }
    }
    OpKind kind;
    if (model.pending_grant(Source::Report, 0, &kind)) text << " report-op";
    if (model.pending_grant(Source::Followup, 0, &kind)) text << " follow-up";
    if (!events.empty()) {
        const Ev& e = events.front();
        text << " events(" << events.size() << ", head kind " << int(e.kind) << " port " << e.port << " " << e.a << " "
             << e.b << ")";
    }
    for (const Ev& g : grants)
        if (g.a != int(Source::Scanner)) {
            text << " undecided grants";
            break;
        }
    if (!unmatched.empty()) text << " unmatched output";
    *why = text.str();
    return why->empty();
}

// the record that a frame's ISSUE_NEW took, or -1 after a failed check
int64_t Bench::record_of(const std::string& label) {
    const char* at = current->where.c_str();
    auto it = labels.find(label);
    if (it == labels.end()) {
        check(false, "%s: no frame %s", at, label.c_str());
        return -1;
    }
    int ptr = model.fates()[it->second].record;
    if (ptr < 0) check(false, "%s: frame %s took no record", at, label.c_str());
    return ptr;
}

// assertions of the case file, checked against the model and, where the
// card shows the same value, against the card as well
void Bench::expect(const Plan& p) {
    const auto& w = p.words;
    const char* at = p.where.c_str();
    if (w[0][0] == '@') {
        auto it = labels.find(w[0]);
        if (it == labels.end()) return check(false, "%s: no frame %s", at, w[0].c_str());
        const FrameFate& f = model.fates()[it->second];
        const std::string& what = w[1];
        if (what == "forward") {
            int port = int(number(w[2]));
            bool seen = false;
            for (auto& m : matched_frames) seen |= m.first == it->second && m.second;
            check(f.kind == FrameFate::Forwarded && !f.fcs_failed && f.out_port == port && seen,
                  "%s: %s forward %d, model kind %d port %d reason %d, received %d", at, w[0].c_str(), port,
                  int(f.kind), f.out_port, int(f.reason), int(seen));
        } else if (what == "drop") {
            int reason = drop_by_name(w[2]);
            check(f.kind == FrameFate::Dropped && f.reason == reason, "%s: %s drop %s, model kind %d reason %d", at,
                  w[0].c_str(), w[2].c_str(), int(f.kind), int(f.reason));
        } else if (what == "aborted") {
            check(f.kind == FrameFate::Forwarded && f.fcs_failed, "%s: %s aborted, model kind %d", at, w[0].c_str(),
                  int(f.kind));
        } else if (what == "ack") {
            int status = status_by_name(w[2]);
            check(f.kind == FrameFate::Report && f.ack_status == status, "%s: %s ack %s, model kind %d status %d", at,
                  w[0].c_str(), w[2].c_str(), int(f.kind), f.ack_status);
        } else if (what == "reply") {
            check(f.kind == FrameFate::Neighbour, "%s: %s reply, model kind %d", at, w[0].c_str(), int(f.kind));
        } else {
            check(false, "%s: unknown frame assertion %s", at, what.c_str());
        }
        return;
    }
    if (w[0] == "in_flight") return in_flight(p);
    if (w[0] == "join_peak") {
        std::printf("join peak: %d grants in flight\n", join_peak);
        check(join_peak >= int(number(w[1])), "%s: the join held at most %d grants, not %s", at, join_peak,
              w[1].c_str());
        return;
    }
    if (w[0] == "window") {
        int count = w[1] == "sibling_scan" ? model.sibling_scan_windows() : model.retire_scan_windows();
        std::printf("window %s: %d hit\n", w[1].c_str(), count);
        check(count > 0, "%s: no decision fell in the %s window", at, w[1].c_str());
        return;
    }
    if (w[0] == "output") {
        int port = int(number(w[1]));
        check(emitted[port] == int(number(w[2])), "%s: output %d expected %s, model %d", at, port, w[2].c_str(),
              emitted[port]);
        return;
    }
    check(false, "%s: assertion %s reached the model-only path", at, w[0].c_str());
}

// Rates over the measured frames, from the first start of one to the last,
// and SRAM and operation counts over the whole microseconds in that window
void Bench::figures() {
    if (measured.empty()) return;
    int64_t first = INT64_MAX, last = 0;
    int64_t in_first[NUM_PORTS], in_last[NUM_PORTS], out_first[NUM_PORTS], out_last[NUM_PORTS];
    int in_count[NUM_PORTS] = {}, out_count[NUM_PORTS] = {};
    double worst[NUM_PORTS] = {};
    for (int p = 0; p < NUM_PORTS; p++) in_first[p] = out_first[p] = INT64_MAX, in_last[p] = out_last[p] = 0;
    int forwarded = 0, dropped = 0, aborted = 0, open = 0;
    std::map<int, int> reasons;
    for (auto& [id, m] : measured) {
        first = std::min(first, m.start_ps);
        last = std::max(last, m.start_ps);
        in_count[m.port]++;
        in_first[m.port] = std::min(in_first[m.port], m.start_ps);
        in_last[m.port] = std::max(in_last[m.port], m.start_ps);
        if (m.out_port >= 0) {
            out_count[m.out_port]++;
            out_first[m.out_port] = std::min(out_first[m.out_port], m.out_ps);
            out_last[m.out_port] = std::max(out_last[m.out_port], m.out_ps);
            worst[m.port] = std::max(worst[m.port], double(m.out_ps - m.start_ps) * 1e-3);
        }
        const FrameFate& f = model.fates()[size_t(id)];
        if (f.kind == FrameFate::Forwarded && !f.fcs_failed) forwarded++;
        else if (f.kind == FrameFate::Forwarded) aborted++;
        else if (f.kind == FrameFate::Dropped) dropped++, reasons[int(f.reason)]++;
        else open++;
    }
    auto rate = [](int count, int64_t from, int64_t to) {
        return count > 1 && to > from ? double(count - 1) / (double(to - from) * 1e-12) * 1e-6 : 0.0;
    };
    double in_total = 0, out_total = 0;
    std::printf("figure window %.3f %.3f us\n", double(first) * 1e-6, double(last) * 1e-6);
    for (int p = 0; p < NUM_PORTS; p++) {
        double in = rate(in_count[p], in_first[p], in_last[p]), out = rate(out_count[p], out_first[p], out_last[p]);
        in_total += in;
        out_total += out;
        std::printf("figure port %d in %d %.6f Mpps out %d %.6f Mpps worst %.1f ns\n", p, in_count[p], in, out_count[p],
                    out, worst[p]);
    }
    std::printf("figure rate in %.6f out %.6f Mpps\n", in_total, out_total);
    std::printf("figure fates %zu measured %d forwarded %d dropped %d aborted %d undecided\n", measured.size(), forwarded,
                dropped, aborted, open);
    for (auto& [reason, count] : reasons) std::printf("figure drop reason %d %d\n", reason, count);

    Bin sum;
    size_t from = size_t((first + 999999) / 1000000), to = size_t(last / 1000000);
    for (size_t i = from; i < to && i < bins.size(); i++) {
        sum.reads += bins[i].reads;
        sum.writes += bins[i].writes;
        sum.turnarounds += bins[i].turnarounds;
        sum.decisions += bins[i].decisions;
        for (int k = 0; k < 4; k++) sum.grants[k] += bins[i].grants[k];
    }
    double seconds = to > from ? double(to - from) * 1e-6 : 0;
    double per = seconds > 0 ? 1e-6 / seconds : 0;
    std::printf("figure sram %u reads %u writes %u turnarounds in %.0f us, words %.3f M/s, bus cycles %.3f M/s\n",
                sum.reads, sum.writes, sum.turnarounds, seconds * 1e6, (sum.reads + sum.writes) * per,
                (sum.reads + sum.writes + sum.turnarounds) * per);
    std::printf("figure grants parser %.3f report %.3f followup %.3f scanner %.3f M/s, decisions %.3f M/s\n",
                sum.grants[0] * per, sum.grants[1] * per, sum.grants[2] * per, sum.grants[3] * per, sum.decisions * per);
    static const char* ack_names[] = {"applied", "repeat", "unknown", "exists", "full", "ambiguous", "no_record",
                                      "count_full"};
    std::map<int, int> acks;
    for (const FrameFate& f : model.fates())
        if (f.kind == FrameFate::Report) acks[f.ack_status]++;
    std::printf("figure acks");
    for (auto& [status, count] : acks) std::printf(" %s %d", status >= 0 && status < 8 ? ack_names[status] : "none", count);
    std::printf("\n");
    std::printf("figure model entries %d records %d\n", model.table_entries(), model.records_in_use());
    std::printf("figure simulated %.3f us\n", double(now_ps) * 1e-6);
}

int Bench::finish() {
    for (int o = 0; o < NUM_PORTS; o++) {
        for (const Pending& q : pending[o]) {
            if (q.matched) continue;
            bool may_skip = q.frame.may_fail || (q.frame.frame_id >= 0 && model.fates()[q.frame.frame_id].fcs_failed);
            check(may_skip, "port %d: expected frame of %zu bytes from input %d (frame %d) never came", o,
                  q.frame.bytes.size(), q.frame.in_port, q.frame.frame_id);
        }
    }
    for (const Received& r : unmatched) {
        check(false, "port %d: frame of %zu bytes from %.3f us matches no expected frame%s (%s FCS)", r.port,
              r.bytes.size(), double(r.first_ps) * 1e-6,
              at_reset(r.first_ps) ? " in flight at the reset" : "",
              fcs_good(r.bytes) ? "good" : "bad");
        if (!std::getenv("TB_TRACE")) continue;
        for (const Pending& q : pending[r.port]) {
            if (q.matched || q.frame.bytes.size() != r.bytes.size()) continue;
            for (size_t i = 0; i < r.bytes.size(); i++)
                if (r.bytes[i] != q.frame.bytes[i]) std::printf("  byte %zu: sent %02x, model %02x\n", i, r.bytes[i], q.frame.bytes[i]);
        }
    }
    for (auto& m : matched_frames) {
        bool failed_in = model.fates()[m.first].fcs_failed;
        check(!(m.second && failed_in), "frame %d ended bad at its input but left with a good FCS", m.first);
        check(m.second || failed_in, "frame %d ended good but left with an inverted FCS", m.first);
    }
    check(events.empty(), "%zu observed events could not be fed to the model", events.size());
    for (int p = 0; p < NUM_PORTS; p++)
        check(!model.pending_neighbour(p), "port %d: a neighbour request and its release were never paired", p);
    if (neighbours_picked || neighbours_late)
        std::printf("neighbour requests: %d picked, %d let go late, parser on at most %d cycles after the next word\n",
                    neighbours_picked, neighbours_late, late_gone_max);
    int undecided = 0;
    for (const Ev& g : grants) undecided += g.a != int(Source::Scanner);
    check(undecided == 0, "%d grants never reached a record manager decision", undecided);

    for (auto& [cls, s] : latency) {
        std::printf("latency %-10s %4d frames  min %7.1f ns  mean %7.1f ns  max %7.1f ns\n", cls.c_str(), s.count, s.min,
                    s.sum / std::max(1, s.count), s.max);
        if (cls != "loaded") check(s.max <= 4000.0, "latency %s: %.1f ns is past the 4 us bound", cls.c_str(), s.max);
    }
    figures();
    if (cut_short) std::printf("%d frames from failed inputs were cut short with an inverted FCS\n", cut_short);
    if (reset_cut) std::printf("%d frames on the wire met a core reset and are not counted\n", reset_cut);
    for (int o = 0; o < NUM_PORTS; o++)
        if (emitted[o] || received[o]) std::printf("output %d: %d expected, %d received\n", o, emitted[o], received[o]);
    std::printf("%s: %d passed, %d failed\n", name.c_str(), passed, failed);
    return failed;
}

}  // namespace

// DPI layer

extern "C" {

int tb_finish();

int tb_init(const char* scenario, int backdoor, int pins_only) {
    bench = new Bench;
    bench->name = scenario;
    bench->backdoor_buckets = backdoor != 0;
    bench->pins_only = pins_only != 0;
    bench->model.set_wire_reports(true);
    bench->model.set_gen_links(pins_only == 0);
    bench->model.set_neighbour_releases(pins_only == 0);
    try {
        bench->load(scenario);
    } catch (const std::exception& error) {
        std::printf("FAIL %s: %s\n", scenario, error.what());
        bench->failed++;
        return 1;
    }
    return 0;
}

void tb_time(long long now_ps) { bench->now_ps = now_ps; }

// next action for the SV runner; steps that need no pins run here
int tb_next_step(long long* a, long long* b, long long* c) {
    Bench& t = *bench;
    *a = *b = *c = 0;
    while (t.next < t.plan.size()) {
        const Plan& p = t.plan[t.next++];
        t.current = &p;
        switch (p.kind) {
        case ACT_FRAME: {
            RxItem item = p.item;
            item.latency = t.latency_class;
            t.rx_queue[p.port].push_back(item);
            continue;
        }
        case ACT_CONTROL:
            t.rx_queue[p.port].push_back(p.item);
            continue;
        case ACT_MAC_WINDOW:
            t.pull();
            t.mac_window[p.port] = p.a != 0;
            t.mac_before[p.port][0] = t.model.read_reg(REG_PORT_MAC + 2 * uint32_t(p.port));
            t.mac_before[p.port][1] = t.model.read_reg(REG_PORT_MAC + 2 * uint32_t(p.port) + 1);
            continue;
        case ACT_LATENCY:
            t.latency_class = p.words[0] == "none" ? "" : p.words[0];
            continue;
        case ACT_FAIL:
            t.check(false, "%s: not runnable: %s", p.where.c_str(), p.words[0].c_str());
            continue;
        case ACT_SCAN_PASS: {
            // the scanner runs at one entry a cycle for the pass, then at its old interval
            Location loc = t.model.scan_location();
            int left = NUM_RECORDS - Location{loc.bank, loc.bucket, loc.way}.pack();
            *a = int64_t(t.scan_decided) + left;
            *b = t.scan_interval;
            return ACT_FAST_SCAN;
        }
        case ACT_EXPECT: {
            const auto& w = p.words;
            if (w[0] == "counter") {
                *a = int64_t(number(w[1]));
                return ACT_READ;
            }
            if (w[0] == "entries") {
                *a = REG_EVENTS + EV_ENTRIES;
                return ACT_READ;
            }
            if (w[0] == "records") {
                *a = REG_EVENTS + EV_RECORDS;
                return ACT_READ;
            }
            if (w[0] == "seq") {
                *a = REG_RPT_SEQ;
                *b = int64_t(number(w[1]));
                *c = 1;
                return ACT_READ;
            }
            if (w[0] == "record") {
                int64_t ptr = w[1][0] == '@' ? t.record_of(w[1]) : int64_t(number(w[1]));
                if (ptr < 0) continue;
                *a = (ptr << 3) | int64_t(number(w[2]));
                return ACT_PEEK;
            }
            t.expect(p);
            continue;
        }
        case ACT_BUCKET:
            t.model.write_reg(uint32_t(p.a), uint32_t(p.b));
            *a = p.a - 0x1000;
            *b = p.b & 0xff;
            return ACT_BUCKET;
        case ACT_SCAN:
            *a = int64_t(t.scan_decided) + p.a;
            return ACT_SCAN;
        case ACT_RESET:
            if (p.a == RESET_PIN) t.model.reset_management();
            *a = p.a;
            *b = p.b;
            return ACT_RESET;
        default:
            *a = p.a;
            *b = p.b;
            *c = p.c;
            return p.kind;
        }
    }
    return ACT_DONE;
}

const char* tb_step_where() { return bench->current ? bench->current->where.c_str() : ""; }

void tb_reg_done(int addr, int data, int status, int tries) {
    Bench& t = *bench;
    t.check(status == 0xA5, "%s: write of 0x%08x to 0x%04x answered 0x%02x after %d tries", tb_step_where(),
            unsigned(data), unsigned(addr), unsigned(status), tries);
    // The write joins the observed events, so that an operation the card saw before it, but
    // whose event still waits for its parse event, is decided with the old value
    if (status == 0xA5) {
        Ev e;
        e.kind = Ev::RegWrite;
        e.a = addr;
        e.b = data;
        t.events.push_back(e);
        t.pull();
    }
}

// register read of an assertion: the card's value against the model's and the file's
void tb_read_done(int addr, int status, int data) {
    Bench& t = *bench;
    const Plan& p = *t.current;
    const auto& w = p.words;
    uint32_t value = uint32_t(data);
    uint32_t model_value;
    if (w[0] == "seq") model_value = t.model.expected_sequence(int(number(w[1])));
    else model_value = t.model.read_reg(uint32_t(addr));
    t.check(status == 0xA5, "%s: read of 0x%04x answered 0x%02x", p.where.c_str(), unsigned(addr), unsigned(status));
    t.check(value == model_value, "%s: register 0x%04x reads 0x%08x, model 0x%08x", p.where.c_str(), unsigned(addr),
            value, model_value);
    if (w.size() >= 3 && w[2] != "model" && (w[0] == "counter" || w[0] == "seq"))
        t.check(model_value == uint32_t(number(w[2])), "%s: expect %s %s %s, model 0x%08x", p.where.c_str(), w[0].c_str(),
                w[1].c_str(), w[2].c_str(), model_value);
    if (w[0] == "entries" || w[0] == "records") {
        int want = int(number(w[1]));
        int got = w[0] == "entries" ? t.model.table_entries() : t.model.records_in_use();
        t.check(got == want, "%s: expect %s %d, model %d", p.where.c_str(), w[0].c_str(), want, got);
    }
}

void tb_peek_done(long long addr, long long value) {
    Bench& t = *bench;
    const Plan& p = *t.current;
    uint64_t model_value = t.model.record_word(uint16_t(addr >> 3), int(addr & 7));
    t.check(uint64_t(value) == model_value, "%s: SRAM word 0x%05llx holds 0x%09llx, model 0x%09llx", p.where.c_str(),
            addr, static_cast<unsigned long long>(value), static_cast<unsigned long long>(model_value));
    t.check(model_value == number(p.words[3]), "%s: expect record, model 0x%09llx", p.where.c_str(),
            static_cast<unsigned long long>(model_value));
}

int tb_quiet(int busy) {
    std::string why;
    bench->pull();
    return bench->quiet(busy, &why) ? 1 : 0;
}

// Once the card and the model disagree on what is pending, later steps only
// repeat the first failure, so the run stops after three
void tb_settle_failed(int busy) {
    std::string why;
    bench->quiet(busy, &why);
    bench->check(false, "%s: the card did not settle:%s", tb_step_where(), why.c_str());
    if (++bench->settle_failures >= 3) {
        bench->check(false, "stopped after three steps that did not settle");
        tb_finish();
    }
}

long long tb_scan_grants() { return (long long)bench->scan_decided; }

// final state, one table way or SRAM word a call, judged as one check each
void tb_state_entry(int bank, int bucket, int way, long long value) {
    Bench& t = *bench;
    uint64_t want = t.model.table_entry(bank, bucket, way).pack();
    if (uint64_t(value) == want) return;
    if (t.table_mismatches++ < 5)
        std::printf("table bank %d bucket %d way %d holds 0x%09llx, model 0x%09llx\n", bank, bucket, way,
                    static_cast<unsigned long long>(value), static_cast<unsigned long long>(want));
}

void tb_state_word(int addr, long long value) {
    Bench& t = *bench;
    uint64_t want = t.model.record_word(uint16_t(addr >> 3), addr & 7);
    if (uint64_t(value) == want) return;
    if (t.sram_mismatches++ < 5)
        std::printf("SRAM word 0x%05x holds 0x%09llx, model 0x%09llx\n", addr, static_cast<unsigned long long>(value),
                    static_cast<unsigned long long>(want));
}

void tb_state_done() {
    Bench& t = *bench;
    t.check(t.table_mismatches == 0, "%d table ways differ from the model", t.table_mismatches);
    t.check(t.sram_mismatches == 0, "%d SRAM words differ from the model", t.sram_mismatches);
}

// the tally is the last line, and the exit status follows it
int tb_finish() {
    int failed = bench->finish();
    std::fflush(stdout);
#if VM_COVERAGE
    // the run ends here rather than at $finish, so the coverage file is written here
    VerilatedContext* context = Verilated::threadContextp();
    context->coveragep()->write(context->coverageFilename());
#endif
    std::exit(failed ? 1 : 0);
}

void tb_fail(const char* text) { bench->check(false, "%s", text); }

void tb_result(int ok, const char* text) { bench->check(ok != 0, "%s", text); }

int tb_irq_watch() { return bench->irq_watch ? 1 : 0; }

// RX drivers

int tb_rx_ppm(int port, long long now_ps) {
    // each port drifts slowly around its own offset, within 100 ppm
    double phase = double(now_ps) * 1e-12 * 2000.0 + port;
    int value = bench->ppm_base[port] + int(5.0 * __builtin_sin(phase));
    return std::max(-100, std::min(100, value));
}

int tb_rx_next(int port, int* flags, int* gap) {
    Bench& t = *bench;
    static int port_gap[NUM_PORTS] = {};
    *flags = 0;
    *gap = port_gap[port];
    while (!t.rx_queue[port].empty() && t.rx_queue[port].front().flags == -1) {
        port_gap[port] = t.rx_queue[port].front().gap;
        *gap = port_gap[port];
        t.rx_queue[port].pop_front();
    }
    if (t.rx_queue[port].empty()) return 0;
    t.rx_current[port] = t.rx_queue[port].front();
    t.rx_queue[port].pop_front();
    *flags = t.rx_current[port].flags;
    if (*flags & F_PAUSE) *gap = t.rx_current[port].gap;
    return int(t.rx_current[port].bytes.size());
}

char tb_rx_byte(int port, int index) { return char(bench->rx_current[port].bytes[size_t(index)]); }

int tb_rx_error_at(int port) { return bench->rx_current[port].error_at; }

void tb_rx_started(int port, long long now_ps, int in_reset) {
    Bench& t = *bench;
    const RxItem& item = t.rx_current[port];
    t.pull();
    if (in_reset) {
        if (std::getenv("TB_TRACE"))
            std::printf("trace %.3f us: frame on port %d meets a reset in its preamble\n", double(now_ps) * 1e-6, port);
        t.lost.push_back(Bench::Lost{port, item.label, now_ps});
        return;
    }
    int id;
    if (t.pins_only) {
        id = int(t.model.fates().size());
        t.model.run_frame(port, item.bytes, item.error);
        t.collect_expected();
    } else {
        id = t.model.rx_frame(port, item.bytes, item.error);
    }
    if (std::getenv("TB_TRACE")) std::printf("trace %.3f us: frame %d starts on port %d\n", double(now_ps) * 1e-6, id, port);
    t.model_result(id >= 0, "a received frame");
    if (id < 0) return;
    t.rx_on_wire[port] = id;
    if (t.frame_port.size() <= size_t(id)) t.frame_port.resize(size_t(id) + 1, -1);
    t.frame_port[size_t(id)] = port;
    t.rx_start_ps[id] = now_ps - 64000;   // first preamble bit
    if (!item.label.empty()) t.labels[item.label] = id;
    if (!item.latency.empty()) {
        t.frame_class[id] = item.latency;
        t.measured[id] = Measured{port, now_ps - 64000, -1, -1};
    }
}

void tb_rx_ended(int port) { bench->rx_on_wire[port] = -1; }

// TX monitors

void tb_tx_byte(int port, char value) { bench->tx_bytes[port].push_back(uint8_t(value)); }

void tb_tx_end(int port, int errors, long long first_ps) {
    Bench& t = *bench;
    Bytes bytes;
    bytes.swap(t.tx_bytes[port]);
    t.received[port]++;

    // The TX counters take every frame on the wire but one that a core reset
    // overlaps, which the MAC does not report
    if (bytes.size() >= 8 && !t.at_reset(first_ps)) {
        Bytes frame(bytes.begin() + 8, bytes.end());
        t.model.on_tx(port, !fcs_good(frame), uint32_t(frame.size()));
    } else if (bytes.size() >= 8) {
        t.reset_cut++;
    }
    bool preamble = bytes.size() >= 8 && bytes[7] == 0xD5;
    for (size_t i = 0; i < 7 && i < bytes.size(); i++) preamble &= bytes[i] == 0x55;
    t.check(preamble, "port %d: frame without 7 preamble bytes and an SFD", port);
    t.check((errors & 5) == 0, "port %d: TX_ER or an unknown level inside a frame (flags %d)", port, errors);
    if (!preamble || bytes.size() < 8 + 64) {
        t.check(preamble && bytes.size() >= 8 + 64, "port %d: frame of %zu bytes is shorter than 64", port,
                bytes.size() >= 8 ? bytes.size() - 8 : 0);
        return;
    }
    Received r;
    r.port = port;
    r.bytes.assign(bytes.begin() + 8, bytes.end());
    r.errors = errors;
    r.first_ps = first_ps;
    t.unmatched.push_back(r);
    t.pull();
}

// observed signals, called from clk_core in this order within a cycle

void tb_obs_desc(int port, int cls, int reason) {
    Bench& t = *bench;
    t.desc_since_parse[port] = true;
    t.desc_cls[port] = cls;
    t.desc_reason[port] = reason;
}

void tb_obs_grant(int source, int port, int kind, int ptr) {
    Bench& t = *bench;
    if (source >= 0 && source < 4) t.bin().grants[source]++;
    Ev e;
    e.kind = Ev::Grant;
    e.port = port;
    e.a = source;
    e.b = kind;
    e.c = ptr;
    e.at_ps = t.now_ps;
    t.grants.push_back(e);
}

void tb_obs_decide() {
    Bench& t = *bench;
    t.bin().decisions++;
    if (t.grants.empty()) return t.check(false, "the record manager decided with no grant outstanding");
    t.events.push_back(t.grants.front());
    t.grants.pop_front();
}

void tb_obs_frame_end(int port, int good) {
    Ev e;
    e.kind = Ev::FrameEnd;
    e.port = port;
    e.a = good;
    bench->events.push_back(e);
}

void tb_obs_parse(int port, int outcome, int reason) {
    Bench& t = *bench;
    Ev e;
    e.kind = Ev::Parse;
    e.port = port;
    e.a = outcome;
    e.b = reason;
    e.has_desc = t.desc_since_parse[port];
    e.desc_cls = t.desc_cls[port];
    e.desc_reason = t.desc_reason[port];
    t.desc_since_parse[port] = false;
    t.events.push_back(e);
}

void tb_obs_link(int port, int full) {
    if (port >= NUM_PORTS) return;
    Ev e;
    e.kind = Ev::Link;
    e.port = port;
    e.a = full;
    bench->events.push_back(e);
}

void tb_obs_gen_link(int port, int length, int full) {
    Ev e;
    e.kind = Ev::GenLink;
    e.port = port;
    e.a = length;
    e.b = full;
    bench->events.push_back(e);
}

void tb_obs_report_in(int port, int busy) {
    Ev e;
    e.kind = Ev::ReportIn;
    e.port = port;
    e.a = busy;
    bench->events.push_back(e);
}

void tb_obs_clock_loss(int port) {
    Ev e;
    e.kind = Ev::ClockLoss;
    e.port = port;
    bench->events.push_back(e);
}

void tb_obs_epoch(int epoch) {
    Ev e;
    e.kind = Ev::Epoch;
    e.a = epoch;
    bench->events.push_back(e);
}

// The core reset starts: events before it are fed, and what was in flight is set aside
void tb_obs_reset() {
    Bench& t = *bench;
    t.flush_at_reset();
    t.note_reset();
    t.events.clear();
    t.grants.clear();
    for (int p = 0; p < NUM_PORTS; p++) {
        t.desc_since_parse[p] = false;
        std::vector<Pending> kept;
        for (Pending& q : t.pending[p])
            if (q.matched) kept.push_back(q);
        t.pending[p].swap(kept);
    }
    t.model.reset_core();
    t.reset_start_ps = t.now_ps;
}

void tb_obs_flush() { bench->pull(); }

// The frame generator released the request of port. One let go late must have had a word of
// the port's next frame at the parser while it was raised.
void tb_obs_neighbour(int port, int late, int word_seen) {
    Bench& t = *bench;
    if (late) t.neighbours_late++;
    else t.neighbours_picked++;
    if (late)
        t.check(word_seen != 0, "port %d: neighbour request let go late before a word of the next frame was at the parser",
                port);
    Ev e;
    e.kind = Ev::Neighbour;
    e.port = port;
    e.a = late;
    t.events.push_back(e);
}

void tb_obs_neighbour_gone(int port, int cycles) {
    Bench& t = *bench;
    t.late_gone_max = std::max(t.late_gone_max, cycles);
    t.check(cycles <= LATE_GONE_LIMIT, "port %d: parser went on %d cycles after the word that made its request late", port,
            cycles);
}

void tb_obs_join_peak(int in_flight) { bench->join_peak = in_flight; }

// seen in the RX domain, where the frame's start was handed to the model
void tb_obs_rx_lost(int port) {
    Bench& t = *bench;
    if (std::getenv("TB_TRACE")) std::printf("trace %.3f us: frame lost whole at the RX FIFO of port %d\n", double(t.now_ps) * 1e-6, port);
    t.model_result(t.model.on_rx_lost(port), "a frame lost at the RX FIFO");
}

// One SRAM clock at the part's pins: 0 no command, 1 read, 2 write. The
// controller leaves one cycle free when a read follows a write, and that cycle
// is counted as a turnaround.
void tb_sram_cycle(int kind) {
    if (!bench) return;
    Bench& t = *bench;
    Bin& b = t.bin();
    if (kind == 0) {
        t.sram_idle++;
        return;
    }
    if (kind == 1) b.reads++;
    else b.writes++;
    if (kind == 1 && t.sram_last == 2 && t.sram_idle > 0) b.turnarounds++;
    t.sram_last = kind;
    t.sram_idle = 0;
}

}  // extern "C"
