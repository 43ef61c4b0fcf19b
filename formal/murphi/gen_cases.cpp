// Writes the Murphi counterexamples as scenario files tests/cases/murphi_*.scn
#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "frames.h"
#include "scenario.h"
#include "toeplitz.h"
#include "topology.h"

using namespace qlb;
using T = Topology;

namespace {

const uint32_t CLIENT_A = 0xc6336401, CLIENT_B = 0xc6336402, CLIENT_C = 0xc6336403;
const int LONG_PAYLOAD = 1518 - 14 - 20 - 8 - 18;   // UDP payload of a 1,518-byte frame

std::string hex(const Bytes& bytes) {
    static const char digits[] = "0123456789abcdef";
    std::string text;
    for (uint8_t v : bytes) {
        text += digits[v >> 4];
        text += digits[v & 15];
    }
    return text;
}

std::string hex_number(uint64_t value) {
    char text[32];
    std::snprintf(text, sizeof text, "0x%09llx", static_cast<unsigned long long>(value));
    return text;
}

uint64_t fingerprint(uint32_t ip, uint16_t port) {
    Address a = ipv4_mapped(ip);
    uint8_t input[18];
    for (int i = 0; i < 16; i++) input[i] = a[i];
    input[16] = uint8_t(port >> 8);
    input[17] = uint8_t(port);
    return toeplitz64(T::fp_key().data(), input, 18);
}

uint64_t word5(int tokens, int pend_start, int epoch) {
    return uint64_t(tokens) << 22 | uint64_t(pend_start) << 11 | uint64_t(epoch);
}

int tokens_for(int payload) {
    int udp_length = payload + 8 + 18;
    return (udp_length + 15) / 16;
}

struct Case {
    std::string name;
    std::vector<std::string> lines;
    int frames = 0;

    Case(const std::string& file, const std::string& title, const std::string& model_run) : name(file) {
        lines.push_back("# written by formal/murphi/gen_cases.cpp (make -C formal/murphi cases)");
        lines.push_back("# " + title);
        lines.push_back("# counterexample of " + model_run);
        lines.push_back("include bring_up.inc");
    }

    void note(const std::string& text) { lines.push_back("# " + text); }
    void step(const std::string& text) { lines.push_back(text); }
    void expect(const std::string& text) { lines.push_back("expect " + text); }

    std::string frame(int port, const Bytes& bytes, const std::string& text, const std::string& flags = "") {
        std::string label = "@f" + std::to_string(frames++);
        note(label + ": " + text);
        lines.push_back("frame " + std::to_string(port) + " " + hex(bytes) + " " + label +
                        (flags.empty() ? "" : " " + flags));
        return label;
    }

    void write(const std::string& directory) {
        std::ofstream out(directory + "/" + name + ".scn");
        for (auto& line : lines) out << line << "\n";
    }
};

// R1: a refused report and its resend
Case refused_repeat() {
    Case c("murphi_refused_repeat", "a refused ISSUE_SIBLING whose acknowledgement is lost, then resent",
           "report_protocol.m with STORE_STATUS cleared");
    Bytes cid = T::cid(1, 2, 0xa101), missing = T::cid(1, 2, 0xa102);
    std::string first = c.frame(3, T::report(2, 2, 0, cid, missing, 0, 0), "ISSUE_SIBLING seq 0, the sibling is not in the table");
    std::string again = c.frame(3, T::report(2, 2, 0, cid, missing, 0, 0), "resend of seq 0, the first acknowledgement was lost");
    c.expect(first + " ack unknown");
    c.note("the resend gets the stored refusal, so the server never takes the CID for installed");
    c.expect(again + " ack unknown");
    c.expect("seq 2 1");
    c.expect("entries 0");
    return c;
}

// R2: a resend that arrives while the first copy is being decided
Case resend_in_flight() {
    Case c("murphi_resend_in_flight", "an ISSUE_NEW and its resend back to back on one port",
           "report_protocol.m with HOLD_INFLIGHT cleared");
    Bytes cid = T::cid(1, 3, 0xa201);
    std::string first = c.frame(4, T::report(3, 1, 0, cid, {}, CLIENT_A, 5000), "ISSUE_NEW seq 0");
    c.frame(4, T::report(3, 1, 0, cid, {}, CLIENT_A, 5000), "resend 672 ns later, before the first is decided on the card");
    c.expect(first + " ack applied");
    c.note("the copy is either dropped as busy or, once the first is decided, acknowledged as a repeat;");
    c.note("it is never acknowledged before the first copy's status is known");
    c.expect("seq 3 1");
    c.expect("entries 1");
    return c;
}

// R5: a key rewrite with the same key lets an old copy through
Case commit_same_key() {
    Case c("murphi_commit_same_key", "RPT_COMMIT with the key already in use, then an old copy of report 0",
           "report_protocol.m with FRESH_KEY cleared");
    Bytes cid = T::cid(1, 4, 0xa301);
    Bytes old_copy = T::report(4, 1, 0, cid, {}, CLIENT_A, 5000);
    std::string first = c.frame(5, old_copy, "ISSUE_NEW seq 0");
    c.expect(first + " ack applied");
    c.note("the host rewrites the slot's key with the same value, which resets the sequence");
    for (auto [address, data] : T::report_key_write(4)) {
        char text[64];
        std::snprintf(text, sizeof text, "reg 0x%04x 0x%08x", address, data);
        c.step(text);
    }
    c.expect("seq 4 0");
    std::string stale = c.frame(5, old_copy, "a copy of the old report 0 that was still queued");
    c.note("the card takes the old copy for a new report 0: a duplicate ISSUE that aliases the entry");
    c.expect(stale + " ack exists");
    std::string packet = c.frame(0, T::short_packet(0, cid, CLIENT_A, 5000), "client packet on the CID");
    c.expect(packet + " forward 5");
    c.expect("counter 0x08a2 1   # ambiguous hit forwarded without path check");
    return c;
}

// M1: a report written while a long frame's update waits for its FCS
Case late_fcs_superseded() {
    Case c("murphi_late_fcs_superseded", "ACTIVE_PATH decided while a long frame's update waits for its FCS",
           "table_pipeline.m with SUPERSEDE cleared");
    Bytes cid = T::cid(1, 2, 0xa401);
    std::string issue = c.frame(3, T::report(2, 1, 0, cid, {}, CLIENT_A, 5000), "ISSUE_NEW seq 0, current path A");
    std::string big = c.frame(1, T::short_packet(1, cid, CLIENT_B, 6000, LONG_PAYLOAD),
                              "1,518 bytes from path B, FCS pending", "hold");
    std::string active = c.frame(3, T::report(2, 4, 1, cid, {}, CLIENT_B, 6000), "ACTIVE_PATH seq 1 to path B, written at once");
    c.step("end 1");
    c.expect(issue + " ack applied");
    c.expect(active + " ack applied");
    c.expect(big + " forward 3");
    c.note("the frame's held update is older than the ACTIVE_PATH write and must be dropped");
    c.expect("record 0 5 " + hex_number(word5(2048, 0, 0)) + "   # full budget, not 2048 - 93");
    c.expect("record 0 1 " + hex_number(fingerprint(CLIENT_B, 6000) >> 32) + "   # current path B");
    return c;
}

// M2: a held update written, then the younger one discarded
Case written_then_discarded() {
    Case c("murphi_written_then_discarded", "two held frame updates, the older passes and the younger fails",
           "table_pipeline.m frames run with KEEP_WRITTEN cleared");
    Bytes cid = T::cid(1, 2, 0xa501);
    std::string issue = c.frame(3, T::report(2, 1, 0, cid, {}, CLIENT_A, 5000), "ISSUE_NEW seq 0, current path A");
    std::string first = c.frame(1, T::short_packet(1, cid, CLIENT_B, 6000, LONG_PAYLOAD),
                                "1,518 bytes from path B, FCS pending", "hold");
    Bytes bad = T::short_packet(0, cid, CLIENT_B, 6000, LONG_PAYLOAD);
    bad[bad.size() - 1] ^= 0xff;
    std::string second = c.frame(0, bad, "1,518 bytes from path B on port 0, FCS will fail", "hold");
    c.step("end 1");
    c.step("end 0");
    std::string third = c.frame(0, T::short_packet(0, cid, CLIENT_B, 6000, 10), "minimum frame from path B");
    c.expect(issue + " ack applied");
    c.expect(first + " forward 3");
    c.expect(second + " aborted");
    c.expect(third + " forward 3");
    int after = 2048 - tokens_for(LONG_PAYLOAD) - tokens_for(10);
    c.note("the third frame is decided from the first frame's written value, the discarded one left no trace");
    c.expect("record 0 5 " + hex_number(word5(after, 0, 0)) + "   # 2048 - 93 - 3 tokens");
    return c;
}

// The scanner race cases stop the scanner before bring-up and start it again with the
// reports. The stop is the first register write, which the card takes only after its
// 4,096-cycle reset sweep, so at the reset SCAN_INTERVAL of 256 the scanner has passed
// some 18 locations by then, just short of bucket RACE_BUCKET. Record k's first CID sits
// alone in bank 0 at location 4 (RACE_BUCKET + k), which the scanner reaches every
// 4 x SCAN_STEP cycles, while the reports on one port come every 81 cycles. Each
// pair is thus a few cycles further out of step than the one before, and some pair
// falls in the window whatever the exact latencies of the card.
const int RACE_PAIRS = 24;
const int RACE_BUCKET = 5;
const int SCAN_STEP = 21;

std::string reg_line(uint32_t address, uint32_t data) {
    char text[64];
    std::snprintf(text, sizeof text, "reg 0x%04x 0x%08x", address, data);
    return text;
}

Bytes race_cid(int pair, int member) { return fill_cid(32 * (RACE_BUCKET + pair) + member); }

// records of slot 2 whose CIDs are idle from the next epoch on
void race_setup(Case& c, int members, uint32_t* seq) {
    c.lines.insert(c.lines.end() - 1, "# scanner stopped short of the first record for the whole set-up");
    c.lines.insert(c.lines.end() - 1, reg_line(0x002d, 0));
    c.step(reg_line(0x0027, 2000));   // EPOCH_CYCLES
    c.step(reg_line(0x0029, 0));      // IDLE_TIMEOUT
    c.step("#tb burst");
    for (int k = 0; k < RACE_PAIRS; k++) {
        c.frame(3, T::report(2, 1, (*seq)++, race_cid(k, 0), {}, CLIENT_A, uint16_t(5000 + k)), "ISSUE_NEW of record " + std::to_string(k));
        for (int m = 1; m < members; m++)
            c.frame(3, T::report(2, 2, (*seq)++, race_cid(k, m), race_cid(k, 0), 0, 0), "ISSUE_SIBLING, second CID of record " + std::to_string(k));
    }
    c.step("#tb serial");
    c.note("every record is idle once the epoch has moved on");
    c.step("wait 6000");
}

// the scanner runs at SCAN_STEP again while the reports stream in, and stops after the last record
void race_run(Case& c, const std::vector<Bytes>& reports) {
    c.step(reg_line(0x002d, SCAN_STEP));
    c.step("#tb burst");
    for (size_t k = 0; k < reports.size(); k++) c.frame(3, reports[k], "report on record " + std::to_string(k));
    c.step("#tb serial");
    c.step("scan " + std::to_string(4 * (RACE_BUCKET + RACE_PAIRS)));
    c.step(reg_line(0x002d, 0));
}

// M4: the scanner deletes the sibling between SIBLING_FIND and SIBLING_ADD
Case sibling_scan() {
    Case c("murphi_sibling_scan", "scanner deletes of the sibling CID between SIBLING_FIND and SIBLING_ADD",
           "table_pipeline.m with COUNT_AT_FIND cleared");
    uint32_t seq = 0;
    race_setup(c, 1, &seq);
    std::vector<Bytes> reports;
    for (int k = 0; k < RACE_PAIRS; k++) reports.push_back(T::report(2, 2, seq++, race_cid(k, 2), race_cid(k, 0), 0, 0));
    race_run(c, reports);
    c.note("a record keeps the new CID whichever way a pair fell; which pairs raced depends on the card's");
    c.note("latencies, so the table and SRAM are checked against the model fed in the card's grant order");
    c.step("#tb window sibling_scan");
    c.expect("seq 2 " + std::to_string(seq));
    return c;
}

// M5: the scanner and a RETIRE delete one CID in the same window
Case retire_scan() {
    Case c("murphi_retire_scan", "scanner and RETIRE deleting one CID of a two-CID record in the same window",
           "table_pipeline.m with COUNT_ON_DONE cleared");
    uint32_t seq = 0;
    race_setup(c, 2, &seq);
    std::vector<Bytes> reports;
    for (int k = 0; k < RACE_PAIRS; k++) reports.push_back(T::report(2, 3, seq++, race_cid(k, 0), {}, 0, 0));
    race_run(c, reports);
    c.note("the second delete of a raced pair finds the entry gone and counts nothing, so every record");
    c.note("still holds its other CID; the model follows the card's grant order");
    c.step("#tb window retire_scan");
    c.expect("seq 2 " + std::to_string(seq));
    c.expect("records " + std::to_string(RACE_PAIRS));
    return c;
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 2) {
        std::printf("usage: gen_cases DIRECTORY\n0 passed, 1 failed\n");
        return 1;
    }
    std::vector<Case> cases = {refused_repeat(), resend_in_flight(), commit_same_key(), late_fcs_superseded(),
                               written_then_discarded(), sibling_scan(), retire_scan()};
    for (auto& c : cases) c.write(argv[1]);
    std::printf("%zu passed, 0 failed\n", cases.size());
    return 0;
}
