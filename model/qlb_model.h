// Bit-exact reference model of the load balancer core
#pragma once

#include <array>
#include <cstdint>
#include <deque>
#include <map>
#include <string>
#include <vector>

namespace qlb {

using Bytes = std::vector<uint8_t>;

// enumerations with the values of qlb_pkg
enum class Source : uint8_t { Parser = 0, Report = 1, Followup = 2, Scanner = 3 };

enum class OpKind : uint8_t {
    Frame = 0, IssueNew = 1, SiblingFind = 2, SiblingAdd = 3, RetireFind = 4,
    RetireDel = 5, ActivePath = 6, Scan = 7, ScanDel = 8
};

enum class ParseOutcome : uint8_t { Desc = 0, Report = 1, Neighbour = 2, Drop = 3 };

enum class FrameClass : uint8_t {
    Short = 0, Handshake = 1, Initial = 2, ZeroRtt = 3, Other = 4, Server = 5, Drop = 6,
    Any = 15   // on_parse without a class: not compared
};

enum Drop : uint8_t {
    DR_NONE = 0, DR_FCS = 1, DR_RUNT = 2, DR_TOO_LONG = 3, DR_RX_OVERFLOW = 4,
    DR_PORT_DISABLED = 5, DR_NOT_FORWARDED = 6, DR_MALFORMED = 7, DR_UNROUTABLE = 8,
    DR_NO_SERVER = 9, DR_BUDGET = 10, DR_QUEUE_FULL = 11, DR_NO_MAC = 12,
    DR_REPORT_BAD = 13, DR_REPORT_GAP = 14, DR_REPORT_BUSY = 15, DR_NEIGHBOUR = 16,
    DR_CLOCK_LOSS = 17
};

enum AckStatus : uint8_t {
    ST_APPLIED = 0, ST_REPEAT = 1, ST_UNKNOWN = 2, ST_EXISTS = 3, ST_FULL = 4,
    ST_AMBIGUOUS = 5, ST_NO_RECORD = 6, ST_COUNT_FULL = 7
};

enum class RxError : uint8_t { None = 0, Phy = 1, ClockLoss = 2 };

enum class TableHit : uint8_t { Miss = 0, Hit = 1, Ambiguous = 2 };
enum class TableWrite : uint8_t { None = 0, Done = 1, Exists = 2, Refused = 3 };

constexpr int NUM_PORTS = 6;
constexpr int NUM_BANKS = 8;
constexpr int NUM_BUCKETS = 1024;
constexpr int NUM_WAYS = 4;
constexpr int NUM_RECORDS = 32768;
constexpr int SRAM_WORDS = 1 << 18;
constexpr int GENERATED = 7;   // input port of frames from the frame generator

// PHYs of the test board on each MDIO bus, at addresses MDIO_PHY_FIRST to MDIO_PHY_FIRST + 2.
// Their registers start at {bus, PHY address, register address} and return to that
// whenever the core is reset, because phy_rst_n follows the core reset.
constexpr int MDIO_BUSES = 2;
constexpr int MDIO_PHY_FIRST = 1;
constexpr int MDIO_PHY_COUNT = 3;
inline uint16_t mdio_reset_value(int bus, int phy, int reg) { return uint16_t(bus << 15 | phy << 8 | reg); }

// register addresses used by tests
constexpr uint32_t REG_MDIO_CTRL = 0x0004;    // + 2s
constexpr uint32_t REG_MDIO_STATUS = 0x0005;  // + 2s
constexpr uint32_t REG_PORT_COUNT = 0x0800;   // + 16p + k
constexpr uint32_t REG_DROP_COUNT = 0x0880;   // + r
constexpr uint32_t REG_EVENT_COUNT = 0x08A0;  // + e

enum Event : uint8_t {
    EV_CLEAN_HIT = 0, EV_ROUTABLE_MISS = 1, EV_AMBIGUOUS = 2, EV_SERVER_MISMATCH = 3,
    EV_INITIAL_DECRYPTED = 4, EV_INITIAL_HASHED = 5, EV_REPORT_APPLIED = 6,
    EV_REPORT_REFUSED = 7, EV_REPORT_REPEATED = 8, EV_ACK_SENT = 9, EV_ARP_REPLY = 10,
    EV_NA_SENT = 11, EV_SCAN_DELETE = 12, EV_PENDING_TIMEOUT = 13, EV_RECORDS = 14,
    EV_ENTRIES = 15
};

enum PortCount : uint8_t {
    PC_RX_FRAMES = 0, PC_RX_BYTES = 1, PC_FCS = 2, PC_RUNT = 3, PC_TOO_LONG = 4,
    PC_RX_OVERFLOW = 5, PC_TX_FRAMES = 6, PC_TX_BYTES = 7, PC_TX_ABORT = 8,
    PC_CLOCK_LOSS = 9
};

// table formats
struct Entry {
    bool valid = false;
    bool aliased = false;
    uint32_t tag = 0;    // 19 bits
    uint16_t ptr = 0;    // 15 bits
    uint64_t pack() const;
    static Entry unpack(uint64_t word);
    bool operator==(const Entry& other) const { return pack() == other.pack(); }
};

struct Location {
    int bank = 0, bucket = 0, way = 0;
    uint16_t pack() const { return uint16_t((bank << 12) | (bucket << 2) | way); }
    static Location unpack(uint16_t value) {
        return Location{(value >> 12) & 7, (value >> 2) & 1023, value & 3};
    }
};

struct Key128 {
    std::array<uint8_t, 16> b{};   // byte 0 is ct[127:120]
    uint64_t bits(int high, int low) const;
};

// record words in field form
struct Record {
    bool valid = false;
    uint8_t slot = 0;
    uint8_t count = 0;
    uint16_t epoch0 = 0;
    uint64_t current = 0;
    bool pend_valid = false;
    uint64_t pending = 0;
    bool pass = false;
    uint16_t tokens = 0;
    uint16_t pend_start = 0;
    uint16_t epoch5 = 0;
    void to_words(uint64_t words[6]) const;
    static Record from_words(const uint64_t words[6]);
    bool operator==(const Record& other) const;
};

// what became of one received frame
struct FrameFate {
    enum Kind : uint8_t { Pending, Forwarded, Dropped, Report, Neighbour } kind = Pending;
    int out_port = -1;
    Drop reason = DR_NONE;
    int ack_status = -1;       // reports: status acknowledged, -1 none
    bool fcs_failed = false;   // forwarded but ended bad
    int record = -1;           // reports: record that an applied ISSUE_NEW took
};

struct OutFrame {
    Bytes bytes;               // with FCS
    int in_port = 0;           // GENERATED for acknowledgements and neighbour replies
    int frame_id = -1;         // index of the received frame (rx_frame order), -1 if generated
    bool may_fail = false;     // input ended bad: frame may be absent or end with an inverted FCS
};

// host-visible tables
struct Server {
    std::array<uint8_t, 12> sid{};
    uint8_t state = 0;
    uint8_t port = 0;
    uint64_t mac = 0;
};

struct MacEntry {
    bool valid = false;
    uint8_t port = 0;
    uint64_t mac = 0;
};

struct Neighbour {
    std::array<uint8_t, 16> addr{};
    uint64_t mac = 0;
    bool valid = false;
    uint8_t ports = 0;
};

struct CodepointKey {
    std::array<uint8_t, 16> key{};
    uint8_t sid_len = 0;
    bool ready = false;
};

class Model {
public:
    Model();

    // host and reset
    void write_reg(uint32_t addr, uint32_t data);
    uint32_t read_reg(uint32_t addr) const;
    void reset_core();
    void reset_management();             // board reset pin: the MDIO masters, ahead of the core reset it causes
    void advance(uint64_t cycles);       // core cycles elapsed, moves the epoch
    void set_epoch(uint16_t epoch);      // epoch as observed in the RTL
    uint16_t epoch() const { return epoch_; }

    // events in RTL order
    int rx_frame(int port, const Bytes& bytes, RxError error = RxError::None);  // returns frame id
    bool on_parse(int port, ParseOutcome outcome, Drop reason, FrameClass cls = FrameClass::Any);
    bool on_grant(Source source, int port, OpKind kind, uint16_t ptr);
    bool on_frame_end(int port, bool good);
    bool on_link(int in_port, bool queue_full);
    bool on_report_in(int port, bool busy);
    void on_clock_loss(int port);        // the RX clock monitor saw the clock of port stop
    bool on_rx_lost(int port);           // the newest frame of port met a full RX FIFO with its first word
    bool on_gen_link(int out_port, int length, bool queue_full);   // length without FCS
    bool on_neighbour_release(int port, bool late);                  // the frame generator picked the request of port, or let it go late
    void on_tx(int out_port, bool aborted, uint32_t length);       // a frame on the wire, length after the SFD

    // Without these, the model puts every linked frame on the wire itself, and
    // links every generated frame at once.
    void set_wire_reports(bool on) { wire_reports_ = on; }
    void set_gen_links(bool on) { gen_links_ = on; }

    // Without this, every neighbour request is picked. With it, a request waits for its
    // release from on_neighbour_release, and one let go late counts reason 16 and gets no reply.
    void set_neighbour_releases(bool on) { neighbour_releases_ = on; }

    // next item a source would offer, for standalone ordering and testbench checks
    bool pending_parse(int port) const;
    bool pending_grant(Source source, int port, OpKind* kind) const;
    bool pending_frame_end(int port) const;
    bool pending_link(int port) const;
    bool pending_report(int port) const;
    bool pending_gen_link(int port) const;
    bool pending_neighbour(int port) const;   // a parsed request or a release waits for the other
    int free_record() const;             // lowest free pointer, -1 if none
    Location scan_location() const { return Location::unpack(scan_location_); }   // next OP_SCAN
    bool own_parse(int port, ParseOutcome* outcome, Drop* reason, FrameClass* cls) const;
    bool own_frame_good(int port) const; // FCS outcome of the frame awaiting its end

    // standalone mode, the ideal order
    void run_frame(int port, const Bytes& bytes, RxError error = RxError::None, bool hold = false);
    void release_frame(int port);        // resolves a held frame's FCS
    void run_scan(int entries);          // scanner entries and their follow-ups
    void run_scan_pass();                // scanner entries up to the end of the current pass
    void drain();                        // grants everything pending in the ideal order

    // expected outputs
    const std::deque<OutFrame>& expected(int out_port) const { return expected_[out_port]; }
    bool pop_expected(int out_port, OutFrame* frame);   // oldest expected frame of that output
    const std::vector<FrameFate>& fates() const { return fates_; }

    // state access
    Entry table_entry(int bank, int bucket, int way) const { return table_[bank][bucket][way]; }
    uint64_t record_word(uint16_t ptr, int word) const { return sram_[(uint32_t(ptr) << 3) | word]; }
    Record record(uint16_t ptr) const;   // committed record
    Record newest(uint16_t ptr) const;   // newest decided value
    bool record_in_use(uint16_t ptr) const { return in_use_[ptr]; }
    uint32_t counter(uint32_t addr) const { return read_reg(addr); }
    int table_entries() const;
    int records_in_use() const;
    uint32_t expected_sequence(int slot) const { return sequence_[slot]; }
    void force_sequence(int slot, uint32_t next) { restart_slot(slot, next); }   // testbench backdoor
    const std::string& last_error() const { return error_; }
    void clear_error() { error_.clear(); }

    // Decisions that fell inside the windows of the pipeline model's counterexamples: a
    // scanner delete of a record whose SIBLING_ADD is still queued, and a RETIRE_DEL and a
    // SCAN_DEL of one entry queued together
    int sibling_scan_windows() const { return sibling_scan_windows_; }
    int retire_scan_windows() const { return retire_scan_windows_; }

    // steering functions, also used by tests
    uint64_t fingerprint(const uint8_t address[16], uint16_t port) const;
    int hash_slot(const uint8_t* dcid, int dcid_len) const;   // -1 no server

private:
    struct Parsed {
        ParseOutcome outcome = ParseOutcome::Drop;
        FrameClass cls = FrameClass::Drop;
        Drop reason = DR_NONE;       // header verdict (parser drop or CLS_DROP)
        Drop end_reason = DR_NONE;   // end verdict, DR_NONE when the frame is good
        int udp_length = 0;
        Bytes dcid;                  // as received, at most 20 bytes
        uint64_t fp = 0;
        uint64_t dst_mac = 0, src_mac = 0;
        std::array<uint8_t, 16> src_ip{}, target_ip{};
        bool v6 = false;
        uint16_t src_udp = 0;
        Bytes payload;               // report payload
    };

    struct RxItem {
        int port = 0;
        Bytes bytes;
        RxError error = RxError::None;
        Parsed parsed;
        int64_t update = -1;         // number of its record update, -1 none
        uint16_t update_ptr = 0;
        int out_port = -1;
        OutFrame out;
        bool dropped = false;        // a drop reason has been counted
        bool decided = false, linked = false, link_done = false, ended = false, good = false;
        bool tx_started = false, tx_deferred = false;   // the model's own wire, without wire reports
        size_t expected_index = 0;   // position among every frame queued on its output
    };

    struct ReportOp {
        OpKind kind = OpKind::IssueNew;
        int port = 0;
        int frame = -1;
        uint8_t type = 0, slot = 0;
        uint32_t seq = 0;
        Bytes cid, sibling;
        uint64_t fp = 0;
        Location loc;
        Entry expected;
        uint16_t ptr = 0;
        uint64_t src_mac = 0;
        uint32_t src_ip = 0;
        uint16_t src_udp = 0;
    };

    struct Update {
        uint64_t number = 0;
        Record value;
        enum State : uint8_t { Pending, Written, Discarded } state = Pending;
    };

    bool fail(const std::string& text);
    uint32_t reg(uint32_t addr) const;
    void count(uint32_t addr, uint32_t amount = 1);
    void drop_count(Drop reason) { count(REG_DROP_COUNT + reason); }
    void drop_frame(int id, Drop reason);
    void release(int id);
    Parsed parse(int port, const Bytes& bytes, RxError error) const;
    bool routable(const Bytes& dcid, uint8_t* slot) const;
    TableHit lookup(const Key128& key, Location* loc, Entry* entry) const;
    TableWrite insert(const Key128& key, uint16_t ptr, Location* loc);
    bool delete_if(Location loc, const Entry& expected);
    bool words67_match(Location loc, const Key128& key) const;
    void write_words67(Location loc, const Key128& key);
    int64_t add_update(uint16_t ptr, const Record& value);
    void resolve_update(uint16_t ptr, int64_t number, bool good);
    void write_record(uint16_t ptr, const Record& value);   // reports and scanner, written at once
    void free_or_decrement(uint16_t ptr);
    void decide_frame(int id);
    void finish_frame(int id);
    void neighbour_reply(int port, int id);
    void settle_neighbours(int port);
    void report_take(int port, int id);
    bool report_grant(ReportOp& op, uint16_t ptr);
    void followup_grant(const ReportOp& op);
    bool queued_delete(OpKind kind, const ReportOp& op) const;
    AckStatus find_existing(const ReportOp& op, const Bytes& cid, Location* loc, Entry* entry);
    void send_ack(const ReportOp& op, AckStatus status, bool repeat = false);
    void restart_slot(int slot, uint32_t next);
    void scan_grant();
    void emit(int out_port, OutFrame frame);
    void emit_generated(int out_port, OutFrame frame);
    void count_tx(int out_port, uint32_t length);
    void reset_registers();
    void mdio_frame(int bus);

    // registers and host tables
    std::map<uint32_t, uint32_t> regs_;
    std::array<Server, 256> servers_;
    std::array<MacEntry, 256> macs_;
    std::array<Neighbour, 16> neighbours_;
    std::array<CodepointKey, 7> keys_;
    std::array<std::array<uint8_t, 16>, 256> report_keys_{};
    std::array<uint32_t, 256> sequence_{};
    struct SeqStatus {
        uint32_t seq = 0;
        bool used = false;
        bool decided = false;
        uint8_t status = 0;
    };
    std::array<std::array<SeqStatus, 16>, 256> seq_status_{};
    std::array<std::vector<ReportOp>, 256> deferred_;
    std::array<uint8_t, 4096> buckets_{};
    bool last_commit_refused_ = false;
    std::map<uint32_t, uint32_t> counters_;

    // MDIO masters, which complete each frame at once, and the PHYs behind them
    struct MdioBus {
        uint32_t ctrl = 0;
        uint32_t status = 0;
        std::array<std::array<uint16_t, 32>, MDIO_PHY_COUNT> phy{};
    };
    std::array<MdioBus, MDIO_BUSES> mdio_{};

    // time
    uint64_t cycles_in_epoch_ = 0;
    uint16_t epoch_ = 0;

    // table and records
    std::vector<std::array<std::array<Entry, NUM_WAYS>, NUM_BUCKETS>> table_;
    std::vector<uint64_t> sram_;
    std::vector<bool> in_use_;
    std::vector<std::vector<Update>> history_;   // per record, cleared once nothing is pending
    uint64_t update_number_ = 0;

    // scanner
    uint16_t scan_location_ = 0;
    bool scan_pass_ = false;
    int sibling_scan_windows_ = 0;
    int retire_scan_windows_ = 0;

    // queues between units
    std::array<std::deque<int>, NUM_PORTS> rx_queue_;        // frames not yet parsed
    std::array<std::deque<int>, NUM_PORTS> desc_queue_;      // descriptors not yet granted
    std::array<std::deque<int>, NUM_PORTS> end_queue_;       // frames awaiting their end
    std::array<std::deque<int>, NUM_PORTS> link_queue_;      // forwarded, awaiting link
    std::array<std::deque<int>, NUM_PORTS> report_queue_;    // reports not yet taken
    std::array<std::deque<OutFrame>, NUM_PORTS> gen_queue_;  // generated, not yet linked
    std::array<std::deque<int>, NUM_PORTS> neighbour_parsed_;     // requests parsed, not yet released
    std::array<std::deque<bool>, NUM_PORTS> neighbour_released_;  // releases, late or picked, before their parse
    std::deque<ReportOp> report_ops_;
    std::deque<ReportOp> followups_;
    std::vector<RxItem> items_;
    std::vector<FrameFate> fates_;
    std::array<std::deque<OutFrame>, NUM_PORTS> expected_;
    std::array<size_t, NUM_PORTS> expected_popped_{};
    std::string error_;
    bool wire_reports_ = false;
    bool gen_links_ = false;
    bool neighbour_releases_ = false;
};

}  // namespace qlb
