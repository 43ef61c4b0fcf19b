// Reference model of the load balancer core.
// Every event is applied in the order the RTL reports it, and each grant runs its table
// operation and its record operation at once. Frame record updates stay in a history until
// their FCS is known, so later decisions see them and SRAM only ever holds committed values.
#include "qlb_model.h"

#include <algorithm>
#include <cstdio>

#include "aes128.h"
#include "crc32.h"
#include "frames.h"
#include "siphash.h"
#include "toeplitz.h"

namespace qlb {

namespace {

constexpr uint64_t MASK36 = (uint64_t(1) << 36) - 1;

// register addresses
enum : uint32_t {
    A_ID = 0x0000, A_STATUS = 0x0001, A_RESET_CTRL = 0x0002, A_SCRATCH = 0x0003,
    A_MDIO_CTRL = REG_MDIO_CTRL, A_MDIO_STATUS = REG_MDIO_STATUS,
    A_PORT_CFG = 0x0010, A_PORT_MAC = 0x0018, A_GW_MAC_HI = 0x0024, A_GW_MAC_LO = 0x0025,
    A_UDP_PORTS = 0x0026, A_EPOCH_CYCLES = 0x0027, A_PATH_TIMEOUT = 0x0028,
    A_IDLE_TIMEOUT = 0x0029, A_BUDGET_FULL = 0x002A, A_REFILL = 0x002B, A_REFILL_CAP = 0x002C,
    A_SCAN_INTERVAL = 0x002D, A_OUT_THRESH = 0x002E, A_GLOBAL_THRESH = 0x002F,
    A_HASH_SEED = 0x0030, A_FP_KEY = 0x0038, A_KEY_ENABLE = 0x0040, A_KEY_INDEX = 0x0041,
    A_KEY_WORD = 0x0042, A_KEY_SID_LEN = 0x0046, A_KEY_COMMIT = 0x0047, A_KEY_STATUS = 0x0048,
    A_SRV_INDEX = 0x0050, A_SRV_SID = 0x0051, A_SRV_MAC_HI = 0x0054, A_SRV_MAC_LO = 0x0055,
    A_SRV_CTRL = 0x0056, A_SRV_COMMIT = 0x0057, A_RPT_INDEX = 0x0058, A_RPT_KEY = 0x0059,
    A_RPT_COMMIT = 0x005D, A_RPT_SEQ = 0x005E, A_MAC_INDEX = 0x0060, A_MAC_HI = 0x0061,
    A_MAC_LO = 0x0062, A_MAC_COMMIT = 0x0063, A_NB_INDEX = 0x0068, A_NB_ADDR = 0x0069,
    A_NB_MAC_HI = 0x006D, A_NB_MAC_LO = 0x006E, A_NB_CTRL = 0x006F, A_NB_COMMIT = 0x0070,
    A_CARD_IPV4 = 0x0080, A_BUCKET = 0x1000
};

// read-write registers and their field masks
uint32_t register_mask(uint32_t a) {
    if (a >= A_BUCKET && a < A_BUCKET + 4096) return 0xff;
    if (a >= A_PORT_CFG && a < A_PORT_CFG + NUM_PORTS) return 0x77;
    if (a >= A_PORT_MAC && a < A_PORT_MAC + 2 * NUM_PORTS) return ((a - A_PORT_MAC) & 1) ? 0xffffffffu : 0xffff;
    if (a >= A_HASH_SEED && a < A_HASH_SEED + 4) return 0xffffffffu;
    if (a >= A_FP_KEY && a < A_FP_KEY + 8) return 0xffffffffu;
    if (a >= A_KEY_WORD && a < A_KEY_WORD + 4) return 0xffffffffu;
    if (a >= A_SRV_SID && a < A_SRV_SID + 3) return 0xffffffffu;
    if (a >= A_RPT_KEY && a < A_RPT_KEY + 4) return 0xffffffffu;
    if (a >= A_NB_ADDR && a < A_NB_ADDR + 4) return 0xffffffffu;
    switch (a) {
    case A_RESET_CTRL: return 0x3f03;
    case A_SCRATCH: case A_GW_MAC_LO: case A_UDP_PORTS: case A_SRV_MAC_LO: case A_MAC_LO:
    case A_NB_MAC_LO: case A_CARD_IPV4: return 0xffffffffu;
    case A_GW_MAC_HI: case A_SRV_MAC_HI: case A_NB_MAC_HI: case A_SCAN_INTERVAL: return 0xffff;
    case A_EPOCH_CYCLES: return 0xffffff;
    case A_PATH_TIMEOUT: case A_IDLE_TIMEOUT: return 0x7ff;
    case A_BUDGET_FULL: case A_REFILL: case A_REFILL_CAP: return 0x1fff;
    case A_OUT_THRESH: case A_GLOBAL_THRESH: return 0x3ff;
    case A_KEY_ENABLE: return 0x7f;
    case A_KEY_INDEX: return 0x7;
    case A_KEY_SID_LEN: return 0xf;
    case A_SRV_INDEX: case A_RPT_INDEX: case A_MAC_INDEX: return 0xff;
    case A_SRV_CTRL: return 0x73;
    case A_MAC_HI: return 0x71ffff;
    case A_NB_INDEX: return 0xf;
    case A_NB_CTRL: return 0x3f01;
    default: return 0;
    }
}

uint16_t age(uint16_t now, uint16_t then) { return uint16_t((now - then) & 0x7ff); }

bool port_ok(int port) { return port >= 0 && port < NUM_PORTS; }

Key128 key_of(const Bytes& cid) {
    Key128 k;
    for (int i = 0; i < 16; i++) k.b[i] = cid[1 + i];
    return k;
}

int bucket_of(const Key128& k, int bank) { return int(k.bits(10 * bank + 9, 10 * bank)); }
uint32_t tag_of(const Key128& k) { return uint32_t(k.bits(98, 80)); }

}  // namespace

// formats

uint64_t Key128::bits(int high, int low) const {
    uint64_t v = 0;
    for (int i = high; i >= low; i--) v = (v << 1) | ((b[15 - i / 8] >> (i % 8)) & 1);
    return v;
}

uint64_t Entry::pack() const {
    return uint64_t(valid) << 35 | uint64_t(aliased) << 34 | uint64_t(tag & 0x7ffff) << 15 | (ptr & 0x7fff);
}

Entry Entry::unpack(uint64_t w) {
    Entry e;
    e.valid = (w >> 35) & 1;
    e.aliased = (w >> 34) & 1;
    e.tag = uint32_t((w >> 15) & 0x7ffff);
    e.ptr = uint16_t(w & 0x7fff);
    return e;
}

void Record::to_words(uint64_t w[6]) const {
    w[0] = uint64_t(valid) << 35 | uint64_t(slot) << 27 | uint64_t(count & 15) << 23 | (epoch0 & 0x7ff);
    w[1] = current >> 32;
    w[2] = current & 0xffffffffu;
    w[3] = uint64_t(pend_valid) << 35 | pending >> 32;
    w[4] = pending & 0xffffffffu;
    w[5] = uint64_t(pass) << 35 | uint64_t(tokens & 0x1fff) << 22 | uint64_t(pend_start & 0x7ff) << 11 |
           (epoch5 & 0x7ff);
}

Record Record::from_words(const uint64_t w[6]) {
    Record r;
    r.valid = (w[0] >> 35) & 1;
    r.slot = uint8_t(w[0] >> 27);
    r.count = uint8_t((w[0] >> 23) & 15);
    r.epoch0 = uint16_t(w[0] & 0x7ff);
    r.current = (w[1] & 0xffffffffu) << 32 | (w[2] & 0xffffffffu);
    r.pend_valid = (w[3] >> 35) & 1;
    r.pending = (w[3] & 0xffffffffu) << 32 | (w[4] & 0xffffffffu);
    r.pass = (w[5] >> 35) & 1;
    r.tokens = uint16_t((w[5] >> 22) & 0x1fff);
    r.pend_start = uint16_t((w[5] >> 11) & 0x7ff);
    r.epoch5 = uint16_t(w[5] & 0x7ff);
    return r;
}

bool Record::operator==(const Record& o) const {
    uint64_t a[6], b[6];
    to_words(a);
    o.to_words(b);
    return std::equal(a, a + 6, b);
}

// construction and host registers

Model::Model()
    : table_(NUM_BANKS), sram_(SRAM_WORDS, 0), in_use_(NUM_RECORDS, false), history_(NUM_RECORDS) {
    regs_[A_RESET_CTRL] = 0;
    reset_core();
}

void Model::reset_registers() {
    uint32_t reset_ctrl = regs_[A_RESET_CTRL];
    regs_.clear();
    regs_[A_RESET_CTRL] = reset_ctrl;
    regs_[A_UDP_PORTS] = 443 | 7447u << 16;
    regs_[A_EPOCH_CYCLES] = 8388608;
    regs_[A_PATH_TIMEOUT] = 10;
    regs_[A_IDLE_TIMEOUT] = 300;
    regs_[A_BUDGET_FULL] = 2048;
    regs_[A_REFILL] = 64;
    regs_[A_REFILL_CAP] = 256;
    regs_[A_SCAN_INTERVAL] = 256;
    regs_[A_OUT_THRESH] = 160;
    regs_[A_GLOBAL_THRESH] = 480;
    servers_.fill(Server{});
    macs_.fill(MacEntry{});
    neighbours_.fill(Neighbour{});
    keys_.fill(CodepointKey{});
    for (auto& k : report_keys_) k.fill(0);
    sequence_.fill(0);
    seq_status_ = {};
    for (auto& list : deferred_) list.clear();
    buckets_.fill(0);
    last_commit_refused_ = false;
}

void Model::reset_core() {
    reset_registers();
    for (int bus = 0; bus < MDIO_BUSES; bus++)
        for (int p = 0; p < MDIO_PHY_COUNT; p++)
            for (int r = 0; r < 32; r++) mdio_[bus].phy[p][r] = mdio_reset_value(bus, MDIO_PHY_FIRST + p, r);
    counters_.clear();
    cycles_in_epoch_ = 0;
    epoch_ = 0;
    for (auto& bank : table_)
        for (auto& bucket : bank) bucket.fill(Entry{});
    std::fill(in_use_.begin(), in_use_.end(), false);
    for (auto& list : history_) list.clear();
    scan_location_ = 0;
    scan_pass_ = false;
    for (int p = 0; p < NUM_PORTS; p++) {
        rx_queue_[p].clear();
        desc_queue_[p].clear();
        end_queue_[p].clear();
        link_queue_[p].clear();
        report_queue_[p].clear();
        gen_queue_[p].clear();
        neighbour_parsed_[p].clear();
        neighbour_released_[p].clear();
    }
    report_ops_.clear();
    followups_.clear();
}

uint32_t Model::reg(uint32_t addr) const {
    auto it = regs_.find(addr);
    return it == regs_.end() ? 0 : it->second;
}

void Model::reset_management() {
    for (MdioBus& m : mdio_) m.ctrl = m.status = 0;
}

// One clause 22 frame on a bus. A read of an address with no PHY finds the line pulled
// high, so it returns 0xFFFF with the no-answer bit.
void Model::mdio_frame(int bus) {
    MdioBus& m = mdio_[bus];
    bool read = (m.ctrl >> 26) & 1;
    int phy = int((m.ctrl >> 21) & 31), reg = int((m.ctrl >> 16) & 31);
    bool present = phy >= MDIO_PHY_FIRST && phy < MDIO_PHY_FIRST + MDIO_PHY_COUNT;
    m.status = 0;
    if (!read) {
        if (present) m.phy[phy - MDIO_PHY_FIRST][reg] = uint16_t(m.ctrl);
        return;
    }
    m.status = 1u << 16;
    if (present) m.status |= m.phy[phy - MDIO_PHY_FIRST][reg];
    else m.status |= 1u << 17 | 0xffff;
}

void Model::write_reg(uint32_t addr, uint32_t data) {
    uint32_t mask = register_mask(addr);
    if (addr >= A_MDIO_CTRL && addr < A_MDIO_CTRL + 2 * MDIO_BUSES) {
        if ((addr - A_MDIO_CTRL) & 1) return;
        int bus = int(addr - A_MDIO_CTRL) / 2;
        mdio_[bus].ctrl = data & 0x07ffffff;
        if (data >> 31) mdio_frame(bus);
        return;
    }
    if (addr >= A_BUCKET && addr < A_BUCKET + 4096) {
        buckets_[addr - A_BUCKET] = uint8_t(data);
        return;
    }
    if (mask) {
        regs_[addr] = data & mask;
        return;
    }

    // commit registers
    switch (addr) {
    case A_KEY_COMMIT: {
        int cp = int(reg(A_KEY_INDEX));
        if (cp >= 7 || ((reg(A_KEY_ENABLE) >> cp) & 1)) {
            last_commit_refused_ = true;
            return;
        }
        last_commit_refused_ = false;
        CodepointKey& k = keys_[cp];
        for (int i = 0; i < 16; i++) k.key[i] = uint8_t(reg(A_KEY_WORD + i / 4) >> (24 - 8 * (i % 4)));
        k.sid_len = uint8_t(reg(A_KEY_SID_LEN));
        k.ready = true;
        return;
    }
    case A_SRV_COMMIT: {
        Server& s = servers_[reg(A_SRV_INDEX)];
        for (int i = 0; i < 12; i++) s.sid[i] = uint8_t(reg(A_SRV_SID + i / 4) >> (24 - 8 * (i % 4)));
        s.mac = uint64_t(reg(A_SRV_MAC_HI) & 0xffff) << 32 | reg(A_SRV_MAC_LO);
        s.state = uint8_t(reg(A_SRV_CTRL) & 3);
        s.port = uint8_t((reg(A_SRV_CTRL) >> 4) & 7);
        return;
    }
    case A_RPT_SEQ:
        restart_slot(int(reg(A_RPT_INDEX)), data);
        return;
    case A_RPT_COMMIT: {
        uint32_t slot = reg(A_RPT_INDEX);
        for (int i = 0; i < 16; i++) report_keys_[slot][i] = uint8_t(reg(A_RPT_KEY + i / 4) >> (8 * (i % 4)));
        restart_slot(int(slot), 0);
        return;
    }
    case A_MAC_COMMIT: {
        MacEntry& m = macs_[reg(A_MAC_INDEX)];
        uint32_t hi = reg(A_MAC_HI);
        m.mac = uint64_t(hi & 0xffff) << 32 | reg(A_MAC_LO);
        m.valid = (hi >> 16) & 1;
        m.port = uint8_t((hi >> 20) & 7);
        return;
    }
    case A_NB_COMMIT: {
        Neighbour& n = neighbours_[reg(A_NB_INDEX)];
        for (int i = 0; i < 16; i++) n.addr[i] = uint8_t(reg(A_NB_ADDR + i / 4) >> (24 - 8 * (i % 4)));
        n.mac = uint64_t(reg(A_NB_MAC_HI) & 0xffff) << 32 | reg(A_NB_MAC_LO);
        n.valid = reg(A_NB_CTRL) & 1;
        n.ports = uint8_t((reg(A_NB_CTRL) >> 8) & 0x3f);
        return;
    }
    default:
        return;
    }
}

uint32_t Model::read_reg(uint32_t addr) const {
    if (addr >= A_MDIO_CTRL && addr < A_MDIO_CTRL + 2 * MDIO_BUSES) {
        const MdioBus& m = mdio_[(addr - A_MDIO_CTRL) / 2];
        return ((addr - A_MDIO_CTRL) & 1) ? m.status : m.ctrl;
    }
    if (addr >= A_BUCKET && addr < A_BUCKET + 4096) return buckets_[addr - A_BUCKET];
    if (addr == REG_EVENT_COUNT + EV_RECORDS) return uint32_t(records_in_use());
    if (addr == REG_EVENT_COUNT + EV_ENTRIES) return uint32_t(table_entries());
    if (addr >= REG_PORT_COUNT && addr < REG_EVENT_COUNT + 16) {
        auto it = counters_.find(addr);
        return it == counters_.end() ? 0 : it->second;
    }
    switch (addr) {
    case A_ID: return 0x51B00100;
    case A_STATUS: return 0x003F3F03;
    case A_KEY_STATUS: {
        uint32_t ready = 0;
        for (int cp = 0; cp < 7; cp++) ready |= uint32_t(keys_[cp].ready) << cp;
        return ready | uint32_t(last_commit_refused_) << 8;
    }
    case A_RPT_SEQ: return sequence_[reg(A_RPT_INDEX)];
    default: return register_mask(addr) ? reg(addr) : 0;
    }
}

void Model::advance(uint64_t cycles) {
    uint32_t per_epoch = reg(A_EPOCH_CYCLES);
    if (!per_epoch) return;
    cycles_in_epoch_ += cycles;
    while (cycles_in_epoch_ >= per_epoch) {
        cycles_in_epoch_ -= per_epoch;
        epoch_ = uint16_t((epoch_ + 1) & 0x7ff);
    }
}

void Model::set_epoch(uint16_t epoch) { epoch_ = uint16_t(epoch & 0x7ff); }

bool Model::fail(const std::string& text) {
    error_ = text;
    return false;
}

void Model::count(uint32_t addr, uint32_t amount) { counters_[addr] += amount; }

int Model::table_entries() const {
    int n = 0;
    for (const auto& bank : table_)
        for (const auto& bucket : bank)
            for (const auto& e : bucket) n += e.valid;
    return n;
}

int Model::records_in_use() const { return int(std::count(in_use_.begin(), in_use_.end(), true)); }

int Model::free_record() const {
    for (int r = 0; r < NUM_RECORDS; r++)
        if (!in_use_[r]) return r;
    return -1;
}

// hashes

uint64_t Model::fingerprint(const uint8_t address[16], uint16_t port) const {
    uint8_t key[32], input[18];
    for (int i = 0; i < 32; i++) key[i] = uint8_t(reg(A_FP_KEY + i / 4) >> (24 - 8 * (i % 4)));
    std::copy(address, address + 16, input);
    input[16] = uint8_t(port >> 8);
    input[17] = uint8_t(port);
    return toeplitz64(key, input, 18);
}

int Model::hash_slot(const uint8_t* dcid, int dcid_len) const {
    uint8_t input[18] = {};
    input[0] = uint8_t(dcid_len);
    for (int i = 0; i < 17 && i < dcid_len; i++) input[1 + i] = dcid[i];
    uint32_t c = crc32(input, 18);
    int first = -1;
    for (int k = 0; k < 4; k++) {
        uint32_t x = c ^ reg(A_HASH_SEED + k);
        uint32_t h = (x ^ (x >> 12) ^ (x >> 24)) & 4095;
        if (k == 0) first = buckets_[h];
        if (servers_[buckets_[h]].state == 1) return buckets_[h];
    }
    for (int i = 1; i < 256; i++) {
        int slot = (first + i) & 255;
        if (servers_[slot].state == 1) return slot;
    }
    return -1;
}

bool Model::routable(const Bytes& dcid, uint8_t* slot) const {
    if (dcid.size() != 17) return false;
    int cp = dcid[0] >> 5;
    if (cp == 7) return false;
    const CodepointKey& k = keys_[cp];
    if (!k.ready || !((reg(A_KEY_ENABLE) >> cp) & 1)) return false;
    if (k.sid_len < 5 || k.sid_len > 12) return false;
    uint8_t plain[16];
    Aes128(k.key.data()).decrypt(&dcid[1], plain);
    int s = plain[k.sid_len - 1];
    const Server& server = servers_[s];
    if (server.state != 1) return false;
    if (!std::equal(plain, plain + k.sid_len, server.sid.begin())) return false;
    *slot = uint8_t(s);
    return true;
}

// CID table

TableHit Model::lookup(const Key128& key, Location* loc, Entry* entry) const {
    int matches = 0;
    bool aliased = false;
    uint32_t tag = tag_of(key);
    for (int b = 0; b < NUM_BANKS; b++) {
        int bucket = bucket_of(key, b);
        for (int w = 0; w < NUM_WAYS; w++) {
            const Entry& e = table_[b][bucket][w];
            if (!e.valid || e.tag != tag) continue;
            if (!matches) {
                *loc = Location{b, bucket, w};
                *entry = e;
            }
            matches++;
            aliased |= e.aliased;
        }
    }
    if (!matches) return TableHit::Miss;
    return (matches == 1 && !aliased) ? TableHit::Hit : TableHit::Ambiguous;
}

TableWrite Model::insert(const Key128& key, uint16_t ptr, Location* loc) {
    uint32_t tag = tag_of(key);
    bool exists = false;
    int best = -1, best_valid = NUM_WAYS + 1;
    for (int b = 0; b < NUM_BANKS; b++) {
        int bucket = bucket_of(key, b);
        int valid = 0;
        for (int w = 0; w < NUM_WAYS; w++) {
            Entry& e = table_[b][bucket][w];
            if (!e.valid) continue;
            valid++;
            if (e.tag == tag) {
                if (!exists) *loc = Location{b, bucket, w};
                exists = true;
                e.aliased = true;
            }
        }
        if (valid < best_valid) {
            best_valid = valid;
            best = b;
        }
    }
    if (exists) return TableWrite::Exists;
    if (best_valid == NUM_WAYS) return TableWrite::Refused;
    int bucket = bucket_of(key, best);
    for (int w = 0; w < NUM_WAYS; w++) {
        Entry& e = table_[best][bucket][w];
        if (e.valid) continue;
        e = Entry{true, false, tag, uint16_t(ptr & 0x7fff)};
        *loc = Location{best, bucket, w};
        return TableWrite::Done;
    }
    return TableWrite::Refused;
}

bool Model::delete_if(Location loc, const Entry& expected) {
    Entry& e = table_[loc.bank][loc.bucket][loc.way];
    if (!(e == expected)) return false;
    e = Entry{};
    return true;
}

bool Model::words67_match(Location loc, const Key128& key) const {
    uint32_t base = uint32_t(loc.pack()) << 3;
    return sram_[base | 6] == key.bits(127, 92) && sram_[base | 7] == key.bits(91, 56);
}

void Model::write_words67(Location loc, const Key128& key) {
    uint32_t base = uint32_t(loc.pack()) << 3;
    sram_[base | 6] = key.bits(127, 92);
    sram_[base | 7] = key.bits(91, 56);
}

// records and the decision history

Record Model::record(uint16_t ptr) const {
    uint64_t w[6];
    for (int i = 0; i < 6; i++) w[i] = sram_[(uint32_t(ptr) << 3) | i];
    return Record::from_words(w);
}

Record Model::newest(uint16_t ptr) const {
    const auto& list = history_[ptr];
    for (auto it = list.rbegin(); it != list.rend(); ++it)
        if (it->state != Update::Discarded) return it->value;
    return record(ptr);
}

int64_t Model::add_update(uint16_t ptr, const Record& value) {
    history_[ptr].push_back(Update{update_number_, value, Update::Pending});
    return int64_t(update_number_++);
}

// an update already overtaken by a later written one is not written again
void Model::resolve_update(uint16_t ptr, int64_t number, bool good) {
    auto& list = history_[ptr];
    auto u = std::find_if(list.begin(), list.end(), [&](const Update& x) { return int64_t(x.number) == number; });
    if (u == list.end() || u->state != Update::Pending) return;
    if (good) {
        bool overtaken = std::any_of(u + 1, list.end(), [](const Update& x) { return x.state == Update::Written; });
        if (!overtaken) {
            uint64_t w[6];
            u->value.to_words(w);
            for (int i = 0; i < 6; i++) sram_[(uint32_t(ptr) << 3) | i] = w[i] & MASK36;
        }
        u->state = Update::Written;
    } else {
        u->state = Update::Discarded;
    }
    if (std::none_of(list.begin(), list.end(), [](const Update& x) { return x.state == Update::Pending; })) list.clear();
}

void Model::write_record(uint16_t ptr, const Record& value) { resolve_update(ptr, add_update(ptr, value), true); }

void Model::free_or_decrement(uint16_t ptr) {
    Record r = newest(ptr);
    if (r.count) r.count--;
    if (!r.count) {
        r.valid = false;
        in_use_[ptr] = false;
    }
    write_record(ptr, r);
}

// parser

Model::Parsed Model::parse(int port, const Bytes& bytes, RxError error) const {
    Parsed p;
    int n = int(bytes.size()) - 4;

    // end verdict
    bool tagged = bytes.size() >= 14 && get16(bytes, 12) == 0x8100;
    if (error == RxError::ClockLoss) p.end_reason = DR_CLOCK_LOSS;
    else if (error == RxError::Phy) p.end_reason = DR_FCS;
    else if (n < 60) p.end_reason = DR_RUNT;
    else if (n > (tagged ? 1522 : 1518)) p.end_reason = DR_TOO_LONG;
    else if (!fcs_good(bytes)) p.end_reason = DR_FCS;

    uint32_t cfg = reg(A_PORT_CFG + port);
    if (!(cfg & 1)) {
        p.outcome = ParseOutcome::Drop;
        p.reason = DR_PORT_DISABLED;
        return p;
    }
    bool server_role = (cfg >> 1) & 1;

    // header verdict, incomplete headers leave outcome Drop with no reason
    p.outcome = ParseOutcome::Drop;
    p.reason = DR_NONE;
    const Bytes& f = bytes;
    auto have = [&](int count) { return count <= n; };
    if (!have(14)) return p;
    p.dst_mac = get_mac(f, 0);
    p.src_mac = get_mac(f, 6);
    int at = 12;
    uint32_t type = get16(f, 12);
    if (type == 0x8100) {
        if (!have(18)) return p;
        type = get16(f, 16);
        at = 18;
    } else {
        at = 14;
    }
    bool group = (p.dst_mac >> 40) & 1;
    uint64_t port_mac = uint64_t(reg(A_PORT_MAC + 2 * port) & 0xffff) << 32 | reg(A_PORT_MAC + 2 * port + 1);
    auto descriptor = [&](FrameClass cls, Drop reason = DR_NONE) {
        p.outcome = ParseOutcome::Desc;
        p.cls = cls;
        p.reason = reason;
        return p;
    };
    auto other = [&]() {
        if (group) return descriptor(FrameClass::Drop, DR_NOT_FORWARDED);
        return descriptor(server_role ? FrameClass::Server : FrameClass::Other);
    };

    // headers cut short by the frame end are only a verdict when the frame itself is good
    auto incomplete = [&]() {
        if (p.end_reason != DR_NONE) return p;
        return other();
    };

    // neighbour requests
    if (type == 0x0806) {
        if (!have(at + 28)) return incomplete();
        if (get16(f, at) == 1 && get16(f, at + 2) == 0x0800 && f[at + 4] == 6 && f[at + 5] == 4 &&
            get16(f, at + 6) == 1) {
            p.outcome = ParseOutcome::Neighbour;
            p.v6 = false;
            p.src_mac = get_mac(f, at + 8);
            p.src_ip = ipv4_mapped(get32(f, at + 14));
            p.target_ip = ipv4_mapped(get32(f, at + 24));
            return p;
        }
        return other();
    }

    // IP and UDP
    int udp = -1;
    bool v4 = false;
    if (type == 0x0800) {
        if (!have(at + 20)) return incomplete();
        int ihl = f[at] & 15;
        bool fragment = (get16(f, at + 6) & 0x3fff) != 0;
        if ((f[at] >> 4) == 4 && ihl >= 5 && !fragment && f[at + 9] == 17) {
            udp = at + 4 * ihl;
            v4 = true;
            p.src_ip = ipv4_mapped(get32(f, at + 12));
        }
    } else if (type == 0x86dd) {
        if (!have(at + 40)) return incomplete();
        if ((f[at] >> 4) == 6 && f[at + 6] == 58 && !have(at + 40 + 24)) return incomplete();
        if ((f[at] >> 4) == 6 && f[at + 6] == 58 && f[at + 40] == 135) {
            p.outcome = ParseOutcome::Neighbour;
            p.v6 = true;
            for (int i = 0; i < 16; i++) p.src_ip[i] = f[at + 8 + i];
            for (int i = 0; i < 16; i++) p.target_ip[i] = f[at + 40 + 8 + i];
            return p;
        }
        if ((f[at] >> 4) == 6 && f[at + 6] == 17) {
            udp = at + 40;
            for (int i = 0; i < 16; i++) p.src_ip[i] = f[at + 8 + i];
        }
    }
    if (udp < 0 || group || p.dst_mac != port_mac) return other();
    if (!have(udp + 8)) return incomplete();
    uint32_t dst_port = get16(f, udp + 2);
    uint32_t quic_port = reg(A_UDP_PORTS) & 0xffff, report_port = reg(A_UDP_PORTS) >> 16;
    p.src_udp = uint16_t(get16(f, udp));
    p.udp_length = int(get16(f, udp + 4));
    bool udp_fits = p.udp_length >= 8 && udp + p.udp_length <= n;

    // reports
    if (server_role) {
        if (!v4 || dst_port != report_port) return other();
        if (!udp_fits || p.udp_length != 72) {
            p.outcome = ParseOutcome::Drop;
            p.reason = DR_REPORT_BAD;
            return p;
        }
        p.outcome = ParseOutcome::Report;
        p.payload.assign(f.begin() + udp + 8, f.begin() + udp + 72);
        return p;
    }

    // QUIC
    if (dst_port != quic_port) return other();
    p.fp = fingerprint(p.src_ip.data(), p.src_udp);
    if (p.udp_length < 8) return descriptor(FrameClass::Drop, DR_MALFORMED);

    // a datagram longer than the frame is only known at the end, so it fails like an FCS error
    if (!udp_fits && p.end_reason == DR_NONE) p.end_reason = DR_MALFORMED;
    int q = udp + 8, payload_end = std::min(udp + p.udp_length, n);
    if (q >= payload_end) return descriptor(FrameClass::Drop, DR_MALFORMED);
    if (!(f[q] & 0x80)) {
        if (q + 18 > payload_end) return descriptor(FrameClass::Drop, DR_MALFORMED);
        p.dcid.assign(f.begin() + q + 1, f.begin() + q + 18);
        return descriptor(FrameClass::Short);
    }
    if (q + 6 > payload_end) return descriptor(FrameClass::Drop, DR_MALFORMED);
    int dcid_len = f[q + 5];
    if (dcid_len > 20 || q + 6 + dcid_len > payload_end) return descriptor(FrameClass::Drop, DR_MALFORMED);
    p.dcid.assign(f.begin() + q + 6, f.begin() + q + 6 + dcid_len);
    if (get32(f, q + 1) == 0) return descriptor(FrameClass::Drop, DR_NOT_FORWARDED);
    switch ((f[q] >> 4) & 3) {
    case 0: return descriptor(FrameClass::Initial);
    case 1: return descriptor(FrameClass::ZeroRtt);
    case 2: return descriptor(FrameClass::Handshake);
    default: return descriptor(FrameClass::Drop, DR_NOT_FORWARDED);
    }
}

bool Model::own_parse(int port, ParseOutcome* outcome, Drop* reason, FrameClass* cls) const {
    if (!port_ok(port) || rx_queue_[port].empty()) return false;
    const Parsed& p = items_[rx_queue_[port].front()].parsed;
    *cls = p.cls;
    *outcome = p.outcome;
    *reason = p.reason;
    if (p.end_reason != DR_NONE && p.reason != DR_PORT_DISABLED) {
        // a frame that ends bad keeps its descriptor only if the parser could have sent it first
        bool early = p.outcome == ParseOutcome::Desc && p.end_reason != DR_RUNT;
        if (!early) {
            *outcome = ParseOutcome::Drop;
            *reason = p.end_reason;
        }
    }
    return true;
}

bool Model::own_frame_good(int port) const {
    if (!port_ok(port) || end_queue_[port].empty()) return false;
    return items_[end_queue_[port].front()].parsed.end_reason == DR_NONE;
}

// events

int Model::rx_frame(int port, const Bytes& bytes, RxError error) {
    if (!port_ok(port)) {
        fail("frame on port " + std::to_string(port) + ", which does not exist");
        return -1;
    }
    RxItem item;
    item.port = port;
    item.bytes = bytes;
    item.error = error;
    item.parsed = parse(port, bytes, error);
    items_.push_back(item);
    fates_.push_back(FrameFate{});
    int id = int(items_.size()) - 1;
    rx_queue_[port].push_back(id);

    uint32_t base = REG_PORT_COUNT + 16 * port;
    count(base + PC_RX_FRAMES);
    count(base + PC_RX_BYTES, uint32_t(std::min<size_t>(bytes.size(), 65535)));
    switch (item.parsed.end_reason) {
    case DR_FCS: count(base + PC_FCS); break;
    case DR_RUNT: count(base + PC_RUNT); break;
    case DR_TOO_LONG: count(base + PC_TOO_LONG); break;
    default: break;
    }
    return id;
}

// a frame that needs nothing more gives back its bytes, so long runs stay small
void Model::release(int id) {
    RxItem& item = items_[id];
    Bytes().swap(item.bytes);
    Bytes().swap(item.out.bytes);
    Bytes().swap(item.parsed.payload);
}

void Model::on_clock_loss(int port) {
    if (port_ok(port)) count(REG_PORT_COUNT + 16 * port + PC_CLOCK_LOSS);
}

// The RX MAC writes nothing of such a frame, so the parser never sees it. The
// frame counts an RX overflow and no RX frame, RX byte or drop reason.
bool Model::on_rx_lost(int port) {
    if (!port_ok(port) || rx_queue_[port].empty())
        return fail("frame lost at the RX FIFO of port " + std::to_string(port) + " with no frame");
    int id = rx_queue_[port].back();
    rx_queue_[port].pop_back();
    RxItem& item = items_[id];

    // take back what rx_frame counted
    uint32_t base = REG_PORT_COUNT + 16 * port;
    counters_[base + PC_RX_FRAMES] -= 1;
    counters_[base + PC_RX_BYTES] -= uint32_t(std::min<size_t>(item.bytes.size(), 65535));
    switch (item.parsed.end_reason) {
    case DR_FCS: counters_[base + PC_FCS] -= 1; break;
    case DR_RUNT: counters_[base + PC_RUNT] -= 1; break;
    case DR_TOO_LONG: counters_[base + PC_TOO_LONG] -= 1; break;
    default: break;
    }

    count(base + PC_RX_OVERFLOW);
    fates_[id].kind = FrameFate::Dropped;
    fates_[id].reason = DR_RX_OVERFLOW;
    item.dropped = true;
    release(id);
    return true;
}

void Model::drop_frame(int id, Drop reason) {
    RxItem& item = items_[id];
    fates_[id].kind = FrameFate::Dropped;
    fates_[id].reason = reason;
    if (item.dropped) return;
    item.dropped = true;
    drop_count(reason);
}

bool Model::on_parse(int port, ParseOutcome outcome, Drop reason, FrameClass cls) {
    if (!port_ok(port) || rx_queue_[port].empty())
        return fail("parse on port " + std::to_string(port) + " with no frame");
    int id = rx_queue_[port].front();
    RxItem& item = items_[id];
    const Parsed& p = item.parsed;
    rx_queue_[port].pop_front();

    if (outcome == ParseOutcome::Drop && reason == DR_RX_OVERFLOW) {
        count(REG_PORT_COUNT + 16 * port + PC_RX_OVERFLOW);
        drop_frame(id, DR_RX_OVERFLOW);
        release(id);
        return true;
    }

    // allowed outcomes
    bool ok;
    bool bad_end = p.end_reason != DR_NONE && p.reason != DR_PORT_DISABLED;
    if (outcome == ParseOutcome::Drop)
        ok = bad_end ? reason == p.end_reason : (p.outcome == ParseOutcome::Drop && reason == p.reason);
    else if (outcome == ParseOutcome::Desc)
        ok = p.outcome == ParseOutcome::Desc && (p.end_reason != DR_RUNT) &&
             (cls == FrameClass::Any || cls == p.cls) && (p.cls != FrameClass::Drop || reason == p.reason ||
                                                          cls == FrameClass::Any);
    else
        ok = !bad_end && outcome == p.outcome;
    if (!ok) {
        char text[160];
        std::snprintf(text, sizeof text, "frame %d on port %d: parse outcome %d reason %d, model %d reason %d end %d",
                      id, port, int(outcome), int(reason), int(p.outcome), int(p.reason), int(p.end_reason));
        drop_frame(id, reason);
        return fail(text);
    }

    switch (outcome) {
    case ParseOutcome::Drop:
        drop_frame(id, reason);
        release(id);
        break;
    case ParseOutcome::Desc:
        desc_queue_[port].push_back(id);
        end_queue_[port].push_back(id);
        break;
    case ParseOutcome::Report:
        fates_[id].kind = FrameFate::Report;
        report_queue_[port].push_back(id);
        break;
    case ParseOutcome::Neighbour:
        if (neighbour_releases_) {
            neighbour_parsed_[port].push_back(id);
            settle_neighbours(port);
        } else {
            neighbour_reply(port, id);
            release(id);
        }
        break;
    }
    return true;
}

// The frame generator releases a held request at its load once picked, or unanswered when the
// first word of the port's next frame reached the parser before the pick. The release usually
// comes before the request's parse event, and the two are paired in order on each port.
bool Model::on_neighbour_release(int port, bool late) {
    if (!port_ok(port)) return fail("neighbour request released on port " + std::to_string(port));
    const char* what = late ? "let go late" : "picked";
    size_t behind;
    if (!neighbour_parsed_[port].empty()) {
        behind = rx_queue_[port].size();
    } else {
        ParseOutcome outcome;
        Drop reason;
        FrameClass cls;
        if (!own_parse(port, &outcome, &reason, &cls) || outcome != ParseOutcome::Neighbour ||
            neighbour_released_[port].size() > 0)
            return fail(std::string("neighbour request ") + what + " on port " + std::to_string(port) +
                        ", which holds no request");
        behind = rx_queue_[port].size() - 1;
    }
    // a request with no frame behind it waits for its pick
    if (late && behind == 0)
        return fail("neighbour request of port " + std::to_string(port) + " let go late with no frame behind it");
    neighbour_released_[port].push_back(late);
    settle_neighbours(port);
    return true;
}

void Model::settle_neighbours(int port) {
    while (!neighbour_parsed_[port].empty() && !neighbour_released_[port].empty()) {
        int id = neighbour_parsed_[port].front();
        bool late = neighbour_released_[port].front();
        neighbour_parsed_[port].pop_front();
        neighbour_released_[port].pop_front();
        if (late) {
            drop_frame(id, DR_NEIGHBOUR);
        } else {
            neighbour_reply(port, id);
        }
        release(id);
    }
}

void Model::emit(int out_port, OutFrame frame) {
    append_fcs(frame.bytes);
    if (!wire_reports_ && frame.frame_id < 0) count_tx(out_port, uint32_t(frame.bytes.size()));
    expected_[out_port].push_back(frame);
}

void Model::count_tx(int out_port, uint32_t length) {
    uint32_t base = REG_PORT_COUNT + 16 * out_port;
    count(base + PC_TX_FRAMES);
    count(base + PC_TX_BYTES, std::max<uint32_t>(length, 64));
}

void Model::emit_generated(int out_port, OutFrame frame) {
    if (gen_links_) gen_queue_[out_port].push_back(frame);
    else emit(out_port, frame);
}

// The oldest generated frame of that length for the port, because the frame
// generator may take its requests in another order than they were decided.
bool Model::on_gen_link(int out_port, int length, bool queue_full) {
    if (!port_ok(out_port)) return fail("generated frame linked to port " + std::to_string(out_port));
    auto& queue = gen_queue_[out_port];
    auto it = std::find_if(queue.begin(), queue.end(),
                           [&](const OutFrame& f) { return int(std::max<size_t>(f.bytes.size(), 60)) == length; });
    if (it == queue.end())
        return fail("generated frame of " + std::to_string(length) + " bytes linked to port " +
                    std::to_string(out_port) + ", none pending");
    OutFrame frame = *it;
    queue.erase(it);
    if (queue_full) drop_count(DR_QUEUE_FULL);
    else emit(out_port, frame);
    return true;
}

void Model::on_tx(int out_port, bool aborted, uint32_t length) {
    if (!port_ok(out_port)) return;
    uint32_t base = REG_PORT_COUNT + 16 * out_port;
    count(base + PC_TX_FRAMES);
    count(base + PC_TX_BYTES, length);
    if (aborted) count(base + PC_TX_ABORT);
}

void Model::neighbour_reply(int port, int id) {
    const Parsed& p = items_[id].parsed;
    fates_[id].kind = FrameFate::Neighbour;
    int found = -1;
    bool unspecified = std::all_of(p.src_ip.begin(), p.src_ip.end(), [](uint8_t b) { return b == 0; });
    for (int i = 0; i < 16 && found < 0; i++) {
        const Neighbour& n = neighbours_[i];
        if (n.valid && ((n.ports >> port) & 1) && n.addr == p.target_ip) found = i;
    }
    if (found < 0 || (p.v6 && unspecified)) {
        drop_frame(id, DR_NEIGHBOUR);
        return;
    }
    const Neighbour& n = neighbours_[found];
    uint64_t port_mac = uint64_t(reg(A_PORT_MAC + 2 * port) & 0xffff) << 32 | reg(A_PORT_MAC + 2 * port + 1);
    OutFrame out;
    out.in_port = GENERATED;
    if (p.v6) {
        out.bytes = build_neighbour(p.src_mac, port_mac, true, p.target_ip, p.src_ip, p.target_ip, n.mac);
        count(REG_EVENT_COUNT + EV_NA_SENT);
    } else {
        out.bytes = build_arp(p.src_mac, port_mac, 2, n.mac, mapped_ipv4(p.target_ip), p.src_mac,
                              mapped_ipv4(p.src_ip));
        count(REG_EVENT_COUNT + EV_ARP_REPLY);
    }
    emit_generated(port, out);
}

bool Model::on_grant(Source source, int port, OpKind kind, uint16_t ptr) {
    switch (source) {
    case Source::Parser: {
        if (!port_ok(port) || desc_queue_[port].empty())
            return fail("parser grant on port " + std::to_string(port) + " with no descriptor");
        if (kind != OpKind::Frame) return fail("parser grant of a kind other than frame");
        int id = desc_queue_[port].front();
        desc_queue_[port].pop_front();
        decide_frame(id);
        return true;
    }
    case Source::Report: {
        if (report_ops_.empty()) return fail("report grant with no report operation");
        if (report_ops_.front().kind != kind) return fail("report grant of the wrong kind");
        ReportOp op = report_ops_.front();
        report_ops_.pop_front();
        return report_grant(op, ptr);
    }
    case Source::Followup: {
        if (followups_.empty()) return fail("follow-up grant with nothing pending");
        if (followups_.front().kind != kind) return fail("follow-up grant of the wrong kind");
        ReportOp op = followups_.front();
        followups_.pop_front();
        followup_grant(op);
        return true;
    }
    case Source::Scanner:
        if (kind != OpKind::Scan) return fail("scanner grant of a kind other than scan");
        scan_grant();
        return true;
    }
    return fail("unknown source");
}

void Model::decide_frame(int id) {
    RxItem& item = items_[id];
    const Parsed& p = item.parsed;
    int port = item.port;
    uint64_t dst = 0;
    int out_port = -1;
    Drop reason = DR_NONE;

    auto enabled = [&](int output) { return (reg(A_PORT_CFG + output) & 1) != 0; };
    auto to_slot = [&](int slot) {
        const Server& s = servers_[slot];
        out_port = s.port;
        dst = s.mac;
    };

    switch (p.cls) {
    case FrameClass::Drop:
        reason = p.reason;
        break;
    case FrameClass::Server:
        out_port = int((reg(A_PORT_CFG + port) >> 4) & 7);
        dst = uint64_t(reg(A_GW_MAC_HI) & 0xffff) << 32 | reg(A_GW_MAC_LO);
        break;
    case FrameClass::Other: {
        uint8_t index = 0;
        for (int i = 0; i < 6; i++) index ^= uint8_t(p.dst_mac >> (8 * i));
        const MacEntry& m = macs_[index];
        if (!m.valid || m.mac != p.dst_mac) {
            reason = DR_NO_MAC;
        } else {
            out_port = m.port;
            dst = p.dst_mac;
        }
        break;
    }
    default: {
        bool initial = p.cls == FrameClass::Initial || p.cls == FrameClass::ZeroRtt;
        uint8_t slot = 0;
        bool route = routable(p.dcid, &slot);
        TableHit hit = TableHit::Miss;
        Location loc;
        Entry entry;
        if (p.dcid.size() == 17) hit = lookup(key_of(p.dcid), &loc, &entry);

        // A frame to a disabled output is dropped at the route stage, before its record is
        // read, so it counts no event and changes no record
        if (route) {
            to_slot(slot);
            if (!enabled(out_port)) {
                reason = DR_PORT_DISABLED;
                break;
            }
            Record r;
            if (hit == TableHit::Hit) r = newest(entry.ptr);
            bool clean = hit == TableHit::Hit && r.valid && r.slot == slot;
            if (clean) count(REG_EVENT_COUNT + EV_CLEAN_HIT);
            else if (hit == TableHit::Hit) count(REG_EVENT_COUNT + EV_SERVER_MISMATCH);
            else if (hit == TableHit::Ambiguous) count(REG_EVENT_COUNT + EV_AMBIGUOUS);
            else count(REG_EVENT_COUNT + EV_ROUTABLE_MISS);
            if (initial) count(REG_EVENT_COUNT + EV_INITIAL_DECRYPTED);
            if (clean) {
                // path check
                Record next = r;
                bool write = false;
                if (p.fp == r.current) {
                    if (r.epoch0 != epoch_) {
                        next.epoch0 = epoch_;
                        write = true;
                    }
                } else {
                    if (!(r.pend_valid && r.pending == p.fp)) next.pend_start = epoch_;
                    next.pend_valid = true;
                    next.pending = p.fp;
                    uint32_t cost = uint32_t(p.udp_length + 15) / 16;
                    if (r.tokens >= cost) next.tokens = uint16_t(r.tokens - cost);
                    else reason = DR_BUDGET;
                    next.epoch5 = epoch_;
                    write = true;
                }
                if (write) {
                    item.update = add_update(entry.ptr, next);
                    item.update_ptr = entry.ptr;
                }
            }
        } else if (!initial) {
            reason = DR_UNROUTABLE;
        } else {
            int s = hash_slot(p.dcid.data(), int(p.dcid.size()));
            if (s < 0) {
                reason = DR_NO_SERVER;
            } else {
                to_slot(s);
                if (!enabled(out_port)) reason = DR_PORT_DISABLED;
                else count(REG_EVENT_COUNT + EV_INITIAL_HASHED);
            }
        }
        break;
    }
    }

    if (reason == DR_NONE && !enabled(out_port)) reason = DR_PORT_DISABLED;
    item.decided = true;
    if (reason != DR_NONE) {
        drop_frame(id, reason);
    } else {
        item.out_port = out_port;
        fates_[id].kind = FrameFate::Forwarded;
        fates_[id].out_port = out_port;
        uint64_t src = uint64_t(reg(A_PORT_MAC + 2 * out_port) & 0xffff) << 32 | reg(A_PORT_MAC + 2 * out_port + 1);
        item.out.bytes.assign(item.bytes.begin(), item.bytes.end() - std::min<size_t>(4, item.bytes.size()));
        if (item.out.bytes.size() >= 12) {
            put_mac(item.out.bytes, 0, dst);
            put_mac(item.out.bytes, 6, src);
        }
        item.out.in_port = port;
        item.out.frame_id = id;
        link_queue_[port].push_back(id);
    }
    if (item.ended) finish_frame(id);
}

bool Model::on_link(int in_port, bool queue_full) {
    if (!port_ok(in_port) || link_queue_[in_port].empty())
        return fail("link verdict on port " + std::to_string(in_port) + " with no forwarded frame");
    int id = link_queue_[in_port].front();
    link_queue_[in_port].pop_front();
    RxItem& item = items_[id];
    item.link_done = true;
    if (queue_full) {
        drop_frame(id, DR_QUEUE_FULL);
        if (item.ended) release(id);
        return true;
    }
    item.linked = true;
    if (item.ended && !item.good) item.out.may_fail = true;

    // On its own, the model starts a frame of more than one cell at its link
    // and sends it whole, and a frame of one cell once its end is known good.
    // A frame that ended bad before its link never starts.
    if (!wire_reports_) {
        size_t data = item.out.bytes.size();
        if (item.ended ? item.good : data > 64) {
            count_tx(item.out_port, uint32_t(data + 4));
            item.tx_started = true;
        } else if (!item.ended) {
            item.tx_deferred = true;
        }
    }
    emit(item.out_port, item.out);
    item.expected_index = expected_[item.out_port].size() - 1 + expected_popped_[item.out_port];
    if (item.ended) release(id);
    return true;
}

bool Model::on_frame_end(int port, bool good) {
    if (!port_ok(port) || end_queue_[port].empty())
        return fail("frame end on port " + std::to_string(port) + " with no frame");
    int id = end_queue_[port].front();
    end_queue_[port].pop_front();
    RxItem& item = items_[id];
    item.ended = true;
    item.good = good;
    bool own = item.parsed.end_reason == DR_NONE;
    if (item.decided) finish_frame(id);
    if (good != own) return fail("frame " + std::to_string(id) + ": FCS outcome differs from the model");
    return true;
}

void Model::finish_frame(int id) {
    RxItem& item = items_[id];
    if (item.update >= 0) resolve_update(item.update_ptr, item.update, item.good);
    if (item.tx_deferred && item.good) count_tx(item.out_port, uint32_t(item.out.bytes.size() + 4));
    item.tx_deferred = false;
    if (item.out_port < 0 || item.link_done) release(id);
    if (item.good) return;
    Drop reason = item.parsed.end_reason == DR_NONE ? DR_FCS : item.parsed.end_reason;
    fates_[id].fcs_failed = true;
    if (fates_[id].kind == FrameFate::Forwarded) {
        if (!item.dropped) {
            item.dropped = true;
            drop_count(reason);
        }
        if (item.linked) {
            size_t at = item.expected_index - expected_popped_[item.out_port];
            if (at < expected_[item.out_port].size()) {
                OutFrame& out = expected_[item.out_port][at];
                if (!out.may_fail && item.tx_started) count(REG_PORT_COUNT + 16 * item.out_port + PC_TX_ABORT);
                out.may_fail = true;
            }
        }
    }
}

bool Model::pop_expected(int out_port, OutFrame* frame) {
    if (expected_[out_port].empty()) return false;
    *frame = expected_[out_port].front();
    expected_[out_port].pop_front();
    expected_popped_[out_port]++;
    return true;
}

// reports

bool Model::on_report_in(int port, bool busy) {
    if (!port_ok(port) || report_queue_[port].empty())
        return fail("report taken on port " + std::to_string(port) + " with none pending");
    int id = report_queue_[port].front();
    report_queue_[port].pop_front();
    if (busy) {
        drop_frame(id, DR_REPORT_BUSY);
        release(id);
        return true;
    }
    report_take(port, id);
    release(id);
    return true;
}

void Model::report_take(int port, int id) {
    const Parsed& p = items_[id].parsed;
    const Bytes& m = p.payload;
    uint8_t type = m[1], slot = m[2];
    uint64_t tag = siphash24(report_keys_[slot].data(), m.data(), 56);
    bool tag_ok = true;
    for (int i = 0; i < 8; i++) tag_ok &= m[56 + i] == uint8_t(tag >> (8 * i));
    if (m[0] != 1 || type < 1 || type > 4 || servers_[slot].port != port || !tag_ok) {
        drop_frame(id, DR_REPORT_BAD);
        return;
    }

    ReportOp op;
    op.port = port;
    op.frame = id;
    op.type = type;
    op.slot = slot;
    op.seq = uint32_t(m[4]) << 24 | uint32_t(m[5]) << 16 | uint32_t(m[6]) << 8 | m[7];
    op.cid.assign(m.begin() + 8, m.begin() + 25);
    op.src_mac = p.src_mac;
    op.src_ip = mapped_ipv4(p.src_ip);
    op.src_udp = p.src_udp;

    // a repeat within the last 16 gets the stored status of its first copy
    uint32_t behind = sequence_[slot] - op.seq;
    if (behind != 0) {
        const SeqStatus& st = seq_status_[slot][op.seq & 15];
        if (behind <= 16 && st.used && st.seq == op.seq) {
            if (!st.decided) {
                deferred_[slot].push_back(op);   // answered when the first copy is decided
                return;
            }
            count(REG_EVENT_COUNT + EV_REPORT_REPEATED);
            send_ack(op, st.status == ST_APPLIED ? ST_REPEAT : AckStatus(st.status), true);
        } else {
            drop_frame(id, DR_REPORT_GAP);
        }
        return;
    }
    seq_status_[slot][op.seq & 15] = SeqStatus{op.seq, true, false, 0};
    sequence_[slot]++;

    switch (type) {
    case 1: op.kind = OpKind::IssueNew; break;
    case 2: op.kind = OpKind::SiblingFind; break;
    case 3: op.kind = OpKind::RetireFind; break;
    default: op.kind = OpKind::ActivePath; break;
    }
    if (type == 2) op.sibling.assign(m.begin() + 25, m.begin() + 42);
    if (type == 1 || type == 4) op.fp = fingerprint(&m[25], uint16_t(m[41] << 8 | m[42]));
    report_ops_.push_back(op);
}

// the expected number of a slot, with its stored statuses and held repeats cleared
void Model::restart_slot(int slot, uint32_t next) {
    sequence_[slot] = next;
    seq_status_[slot] = {};
    deferred_[slot].clear();
}

void Model::send_ack(const ReportOp& op, AckStatus status, bool repeat) {
    fates_[op.frame].kind = FrameFate::Report;
    fates_[op.frame].ack_status = status;
    if (!repeat) {
        SeqStatus& st = seq_status_[op.slot][op.seq & 15];
        if (st.used && st.seq == op.seq) {
            st.decided = true;
            st.status = status;
        }
        std::vector<ReportOp> waiting;
        for (auto it = deferred_[op.slot].begin(); it != deferred_[op.slot].end();) {
            if (it->seq == op.seq) { waiting.push_back(*it); it = deferred_[op.slot].erase(it); }
            else ++it;
        }
        for (const ReportOp& repeat : waiting) {
            count(REG_EVENT_COUNT + EV_REPORT_REPEATED);
            send_ack(repeat, status == ST_APPLIED ? ST_REPEAT : status, true);
        }
        if (status == ST_APPLIED) count(REG_EVENT_COUNT + EV_REPORT_APPLIED);
        else count(REG_EVENT_COUNT + EV_REPORT_REFUSED);
    }
    count(REG_EVENT_COUNT + EV_ACK_SENT);

    Bytes body(8);
    body[0] = 1;
    body[1] = uint8_t(0x80 + op.type);
    body[2] = op.slot;
    body[3] = status;
    put32(body, 4, op.seq);
    uint64_t tag = siphash24(report_keys_[op.slot].data(), body.data(), 8);
    for (int i = 0; i < 8; i++) body.push_back(uint8_t(tag >> (8 * i)));

    UdpSpec s;
    s.dst_mac = op.src_mac;
    s.src_mac = uint64_t(reg(A_PORT_MAC + 2 * op.port) & 0xffff) << 32 | reg(A_PORT_MAC + 2 * op.port + 1);
    s.src_ip = ipv4_mapped(reg(A_CARD_IPV4));
    s.dst_ip = ipv4_mapped(op.src_ip);
    s.src_port = uint16_t(reg(A_UDP_PORTS) >> 16);
    s.dst_port = op.src_udp;
    s.payload = body;
    OutFrame out;
    out.bytes = build_udp(s);
    out.in_port = GENERATED;
    emit_generated(op.port, out);
}

// checks shared by RETIRE, ACTIVE_PATH and the sibling of ISSUE_SIBLING
AckStatus Model::find_existing(const ReportOp& op, const Bytes& cid, Location* loc, Entry* entry) {
    Key128 key = key_of(cid);
    TableHit hit = lookup(key, loc, entry);
    if (hit == TableHit::Miss) return ST_UNKNOWN;
    if (hit == TableHit::Ambiguous) return ST_AMBIGUOUS;
    if (!words67_match(*loc, key)) return ST_UNKNOWN;
    Record r = newest(entry->ptr);
    if (!r.valid || r.slot != op.slot) return ST_UNKNOWN;
    return ST_APPLIED;
}

bool Model::report_grant(ReportOp& op, uint16_t ptr) {
    Location loc;
    Entry entry;
    switch (op.kind) {
    case OpKind::IssueNew: {
        if (records_in_use() == NUM_RECORDS) {
            send_ack(op, ST_NO_RECORD);
            return true;
        }
        if (ptr >= NUM_RECORDS || in_use_[ptr]) {
            send_ack(op, ST_NO_RECORD);
            return fail("ISSUE_NEW granted with record " + std::to_string(ptr) + ", which is in use");
        }
        Key128 key = key_of(op.cid);
        TableWrite w = insert(key, ptr, &loc);
        if (w == TableWrite::Exists) { send_ack(op, ST_EXISTS); return true; }
        if (w == TableWrite::Refused) { send_ack(op, ST_FULL); return true; }
        Record r;
        r.valid = true;
        r.slot = op.slot;
        r.count = 1;
        r.epoch0 = epoch_;
        r.current = op.fp;
        r.pass = scan_pass_;
        r.tokens = uint16_t(reg(A_BUDGET_FULL));
        r.epoch5 = epoch_;
        in_use_[ptr] = true;
        write_record(ptr, r);
        write_words67(loc, key);
        fates_[op.frame].record = ptr;
        send_ack(op, ST_APPLIED);
        return true;
    }
    case OpKind::SiblingFind: {
        AckStatus status = find_existing(op, op.sibling, &loc, &entry);
        if (status != ST_APPLIED) { send_ack(op, status); return true; }
        Record r = newest(entry.ptr);
        if (r.count >= 15) { send_ack(op, ST_COUNT_FULL); return true; }

        // the count is taken now so that racing siblings cannot pass 15
        r.count++;
        write_record(entry.ptr, r);
        op.kind = OpKind::SiblingAdd;
        op.ptr = entry.ptr;
        followups_.push_back(op);
        return true;
    }
    case OpKind::RetireFind: {
        AckStatus status = find_existing(op, op.cid, &loc, &entry);
        if (status != ST_APPLIED) { send_ack(op, status); return true; }
        op.kind = OpKind::RetireDel;
        op.loc = loc;
        op.expected = entry;
        op.ptr = entry.ptr;
        followups_.push_back(op);
        return true;
    }
    case OpKind::ActivePath: {
        AckStatus status = find_existing(op, op.cid, &loc, &entry);
        if (status != ST_APPLIED) { send_ack(op, status); return true; }
        Record r = newest(entry.ptr);
        r.current = op.fp;
        if (r.pend_valid && r.pending == op.fp) r.pend_valid = false;
        r.tokens = uint16_t(reg(A_BUDGET_FULL));
        write_record(entry.ptr, r);
        send_ack(op, ST_APPLIED);
        return true;
    }
    default:
        return fail("report operation of a follow-up kind");
    }
}

// a delete of the same entry by the other requester, decided but not yet applied
bool Model::queued_delete(OpKind kind, const ReportOp& op) const {
    for (const ReportOp& other : followups_)
        if (other.kind == kind && other.loc.pack() == op.loc.pack() && other.expected == op.expected) return true;
    return false;
}

void Model::followup_grant(const ReportOp& op) {
    Location loc;
    switch (op.kind) {
    case OpKind::SiblingAdd: {
        Key128 key = key_of(op.cid);
        TableWrite w = insert(key, op.ptr, &loc);
        if (w == TableWrite::Done) {
            write_words67(loc, key);
            send_ack(op, ST_APPLIED);
            return;
        }
        free_or_decrement(op.ptr);
        send_ack(op, w == TableWrite::Exists ? ST_EXISTS : ST_FULL);
        return;
    }
    case OpKind::RetireDel:
        if (queued_delete(OpKind::ScanDel, op)) retire_scan_windows_++;
        if (!delete_if(op.loc, op.expected)) {
            send_ack(op, ST_UNKNOWN);
            return;
        }
        free_or_decrement(op.ptr);
        send_ack(op, ST_APPLIED);
        return;
    case OpKind::ScanDel:
        if (queued_delete(OpKind::RetireDel, op)) retire_scan_windows_++;
        if (!delete_if(op.loc, op.expected)) return;
        for (const ReportOp& add : followups_)
            if (add.kind == OpKind::SiblingAdd && add.ptr == op.ptr) {
                sibling_scan_windows_++;
                break;
            }
        count(REG_EVENT_COUNT + EV_SCAN_DELETE);
        if (newest(op.ptr).valid) free_or_decrement(op.ptr);
        return;
    default:
        return;
    }
}

// aging scanner

void Model::scan_grant() {
    Location loc = Location::unpack(scan_location_);
    scan_location_ = uint16_t((scan_location_ + 1) & 0x7fff);
    bool pass = scan_pass_;
    if (!scan_location_) scan_pass_ = !scan_pass_;

    Entry e = table_[loc.bank][loc.bucket][loc.way];
    if (!e.valid) return;
    Record r = newest(e.ptr);
    uint16_t last = age(epoch_, r.epoch0) < age(epoch_, r.epoch5) ? r.epoch0 : r.epoch5;
    if (!r.valid || age(epoch_, last) > reg(A_IDLE_TIMEOUT)) {
        ReportOp op;
        op.kind = OpKind::ScanDel;
        op.loc = loc;
        op.expected = e;
        op.ptr = e.ptr;
        followups_.push_back(op);
        return;
    }

    Record next = r;
    if (r.pend_valid && age(epoch_, r.pend_start) > reg(A_PATH_TIMEOUT)) {
        next.pend_valid = false;
        count(REG_EVENT_COUNT + EV_PENDING_TIMEOUT);
    }
    if (r.pass != pass) {
        next.pass = pass;
        uint32_t cap = reg(A_REFILL_CAP);
        if (r.tokens < cap) next.tokens = uint16_t(std::min<uint32_t>(r.tokens + reg(A_REFILL), cap));
    }
    if (!(next == r)) write_record(e.ptr, next);
}

// pending work

bool Model::pending_parse(int port) const { return port_ok(port) && !rx_queue_[port].empty(); }
bool Model::pending_frame_end(int port) const { return port_ok(port) && !end_queue_[port].empty(); }
bool Model::pending_link(int port) const { return port_ok(port) && !link_queue_[port].empty(); }
bool Model::pending_report(int port) const { return port_ok(port) && !report_queue_[port].empty(); }
bool Model::pending_gen_link(int port) const { return port_ok(port) && !gen_queue_[port].empty(); }
bool Model::pending_neighbour(int port) const {
    return port_ok(port) && (!neighbour_parsed_[port].empty() || !neighbour_released_[port].empty());
}

bool Model::pending_grant(Source source, int port, OpKind* kind) const {
    switch (source) {
    case Source::Parser:
        if (!port_ok(port) || desc_queue_[port].empty()) return false;
        *kind = OpKind::Frame;
        return true;
    case Source::Report:
        if (report_ops_.empty()) return false;
        *kind = report_ops_.front().kind;
        return true;
    case Source::Followup:
        if (followups_.empty()) return false;
        *kind = followups_.front().kind;
        return true;
    case Source::Scanner:
        *kind = OpKind::Scan;
        return true;
    }
    return false;
}

// standalone order

void Model::drain() {
    for (;;) {
        OpKind kind;
        if (pending_grant(Source::Followup, 0, &kind)) {
            on_grant(Source::Followup, 0, kind, 0);
        } else if (pending_grant(Source::Report, 0, &kind)) {
            int ptr = free_record();
            on_grant(Source::Report, 0, kind, uint16_t(ptr < 0 ? 0 : ptr));
        } else {
            return;
        }
    }
}

void Model::run_frame(int port, const Bytes& bytes, RxError error, bool hold) {
    if (rx_frame(port, bytes, error) < 0) return;
    ParseOutcome outcome;
    Drop reason;
    FrameClass cls;
    own_parse(port, &outcome, &reason, &cls);
    on_parse(port, outcome, reason, cls);
    if (outcome == ParseOutcome::Desc) {
        on_grant(Source::Parser, port, OpKind::Frame, 0);
        if (pending_link(port)) on_link(port, false);
        if (!hold) on_frame_end(port, own_frame_good(port));
    } else if (outcome == ParseOutcome::Report) {
        on_report_in(port, false);
        drain();
    }
}

void Model::release_frame(int port) {
    if (pending_frame_end(port)) on_frame_end(port, own_frame_good(port));
}

void Model::run_scan(int entries) {
    for (int i = 0; i < entries; i++) {
        on_grant(Source::Scanner, 0, OpKind::Scan, 0);
        drain();
    }
}

void Model::run_scan_pass() { run_scan(NUM_RECORDS - scan_location_); }

}  // namespace qlb
