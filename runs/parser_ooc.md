# qlb_parser out of context

One parser (PORT 0) was synthesized with synth_ecp5 and placed and routed out
of context on the LFE5U-85F, CABGA381, grade 8, with the clock constrained to
104 MHz, a third above clk_core. The run is `tests/unit/parser/ooc.sh`:

    yosys -p "read_slang rtl/common/qlb_pkg.sv rtl/parser/qlb_parser.sv --top qlb_parser; synth_ecp5 -top qlb_parser -json qlb_parser.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 104 --seed N --json qlb_parser.json

The first version closed at 78 MHz. Its worst paths ran from the Ethernet type
through the IPv4 header length into the capture enables of the payload words,
and from the captured words through the whole classifier in one cycle. We
replaced the offset compares by word counters that start at the IP and UDP
headers, registered the classifier inputs together with delayed copies of the
capture flags, moved the fingerprint byte select one cycle ahead of the XOR
tree, registered the end-of-frame checks and compared the CRC register against
the residue instead of the CRC of the last word.

| Run | Fmax clk (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|
| first version, seed 1 | 78.25 | 4,641 | 2,251 | 0 |
| final, seed 1 | 119.53 | 3,283 | 2,372 | 0 |
| final, seed 2 | 120.16 | 3,283 | 2,372 | 0 |
| final, seed 3 | 115.46 | 3,283 | 2,372 | 0 |

The LUT4 count of the final run splits into 2,845 logic, 384 carry and 54 LUT
RAM for the sixteen-word delay between the header and the cell stage. Six
parsers take about 19,700 LUT4, well over the 7,200 of the customer's estimate.
The flip-flops are mostly the captured header and payload words (about 1,000)
and the 512-bit cell under assembly.

    Info: Max frequency for clock 'clk': 119.53 MHz (PASS at 104.00 MHz)
    Info: Max frequency for clock 'clk': 120.16 MHz (PASS at 104.00 MHz)
    Info: Max frequency for clock 'clk': 115.46 MHz (PASS at 104.00 MHz)

The limiting paths now start at the captured Ethernet type and end at the
enables of the fingerprint registers (seeds 1 and 3, 2.3 to 2.6 ns logic and
5.8 to 6.4 ns routing) or run from the delay pointer into the header capture
enables (seed 2). Routing dominates, so a tighter floorplan of the six parsers
may move these figures in the full image. Grade 7 was not run.

## Area reduction

Six parsers at 3,283 LUT4 each left the design too large for the LFE5U-85F, so
the parser had to come below 1,800 LUT4 with the same ports and tests. The
run is still `tests/unit/parser/ooc.sh`. We found where the LUTs went by
synthesizing the parser with parts stubbed out and by tracing the input cone
of every register group in the netlist. The fingerprint took over 400 (an
8-bit XOR step of about 240 and a 207-bit key register with a parallel load),
the FCS about 230 for its four update widths, the dynamic write into the cell
register about 150, and the 192 carry cells of counters and compares 384.

The changes are as follows.

- The FCS check (module `qlb_parser_crc`) takes sixteen bits a cycle, so the
  header stage takes a word at most every other cycle. Line rate needs one
  every 2.5. The update is a plain XOR matrix computed at elaboration. An
  odd-length frame gets a zero byte after its FCS, and the check compares
  against the residue carried one more byte (0x39DD08E2), so no byte-wide
  update is built.
- The fingerprint (module `qlb_parser_fp`) hashes four input bits a cycle. Its
  68-bit key window is refilled from `cfg.fp_key` a nibble a cycle through a
  one-hot AND-OR select, and each chunk is hashed as soon as its address
  word is captured. An IPv4 frame skips the ten zero bytes of its mapped
  address, which keeps the hash of a 64-byte frame inside its wire time.
- Header fields are captured into named registers. IPv4 and ARP source
  addresses are held in the IPv6-mapped form, loaded through the flip-flop
  reset, and the ARP target sits where a solicitation keeps its own. The
  neighbour request, the report source address and the fingerprint input
  therefore need no format mux.
- Compares against constants are built from gates (`below`), cell words and
  payload words are written with one-hot enables, and the store limit is
  counted in cells.

Both new modules sit in `qlb_parser.sv`, so every file list that names the
parser still builds it.

A line-rate case for 84-byte IPv6 frames was added to `tb_parser`, and the
line-rate runs now check the fingerprint and DCID of every descriptor. We saw
both checks fail on a wrong expected fingerprint (400 failures). `tb_crc`
runs the FCS check alone in Icarus over every length from 1 to 40 bytes, and
failed 20 of its 81 checks when the odd residue was replaced by the even one.
`ooc.sh` now fails a seed above 1,800 LUT4, and it did so with the limit set
to 1,700.

    Info:     Total LUT4s:      1709/83640     2%
    Info:      Total DFFs:      2266/83640     2%
    Info: 	        TRELLIS_COMB:    1787/  83640     2%
    Info: Max frequency for clock 'clk': 119.45 MHz (PASS at 104.00 MHz)
    Info: Max frequency for clock 'clk': 125.93 MHz (PASS at 104.00 MHz)
    Info: Max frequency for clock 'clk': 118.79 MHz (PASS at 104.00 MHz)

| Run | Fmax clk (MHz) | LUT4 | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|
| before, seed 1 | 119.53 | 3,283 | 3,463 | 2,372 | 0 |
| after, seed 1 | 119.45 | 1,709 | 1,787 | 2,266 | 0 |
| after, seed 2 | 125.93 | 1,709 | 1,787 | 2,266 | 0 |
| after, seed 3 | 118.79 | 1,709 | 1,787 | 2,266 | 0 |

| Test | Before | After |
|---|---|---|
| line rate, 64-byte IPv4, input backlog | 2 words | 3 words |
| line rate, 84-byte IPv6, input backlog | 6 words | 5 words |

The limiting path on all three seeds runs from the delay write pointer
through the full flag and the input handshake into the FCS unit (1.8 ns of
logic and 5.5 to 6.0 ns of routing).

Two results change in corner cases. A datagram whose UDP length plus header
length passes 65,535 is now found past the frame end, where the old 16-bit
sum wrapped. The key window reads `cfg.fp_key` during the frame, so a host write
to FP_KEY in the middle of a frame can give that one frame a fingerprint from
both keys.

The LUT4 count is sensitive to the order of the netlist. Moving one
`assign` statement, with no change of logic, gave 1,666 instead of 1,573
LUT4 from synthesis, so the margin of about 90 LUT4 below the limit can go
with an unrelated edit. In the full image the units are flattened together,
and the parser's share there is not this figure. Six parsers take about
10,300 LUT4, still well above the 7,200 of the customer's estimate. Grade 7
was not run.

## Quarter-wide cell output

Steering now takes a cell one 128-bit quarter at a time (see the quarter-wide
cell writes in the steering run record). The parser collects words in a
128-bit fill register and moves each full quarter to its `cw` register, so the
512-bit cell under assembly and its output mux are gone. A full quarter moves
as soon as the word after it is in. The quarter that completes the first cell
still waits for the class, and the last quarter of a frame waits for the FCS.
A first cell given up without its last quarter is written over by the next
frame.

A first version held the whole first cell until the class was known, as
before, and sent its four quarters after it. The IPv6 line-rate test then
built up 145 words of input backlog, because the 84-byte frames learn their
class late and every frame paid three more cycles. Sending the first three
quarters ahead brought it back to 6 words. A version that kept the cell in
four lane LUT RAMs was also tried and dropped, since its 32 DPR16X4 cost about
190 LUT4 and took the parser over its 1,800 LUT4 limit.

| Run | Fmax clk seed 1 | Fmax clk seed 2 | LUT4 | TRELLIS_COMB | FF | EBR |
|---|---|---|---|---|---|---|
| before | 137.31 MHz | 120.44 MHz | 1,762 | 1,840 | 2,282 | 0 |
| after | 129.65 MHz | 126.66 MHz | 1,719 | 1,801 | 2,034 | 0 |

```
qlb_parser  Info: Max frequency for clock 'clk': 129.65 MHz (PASS at 104.00 MHz)   seed 1
qlb_parser  Info: Max frequency for clock 'clk': 126.66 MHz (PASS at 104.00 MHz)   seed 2
qlb_parser  Info:     Total LUT4s:      1719/83640     2%
qlb_parser  Info:      Total DFFs:      2034/83640     2%
```

Both rows were run side by side with the flow of `tests/unit/parser/ooc.sh`,
the before row on the parser as committed. Both seeds of both versions are
limited by the delay pointers through the input handshake, which this change
does not touch. Seed 1 is 7.7 MHz slower than before, which we take for
placement spread, since seed 2 moved the other way and the limiting path is
the same. In the hierarchical synthesis the six parsers go from 8,881 to 8,886
LUT4 and from 13,692 to 12,204 FF.

| Test | Before | After |
|---|---|---|
| line rate, 64-byte IPv4, input backlog | 3 words | 3 words |
| line rate, 84-byte IPv6, input backlog | 5 words | 6 words |

The parser testbench now rebuilds cells from quarters, checks their order and
flags, and checks that the last cell of a good frame has exactly the quarters
up to its last byte. With `quarter_last` planted as quarter 3 only, that
check failed on 31 frames while every byte compare passed.
`tests/unit/parser/run.sh` passes (1,744 checks in tb_parser, 1,685 before, the planted
fingerprint fault caught, tb_chain and tb_crc), and so does the netlist
compare of `tests/top/cells/run.sh parser`. The frame end message of a stored
frame now leaves one or two cycles later (14 to 27 ns in top_smoke). Seed 3
and grade 7 were not run.

## Copy RAM for the host

The report and neighbour outputs were 919 parallel bits, which the host selected six ways
and which crowded the routing around the host in the full image. The parser now writes
each aligned word into a 16 x 64 LUT RAM (even and odd words in two 16 x 32 RAMs), one
cycle after the word is taken, and the host reads it a 64-bit block a cycle
(Microarchitecture, Copy port). The write needs no data mux, since every stored field is a
whole aligned word, and the MAC is taken as frame bytes 6 to 13. The payload registers
past word 5 and the second MAC word are gone, because only the classifier reads the
registers now. A payload word's RAM address comes from the UDP word counter, and a report
is complete when payload word 15 is in, since the words arrive in order. The outputs are
the registered block, the slot byte and the v6 flag.

`tests/unit/parser/ooc.sh`, seeds 1 to 3 in sequence as the script runs them:

| Run | Fmax clk (MHz) | LUT4 | TRELLIS_COMB | FF | TRELLIS_RAMW |
|---|---|---|---|---|---|
| before, seed 1 | 137.31 | 1,762 | 1,840 | 2,282 | 9 |
| before, seed 2 | 120.44 | 1,762 | 1,840 | 2,282 | 9 |
| before, seed 3 | 124.39 | 1,762 | 1,840 | 2,282 | 9 |
| first version, seed 1 | 142.15 | 1,858 | 1,940 | 2,003 | 25 |
| after, seed 1 | 123.26 | 1,813 | 1,899 | 1,998 | 25 |
| after, seed 2 | 125.88 | 1,813 | 1,899 | 1,998 | 25 |
| after, seed 3 | 128.19 | 1,813 | 1,899 | 1,998 | 25 |

    Info:     Total LUT4s:      1813/83640     2%
    Info: Max frequency for clock 'clk': 123.26 MHz (PASS at 104.00 MHz)
    FAIL seed 1: 1813 LUT4s, limit 1800

All three seeds meet 104 MHz, limited as before by the delay write pointer into the FCS
unit (2.32 ns logic, 5.80 ns routing on seed 1). The LUT4 count fails the limit of 1,800
by 13 on every seed. The 16 DPR16X4 of the RAM count 96 LUT4 in nextpnr (64 for storage
and 32 for their write ports). The first version, with a one-hot to binary encoder for the
payload address and a 16-input AND for a complete report, was 58 over. Two other rewrites
of the capture logic (a 10-bit have vector, an OR of the capture cases) gave 1,898 and
1,827, which shows again how much the count moves with the netlist. Hierarchical synthesis
of the whole design shows the other side of it: the six parsers lost 57 LUT4 and 1,704
flip-flops and gained 96 DPR16X4, while the host lost 2,404 LUT4. The limit stays, and the
parser is over it until about 15 LUT4 are found elsewhere in it.

## Checks of the copy RAM

`tests/unit/parser/run.sh` passes: tb_parser with 1,699 checks, its planted fingerprint
fault, tb_chain with 14 and tb_crc with 81. tb_parser now reads every report and request
through the copy port in the order of the host, and with output stalls holds it a random
0 to 20 cycles and reads it again before the ready, which must give the same blocks. A new
case queues twelve reports back to back, a third of them with a VLAN tag and IPv4 options,
so that each next frame waits at the input while the one before is read. With a planted
fault (the even RAM read at the neighbouring block) the run gave 1,686 passed and 13
failed, among them every report and request field check and the queued reports. The
netlist check `tests/top/cells/run.sh parser` compares the copy block of the synthesized
parser with the RTL while a report is offered, and passes.

## Descriptor from the capture registers

The descriptor port was a 281-bit register loaded from the captures, and the
DCID was picked into it bit by bit (short header from payload bytes 1 to 17,
long from bytes 6 to 22). The DCID bytes are now written into the descriptor
as their payload words arrive, through one shared byte rotation, and the MAC,
handle, DCID and fingerprint come straight from the registers that capture
them. Those registers cannot change between the load and the release, because
the header stage takes no word of the next frame before then. Only the class,
reason, length and DCID length are loaded at the load. A dead ARP mux in front
of the fingerprint, the 17-bit UDP end adder (now 12 bits and a flag) and three
compares in the fingerprint unit (prefill, done and chunk ready, now flags) go
too. The ports are unchanged.

`tests/unit/parser/ooc.sh` at 282c0c5, against the same script at 72ad88a:

| Run | Fmax clk, seeds 1, 2, 3 (MHz) | LUT4 | FF |
|---|---|---|---|
| before (72ad88a) | 139.39, 133.83, 127.49 | 1,844 | 1,750 |
| after (282c0c5) | 131.54, 134.93, 150.74 | 1,681 | 1,491 |

The parser is now under its own limit of 1,800 LUT4 on every seed. `make
units` gives 8,056 LUT4, 396 carry cells and 8,946 FF for the six parsers,
against 8,832, 414 and 10,500. `tests/unit/parser/run.sh` passes (1,758
checks in tb_parser, its planted fault caught, 14 in tb_chain, 81 in tb_crc),
as do `tests/top/cells/run.sh parser` and the top-level CI cases. Beside them
a bench outside the tree ran the 72ad88a parser next to the new one on random
frames with stalls, flushes, aborts, resets and a port disable, and compared
every output on every cycle where its valid was high: no mismatch in up to
30,000 frames a run. It is not committed, since it needs the old parser.

The descriptor's MAC, handle, DCID and fingerprint now change between frames
while `desc_valid` is low. Every current consumer takes them only with
`desc_valid`.

## Configuration held for the frame

A configuration write could reach the parser's copy in the middle of a frame
and change the port enable, role, MAC, UDP ports or fingerprint key that the
classifier and the fingerprint were still reading. The parser now takes those
fields with the frame's first word (294 flip-flops with a clock enable, of
which 212 are the key bits that the fingerprint reads) and restarts the
fingerprint a cycle later on that key. `report_in_valid`,
`neighbour_req_valid` and `neighbour_req_v6` were gates on the end
state and now leave flip-flops. The ports are unchanged.

`tests/unit/parser/ooc.sh` on both trees, grade 8, 104 MHz:

| Run | Fmax clk, seeds 1, 2, 3 (MHz) | LUT4 | FF |
|---|---|---|---|
| before (1bcd4d1) | 135.28, 123.05, 129.70 | 1,695 | 1,501 |
| after (666a504) | 141.06, 123.03, 134.03 | 1,687 | 1,799 |

```
Info: Max frequency for clock 'clk': 141.06 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 123.03 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 134.03 MHz (PASS at 104.00 MHz)
```

The worst path of seed 2 is unchanged in kind, the delay line pointer into
the cell stage's word store. The six parsers gain about 1,800 flip-flops,
which the architecture's flip-flop estimate did not include.
`tests/unit/parser/run.sh` passes with a new case that rewrites every held
field inside a frame, and the previous parser fails that case (outcome 3
where a descriptor was due, in both passes). Grade 7 and the whole-design
flow were not run.

## Shorter loop for back-to-back reports

368c06d takes a frame that wrote no cell straight from the settle step to the
frame step, and sends the parse event and the release with the last answer
instead of a cycle later. We timed the parser again at b9bad44, whose parser
RTL is that of 368c06d, with `tests/unit/parser/ooc.sh` as it stands. The
before row is the same script run now on the files of 666a504, and it gives
the recorded figures to the hundredth.

| Run | Fmax clk, seeds 1, 2, 3 (MHz) | LUT4 | FF |
|---|---|---|---|
| before (666a504) | 141.06, 123.03, 134.03 | 1,687 | 1,799 |
| after (b9bad44) | 125.82, 117.12, 114.44 | 1,698 | 1,798 |

```
Info: Max frequency for clock 'clk': 125.82 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 117.12 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 114.44 MHz (PASS at 104.00 MHz)
clk-to-q  0.40  0.40 Source delay_rd_TRELLIS_FF_Q_2.Q
setup     0.29  8.74 Source ip_word_TRELLIS_FF_Q_3.LSR
2.26 ns logic, 6.48 ns routing      (seed 3)
```

Every seed passes 104 MHz, and the LUT4 count stays under the limit of 1,800.
All three seeds end where the before runs did, in the delay line pointers
through the input handshake into the LSR input of a capture register (`head_word`,
`dcid`, `ip_word`). The logic on that path is 2.26 ns against 2.13 to 2.32 ns
before, and the routing is 0.7 to 1.3 ns longer, so we take the loss of 6 to
20 MHz for a different placement of a slightly different netlist. No path
of the new end-stage logic is among the worst. Grade 7 and the whole-design
flow were not run.

## Timing at d56926e

87a56b5 takes the aligned word's low half from the FCS check and keeps only the
low 16 bits of PORT_MAC, and 2b02cdb drops the registers that repeated others
in the descriptor, frame end and parse event. We timed the parser at d56926e
with `tests/unit/parser/ooc.sh` as it stands, seeds 1 to 3 in sequence. The
before row is the recorded run at b9bad44 and was not run again.

| Run | Fmax clk, seeds 1, 2, 3 (MHz) | LUT4 | FF |
|---|---|---|---|
| before (b9bad44) | 125.82, 117.12, 114.44 | 1,698 | 1,798 |
| after (d56926e) | 124.19, 118.06, 132.38 | 1,706 | 1,725 |

```
Info:     Total LUT4s:      1706/83640     2%
Info:      Total DFFs:      1725/83640     2%
Info: Max frequency for clock 'clk': 124.19 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 118.06 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 132.38 MHz (PASS at 104.00 MHz)
clk-to-q  0.40  0.40 Source delay_rd_TRELLIS_FF_Q_1.Q
setup     0.29  8.47 Source u_crc.upper_left_TRELLIS_FF_Q.LSR
2.44 ns logic, 6.03 ns routing      (seed 2)
```

Every seed passes 104 MHz, and the LUT4 count stays under the limit of 1,800.
All three seeds end where the runs at b9bad44 did, in a delay line pointer
(`delay_rd` on seeds 1 and 2, `delay_wr` on seed 3) through the input handshake
into the LSR input of a capture register (`rx_bytes`, `u_crc.upper_left`,
`ip_word`), 7.55 to 8.47 ns. The change took 73 flip-flops out and added 8
LUT4. Grade 7, hold time and the whole-design flow were not run.

## Registered head on the RX link

In the full image one of the worst clk_core paths runs from the RX link's
read pointer through the buffer's LUT RAM into the parser's take decision
and on to the enables of its capture registers. The parser alone cannot
show it, since its inputs are ports there, so `tests/unit/parser/ooc_rx.sh`
places one parser behind the receiving half of its link
(`tests/unit/parser/qlb_parser_rx.sv`, three credits as in the core):

    yosys -p "read_slang rtl/common/qlb_pkg.sv rtl/common/qlb_link_in.sv rtl/common/qlb_cell_link_in.sv \
      rtl/parser/qlb_parser.sv tests/unit/parser/qlb_parser_rx.sv --top qlb_parser_rx -D SYNTHESIS -G REGISTERED_HEAD=1; \
      synth_ecp5 -nowidelut -top qlb_parser_rx -json parser_rx.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 104 --seed N \
      --json parser_rx.json

The RX links now keep the buffer's oldest entry in a head register that is
cleared when it empties, with a cell flag stored beside the end flag, so the
parser's `in_valid`, `in_flush` and `in_data` all leave flip-flops. A first
version registered only the head and its valid, and the parser's valid and
flush were still gates on it. It moved the LUT RAM off the path, but the
mapper put the saved level back into the parser's take logic and the worst
path kept its nine levels.

| Run | Fmax clk, seeds 1, 2, 3 (MHz) | mean of seeds 1 to 10 | TRELLIS_COMB | FF |
|---|---|---|---|---|
| plain buffer, RTL of 2117aa9 | 109.29, 120.61, 121.64 | 117.14 | 1,800 | 1,740 |
| plain buffer, `REGISTERED_HEAD=0` | 120.47, 112.08, 126.55 | 120.68 | 1,800 | 1,740 |
| head and valid registered, flags gated | 121.40, 129.65, 118.37 | 122.85 | 1,821 | 1,777 |
| head, valid and both flags registered | 135.14, 133.71, 135.67 | 129.78 | 1,838 | 1,778 |

The first two rows are the same logic under different cell names, and
differ by up to 8.5 MHz on one seed, which is the noise of these figures.
The worst path launched by the link, with routed arc delays and cell delays
taken from the critical path reports, is as follows.

| Seed | Plain buffer | Registered head and flags |
|---|---|---|
| 1 | 8.2 ns, LUT RAM read and 8 LUTs | 7.1 ns, 8 LUTs |
| 2 | 9.1 ns, LUT RAM read and 8 LUTs | 7.4 ns, 8 LUTs |
| 3 | 8.1 ns, LUT RAM read and 8 LUTs | 7.4 ns, 7 LUTs |

    Info: Max frequency for clock 'clk': 135.67 MHz (PASS at 104.00 MHz)
    Info:   clk-to-q  0.40  0.40 Source u_in.u_link.g_head.head_TRELLIS_FF_Q_25.Q
    Info:      setup  0.29  7.48 Source u_parser.rx_bytes_TRELLIS_FF_Q_15.LSR
    Info: 2.12 ns logic, 5.36 ns routing      (seed 2)

On seeds 1 and 3 the worst path no longer starts at the link (the delay read
pointer into `delay_full`, and a payload word into the classifier). The
parser alone, with the same commands, gives 138.01, 139.76 and 132.14 MHz.
The head costs 38 LUT4 (1,710 to 1,748 in nextpnr's count) and 38
flip-flops a link, and the flag one more LUT RAM bit, which fits the ten
DPR16X4 that the 37-bit buffer already used. The flat synthesis of the
whole design (`make synth`) goes from 44,648 to 45,047 LUT4 and from 44,433
to 44,661 flip-flops, with 1,118 DPR16X4 before and after. The full image was
not placed and routed, and grade 7 and hold time were not run.

## Take logic from registers

In the full image on grade 8, the longest clk_core paths of the placement ran
from an RX link's head register through one parser's take decision into the
enables of its capture registers, 8 to 10 LUT levels. The link head has been a
flip-flop since the registered head, so the levels were all the parser's. The
tag was decoded, `in_ready` was built from eight terms, the take was split
into first and next word, and each capture enable then compared a word count
under the reset, release and cut-short priority of one large block.

We now keep the parser's own terms of the decision in four registers
(`first_ready`, `next_ready`, `frame_open`, `flush_cut`, see Microarchitecture,
Parser input), set case by case from the take of the same cycle, with
`delay_full` read beside them. A take is the link's valid, flush and tag
against these flags. The word positions `head_slot` and `ip_slot` are one-hot,
the compares of `udp_word` and the long-header DCID length compares are
registered one word ahead, the positions load on the first take, and the
captures sit in blocks of their own without the priority terms that never
meet a take. The delay's full and empty flags come from the count before its
adder. Beside the take logic, the FCS unit loads its upper half on the update
alone, the cell stage's pop reads its room without the move's redundant terms,
the IPv4 length check compares in words of four bytes, and the fingerprint's
clear at the descriptor load no longer waits for the integrity check.

Deepest LUT chains into the parser's registers, from
`python3 scripts/lut_depth.py parser_rx.json --match u_parser --top 40` on the
netlist of `tests/unit/parser/ooc_rx.sh` (`-G REGISTERED_HEAD=1`), and chains
that start at the link head (`in_data`, `in_valid`, `in_flush` and the link's
own registers), counted per register input group (D, CE or LSR of one name).

| Netlist | Deepest | Groups at 8 | Groups at 7 | From the link head, deepest | Head groups at 6 or more | LUT4 |
|---|---|---|---|---|---|---|
| before (2dda0ba) | 8 | 10 | 27 | 8 | 40 | 1,400 |
| after (6177b3a) | 7 | 0 | 14 | 7 | 3 | 1,381 |

    before  8 u_parser.head_word.CE    in_data, 4 LUTs, take_first, 3 LUTs
    after   5 u_parser.payload.CE, 5 u_parser.dcid_fits.CE, 5 u_parser.ip_slot.DI, 5 u_parser.copy_write.DI
    after   7 u_parser.delay_full.DI   delay_full, 2 LUTs, take_first, 4 LUTs to delay_full_next
    after   7 u_parser.u_crc.crc.DI    in_data, 7 LUTs of the 16-bit FCS step

In the flat synthesis of the whole design (`make synth`, 2dda0ba against
6177b3a), `python3 scripts/lut_depth.py qlb_top.json --match g_parser` folds
the six parsers into one group and gives 10, 10 and 10 before and 10, 10 and 8
after for CE, DI and LSR. Counted per register input group of parsers 0, 2
and 5, with the same tracing as above:

| Netlist | Deepest | From the link head, deepest | Head groups at 6 or more | From `end_release`, deepest | LUT4 of the design |
|---|---|---|---|---|---|
| before (2dda0ba) | 10, 10, 9 | 10, 9, 9 (`head_word` LSR) | 56, 31, 31 | 4, 6, 4 | 44,711 |
| after (6177b3a) | 10, 10, 9 | 9, 9, 9 (`u_crc.crc` DI) | 3, 3, 3 | 5, 4, 5 | 44,761 |

The deepest chain from the link head in the whole design is now the FCS
step, from the data of the link head through 9 LUTs into `u_crc.crc` (8
before), and it may become the parser's longest path in the full image. The
deepest chain overall is still the UDP end check (`udp_past_end`, 10).

`tests/unit/parser/ooc_rx.sh` with `-G REGISTERED_HEAD=1`, grade 8, 104 MHz,
static placer. The before row is the script run now on the files of 2dda0ba,
and it gives the recorded figures of the registered head to the hundredth.
The after rows are one run per seed.

| Run | Fmax clk, seeds 1, 2, 3 (MHz) | TRELLIS_COMB | FF | TRELLIS_RAMW |
|---|---|---|---|---|
| before (2dda0ba) | 135.14, 133.71, 135.67 | 1,838 | 1,778 | 35 |
| take flags and positions (9a29856) | 134.26, 148.94, 144.20 | 1,808 | 1,804 | 35 |
| positions loaded on the first take (46fbcad) | 148.85, 148.70, 145.94 | 1,816 | 1,804 | 35 |
| fingerprint clear from the load conditions (6177b3a) | 155.35, 141.56, 144.28 | 1,813 | 1,804 | 35 |

```
2dda0ba  Info:   clk-to-q  0.40  0.40 Source u_in.u_link.g_head.head_TRELLIS_FF_Q_25.Q
         Info:      setup  0.29  7.48 Source u_parser.rx_bytes_TRELLIS_FF_Q_15.LSR     (seed 2)
46fbcad  Info:   clk-to-q  0.40  0.40 Source u_parser.integrity_TRELLIS_FF_Q_4.Q
         Info:      setup  0.29  6.72 Source u_parser.u_fp.fp_TRELLIS_FF_Q_47.LSR      (seed 1)
6177b3a  Info:   clk-to-q  0.40  0.40 Source u_parser.delay_full_TRELLIS_FF_Q.Q
         Info:      setup  0.00  7.06 Source u_parser.delay_count_TRELLIS_FF_Q_4.DI
         Info: 2.03 ns logic, 5.03 ns routing                                     (seed 2)
```

At 9a29856 no worst path started at the link any more. Two seeds ended in
the cell stage (the pop into the enables of `fill`) and one in the
descriptor's IP length adder. At 46fbcad all three ran from the integrity
or end state register through the descriptor load into the clear of
`u_fp.fp`, the second group of the full image, which 6177b3a takes out. At
6177b3a seeds 2 and 3 end in the delay count's adder behind the take (2.03 ns
of logic, 5 ns of routing) and seed 1 in the IP length adder. The parser alone
(`tests/unit/parser/ooc.sh`) is 1,661 LUT4 and 1,756 flip-flops at 6177b3a
against 1,680 and 1,730 at 2dda0ba, under its limit of 1,800 LUT4, with
164.83, 177.34 and 168.46 MHz against 147.38, 146.26 and 143.43.

The goal of at most about five LUT levels into every parser register is not
met. The take, the word positions and the captures are at five or fewer, and
the deepest chain from `end_release` is 4 LUTs. The cell stage's pop, the
classifier into `class_q` and `route_q`, the end stage's `do_desc`, the FCS
state, the UDP end check and the delay flags are still at 7. Synthesis maps
with ABC9, which spends the slack of shorter cones on area, so the delay
flags and the FCS state read as 7 from the link head while the deepest cone
elsewhere is 7. The full image was not placed and routed, and grade 7 and
hold time were not run.

The ports behave as before, cycle for cycle. `tests/unit/parser/run.sh`
passes with the figures of 2dda0ba (1,844 checks in tb_parser, its planted
fault caught, 14 in tb_chain, 81 in tb_crc, 4 of 4 steps), and `make -s -C
tests/top ci` prints the same 47,042 passed checks and the same latency
figures on 2dda0ba, beb3b63, 9a29856, 46fbcad and 6177b3a. A bench outside the tree
ran the parser of 2dda0ba beside the new one on the stimulus of tb_parser and
compared every output on every one of 36,025 cycles, with no difference. New
simulation checks compare each registered flag, one-hot position and the
fingerprint clear with the expression it replaces, and the FCS unit checks
that no update comes at init or while busy. Each check stopped tb_parser once
on a fault planted for it and not committed (a flag term dropped, a UDP
compare, a saturation, the VLAN step of `ip_slot`, a DCID compare, an update
at the release and the fingerprint clear without its `!ending` term).
`tests/mutants.tsv` holds no planted fault in the parser, so no parser row
could run. The rows that `tests/checks.txt` runs as `mutants` give 6 caught
and m2 shown equivalent.

## Length of an aborted frame

The parser counted the words it took, so a frame that the RX port ended with
an abort word counted only the words before it. The abort word now brings
the frame's whole length in data[31:16]. The parser registers the word's
upper half and the take on every cycle and loads the length into `rx_bytes`
one cycle later, so the take decision and the loads behind it are as before.
A frame whose first word is an abort takes its length for the parse event
directly, in the 16-bit `early_length`.

Before is the same script on a copy of 170353f, after is ea03565.

| Run | clk, seeds 1, 2, 3 (MHz) | LUT4 or TRELLIS_COMB | FF |
|---|---|---|---|
| `ooc.sh`, before (170353f) | 164.83, 177.34, 168.46 | 1,661 LUT4 | 1,756 |
| `ooc.sh`, after (ea03565) | 167.39, 171.88, 175.22 | 1,707 LUT4 (limit 1,800) | 1,786 |
| `ooc_rx.sh`, before (170353f) | 140.25, 136.33, 131.46 | 1,766 | 1,766 |
| `ooc_rx.sh`, after (ea03565) | 127.40, 131.63, 134.90 | 1,807 | 1,796 |

```
Info: Max frequency for clock 'clk': 127.40 MHz (PASS at 104.00 MHz)      ooc_rx.sh, after, seed 1
Source u_in.u_link.pop_LUT4_D_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.Q -> Sink u_parser.delay_count_TRELLIS_FF_Q_4.DI
2.03 ns logic, 5.82 ns routing
```

Every seed passes 104 MHz. The worst path behind the link is the one of the
runs before, from the link's pop into the delay count or the FCS register,
with more routing on seed 1 (5.82 ns against 5.30) and none of the new registers on
it. The parser grows by 46 LUT4 and 30 flip-flops, about 280 LUT4 over six
parsers. `tests/unit/parser/run.sh` passes (1,864 checks in tb_parser with
its planted fault caught, 21 in tb_chain, 81 in tb_crc). The full image was
not placed and routed, and grade 7 and hold were not run.
