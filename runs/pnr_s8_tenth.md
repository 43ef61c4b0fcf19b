# Tenth full-size run, grade 8: reset copies per link, registered exits and FIFO slots

This round starts from the worst paths of the four routed seeds of 6fcfc07
and puts one fix into each run. It also traces the nextpnr crash that had
stopped about half of all runs, and CI once, right after "Packing
constants".

## The pack crash

nextpnr 0.11 packed the 18d79bb netlist with a segmentation fault on 5 of 10
runs started together; under gdb, which turns address randomisation off, it
did not crash. valgrind on one pack run found 1,476 invalid reads from 38
places, all of a freed 328-byte cell read in the constant packing and freed
by the step before it. Small netlists with one bidirectional pin of three
I/O registers give the same reads when the tristate register has its CE
tied to 1 (82 invalid reads), and none when CE is left open, when only LSR
is tied, or for IDDRX1F and ODDRX1F with RST tied. The packer frees an I/O
register that it moves into the I/O logic but leaves it on the constant
net of a tied CE. Whether the freed cell still holds readable data decides
between a normal run and a crash.

The SRAM data pins' tristate registers, the only instantiated I/O registers
with CE tied, now leave CE and LSR open (badc7e2). On that netlist 12 of 12
pack runs finished and valgrind reports no error. The SRAM controller test
still finds 58 of 58 registers in I/O cells. CI now runs
`scripts/check_ioff_ties.py` on the synthesized netlist; it fails on a tied
CE, on a netlist without I/O registers and on a cut file
(`tests/unit/checks/run.sh`).

## Changes

| Commit | Change | Path it answers |
|---|---|---|
| badc7e2 | each link's sending half takes its own reset copy from its unit's region reset | clk_core on three seeds of 6fcfc07: the record manager's reset copy through the decision link's `in_ready` into `q_head`'s enable, 14.2 to 15.2 ns |
| badc7e2 | the parser's delay full and empty flags are registers | clk_core on seed 4 of 6fcfc07: `delay_wr` through the input handshake, 13.59 ns |
| badc7e2 | the SRAM controller's last-word test and first-word select without a subtraction | clk_125 on every seed of 6fcfc07: `remaining` through a carry chain into the command FIFO's output enable, 8.25 to 8.67 ns |
| d1373a8 | a record manager decision leaves the cycle after its last output was taken, from its done flags | clk_core on seed 4 of badc7e2 and the placer's worst path on all four: the output links' readies into `q_head`'s enable, 13.72 ns routed |
| 72a2672 | the TX FIFOs and the SRAM command FIFO get two output slots that load without `r_ready` | clk_125 on every seed of badc7e2: the TX start rule or the SRAM last word through `out_free` into 36 or 312 flip-flop enables, 8.41 to 9.04 ns |
| 5ad885e | the RX port's full and empty word tests are registers | rgmii_rxc[0] on seed 2 of badc7e2: `word_bytes` through a carry chain into the word register's reset, 8.39 ns |
| bdae4f9 | the TX port's word end is a register set a cycle ahead, and its report pulse passes one more register | clk_125 on every seed of d1373a8: the lane compare and tag decode through `pop` into the word and state enables (9 to 10 LUTs), or the report pulse over two 3.3 ns hops, 8.62 to 8.87 ns |
| 48685bf | the FIFO slots are two registers | synthesis had put the slots of 72a2672 into LUT RAM, so the EBR output met a LUT RAM write and `r_data` a LUT RAM read (seed 4 of 59c7fd4: slot head into the SRAM address register, 8.53 ns) |

A decision now takes 5 cycles for a frame and 7 with a record read, against
8.75 a packet at line rate. `make fullrate` on the working tree of each of
d1373a8, 72a2672, 5ad885e, bdae4f9 and 48685bf gave 5 passed, 0 failed:
8.9286 Mpps in and out, worst minimum-frame latency 2,512 ns (2,432 before
d1373a8), SRAM 82.17 M record words/s and 86.16 M bus cycles/s against 87.5 M
(85.33 before). Each commit also passed lint, its unit tests and the
top-level CI cases (45 cases, 47,042 checks, after the two register-write
race cases joined the list).

## Routed figures

Static placer around the EBR plan, router1. Every figure is nextpnr's after
routing, in MHz; hold had no violation in any run. The runs of badc7e2,
d1373a8, 72a2672 and 48685bf are `make pnr-run` on the main working tree
after `make synth` of that commit (the working tree differed only in
documents), and 59c7fd4 is `make release SPEED=8` from a clean clone.

| Commit, seed | clk_core (78.125) | clk_125 (125) | RX clocks (125) | clk_mgmt (25) | Router time |
|---|---|---|---|---|---|
| 6fcfc07, seed 1 | 67.87 | 119.83 | 127.81 to 157.83 | 118.64 | 3,842 s |
| 6fcfc07, seed 2 | 65.61 | 118.64 | 128.02 to 151.38 | 120.74 | 3,934 s |
| badc7e2, seed 3 | 75.08 | 112.07 | 126.76 to 162.15 | 137.67 | 4,578 s |
| badc7e2, seed 1 | 74.33 | 116.47 | 136.09 to 174.55 | 130.40 | 4,283 s |
| badc7e2, seed 2 | **78.13** | 110.67 | 119.22 to 161.71 | 131.65 | 3,520 s |
| badc7e2, seed 4 | 72.90 | 118.96 | 135.54 to 154.44 | 126.41 | 3,841 s |
| d1373a8, seed 3 | 74.91 | 115.26 | 141.84 to 153.78 | 142.39 | 3,366 s |
| d1373a8, seed 1 | 71.62 | 112.78 | 129.25 to 155.09 | 132.70 | 3,954 s |
| d1373a8, seed 2 | 74.29 | 115.97 | 119.39 to 153.75 | 128.25 | 3,814 s |
| d1373a8, seed 4 | 73.09 | 114.85 | 135.34 to 154.82 | 138.60 | 3,552 s |
| 72a2672, seed 3 | **80.03** | 115.89 | 128.73 to 150.58 | 133.35 | 4,166 s |
| 72a2672, seed 1 | 67.13 | 114.53 | 120.26 to 146.24 | 116.17 | 6,077 s |
| 59c7fd4, seed 3 (committed) | 73.27 | 120.15 | 171.20 to 216.12 | 128.35 | 4,480 s |
| 59c7fd4, seed 1 | **79.80** | 118.60 | 143.00 to 203.33 | 118.23 | 4,037 s |
| 59c7fd4, seed 4 | **79.42** | 117.25 | 175.87 to 200.80 | 125.85 | 4,971 s |
| 59c7fd4, seed 2 | 75.75 | 109.12 | 139.51 to 193.87 | 131.10 | 8,271 s |
| 48685bf, seed 3 | 74.82 | 101.34 | 131.77 to 215.75 | 137.80 | 5,061 s |
| 48685bf, seed 1 | 70.40 | 101.43 | 158.55 to 209.38 | 128.17 | 5,154 s |
| 48685bf, seed 2 | 69.36 | 105.19 | 132.82 to 202.59 | 133.30 | 5,330 s |
| 48685bf, seed 4 | 69.90 | 107.61 | 144.43 to 209.25 | 131.06 | 4,922 s |

Seeds 1 and 2 of 6fcfc07 were run under `setarch -R` after the crash and
finished after the ninth record was written. Seeds 2 and 4 of 72a2672 slowed
to over 200 s per thousand router iterations, with 38,295 and 104,743 arcs
left, and were stopped to free cores for the release run.

clk_core met its target on seed 2 of badc7e2, seed 3 of 72a2672 and seeds 1
and 4 of 59c7fd4, and on no seed of d1373a8 or 48685bf; between seeds of one
commit it moves by up to 13 MHz. The RX clocks meet by 14 MHz or more since
5ad885e. clk_125 is the clock that no seed meets. The worst paths after each
round:

| Run | clk_core | clk_125 |
|---|---|---|
| badc7e2 | `q_head` enable from the record manager's op register through the output readies (seed 4), the lookup's pick into its grant (seed 2, 12.80 ns, met) | TX start rule or SRAM last word into a FIFO output enable |
| d1373a8 | `q_head` enable from `op_control` through the port-indexed quiet and slot flags (seed 1, 13.96 ns), parser input handshakes (seeds 3 and 2), the frame generator's neighbour request (seed 4) | TX lane compare into the word and state enables, the TX report pulse, the TX FIFO's Gray conversion of the write pointer (9 LUTs) |
| 59c7fd4 | `q_head` enable (seed 3, 13.65 ns), parser input handshakes (seeds 1 and 4, 12.53 and 12.59 ns, met) | TX lane and state into the count register's reset (seeds 3 and 1, 8.32 and 8.43 ns), SRAM command slot from LUT RAM into the address register (seed 4, 8.53 ns) |
| 48685bf | `q_head` enable (seeds 3 and 4, 13.36 and 14.31 ns), parser input handshake (seed 1, 14.21 ns) | SRAM command slot select through the 312-bit mux, the last-word test and the slot flags (seeds 3, 1 and 4, 9.29 to 9.87 ns, 11 LUTs) |

The two register slots made the SRAM command path worse than one output
register (9.29 to 9.87 ns against 8.41 to 8.59 on badc7e2), because the
controller's last-word test reads the slot's mask and drives the slot
flags, and the slot select fans out to all 312 bits. 0166d71 gives that FIFO
its single register back and keeps the slots of the TX FIFOs; it was not
placed and routed before this record.

## Anchor plan

Seeds 3 and 4 of badc7e2 ran with `ANCHOR=packed` beside the others. The
anchors lift the placer's clk_core estimate (57.26 and 54.00 MHz against
49.07 to 53.25 without), but the wirelength after annealing is 721,750 and
725,837 against 624,892 to 632,101, and router1 had 108,722 and 98,372 arcs
left at 502k and 524k iterations (5,582 and 5,495 s), where the runs
without anchors had about 70,000. They were stopped there to free cores for
the release run, and the anchor plan stays opt-in.

## Release report and routed checks

`make release SPEED=8` from a clean clone of 59c7fd4 (committed seed 3).
Seed 2 took 8,271 s of router1, at over 100 s per thousand iterations for a
while near the end.

```
| Seed | Committed | Every clock met | Worst clock, MHz achieved of target | Hold | Global nets | Options |
| 1 |  | no | clk_125 118.6 of 125.0 | 0 hold violations | all routed | none |
| 2 |  | no | clk_125 109.1 of 125.0 | 0 hold violations | all routed | none |
| 3 | yes | no | clk_core 73.3 of 78.1 | 0 hold violations | all routed | none |
| 4 |  | no | clk_125 117.2 of 125.0 | 0 hold violations | all routed | none |
| Check | Result | Detail |
| committed seed and one other meet every clock with hold | FAIL | seeds met: none |
| clock crossings listed, synchronized and bounded | pass | 47 passed, 0 failed |
| SRAM and RGMII registers in I/O logic | pass | 196 passed, 0 failed |
| every port has its pin and I/O standard | pass | 16 passed, 0 failed |
| no allow option on a nextpnr line of the Makefile | pass |  |

4 passed, 1 failed
```

The same report on the four seeds of badc7e2 gave the crossing check 47
passed, 0 failed, the I/O register check 196 passed and the pin check 16
passed on seed 3. Both checks ran on the committed seed only.

## Out of context

Grade 8, a third above each clock, on the RTL of 48685bf (the parser and the
record core were run at bdae4f9, whose files of those units are the same).

| Unit | Clock | Seed 1 | Seed 2 | Seed 3 | Target | Before |
|---|---|---|---|---|---|---|
| parser (`tests/unit/parser/ooc.sh`) | clk_core | 147.38 | 146.26 | 143.43 | 104 | 124.2, 118.1, 132.4 (d56926e) |
| record core (command of `record_ooc.md`) | clk_core | 103.58 | 109.29 | 103.55 | 104 | 107.15, 106.34, 112.01 (d56926e) |
| TX port (`tests/unit/mac/ooc.sh`) | clk_125 | 172.59 | 165.26 | 167.93 | 167 | 178.1, 182.2, 173.9 (b9bad44) |
| RX port (`tests/unit/mac/ooc.sh`) | RX clock | 224.22 | 214.36 | 217.39 | 167 | 211.9, 213.6, 214.7 (b9bad44) |
| SRAM controller (command of `sram_ooc.md`) | clk_125 | 205.30 | 220.56 | | 167 | 185.25, 179.21 (b9bad44) |

The record core misses by 0.4 MHz on seeds 1 and 3, on the known path from
the wide queue EBR through the key compare into `key_ok` (9.65 ns, 4.26 of it
the EBR's clock to output). Its files changed since d56926e by the exit from
the done flags and the simulation checks, and neither touches that path. The
TX port misses on seed 2 by 1.7 MHz: the EBR output into a FIFO slot register
(4.26 ns clock to output and 1.79 ns of routing), the same EBR read that fed
the single output register before.

## Same-commit checks

| Check | Commit | Figure |
|---|---|---|
| CI, `bash .ci/run` in a clean clone with an empty HOME | 48685bf, 0166d71, 400fbe0 | 28 passed, 0 failed each, `make test` 325 s at 400fbe0, `make test` 497 s beside eight place-and-route runs at 48685bf, `.ci/run` 421 s at 0166d71 |
| `make fullrate`, working tree | d1373a8, 72a2672, 5ad885e, bdae4f9, 48685bf | 5 passed, 0 failed each, figures above |
| top-level CI cases | 48685bf | 45 passed, 47,042 checks, 0 failed |
| `make units` | d90be3f (RTL of badc7e2) | completes; table in the README |
| pack, 12 runs side by side | badc7e2 netlist | 12 finished, none crashed (5 of 10 crashed on 18d79bb) |

## Failed and not run

- No commit meets clk_125 on any seed; its best figure is 120.15 MHz (59c7fd4, seed 3).
- 0166d71 and 400fbe0, the last RTL commits, were not placed and routed. 400fbe0 only clears the TX port's word_done once before its state case and derives the TX FIFO slots' count from their flags; the TX port was not timed out of context again after it.
- The four-state run, line coverage and the netlist smoke test (`make
  signoff`) were not run on this session's RTL; their last figures are of
  6fcfc07.
- `make fullrate` ran on working trees, not on clean checkouts.
- The crossing and I/O register checks ran on the committed seed of each
  release report only.
- Grade 7 was not run.

![placement](pnr_s8_tenth_placement.png)

Seed 3 of 59c7fd4 (`make release` from a clean clone) after placement,
colours as in the seventh run.
