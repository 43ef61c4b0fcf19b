// CID table testbench: random operations against a behavioural table. The bench
// sends as the lookup does, with four credits that come back after a random delay.
#include "Vtb_table.h"
#include "verilated.h"

#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <random>
#include <string>
#include <vector>

namespace {

constexpr int BANKS = 8;
constexpr int BUCKETS = 1024;
constexpr int WAYS = 4;

enum Op { LOOKUP = 0, INSERT = 1, DELETE_IF = 2, READ = 3 };
enum Hit { MISS = 0, HIT = 1, AMBIGUOUS = 2 };
enum Write { NONE = 0, DONE = 1, EXISTS = 2, REFUSED = 3 };

struct Key {
  uint64_t lo = 0, hi = 0;
  unsigned bit_field(int low, int width) const {
    unsigned value = 0;
    for (int i = 0; i < width; i++) {
      int bit = low + i;
      uint64_t word = bit < 64 ? lo : hi;
      value |= unsigned((word >> (bit & 63)) & 1) << i;
    }
    return value;
  }
  unsigned bucket(int bank) const { return bit_field(10 * bank, 10); }
  unsigned tag() const { return bit_field(80, 19); }
  void set_field(int low, int width, unsigned value) {
    for (int i = 0; i < width; i++) {
      int bit = low + i;
      uint64_t &word = bit < 64 ? lo : hi;
      uint64_t mask = uint64_t(1) << (bit & 63);
      word = (value >> i) & 1 ? word | mask : word & ~mask;
    }
  }
};

uint64_t make_entry(bool valid, bool aliased, unsigned tag, unsigned ptr) {
  return (uint64_t(valid) << 35) | (uint64_t(aliased) << 34) | (uint64_t(tag & 0x7ffff) << 15) |
         (ptr & 0x7fff);
}
bool entry_valid(uint64_t e) { return (e >> 35) & 1; }
unsigned entry_tag(uint64_t e) { return (e >> 15) & 0x7ffff; }
unsigned make_loc(unsigned bank, unsigned bucket, unsigned way) {
  return (bank << 12) | (bucket << 2) | way;
}

struct Request {
  Op op = LOOKUP;
  Key key;
  unsigned ptr = 0, loc = 0;
  uint64_t expected = 0;
};

struct Response {
  unsigned hit = 0, loc = 0, write = 0;
  uint64_t entry = 0;
  bool operator==(const Response &o) const {
    return hit == o.hit && loc == o.loc && write == o.write && entry == o.entry;
  }
};

// behavioural table
struct Table {
  std::vector<uint64_t> entries = std::vector<uint64_t>(BANKS * BUCKETS * WAYS, 0);
  uint64_t &at(unsigned bank, unsigned bucket, unsigned way) {
    return entries[(bank * BUCKETS + bucket) * WAYS + way];
  }
  uint64_t &at_loc(unsigned loc) { return at(loc >> 12, (loc >> 2) & 1023, loc & 3); }
  void clear() { std::fill(entries.begin(), entries.end(), 0); }

  Response apply(const Request &r) {
    Response out;
    if (r.op == LOOKUP || r.op == INSERT) {
      unsigned tag = r.key.tag();
      int matches = 0;
      bool aliased = false;
      int first_bank = -1, first_way = -1;
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < WAYS; w++) {
          uint64_t e = at(b, r.key.bucket(b), w);
          if (entry_valid(e) && entry_tag(e) == tag) {
            if (matches++ == 0) first_bank = b, first_way = w;
            if ((e >> 34) & 1) aliased = true;
          }
        }
      if (r.op == LOOKUP) {
        out.hit = matches == 0 ? MISS : (matches > 1 || aliased) ? AMBIGUOUS : HIT;
        if (matches) {
          out.loc = make_loc(first_bank, r.key.bucket(first_bank), first_way);
          out.entry = at(first_bank, r.key.bucket(first_bank), first_way);
        }
        return out;
      }
      if (matches) {
        for (int b = 0; b < BANKS; b++)
          for (int w = 0; w < WAYS; w++) {
            uint64_t &e = at(b, r.key.bucket(b), w);
            if (entry_valid(e) && entry_tag(e) == tag) e |= uint64_t(1) << 34;
          }
        out.write = EXISTS;
        out.loc = make_loc(first_bank, r.key.bucket(first_bank), first_way);
        out.entry = at(first_bank, r.key.bucket(first_bank), first_way);
        return out;
      }
      int best = -1, best_used = WAYS + 1;
      for (int b = 0; b < BANKS; b++) {
        int used = 0;
        for (int w = 0; w < WAYS; w++) used += entry_valid(at(b, r.key.bucket(b), w));
        if (used < best_used) best = b, best_used = used;
      }
      if (best_used == WAYS) {
        out.write = REFUSED;
        return out;
      }
      for (int w = 0; w < WAYS; w++) {
        uint64_t &e = at(best, r.key.bucket(best), w);
        if (!entry_valid(e)) {
          e = make_entry(true, false, tag, r.ptr);
          out.write = DONE;
          out.loc = make_loc(best, r.key.bucket(best), w);
          out.entry = e;
          return out;
        }
      }
    }
    out.loc = r.loc;
    uint64_t &e = at_loc(r.loc);
    out.entry = e;
    if (r.op == DELETE_IF) {
      if (entry_valid(r.expected) && e == r.expected) {
        e = 0;
        out.write = DONE;
      } else {
        out.write = REFUSED;
      }
    }
    return out;
  }
};

struct Expect {
  uint64_t accepted;
  Request req;
  Response resp;
};

struct Counters {
  uint64_t ops = 0, hits = 0, misses = 0, ambiguous = 0, inserted = 0, exists = 0, full = 0;
  uint64_t deleted = 0, delete_refused = 0, reads = 0;
  uint64_t near[4] = {0, 0, 0, 0};  // same bucket as the operation 1, 2 or 3 grants earlier
  uint64_t waited[13] = {};          // responses 0 to 12 cycles after LATENCY
};

// A request waits one cycle behind its own bubble and one behind the one ahead,
// plus two cycles for each of at most three requests ahead of it in the buffer.
constexpr unsigned MAX_WAIT = 12;
constexpr int CREDITS = 4;

class Bench {
 public:
  Bench(uint64_t seed) : rng(seed) {
    top = new Vtb_table;
    top->clk = 0;
    top->rst = 1;
    top->req_valid = 0;
    top->eval();
    latency = top->latency;
    set_hot(2, 40);
  }
  ~Bench() {
    top->final();
    delete top;
  }

  Vtb_table *top;
  std::mt19937_64 rng;
  Table model;
  std::deque<Expect> pending;
  std::deque<std::vector<unsigned>> recent;  // bucket sets of the last accepted operations
  std::vector<Key> pool;
  Counters count;
  uint64_t cycle = 0;
  unsigned latency;
  int credits = CREDITS;
  unsigned credit_delay_max = 0;    // extra cycles a credit may take back
  std::deque<uint64_t> credit_due;  // cycles at which returned credits count
  uint64_t credit_stalls = 0;       // cycles with a request and no credit
  int credit_errors = 0;
  std::vector<unsigned> waits;  // cycles beyond LATENCY, one per response in order
  int mismatches = 0;
  int protocol_errors = 0;
  bool first_taken = false;

  // hot bucket sets; a small set forces collisions on consecutive cycles
  std::vector<unsigned> hot[BANKS];
  std::vector<unsigned> hot_tags;

  void set_hot(int indices, int tags) {
    for (int b = 0; b < BANKS; b++) {
      hot[b].clear();
      for (int i = 0; i < indices; i++) hot[b].push_back(rng() & 1023);
    }
    hot_tags.clear();
    for (int i = 0; i < tags; i++) hot_tags.push_back(rng() & 0x7ffff);
    pool.clear();
  }

  Key hot_key() {
    Key k;
    k.lo = rng();
    k.hi = rng();
    for (int b = 0; b < BANKS; b++) k.set_field(10 * b, 10, hot[b][rng() % hot[b].size()]);
    k.set_field(80, 19, hot_tags[rng() % hot_tags.size()]);
    return k;
  }

  Key wide_key() {
    Key k;
    k.lo = rng();
    k.hi = rng();
    return k;
  }

  uint64_t rand_below(uint64_t n) { return rng() % n; }

  Request random_request(bool hot_mode) {
    Request r;
    unsigned pick = rand_below(100);
    auto any_key = [&]() {
      if (!pool.empty() && rand_below(100) < 70) return pool[rand_below(pool.size())];
      return hot_mode ? hot_key() : wide_key();
    };
    if (pick < 35) {
      r.op = LOOKUP;
      r.key = any_key();
    } else if (pick < 70) {
      r.op = INSERT;
      r.key = (!pool.empty() && rand_below(100) < 15) ? pool[rand_below(pool.size())]
                                                      : (hot_mode ? hot_key() : wide_key());
      r.ptr = rand_below(1 << 15);
    } else if (pick < 90) {
      r.op = DELETE_IF;
      Key k = any_key();
      unsigned bank = rand_below(BANKS);
      r.loc = make_loc(bank, k.bucket(bank), rand_below(WAYS));
      r.expected = model.at_loc(r.loc);
      unsigned how = rand_below(100);
      if (how < 5) {
        r.expected &= ~(uint64_t(1) << 35);  // not valid, always refused
      } else if (how < 20) {
        r.expected ^= uint64_t(1) << rand_below(36);  // changed entry
      } else if (how < 30 && !pending.empty()) {
        r.expected = pending.back().resp.entry;  // entry seen by an operation still in flight
      }
    } else {
      r.op = READ;
      Key k = any_key();
      unsigned bank = rand_below(BANKS);
      r.loc = make_loc(bank, k.bucket(bank), rand_below(WAYS));
    }
    return r;
  }

  std::vector<unsigned> buckets_of(const Request &r) {
    std::vector<unsigned> set;
    for (int b = 0; b < BANKS; b++)
      set.push_back((r.op == LOOKUP || r.op == INSERT) ? (b << 10) | r.key.bucket(b)
                                                       : (b << 10) | ((r.loc >> 2) & 1023));
    return set;
  }

  void note_coverage(const Request &r, const Response &resp) {
    count.ops++;
    if (r.op == LOOKUP) {
      if (resp.hit == HIT) count.hits++;
      if (resp.hit == MISS) count.misses++;
      if (resp.hit == AMBIGUOUS) count.ambiguous++;
    }
    if (r.op == INSERT) {
      if (resp.write == DONE) count.inserted++;
      if (resp.write == EXISTS) count.exists++;
      if (resp.write == REFUSED) count.full++;
    }
    if (r.op == DELETE_IF) {
      if (resp.write == DONE) count.deleted++;
      else count.delete_refused++;
    }
    if (r.op == READ) count.reads++;
    std::vector<unsigned> mine = buckets_of(r);
    for (size_t d = 0; d < recent.size() && d < 3; d++) {
      bool same = false;
      for (unsigned a : mine)
        for (unsigned b : recent[d]) same |= a == b;
      if (same) count.near[d + 1]++;
    }
    recent.push_front(mine);
    if (recent.size() > 3) recent.pop_back();
  }

  void set_request(const Request &r) {
    top->req_op = r.op;
    for (int i = 0; i < 4; i++)
      top->req_key[i] = uint32_t(i < 2 ? r.key.lo >> (32 * i) : r.key.hi >> (32 * (i - 2)));
    top->req_ptr = r.ptr;
    top->req_loc = r.loc;
    top->req_expected = r.expected;
  }

  void check_output() {
    if (!top->resp_valid) {
      if (!pending.empty() && pending.front().accepted + latency + MAX_WAIT <= cycle) {
        if (protocol_errors++ < 5)
          std::printf("cycle %" PRIu64 ": response missing for request of cycle %" PRIu64 "\n", cycle,
                      pending.front().accepted);
        pending.pop_front();
      }
      return;
    }
    if (pending.empty()) {
      if (protocol_errors++ < 5) std::printf("cycle %" PRIu64 ": unexpected response\n", cycle);
      return;
    }
    Expect e = pending.front();
    pending.pop_front();
    if (cycle < e.accepted + latency || cycle > e.accepted + latency + MAX_WAIT) {
      if (protocol_errors++ < 5)
        std::printf("cycle %" PRIu64 ": response for cycle %" PRIu64 " arrived late or early\n", cycle,
                    e.accepted);
    } else {
      unsigned wait = unsigned(cycle - e.accepted - latency);
      count.waited[wait]++;
      waits.push_back(wait);
    }
    Response got;
    got.hit = top->resp_hit;
    got.loc = top->resp_loc;
    got.entry = top->resp_entry;
    got.write = top->resp_write;
    if (!(got == e.resp)) {
      if (mismatches++ < 8)
        std::printf("cycle %" PRIu64 ": op %d key %016" PRIx64 "%016" PRIx64
                    " got hit %u loc %04x entry %09" PRIx64 " write %u, expected hit %u loc %04x entry %09" PRIx64
                    " write %u\n",
                    cycle, e.req.op, e.req.key.hi, e.req.key.lo, got.hit, got.loc, got.entry, got.write,
                    e.resp.hit, e.resp.loc, e.resp.entry, e.resp.write);
    }
  }

  // one clock cycle; returns true if the request was sent. Like the lookup,
  // the bench sends only with a credit and once the table is up.
  bool step(bool valid, const Request &r, bool reset = false) {
    check_output();
    bool accepted = valid && credits > 0 && top->up && !reset;
    if (valid && credits == 0 && top->up && !reset) credit_stalls++;
    if (top->req_credit && !reset)
      credit_due.push_back(cycle + (credit_delay_max ? rand_below(credit_delay_max + 1) : 0));
    top->rst = reset;
    top->req_valid = accepted;
    set_request(r);
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    if (accepted) credits--;
    std::sort(credit_due.begin(), credit_due.end());
    while (!credit_due.empty() && credit_due.front() <= cycle) {
      credit_due.pop_front();
      if (++credits > CREDITS && credit_errors++ < 5)
        std::printf("cycle %" PRIu64 ": credit returned beyond %d\n", cycle, CREDITS);
    }
    if (reset) {
      pending.clear();
      recent.clear();
      model.clear();
      credits = CREDITS;
      credit_due.clear();
    }
    if (accepted) {
      Response resp = model.apply(r);
      note_coverage(r, resp);
      if ((r.op == INSERT && resp.write == DONE)) pool.push_back(r.key);
      pending.push_back({cycle, r, resp});
    }
    cycle++;
    return accepted;
  }

  void traffic(uint64_t ops, bool hot_mode, int idle_percent) {
    uint64_t done = 0;
    while (done < ops) {
      bool valid = rand_below(100) >= unsigned(idle_percent);
      Request r = random_request(hot_mode);
      if (step(valid, r)) done++;
    }
  }

  void drain() {
    for (unsigned i = 0; i <= latency + MAX_WAIT + 1; i++) step(false, Request());
    for (unsigned i = 0; i < 2 * credit_delay_max + 2; i++) step(false, Request());
  }

  // cycles from reset release until up, with requests offered throughout
  int reset_and_sweep(int reset_cycles, bool offer) {
    for (int i = 0; i < reset_cycles; i++) step(offer, random_request(true), true);
    int low = 0;
    while (!top->up && low < 5000) {
      step(offer, random_request(true));
      low++;
    }
    Request first;
    first.op = LOOKUP;
    first.key = hot_key();
    first_taken = step(true, first);
    return low;
  }

  // requests on consecutive cycles, each made just before it is offered;
  // returns the cycles each one waited beyond LATENCY
  std::vector<unsigned> burst(int n, const std::function<Request(int)> &make) {
    while (!(credits == CREDITS && credit_due.empty() && top->up)) step(false, Request());
    size_t first = waits.size() + pending.size();
    for (int i = 0; i < n; i++) {
      Request r = make(i);
      while (!step(true, r)) {
      }
    }
    drain();
    while (credits != CREDITS) step(false, Request());
    std::vector<unsigned> result;
    for (size_t i = first; i < waits.size(); i++) result.push_back(waits[i]);
    return result;
  }

  Response find(const Key &k) {
    Request r;
    r.op = LOOKUP;
    r.key = k;
    return model.apply(r);
  }

  int memory_differences() {
    int differences = 0;
    for (int b = 0; b < BANKS; b++)
      for (int bucket = 0; bucket < BUCKETS; bucket++) {
        top->peek_bank = b;
        top->peek_bucket = bucket;
        top->eval();
        for (int w = 0; w < WAYS; w++) {
          uint64_t got = 0;
          for (int bit = 0; bit < 36; bit++) {
            int position = 36 * w + bit;
            got |= uint64_t((top->peek_data[position / 32] >> (position % 32)) & 1) << bit;
          }
          if (got != model.at(b, bucket, w)) {
            if (differences++ < 4)
              std::printf("memory bank %d bucket %d way %d holds %09" PRIx64 ", model %09" PRIx64 "\n", b,
                          bucket, w, got, model.at(b, bucket, w));
          }
        }
      }
    return differences;
  }

  int occupied() {
    int n = 0;
    for (uint64_t e : model.entries) n += entry_valid(e);
    return n;
  }
};

int passed = 0, failed = 0;

void check(bool ok, const std::string &name) {
  std::printf("%s: %s\n", ok ? "pass" : "FAIL", name.c_str());
  ok ? passed++ : failed++;
}

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  Bench bench(seed);
  std::printf("seed %" PRIu64 ", latency %u\n", seed, bench.latency);

  // reset sweep, with requests offered while not ready
  int low = bench.reset_and_sweep(4, true);
  check(low == 1024, "up low for 1024 cycles after reset (" + std::to_string(low) + ")");
  check(bench.first_taken && bench.count.ops == 1, "request sent in the first cycle with up, none before");
  bench.drain();
  check(bench.mismatches == 0 && bench.protocol_errors == 0, "first request after reset");

  // back-to-back operations on shared buckets
  {
    typedef std::vector<unsigned> Waits;
    auto op = [](Op kind, const Key &k, unsigned ptr) {
      Request r;
      r.op = kind;
      r.key = k;
      r.ptr = ptr;
      return r;
    };
    auto shares = [](const Key &a, const Key &b) {
      for (int bank = 0; bank < BANKS; bank++)
        if (a.bucket(bank) == b.bucket(bank)) return true;
      return false;
    };
    Key a = bench.wide_key();
    Key apart = bench.wide_key();
    while (shares(a, apart)) apart = bench.wide_key();
    Key sibling = a;
    sibling.set_field(80, 19, a.tag() ^ 0x155);
    Key one_bank = bench.wide_key();
    while (shares(one_bank, a) || shares(one_bank, apart)) one_bank = bench.wide_key();
    one_bank.set_field(30, 10, a.bucket(3));
    int before = bench.mismatches + bench.protocol_errors;
    auto clean = [&]() {
      int now = bench.mismatches + bench.protocol_errors;
      bool ok = now == before;
      before = now;
      return ok;
    };

    Waits w = bench.burst(2, [&](int i) { return i == 0 ? op(INSERT, a, 0x111) : op(LOOKUP, a, 0); });
    check(clean() && w == Waits({0, 1}), "lookup right after the insert of its key waits one cycle and hits");
    w = bench.burst(2, [&](int) { return op(LOOKUP, a, 0); });
    check(clean() && w == Waits({0, 0}), "two lookups of one key, no bubble");
    w = bench.burst(2, [&](int i) { return i == 0 ? op(INSERT, apart, 0x222) : op(LOOKUP, a, 0); });
    check(clean() && w == Waits({0, 0}), "insert and a lookup on other buckets, no bubble");
    w = bench.burst(2, [&](int i) { return i == 0 ? op(INSERT, one_bank, 0x333) : op(LOOKUP, a, 0); });
    check(clean() && w == Waits({0, 1}), "insert sharing one bank's bucket, one bubble");
    w = bench.burst(3, [&](int i) { return i < 2 ? op(INSERT, sibling, 0x444 + i) : op(LOOKUP, sibling, 0); });
    check(clean() && w == Waits({0, 1, 2}), "insert, insert of the same tag, lookup: exists and ambiguous seen");
    w = bench.burst(3, [&](int i) {
      if (i == 0) {
        Response found = bench.find(a);
        Request r;
        r.op = DELETE_IF;
        r.loc = found.loc;
        r.expected = found.entry;
        return r;
      }
      return i == 1 ? op(LOOKUP, a, 0) : op(INSERT, a, 0x555);
    });
    check(clean() && w == Waits({0, 1, 1}), "delete, lookup, insert again: miss seen, insert done");
    Key fill = bench.wide_key();
    while (shares(fill, a) || shares(fill, apart) || shares(fill, one_bank)) fill = bench.wide_key();
    w = bench.burst(34, [&](int i) {
      Key k = fill;
      k.set_field(80, 19, unsigned(i) * 7 + 1);
      return op(INSERT, k, 0x600 + i);
    });
    unsigned bubbles = 0;
    for (unsigned one : w) bubbles += one;
    check(clean() && w.size() == 34 && bubbles > 0 && bench.occupied() == 36,
          "34 inserts on the same eight buckets fill them and refuse the last two");
  }

  // four credits carry a request every cycle when each comes straight back
  {
    int errors_before = bench.mismatches + bench.protocol_errors;
    uint64_t stalls_before = bench.credit_stalls;
    std::vector<unsigned> w = bench.burst(400, [&](int) {
      Request r;
      r.op = LOOKUP;
      r.key = bench.wide_key();
      return r;
    });
    bool zero = std::all_of(w.begin(), w.end(), [](unsigned x) { return x == 0; });
    check(bench.mismatches + bench.protocol_errors == errors_before && w.size() == 400 && zero &&
              bench.credit_stalls == stalls_before,
          "400 lookups back to back on four credits, none waits (" +
              std::to_string(bench.credit_stalls - stalls_before) + " credit stalls)");
    bench.credit_delay_max = 3;
    uint64_t start = bench.cycle;
    w = bench.burst(400, [&](int) {
      Request r;
      r.op = LOOKUP;
      r.key = bench.wide_key();
      return r;
    });
    std::printf("400 lookups with credits up to 3 cycles late: %" PRIu64 " cycles\n", bench.cycle - start);
    check(bench.mismatches + bench.protocol_errors == errors_before && w.size() == 400,
          "400 lookups with credits returned up to 3 cycles late");
  }

  // collisions in two buckets a bank
  bench.credit_delay_max = 1;
  bench.set_hot(2, 40);
  bench.traffic(60000, true, 10);
  bench.drain();
  check(bench.mismatches == 0 && bench.protocol_errors == 0, "hot traffic, two buckets a bank");
  check(bench.memory_differences() == 0, "bank memories equal the model");

  // every operation on one bucket a bank
  bench.credit_delay_max = 0;
  bench.set_hot(1, 12);
  bench.traffic(30000, true, 5);
  bench.drain();
  check(bench.mismatches == 0 && bench.protocol_errors == 0, "hot traffic, one bucket a bank");

  // spread keys, with idle gaps
  bench.credit_delay_max = 3;
  bench.traffic(60000, false, 40);
  bench.drain();
  check(bench.mismatches == 0 && bench.protocol_errors == 0, "spread traffic with gaps");
  check(bench.memory_differences() == 0, "bank memories equal the model");

  // read every location back to back
  for (unsigned loc = 0; loc < 32768; loc++) {
    Request r;
    r.op = READ;
    r.loc = loc;
    while (!bench.step(true, r)) {
    }
  }
  bench.drain();
  check(bench.mismatches == 0 && bench.protocol_errors == 0, "read of all 32768 locations");

  // reset in mid-traffic; the sweep must clear what was stored
  int stored = bench.occupied();
  bench.set_hot(2, 40);
  bench.traffic(5000, true, 0);
  low = bench.reset_and_sweep(3, true);
  check(low == 1024, "up low for 1024 cycles after a reset in traffic (" + std::to_string(low) + ")");
  check(bench.first_taken, "request sent in the first cycle with up after that reset");
  bench.drain();
  check(bench.mismatches == 0 && bench.protocol_errors == 0, "no stale response after reset");
  check(stored > 1000 && bench.memory_differences() == 0,
        "sweep cleared " + std::to_string(stored) + " stored entries");
  bench.traffic(20000, true, 10);
  bench.drain();
  check(bench.mismatches == 0 && bench.protocol_errors == 0, "hot traffic after reset");
  check(bench.memory_differences() == 0, "bank memories equal the model");

  const Counters &c = bench.count;
  std::printf("ops %" PRIu64 ": hits %" PRIu64 ", misses %" PRIu64 ", ambiguous %" PRIu64 ", inserted %" PRIu64
              ", exists %" PRIu64 ", full %" PRIu64 ", deleted %" PRIu64 ", delete refused %" PRIu64
              ", reads %" PRIu64 "\n",
              c.ops, c.hits, c.misses, c.ambiguous, c.inserted, c.exists, c.full, c.deleted, c.delete_refused,
              c.reads);
  std::printf("same bucket as 1, 2, 3 grants before: %" PRIu64 ", %" PRIu64 ", %" PRIu64 "\n", c.near[1],
              c.near[2], c.near[3]);
  check(c.hits > 1000 && c.misses > 1000 && c.ambiguous > 100, "lookup outcomes covered");
  check(c.inserted > 1000 && c.exists > 1000 && c.full > 1000, "insert outcomes covered");
  check(c.deleted > 1000 && c.delete_refused > 1000, "delete outcomes covered");
  check(c.near[1] > 10000 && c.near[2] > 10000 && c.near[3] > 10000, "same-bucket operations at distance 1 to 3");
  std::printf("responses after LATENCY + 0 to 12:");
  for (uint64_t n : c.waited) std::printf(" %" PRIu64, n);
  std::printf("\n");
  check(c.waited[1] > 10000 && c.waited[2] > 1000 && c.waited[0] > c.waited[1], "bubbles and the wait behind one");
  check(bench.credit_errors == 0, "no credit returned beyond four");

  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
