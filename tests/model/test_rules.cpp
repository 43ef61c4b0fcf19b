// Behaviour of the steering, path, report, table and aging rules
#include <cstdio>
#include <string>

#include "check.h"
#include "crc32.h"
#include "frames.h"
#include "qlb_model.h"
#include "topology.h"

using namespace qlb;
using check::expect;
using T = Topology;

namespace {

const uint32_t CLIENT_A = 0xc6336401, CLIENT_B = 0xc6336402;

void bring_up(Model& m) {
    for (auto [addr, data] : T::bring_up()) m.write_reg(addr, data);
}

uint32_t drops(const Model& m, Drop r) { return m.read_reg(REG_DROP_COUNT + r); }
uint32_t events(const Model& m, Event e) { return m.read_reg(REG_EVENT_COUNT + e); }

Key128 key_of(const Bytes& cid) {
    Key128 k;
    for (int i = 0; i < 16; i++) k.b[i] = cid[1 + i];
    return k;
}

uint64_t fp_of(const Model& m, uint32_t ip, uint16_t port) {
    Address a = ipv4_mapped(ip);
    return m.fingerprint(a.data(), port);
}

// ISSUE_NEW with the next sequence number, returns the acknowledgement status
int issue(Model& m, int slot, uint32_t seq, const Bytes& cid, uint32_t ip, uint16_t port) {
    m.run_frame(T::server_port(slot), T::report(slot, 1, seq, cid, {}, ip, port));
    return m.fates().back().ack_status;
}

int report(Model& m, int slot, int type, uint32_t seq, const Bytes& cid, const Bytes& sibling = {},
           uint32_t ip = 0, uint16_t port = 0) {
    m.run_frame(T::server_port(slot), T::report(slot, type, seq, cid, sibling, ip, port));
    return m.fates().back().ack_status;
}

FrameFate send(Model& m, const Bytes& frame, int port = 0) {
    m.run_frame(port, frame);
    return m.fates().back();
}

void steering() {
    Model m;
    bring_up(m);
    Bytes cid = T::cid(1, 3, 0x1111);
    Bytes frame = T::short_packet(0, cid, CLIENT_A, 5000);
    FrameFate f = send(m, frame);
    expect(f.kind == FrameFate::Forwarded && f.out_port == T::server_port(3), "routable miss goes to its server");
    expect(events(m, EV_ROUTABLE_MISS) == 1, "routable miss counted");

    // rewritten MACs and a fresh FCS, the rest unchanged
    OutFrame out;
    expect(m.pop_expected(T::server_port(3), &out), "expected frame queued");
    Bytes want(frame.begin(), frame.end() - 4);
    put_mac(want, 0, T::server_mac(3));
    put_mac(want, 6, T::port_mac(T::server_port(3)));
    append_fcs(want);
    expect(out.bytes == want && out.in_port == 0 && !out.may_fail, "output bytes rewritten");

    // the draft's vector routes to slot 0x5f
    Bytes draft = {0x50, 0x4d, 0xd2, 0xd0, 0x5a, 0x7b, 0x0d, 0xe9, 0xb2, 0xb9,
                   0x90, 0x7a, 0xfb, 0x5e, 0xcf, 0x8c, 0xc3};
    f = send(m, T::short_packet(0, draft, CLIENT_A, 5000));
    expect(f.kind == FrameFate::Forwarded && f.out_port == 5, "QUIC-LB vector CID goes to slot 0x5f");

    expect(send(m, T::short_packet(0, T::cid(7, 3, 1), CLIENT_A, 5000)).reason == DR_UNROUTABLE, "codepoint 7 unroutable");
    expect(send(m, T::short_packet(0, T::cid(3, 3, 1), CLIENT_A, 5000)).reason == DR_UNROUTABLE, "disabled codepoint unroutable");
    expect(send(m, T::short_packet(0, T::cid(1, 9, 1), CLIENT_A, 5000)).reason == DR_UNROUTABLE, "unknown server unroutable");
    expect(send(m, T::long_packet(0, 2, T::cid(1, 9, 1), CLIENT_A, 5000)).reason == DR_UNROUTABLE, "unroutable Handshake dropped");
    expect(send(m, T::long_packet(0, 3, cid, CLIENT_A, 5000)).reason == DR_NOT_FORWARDED, "Retry not forwarded");
    expect(send(m, T::long_packet(0, 0, cid, CLIENT_A, 5000, 40, 0)).reason == DR_NOT_FORWARDED, "version 0 not forwarded");
    expect(drops(m, DR_UNROUTABLE) == 4, "unroutable drops counted");

    // server down makes its CIDs unroutable
    for (auto [a, d] : T::server(3, 0)) m.write_reg(a, d);
    expect(send(m, T::short_packet(0, cid, CLIENT_A, 5000)).reason == DR_UNROUTABLE, "down server unroutable");

    // frames from a server port go to the uplink with the gateway MAC
    UdpSpec s;
    s.dst_mac = 0x02000000aaaaULL;
    s.src_mac = T::server_mac(2);
    s.src_ip = ipv4_mapped(T::server_ip(2));
    s.dst_ip = ipv4_mapped(CLIENT_A);
    s.src_port = 443;
    s.dst_port = 5000;
    s.payload.assign(30, 0x55);
    f = send(m, T::udp_frame(s), T::server_port(2));
    expect(f.kind == FrameFate::Forwarded && f.out_port == 0, "server traffic to its uplink");
    m.pop_expected(0, &out);
    expect(get_mac(out.bytes, 0) == T::gateway_mac() && get_mac(out.bytes, 6) == T::port_mac(0), "gateway MAC");

    // other unicast from a client port by destination MAC
    s.dst_mac = T::server_mac(2);
    s.dst_port = 80;
    expect(send(m, T::udp_frame(s), 0).reason == DR_NO_MAC, "no MAC entry");
    uint8_t index = 0;
    for (int i = 0; i < 6; i++) index ^= uint8_t(T::server_mac(2) >> (8 * i));
    m.write_reg(0x0060, index);
    m.write_reg(0x0061, uint32_t(T::server_mac(2) >> 32) | 1u << 16 | 3u << 20);
    m.write_reg(0x0062, uint32_t(T::server_mac(2)));
    m.write_reg(0x0063, 1);
    f = send(m, T::udp_frame(s), 0);
    expect(f.kind == FrameFate::Forwarded && f.out_port == 3, "MAC table forward");

    // broadcast and runts
    s.dst_mac = 0xffffffffffffULL;
    expect(send(m, T::udp_frame(s), 0).reason == DR_NOT_FORWARDED, "broadcast not forwarded");
    Bytes runt(40, 0x11);
    append_fcs(runt);
    expect(send(m, runt, 0).reason == DR_RUNT, "runt dropped");
    Bytes bad = T::short_packet(0, cid, CLIENT_A, 5000);
    bad[30] ^= 1;
    f = send(m, bad);
    expect(f.fcs_failed, "FCS error seen");
    expect(m.read_reg(REG_PORT_COUNT + PC_FCS) == 1, "FCS error counted on port 0");
}

// hash choice computed here from the rule, independently of the model
int hashed_by_rule(const Bytes& dcid, const uint32_t seeds[4], const uint8_t buckets[4096], const bool up[256]) {
    uint8_t in[18] = {};
    in[0] = uint8_t(dcid.size());
    for (size_t i = 0; i < dcid.size() && i < 17; i++) in[1 + i] = dcid[i];
    uint32_t c = crc32(in, 18);
    int first = 0;
    for (int k = 0; k < 4; k++) {
        uint32_t x = c ^ seeds[k];
        int h = int((x ^ x >> 12 ^ x >> 24) % 4096);
        if (k == 0) first = buckets[h];
        if (up[buckets[h]]) return buckets[h];
    }
    for (int i = 1; i < 256; i++)
        if (up[(first + i) % 256]) return (first + i) % 256;
    return -1;
}

void initials() {
    Model m;
    bring_up(m);
    const uint32_t seeds[4] = {0x9e3779b9, 0x7f4a7c15, 0x85ebca6b, 0xc2b2ae35};
    uint8_t buckets[4096];
    for (int i = 0; i < 4096; i++) buckets[i] = uint8_t(T::bucket_slot(i));
    bool up[256] = {};
    for (int s : T::slots()) up[s] = true;

    int agree = 0;
    for (int n = 0; n < 40; n++) {
        Bytes dcid(8);
        for (int i = 0; i < 8; i++) dcid[i] = uint8_t(n * 31 + i * 17 + 3);
        FrameFate f = send(m, T::long_packet(0, 0, dcid, CLIENT_A, uint16_t(6000 + n), 1200));
        int slot = hashed_by_rule(dcid, seeds, buckets, up);
        agree += f.kind == FrameFate::Forwarded && f.out_port == T::server_port(slot);
    }
    expect(agree == 40, "Initials hashed by the bucket rule");
    expect(events(m, EV_INITIAL_HASHED) == 40, "hashed Initials counted");

    // slot 1 down: its buckets fall to the next seed, then to the next up slot
    for (auto [a, d] : T::server(1, 0)) m.write_reg(a, d);
    up[1] = false;
    agree = 0;
    for (int n = 0; n < 40; n++) {
        Bytes dcid(20);
        for (int i = 0; i < 20; i++) dcid[i] = uint8_t(n * 13 + i * 5 + 1);
        FrameFate f = send(m, T::long_packet(0, 1, dcid, CLIENT_A, uint16_t(7000 + n), 1200));
        int slot = hashed_by_rule(dcid, seeds, buckets, up);
        agree += f.kind == FrameFate::Forwarded && f.out_port == T::server_port(slot) && slot != 1;
    }
    expect(agree == 40, "0-RTT rehashed away from a down slot");

    // every bucket slot down: next up slot in slot order
    for (int s = 1; s <= 4; s++)
        for (auto [a, d] : T::server(s, 0)) m.write_reg(a, d);
    FrameFate f = send(m, T::long_packet(0, 0, Bytes(8, 0x42), CLIENT_A, 7100, 1200));
    expect(f.kind == FrameFate::Forwarded && f.out_port == T::server_port(0x5f), "fallback to next up slot");
    for (auto [a, d] : T::server(0x5f, 0)) m.write_reg(a, d);
    expect(send(m, T::long_packet(0, 0, Bytes(8, 0x42), CLIENT_A, 7100, 1200)).reason == DR_NO_SERVER, "no server");

    // a routable Initial that misses the table goes to its decrypted server
    Model n;
    bring_up(n);
    f = send(n, T::long_packet(0, 0, T::cid(2, 4, 99), CLIENT_A, 7200, 1200));
    expect(f.kind == FrameFate::Forwarded && f.out_port == T::server_port(4), "routable Initial by decrypted server");
    expect(events(n, EV_INITIAL_DECRYPTED) == 1, "decrypted Initial counted");
}

void reports_and_records() {
    Model m;
    bring_up(m);
    m.advance(3ull * 8388608);   // epoch 3
    Bytes cid = T::cid(1, 2, 0xabc);
    expect(issue(m, 2, 0, cid, CLIENT_A, 5000) == ST_APPLIED, "ISSUE_NEW applied");

    OutFrame ack;
    expect(m.pop_expected(3, &ack) && ack.bytes == T::ack(2, 1, 0, ST_APPLIED) && ack.in_port == GENERATED,
           "acknowledgement bytes");

    // the entry sits in bank 0, bucket ct[9:0], way 0
    Key128 k = key_of(cid);
    Entry e = m.table_entry(0, int(k.bits(9, 0)), 0);
    expect(e.valid && !e.aliased && e.tag == k.bits(98, 80) && e.ptr == 0, "entry in bank 0 way 0");
    uint16_t loc = Location{0, int(k.bits(9, 0)), 0}.pack();
    expect(m.record_word(loc, 6) == k.bits(127, 92) && m.record_word(loc, 7) == k.bits(91, 56), "words 6 and 7");

    // record words 0 to 5
    uint64_t fp = fp_of(m, CLIENT_A, 5000);
    expect(m.record_word(0, 0) == (uint64_t(1) << 35 | uint64_t(2) << 27 | uint64_t(1) << 23 | 3), "word 0");
    expect(m.record_word(0, 1) == fp >> 32 && m.record_word(0, 2) == (fp & 0xffffffff), "words 1 and 2");
    expect(m.record_word(0, 3) == 0 && m.record_word(0, 4) == 0, "no pending path");
    expect(m.record_word(0, 5) == (uint64_t(2048) << 22 | 3), "word 5 full budget, epoch 3");

    // current path forwarded, record unchanged in the same epoch
    FrameFate f = send(m, T::short_packet(0, cid, CLIENT_A, 5000, 500));
    expect(f.kind == FrameFate::Forwarded && events(m, EV_CLEAN_HIT) == 1, "clean hit on the current path");
    expect(m.record_word(0, 5) == (uint64_t(2048) << 22 | 3), "current path takes no tokens");

    // new path: UDP length 8 + 18 + 500 = 526 costs 33 tokens
    m.advance(8388608);
    f = send(m, T::short_packet(0, cid, CLIENT_B, 6000, 500));
    uint64_t fp_b = fp_of(m, CLIENT_B, 6000);
    expect(f.kind == FrameFate::Forwarded, "new path forwarded under budget");
    expect(m.record_word(0, 3) == (uint64_t(1) << 35 | fp_b >> 32) && m.record_word(0, 4) == (fp_b & 0xffffffff),
           "pending path written");
    expect(m.record_word(0, 5) == (uint64_t(2048 - 33) << 22 | uint64_t(4) << 11 | 4), "tokens 2015, pending since 4");
    expect(m.record_word(0, 0) >> 11 << 11 == m.record_word(0, 0) - 3, "word 0 keeps its epoch");

    // budget runs out: 2015 / 33 = 61 more packets pass, the 62nd is dropped
    int passed = 0;
    m.advance(8388608);
    for (int i = 0; i < 62; i++) passed += send(m, T::short_packet(0, cid, CLIENT_B, 6000, 500)).kind == FrameFate::Forwarded;
    expect(passed == 61 && m.fates().back().reason == DR_BUDGET, "62nd packet dropped for budget");
    expect(((m.record_word(0, 5) >> 11) & 0x7ff) == 4, "pending start kept");
    expect(((m.record_word(0, 5) >> 22) & 0x1fff) == 2, "two tokens left");

    // ACTIVE_PATH to B: current B, pending cleared, budget full
    expect(report(m, 2, 4, 1, cid, {}, CLIENT_B, 6000) == ST_APPLIED, "ACTIVE_PATH applied");
    Record r = m.record(0);
    expect(r.current == fp_b && !r.pend_valid && r.tokens == 2048, "ACTIVE_PATH effect");
    expect(send(m, T::short_packet(0, cid, CLIENT_B, 6000, 500)).kind == FrameFate::Forwarded, "B is current");

    // sequence numbers
    expect(report(m, 2, 4, 1, cid, {}, CLIENT_B, 6000) == ST_REPEAT, "repeat acknowledged");
    report(m, 2, 4, 5, cid, {}, CLIENT_B, 6000);
    expect(m.fates().back().reason == DR_REPORT_GAP, "report ahead of a gap dropped");
    m.run_frame(3, T::report(2, 4, 2, cid, {}, CLIENT_B, 6000, true));
    expect(m.fates().back().reason == DR_REPORT_BAD, "bad tag dropped");
    Bytes elsewhere = T::report(2, 4, 2, cid, {}, CLIENT_B, 6000);
    elsewhere.resize(elsewhere.size() - 4);
    put_mac(elsewhere, 0, T::port_mac(4));
    append_fcs(elsewhere);
    m.run_frame(4, elsewhere);
    expect(m.fates().back().reason == DR_REPORT_BAD, "report on another server's port dropped");
    expect(m.expected_sequence(2) == 2, "sequence advanced twice");

    // siblings and retire
    Bytes sib = T::cid(1, 2, 0xabd);
    expect(report(m, 2, 2, 2, sib, cid) == ST_APPLIED, "ISSUE_SIBLING applied");
    expect(m.record(0).count == 2, "count 2");
    expect(report(m, 2, 2, 3, T::cid(1, 2, 0xabe), T::cid(1, 2, 0x999)) == ST_UNKNOWN, "sibling unknown");
    expect(report(m, 3, 3, 0, cid) == ST_UNKNOWN, "retire from another slot unknown");
    expect(report(m, 2, 3, 4, cid) == ST_APPLIED, "RETIRE applied");
    expect(m.record(0).count == 1 && m.record_in_use(0), "count 1");
    expect(report(m, 2, 3, 5, cid) == ST_UNKNOWN, "second RETIRE unknown");
    expect(report(m, 2, 3, 6, sib) == ST_APPLIED, "last RETIRE applied");
    expect(!m.record_in_use(0) && !m.record(0).valid && m.table_entries() == 0, "record freed at zero");
    expect(events(m, EV_REPORT_APPLIED) == 5 && events(m, EV_REPORT_REFUSED) == 3 && events(m, EV_REPORT_REPEATED) == 1,
           "report counters");

    // count full at 15
    Model c;
    bring_up(c);
    Bytes first = T::cid(1, 1, 0);
    issue(c, 1, 0, first, CLIENT_A, 1);
    for (int i = 1; i < 15; i++) report(c, 1, 2, uint32_t(i), T::cid(1, 1, uint64_t(i)), first);
    expect(c.record(0).count == 15, "fifteen CIDs");
    expect(report(c, 1, 2, 15, T::cid(1, 1, 15), first) == ST_COUNT_FULL, "count full");
}

void table_rules() {
    Model m;
    bring_up(m);

    // d-left: eight keys on one bucket index fill one bank each before doubling up
    Key128 base;
    for (int i = 0; i < 16; i++) base.b[i] = uint8_t(0x30 + i);
    auto cid_of = [](const Key128& k) {
        Bytes c(17);
        c[0] = 0x30;
        for (int i = 0; i < 16; i++) c[1 + i] = k.b[i];
        return c;
    };
    auto with_tag = [&](uint32_t tag) {
        Key128 k;
        for (int i = 0; i < 16; i++) k.b[i] = 0;
        // every bank's bucket index 5, tag as given
        for (int bit = 0; bit < 128; bit++) {
            int v = bit < 80 ? ((5 >> (bit % 10)) & 1) : bit < 99 ? ((tag >> (bit - 80)) & 1) : (bit & 1);
            if (v) k.b[15 - bit / 8] |= uint8_t(1 << (bit % 8));
        }
        return k;
    };
    for (uint32_t t = 0; t < 9; t++) issue(m, 1, t, cid_of(with_tag(t)), CLIENT_A, uint16_t(t));
    bool spread = true;
    for (int b = 0; b < 8; b++) spread &= m.table_entry(b, 5, 0).valid && m.table_entry(b, 5, 0).tag == uint32_t(b);
    expect(spread, "one entry per bank, lowest bank first");
    expect(m.table_entry(0, 5, 1).valid && m.table_entry(0, 5, 1).tag == 8, "ninth entry in bank 0 way 1");

    // same tag: refused as exists and the stored entry becomes aliased
    expect(issue(m, 1, 9, cid_of(with_tag(3)), CLIENT_A, 9) == ST_EXISTS, "insert of a present tag refused");
    expect(m.table_entry(3, 5, 0).aliased, "matching entry aliased");
    expect(m.records_in_use() == 9, "refused ISSUE_NEW keeps its record free");
    expect(report(m, 1, 3, 10, cid_of(with_tag(3))) == ST_AMBIGUOUS, "retire of an aliased entry ambiguous");

    // 32 entries fill the eight buckets, the 33rd is refused full
    for (uint32_t t = 9; t < 32; t++) issue(m, 1, t + 2, cid_of(with_tag(t)), CLIENT_A, uint16_t(t));
    expect(m.table_entries() == 32, "eight buckets full");
    expect(issue(m, 1, 34, cid_of(with_tag(40)), CLIENT_A, 40) == ST_FULL, "insert into full buckets refused");

    // words 6 and 7: same buckets and tag, other high bits
    Key128 twin = with_tag(8);
    twin.b[0] ^= 0x80;
    expect(report(m, 1, 4, 35, cid_of(twin), {}, CLIENT_B, 1) == ST_UNKNOWN, "ACTIVE_PATH with other high bits unknown");

    // DELETE_IF: an entry that changed between the find and the delete is kept
    Model d;
    bring_up(d);
    Bytes cid = T::cid(1, 1, 77);
    issue(d, 1, 0, cid, CLIENT_A, 1);
    d.rx_frame(2, T::report(1, 3, 1, cid, {}, 0, 0));
    d.on_parse(2, ParseOutcome::Report, DR_NONE);
    d.on_report_in(2, false);
    d.on_grant(Source::Report, 0, OpKind::RetireFind, 0);
    Key128 k = key_of(cid);
    Key128 alias = k;
    alias.b[0] ^= 0x40;   // same buckets and tag
    d.rx_frame(2, T::report(1, 1, 2, cid_of(alias), {}, CLIENT_A, 2));
    d.on_parse(2, ParseOutcome::Report, DR_NONE);
    d.on_report_in(2, false);
    d.on_grant(Source::Report, 0, OpKind::IssueNew, 1);
    expect(d.on_grant(Source::Followup, 0, OpKind::RetireDel, 0), "follow-up granted");
    expect(d.fates()[1].ack_status == ST_UNKNOWN && d.table_entries() == 1, "DELETE_IF finds a changed entry");
    expect(d.fates()[2].ack_status == ST_EXISTS, "aliasing insert refused");
    expect(!d.on_grant(Source::Followup, 0, OpKind::RetireDel, 0), "grant with nothing pending refused");
}

void fcs_history() {
    // frame A from a new path ends bad after frame B computed from it: B keeps A's effect
    Model m;
    bring_up(m);
    Bytes cid = T::cid(1, 2, 5);
    issue(m, 2, 0, cid, CLIENT_A, 5000);
    Bytes a = T::short_packet(0, cid, CLIENT_B, 6000, 1400);
    a[100] ^= 0xff;
    Bytes b = T::short_packet(1, cid, CLIENT_B, 6000, 10);
    m.rx_frame(0, a);
    m.on_parse(0, ParseOutcome::Desc, DR_NONE);
    m.on_grant(Source::Parser, 0, OpKind::Frame, 0);
    m.on_link(0, false);
    m.rx_frame(1, b);
    m.on_parse(1, ParseOutcome::Desc, DR_NONE);
    m.on_grant(Source::Parser, 1, OpKind::Frame, 0);
    m.on_link(1, false);
    expect(m.newest(0).tokens == 2048 - 90 - 3, "B decided from A's pending update");
    expect(m.record(0).tokens == 2048, "nothing written before an FCS");
    m.on_frame_end(1, true);
    expect(m.record(0).tokens == 2048 - 93, "B written with A's effect");
    expect(m.on_frame_end(0, false), "A ends bad");
    expect(m.record(0).tokens == 2048 - 93, "A's discard leaves B's value");
    expect(m.expected(3).size() == 3 && m.expected(3)[1].may_fail && !m.expected(3)[2].may_fail,
           "A may be aborted, B is not");
    expect(m.read_reg(REG_DROP_COUNT + DR_FCS) == 1, "A counted as FCS drop");

    // queue full and a busy report unit come from the RTL and are taken as given
    Model q;
    bring_up(q);
    q.rx_frame(0, T::short_packet(0, cid, CLIENT_A, 1));
    q.on_parse(0, ParseOutcome::Desc, DR_NONE, FrameClass::Short);
    q.on_grant(Source::Parser, 0, OpKind::Frame, 0);
    expect(q.on_link(0, true) && q.fates()[0].reason == DR_QUEUE_FULL && q.expected(3).empty(), "queue full drop");
    expect(q.on_frame_end(0, true) && q.read_reg(REG_DROP_COUNT + DR_QUEUE_FULL) == 1, "queue full counted once");
    q.rx_frame(3, T::report(2, 1, 0, cid, {}, CLIENT_A, 1));
    q.on_parse(3, ParseOutcome::Report, DR_NONE);
    expect(q.on_report_in(3, true) && q.fates()[1].reason == DR_REPORT_BUSY && q.expected_sequence(2) == 0,
           "busy report dropped before its sequence check");
    expect(!q.on_grant(Source::Report, 0, OpKind::IssueNew, 0), "no report operation to grant");
    expect(!q.on_parse(0, ParseOutcome::Desc, DR_NONE), "parse with no frame refused");

    // a parse outcome that disagrees is reported
    Model n;
    bring_up(n);
    n.rx_frame(0, T::short_packet(0, cid, CLIENT_A, 1));
    expect(!n.on_parse(0, ParseOutcome::Drop, DR_MALFORMED), "wrong parse outcome refused");
    n.rx_frame(0, T::short_packet(0, cid, CLIENT_A, 1));
    expect(n.on_parse(0, ParseOutcome::Drop, DR_RX_OVERFLOW), "overflow drop accepted");
}

void aging() {
    Model m;
    bring_up(m);
    Bytes first = T::cid(1, 1, 100);
    issue(m, 1, 0, first, CLIENT_A, 5000);
    for (int i = 1; i < 8; i++) report(m, 1, 2, uint32_t(i), T::cid(1, 1, 100 + uint64_t(i)), first);
    expect(m.record(0).count == 8, "eight IDs on one record");

    // 22 packets of UDP length 1426 cost 90 tokens each, leaving 68
    for (int i = 0; i < 22; i++) send(m, T::short_packet(0, first, CLIENT_B, 6000, 1400));
    expect(m.record(0).tokens == 68, "tokens spent");

    // the pass in which the record was made gives nothing, each later pass gives 64 once
    const int want[5] = {68, 132, 196, 256, 256};
    bool refills = true;
    for (int pass = 0; pass < 5; pass++) {
        m.run_scan_pass();
        refills &= m.record(0).tokens == want[pass];
    }
    expect(refills, "refilled once per pass, not eight times, up to the cap");

    // pending path times out after 10 epochs, entries idle out after 300
    m.advance(11ull * 8388608);
    m.run_scan_pass();
    expect(!m.record(0).pend_valid && events(m, EV_PENDING_TIMEOUT) == 1, "pending path timed out");
    m.advance(289ull * 8388608);
    m.run_scan_pass();
    expect(m.table_entries() == 8, "not idle at exactly 300 epochs");
    m.advance(8388608);
    m.run_scan_pass();
    expect(m.table_entries() == 0 && !m.record_in_use(0) && events(m, EV_SCAN_DELETE) == 8, "idle entries deleted");
}

void neighbours_and_reset() {
    Model m;
    bring_up(m);
    m.run_frame(0, T::arp_request(0, T::client_mac(9), 0x0a000009, T::CARD_IP));
    expect(m.fates().back().kind == FrameFate::Neighbour && events(m, EV_ARP_REPLY) == 1, "ARP answered");
    OutFrame out;
    m.pop_expected(0, &out);
    Bytes want = build_arp(T::client_mac(9), T::port_mac(0), 2, T::port_mac(0), T::CARD_IP, T::client_mac(9), 0x0a000009);
    append_fcs(want);
    expect(out.bytes == want, "ARP reply bytes");
    m.run_frame(0, T::arp_request(0, T::client_mac(9), 0x0a000009, 0x0a0000ee));
    expect(m.fates().back().reason == DR_NEIGHBOUR, "unknown address not answered");

    Bytes cid = T::cid(1, 1, 1);
    issue(m, 1, 0, cid, CLIENT_A, 1);
    m.reset_core();
    expect(m.table_entries() == 0 && m.records_in_use() == 0 && m.read_reg(REG_EVENT_COUNT + EV_REPORT_APPLIED) == 0,
           "core reset clears table, records and counters");
    expect(m.read_reg(0x002A) == 2048 && m.read_reg(0x0010) == 0, "registers back to reset values");
    expect(m.read_reg(0x0000) == 0x51B00100, "ID register");
    m.write_reg(0x0041, 1);
    m.write_reg(0x0040, 2);
    m.write_reg(0x0047, 1);
    expect((m.read_reg(0x0048) >> 8) & 1, "commit to an enabled codepoint refused");
}

void classes() {
    Model m;
    bring_up(m);
    Bytes cid = T::cid(1, 2, 0x600);

    // IPv6 client with a VLAN tag: tag kept, fingerprint over the IPv6 source
    UdpSpec s;
    s.dst_mac = T::port_mac(1);
    s.src_mac = T::client_mac(6);
    s.vlan = 0x0064;
    s.v6 = true;
    for (int i = 0; i < 16; i++) s.src_ip[i] = uint8_t(0x20 + i);
    s.dst_ip = s.src_ip;
    s.dst_ip[15] = 1;
    s.src_port = 4433;
    s.dst_port = 443;
    s.payload.push_back(0x41);
    s.payload.insert(s.payload.end(), cid.begin(), cid.end());
    s.payload.resize(60, 0);
    Bytes v6 = T::udp_frame(s);
    issue(m, 2, 0, cid, 0, 0);
    m.write_reg(0x002A, 2048);
    FrameFate f = send(m, v6, 1);
    expect(f.kind == FrameFate::Forwarded && f.out_port == 3, "tagged IPv6 short header routed");
    expect(m.record(0).pend_valid && m.record(0).pending == m.fingerprint(s.src_ip.data(), 4433),
           "IPv6 fingerprint is the pending path");
    OutFrame out;
    m.pop_expected(3, &out);
    m.pop_expected(3, &out);
    expect(out.bytes.size() == v6.size() && get16(out.bytes, 12) == 0x8100 && get16(out.bytes, 14) == 0x0064,
           "VLAN tag kept");

    // neighbour solicitation for an IPv6 address in entry 2
    Address target{};
    target[0] = 0xfe;
    target[1] = 0x80;
    target[15] = 0x99;
    m.write_reg(0x0068, 2);
    for (int i = 0; i < 4; i++)
        m.write_reg(0x0069u + i, uint32_t(target[4 * i]) << 24 | uint32_t(target[4 * i + 1]) << 16 |
                                     uint32_t(target[4 * i + 2]) << 8 | target[4 * i + 3]);
    m.write_reg(0x006D, 0x0200);
    m.write_reg(0x006E, 0x00000099);
    m.write_reg(0x006F, 0x0101);
    m.write_reg(0x0070, 1);
    Address asker = s.src_ip;
    Bytes ns = build_neighbour(0x3333ff000099ULL, T::client_mac(6), false, asker, asker, target, T::client_mac(6));
    append_fcs(ns);
    m.run_frame(0, ns);
    expect(m.fates().back().kind == FrameFate::Neighbour && events(m, EV_NA_SENT) == 1, "solicitation answered");
    m.pop_expected(0, &out);
    Bytes na = build_neighbour(T::client_mac(6), T::port_mac(0), true, target, asker, target, 0x020000000099ULL);
    append_fcs(na);
    expect(out.bytes == na, "advertisement bytes");
    m.run_frame(1, ns);
    expect(m.fates().back().reason == DR_NEIGHBOUR, "solicitation on a port not allowed");

    // malformed headers
    UdpSpec q;
    q.dst_mac = T::port_mac(0);
    q.src_mac = T::client_mac(1);
    q.src_ip = ipv4_mapped(CLIENT_A);
    q.dst_ip = ipv4_mapped(1);
    q.src_port = 1;
    q.dst_port = 443;
    q.payload = Bytes{0x40, 1, 2, 3};
    expect(send(m, T::udp_frame(q)).reason == DR_MALFORMED, "short header past the UDP payload");
    q.payload = Bytes{0xc0, 0, 0, 0, 1, 21};
    q.payload.resize(40, 0);
    expect(send(m, T::udp_frame(q)).reason == DR_MALFORMED, "DCID length over 20");

    // disabled input and output ports
    m.write_reg(0x0011, 0);
    expect(send(m, T::short_packet(1, cid, CLIENT_A, 1), 1).reason == DR_PORT_DISABLED, "disabled input port");
    m.write_reg(0x0013, 0);
    uint32_t before = 0;
    for (int e = EV_CLEAN_HIT; e <= EV_INITIAL_HASHED; e++) before += events(m, Event(e));
    expect(send(m, T::short_packet(0, T::cid(1, 2, 1), CLIENT_A, 1)).reason == DR_PORT_DISABLED, "disabled output");
    expect(send(m, T::long_packet(0, 0, T::cid(1, 2, 2), CLIENT_A, 1, 1200)).reason == DR_PORT_DISABLED,
           "Initial to a disabled output");
    uint32_t after = 0;
    for (int e = EV_CLEAN_HIT; e <= EV_INITIAL_HASHED; e++) after += events(m, Event(e));
    expect(after == before, "a frame to a disabled output counts no event 0 to 5");

    // a frame over 1,518 bytes is linked, then ends bad as too long
    f = send(m, T::short_packet(0, T::cid(1, 3, 1), CLIENT_A, 1, 1500));
    expect(f.kind == FrameFate::Forwarded && f.fcs_failed && drops(m, DR_TOO_LONG) == 1, "too long frame aborted");
    expect(m.read_reg(REG_PORT_COUNT + PC_TOO_LONG) == 1 && m.read_reg(REG_PORT_COUNT + 16 * 4 + PC_TX_ABORT) == 1,
           "too long and TX abort counted");
}

// Requests released by the frame generator: picked ones are answered, late ones count reason
// 16, and a release that no held request can explain is refused
void neighbour_releases() {
    Model m;
    bring_up(m);
    m.set_neighbour_releases(true);
    Bytes request = T::arp_request(0, T::client_mac(9), 0x0a000009, T::CARD_IP);
    Bytes data = T::short_packet(0, T::cid(1, 1, 1), CLIENT_A, 5000);
    auto parse = [&](int port) {
        ParseOutcome outcome;
        Drop reason;
        FrameClass cls;
        m.own_parse(port, &outcome, &reason, &cls);
        return m.on_parse(port, outcome, reason, cls);
    };

    m.rx_frame(0, request);
    expect(m.on_neighbour_release(0, false) && parse(0), "picked request paired with its parse");
    expect(events(m, EV_ARP_REPLY) == 1 && m.expected(0).size() == 1, "picked request answered");

    m.rx_frame(0, request);
    parse(0);
    expect(m.pending_neighbour(0) && events(m, EV_ARP_REPLY) == 1, "parsed request waits for its release");
    m.rx_frame(0, data);
    expect(m.on_neighbour_release(0, true), "late release after the parse, with a frame behind");
    expect(drops(m, DR_NEIGHBOUR) == 1 && events(m, EV_ARP_REPLY) == 1 && m.expected(0).size() == 1 &&
               !m.pending_neighbour(0),
           "late request counts reason 16 and gets no reply");
    parse(0);

    m.rx_frame(1, T::arp_request(1, T::client_mac(9), 0x0a000009, T::CARD_IP));
    expect(!m.on_neighbour_release(1, true), "late release refused with no frame behind");
    m.clear_error();
    m.rx_frame(1, data);
    expect(!m.on_neighbour_release(2, false), "release refused on a port without a request");
    m.clear_error();
    expect(m.on_neighbour_release(1, true), "late release with a frame behind");
    expect(!m.on_neighbour_release(1, false), "second release of one request refused");
    m.clear_error();
    parse(1);
    expect(drops(m, DR_NEIGHBOUR) == 2 && events(m, EV_ARP_REPLY) == 1, "one outcome for each request");
}

}  // namespace

int main() {
    steering();
    initials();
    reports_and_records();
    table_rules();
    fcs_history();
    aging();
    neighbours_and_reset();
    classes();
    neighbour_releases();
    return check::finish();
}
