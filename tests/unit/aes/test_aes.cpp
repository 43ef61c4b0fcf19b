// AES bank testbench: FIPS 197 example, random blocks against an encryptor, key slots.
// The bench sends as the lookup does, from its own reservation of the three engines.
#include "Vtb_aes.h"
#include "verilated.h"

#include <array>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>

namespace {

using Block = std::array<uint8_t, 16>;

// reference cipher, S-box built from the field inverse and the affine map
struct Aes {
  uint8_t sbox[256];
  Aes() {
    for (int x = 0; x < 256; x++) {
      uint8_t inverse = 0;
      for (int y = 1; y < 256 && x; y++)
        if (multiply(x, y) == 1) inverse = y;
      uint8_t s = inverse;
      for (int i = 1; i <= 4; i++) s ^= uint8_t((inverse << i) | (inverse >> (8 - i)));
      sbox[x] = s ^ 0x63;
    }
  }
  static uint8_t multiply(uint8_t a, uint8_t b) {
    uint8_t r = 0;
    while (b) {
      if (b & 1) r ^= a;
      a = (a & 0x80) ? uint8_t((a << 1) ^ 0x1b) : uint8_t(a << 1);
      b >>= 1;
    }
    return r;
  }
  Block encrypt(const Block &key, const Block &plain) const {
    uint8_t w[176];
    std::memcpy(w, key.data(), 16);
    uint8_t rcon = 1;
    for (int i = 16; i < 176; i += 4) {
      uint8_t t[4] = {w[i - 4], w[i - 3], w[i - 2], w[i - 1]};
      if (i % 16 == 0) {
        uint8_t first = t[0];
        t[0] = sbox[t[1]] ^ rcon;
        t[1] = sbox[t[2]];
        t[2] = sbox[t[3]];
        t[3] = sbox[first];
        rcon = multiply(rcon, 2);
      }
      for (int j = 0; j < 4; j++) w[i + j] = w[i - 16 + j] ^ t[j];
    }
    Block s = plain;
    for (int i = 0; i < 16; i++) s[i] ^= w[i];
    for (int round = 1; round <= 10; round++) {
      Block t;
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++) t[4 * c + r] = sbox[s[4 * ((c + r) % 4) + r]];
      if (round < 10)
        for (int c = 0; c < 4; c++) {
          uint8_t a[4] = {t[4 * c], t[4 * c + 1], t[4 * c + 2], t[4 * c + 3]};
          for (int r = 0; r < 4; r++)
            t[4 * c + r] = multiply(a[r], 2) ^ multiply(a[(r + 1) % 4], 3) ^ a[(r + 2) % 4] ^ a[(r + 3) % 4];
        }
      for (int i = 0; i < 16; i++) s[i] = t[i] ^ w[16 * round + i];
    }
    return s;
  }
};

Block from_hex(const char *hex) {
  Block b{};
  for (int i = 0; i < 16; i++) {
    unsigned v;
    std::sscanf(hex + 2 * i, "%2x", &v);
    b[i] = v;
  }
  return b;
}

std::string to_hex(const Block &b) {
  char text[33];
  for (int i = 0; i < 16; i++) std::snprintf(text + 2 * i, 3, "%02x", b[i]);
  return text;
}

// byte 0 of a block is bits [127:120]
void put_block(VlWide<4> &wide, const Block &b) {
  for (int word = 0; word < 4; word++) {
    uint32_t v = 0;
    for (int i = 0; i < 4; i++) v |= uint32_t(b[15 - (4 * word + i)]) << (8 * i);
    wide[word] = v;
  }
}

Block get_block(const VlWide<4> &wide) {
  Block b;
  for (int word = 0; word < 4; word++)
    for (int i = 0; i < 4; i++) b[15 - (4 * word + i)] = (wide[word] >> (8 * i)) & 0xff;
  return b;
}

struct Slot {
  Block key{};
  unsigned sid_len = 0;
  bool ready = false;
};

struct Expect {
  uint64_t accepted;
  bool ok;
  Block pt;
  unsigned sid_len;
  unsigned codepoint;
};

int passed = 0, failed = 0;

void check(bool ok, const std::string &name) {
  std::printf("%s: %s\n", ok ? "pass" : "FAIL", name.c_str());
  ok ? passed++ : failed++;
}

class Bench {
 public:
  Vtb_aes *top = new Vtb_aes;
  std::mt19937_64 rng;
  Aes aes;
  Slot slot[7];
  unsigned enable = 0;
  std::deque<Expect> pending;
  uint64_t cycle = 0;
  unsigned latency;
  int errors = 0;
  uint64_t responses = 0, good_responses = 0;
  int done_pulses = 0, refused_pulses = 0;
  int reserved[3] = {0, 0, 0};
  bool overrun = false;  // send without a reservation, which the bank must report

  Bench(uint64_t seed) : rng(seed) {
    top->clk = 0;
    top->rst = 1;
    top->eval();
    latency = top->latency;
  }
  ~Bench() {
    top->final();
    delete top;
  }

  Block random_block() {
    Block b;
    for (auto &x : b) x = rng() & 0xff;
    return b;
  }

  int total_errors = 0;

  // true if no error was seen since the last call
  bool clean() {
    bool ok = errors == 0;
    errors = 0;
    return ok;
  }

  void error(const std::string &what) {
    total_errors++;
    if (errors++ < 8) std::printf("cycle %" PRIu64 ": %s\n", cycle, what.c_str());
  }

  void check_output() {
    if (top->key_wr_done) done_pulses++;
    if (top->key_wr_refused) {
      refused_pulses++;
      if (!top->key_wr_done) error("refused without done");
    }
    if (!top->resp_valid) {
      if (!pending.empty() && pending.front().accepted + latency <= cycle) {
        error("response missing");
        pending.pop_front();
      }
      return;
    }
    if (pending.empty()) {
      error("unexpected response");
      return;
    }
    Expect e = pending.front();
    pending.pop_front();
    responses++;
    if (e.accepted + latency != cycle) error("response at the wrong cycle");
    Block got = get_block(top->resp_pt);
    bool ok = top->resp_ok;
    if (ok != e.ok || got != e.pt || (e.ok && top->resp_sid_len != e.sid_len))
      error("codepoint " + std::to_string(e.codepoint) + ": got " + std::to_string(ok) + " " + to_hex(got) +
            " length " + std::to_string(top->resp_sid_len) + ", expected " + std::to_string(e.ok) + " " +
            to_hex(e.pt));
    if (ok) good_responses++;
  }

  // an engine is reserved for the nine cycles after its request
  bool engine_free() const { return reserved[0] == 0 || reserved[1] == 0 || reserved[2] == 0; }

  // The bank reads the enables and key slots in the cycle after the request,
  // from its input register, so the outcome is settled then.
  bool unsettled = false;
  Expect sent{};
  Block sent_pt{};

  void settle() {
    if (!unsettled) return;
    unsettled = false;
    int codepoint = int(sent.codepoint);
    const Slot *s = codepoint < 7 ? &slot[codepoint] : nullptr;
    sent.ok = s && ((enable >> codepoint) & 1) && s->ready && s->sid_len >= 5 && s->sid_len <= 12;
    if (sent.ok) {
      sent.pt = sent_pt;
      sent.sid_len = s->sid_len;
    }
    pending.push_back(sent);
  }

  // one cycle; a request is sent when codepoint >= 0 and an engine is free
  bool step(int codepoint = -1, const Block &pt = Block{}, bool reset = false) {
    check_output();
    top->rst = reset;
    top->key_enable = enable;
    if (reset) unsettled = false;
    settle();
    bool offer = codepoint >= 0;
    bool accepted = offer && (engine_free() || overrun) && !reset;
    Expect e{cycle, false, Block{}, 0, unsigned(codepoint)};
    if (offer) {
      const Slot *s = codepoint < 7 ? &slot[codepoint] : nullptr;
      Block ct = s ? aes.encrypt(s->key, pt) : pt;
      put_block(top->req_ct, ct);
      top->req_codepoint = codepoint;
    }
    top->req_valid = accepted;
    top->clk = 0;
    top->eval();
    top->clk = 1;
    top->eval();
    top->key_wr_valid = 0;
    for (int &r : reserved)
      if (r) r--;
    if (reset) {
      pending.clear();
      for (auto &s : slot) s.ready = false;
      for (int &r : reserved) r = 0;
    }
    if (accepted) {
      unsettled = true;
      sent = e;
      sent_pt = pt;
      for (int &r : reserved)
        if (r == 0) {
          r = 9;
          break;
        }
    }
    cycle++;
    return accepted;
  }

  // offers a commit; returns cycles until done, or -1 if refused, -2 if no answer
  int commit(unsigned codepoint, const Block &key, unsigned sid_len) {
    top->key_wr_valid = 1;
    top->key_wr_codepoint = codepoint;
    put_block(top->key_wr_key, key);
    top->key_wr_sid_len = sid_len;
    Slot saved = codepoint < 7 ? slot[codepoint] : Slot{};
    if (codepoint < 7) slot[codepoint].ready = false;
    step();
    for (int i = 1; i < 40; i++) {
      bool done = top->key_wr_done, refused = top->key_wr_refused;
      unsigned ready = top->key_ready;
      if (done) {
        if (refused) {
          if (codepoint < 7) slot[codepoint] = saved;
          step();
          return -1;
        }
        if (!((ready >> codepoint) & 1)) error("done before ready");
        slot[codepoint] = {key, sid_len, true};
        step();
        return i;
      }
      if (codepoint < 7 && ((ready >> codepoint) & 1)) error("ready before done");
      step();
    }
    return -2;
  }

  void drain() {
    for (unsigned i = 0; i <= latency + 1; i++) step();
  }

  // random requests, codepoints 0 to 7, with idle cycles
  uint64_t traffic(uint64_t count, int idle_percent, unsigned codepoints = 0xff) {
    uint64_t taken = 0, cycles = 0;
    while (taken < count) {
      int codepoint;
      do codepoint = rng() % 8;
      while (!((codepoints >> codepoint) & 1));
      if (int(rng() % 100) < idle_percent) codepoint = -1;
      if (step(codepoint, random_block())) taken++;
      cycles++;
    }
    return cycles;
  }
};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);
  uint64_t seed = argc > 1 ? std::strtoull(argv[1], nullptr, 0) : 1;
  Bench bench(seed);
  std::printf("seed %" PRIu64 ", latency %u\n", seed, bench.latency);

  // reference cipher against FIPS 197, Appendix C.1
  Block fips_key = from_hex("000102030405060708090a0b0c0d0e0f");
  Block fips_pt = from_hex("00112233445566778899aabbccddeeff");
  Block fips_ct = from_hex("69c4e0d86a7b0430d8cdb78070b4c55a");
  check(bench.aes.encrypt(fips_key, fips_pt) == fips_ct, "testbench encryptor gives the FIPS 197 C.1 ciphertext");
  check(bench.latency == 13, "results leave 13 cycles after the request (LATENCY " + std::to_string(bench.latency) + ")");

  // A request sent with every engine busy must stop the simulation.
  if (argc > 2 && std::string(argv[2]) == "overrun") {
    bench.overrun = true;
    for (int i = 0; i < 8; i++) bench.step(0, bench.random_block(), true);
    bench.traffic(40, 0);
    bench.drain();
    check(false, "request with every engine busy went unreported");
    std::printf("%d passed, %d failed\n", passed, failed);
    return 1;
  }

  // reset
  bool ready_in_reset = false;
  for (int i = 0; i < 4; i++) {
    bench.step(0, Block{}, true);
    ready_in_reset |= bench.top->key_ready != 0 || bench.top->resp_valid;
  }
  check(!ready_in_reset && bench.top->key_ready == 0, "nothing ready during reset");
  check(bench.step(0, bench.random_block()), "request sent in the first cycle after reset");
  bench.drain();
  check(bench.clean() && bench.responses == 1, "block of a slot without a key answers not valid");

  // FIPS 197 example through the hardware
  int cycles = bench.commit(2, fips_key, 8);
  check(cycles == 12, "key commit takes 12 cycles to done (" + std::to_string(cycles) + ")");
  bench.enable = 1u << 2;
  bench.step(2, fips_pt);
  bench.drain();
  check(bench.clean() && bench.good_responses == 1, "FIPS 197 C.1 ciphertext decrypts to its plaintext");

  // refused commits
  int refused_before = bench.refused_pulses;
  check(bench.commit(2, bench.random_block(), 8) == -1, "commit to an enabled codepoint is refused");
  check(bench.commit(7, bench.random_block(), 8) == -1, "commit to codepoint 7 is refused");
  bench.step(2, fips_pt);
  bench.drain();
  check(bench.clean() && bench.good_responses == 2 && bench.refused_pulses == refused_before + 2,
        "refused commit leaves the slot unchanged");

  // a second commit during an expansion is refused, and both are reported
  {
    Block key = bench.random_block();
    bench.top->key_wr_valid = 1;
    bench.top->key_wr_codepoint = 4;
    put_block(bench.top->key_wr_key, key);
    bench.top->key_wr_sid_len = 9;
    bench.step();
    bench.top->key_wr_valid = 1;
    bench.top->key_wr_codepoint = 5;
    bench.step();
    int done = bench.done_pulses, refused = bench.refused_pulses;
    for (int i = 0; i < 20; i++) bench.step();
    check(bench.done_pulses == done + 2 && bench.refused_pulses == refused + 1 &&
              ((bench.top->key_ready >> 4) & 1) && !((bench.top->key_ready >> 5) & 1),
          "commit during an expansion is refused");
    bench.slot[4] = {key, 9, true};
  }

  // every slot keyed, some lengths illegal, some codepoints disabled
  unsigned lengths[7] = {5, 12, 8, 4, 9, 13, 6};
  bench.enable = 0;
  for (int c = 0; c < 7; c++) bench.commit(c, bench.random_block(), lengths[c]);
  bench.enable = 0x5f;
  bench.traffic(20000, 30);
  bench.drain();
  check(bench.clean(), "random blocks on all codepoints against the encryptor");

  // back to back over all three engines
  uint64_t taken = 3000;
  uint64_t used = bench.traffic(taken, 0, 0x07);
  bench.drain();
  check(bench.clean(), "back-to-back requests");
  check(used <= taken * 10 / 3 + 10, "three engines share the load (" + std::to_string(used) + " cycles for " +
                                         std::to_string(taken) + " blocks)");

  // key change with both codepoints live: old on 1, new on 3
  bench.enable = 0x03;
  bench.commit(3, bench.random_block(), 7);  // slot 3 disabled, so this is accepted
  bench.enable = 0x03 | 0x08;                // both live
  bench.traffic(2000, 0, 0x0a);
  bench.enable = 0x08;  // old one retired
  bench.traffic(1000, 0, 0x0a);
  bench.drain();
  check(bench.clean(), "key change with both codepoints live");

  // enabling a slot before its key is ready has no effect until it is
  {
    bench.enable = 0x08;
    Block key = bench.random_block();
    bench.top->key_wr_valid = 1;
    bench.top->key_wr_codepoint = 1;
    put_block(bench.top->key_wr_key, key);
    bench.top->key_wr_sid_len = 10;
    bench.slot[1] = {key, 10, false};
    bench.step();
    bench.enable = 0x0a;
    bool ready_seen = false;
    for (int i = 0; i < 20; i++) {
      if ((bench.top->key_ready >> 1) & 1) {
        ready_seen = true;
        bench.slot[1] = {key, 10, true};
      }
      bench.step(1, bench.random_block());
    }
    bench.traffic(200, 0, 0x02);
    bench.drain();
    check(ready_seen && bench.clean(), "enabled slot decrypts only once its key is ready");
  }

  // reset in mid-traffic
  bench.traffic(50, 0);
  for (int i = 0; i < 3; i++) bench.step(1, bench.random_block(), true);
  bool stale = false;
  for (int i = 0; i < 20; i++) {
    stale |= bench.top->resp_valid;
    bench.step();
  }
  check(!stale && bench.top->key_ready == 0, "reset drops blocks in flight and every key slot");
  bench.commit(6, fips_key, 6);
  bench.enable = 0x40;
  bench.traffic(500, 10, 0xc0);
  bench.drain();
  check(bench.clean(), "traffic after reset");

  std::printf("responses %" PRIu64 ", decrypted %" PRIu64 "\n", bench.responses, bench.good_responses);
  check(bench.total_errors == 0, "no protocol or data errors");
  std::printf("%d passed, %d failed\n", passed, failed);
  return failed ? 1 : 0;
}
