# qlb_rx_port and qlb_tx_port out of context

Each port was synthesized with synth_ecp5 and placed and routed out of
context on the LFE5U-85F, CABGA381, grade 8, with every clock constrained to
167 MHz, a third above 125 MHz. The core side of each port runs on clk_core
and needs only 104 MHz. The run is `tests/unit/mac/ooc.sh`:

    yosys -p "read_slang <common files> ddr_stub.sv rtl/mac/qlb_rx_port.sv --top qlb_rx_port; synth_ecp5 -top qlb_rx_port -json qlb_rx_port.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167 --seed N --json qlb_rx_port.json

An out-of-context run has no pins, and nextpnr refuses IDDRX1F and ODDRX1F
cells that are not on a constrained pin. The script therefore replaces
qlb_ddr_in and qlb_ddr_out by plain registers of the same clock. The I/O cells
themselves are checked by `tests/unit/mac/ddr_pack.sh`, which places both
wrappers on bank 7 pins and passes only when nextpnr packs them into IOLOGIC.

The first versions closed at 130.6 MHz (RX clock) and 121.4 MHz (clk_125).
The RX MAC decided its FIFO write from the FIFO's almost-full flag in the same
cycle, so the Gray-to-binary conversion, the pointer difference and the write
data mux formed one path into the EBR. We registered the write and the flag
and raised the almost-full margin from two to four entries, so an abort still
always has room. The TX start rule converted two synchronized Gray counts and
compared them in one cycle into the state machine. It is now registered in
two steps, which is safe because the MAC reaches idle only through the gap.

| Unit, run | RX clock (MHz) | clk_125 (MHz) | clk_core (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|---|---|
| qlb_rx_port, first | 130.63 | | 159.13 | not kept | 206 | 1 |
| qlb_rx_port, seed 1 | 154.34 | | 163.32 | 232 | 242 | 1 |
| qlb_rx_port, seed 2 | 164.02 | | 153.85 | 232 | 242 | 1 |
| qlb_rx_port, seed 3 | 173.85 | | 165.48 | 232 | 242 | 1 |
| qlb_tx_port, first | | 121.39 | 140.65 | not kept | 375 | 1 |
| qlb_tx_port, seed 1 | | 172.44 | 157.51 | 593 | 396 | 1 |
| qlb_tx_port, seed 2 | | 172.09 | 156.96 | 593 | 396 | 1 |
| qlb_tx_port, seed 3 | | 170.27 | 160.05 | 593 | 396 | 1 |

One port takes about 825 LUT4, 640 FF and 2 EBR without its counters, which
live in the host unit.

The RX clock still misses 167 MHz on seeds 1 and 2. Its worst path lies inside
qlb_async_fifo: the synchronized read pointer goes through gray2bin and the
pointer compare into the write enable of the EBR (2.0 ns logic, 4.5 ns
routing on seed 1). It cannot be cut from outside the FIFO, because the FIFO
gates its own write with w_ready. Registering the converted pointer inside the
FIFO would remove it.

    Info: Max frequency for clock 'rgmii_rxc': 173.85 MHz (PASS at 167.00 MHz)
    ERROR: Max frequency for clock 'rgmii_rxc': 154.34 MHz (FAIL at 167.00 MHz)
    Info: Max frequency for clock 'clk_125': 170.27 MHz (PASS at 167.00 MHz)

RGMII pin timing and grade 7 were not run.

## After the FIFO pointer registers

The limiting RX path ran from the synchronized read pointer through its Gray
to binary conversion into `w_ready` and the EBR write. `qlb_async_fifo` now
registers the converted pointers on both sides, which only delays them. The
same `tests/unit/mac/ooc.sh` at commit ea5f8ee:

| Unit, clock | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| qlb_rx_port, RX clock (MHz) | 210.66 | 216.50 | 221.19 |
| qlb_tx_port, clk_125 (MHz) | 172.62 | 172.77 | 172.27 |

Every seed now passes 167 MHz.

## TX port: almost-full flag, one reset, word register

The last full-size run failed clk_125 on the reset of a TX port, an OR of
`rst_125` and the core reset's synchronizer fanning out over a port spread
across the die. Every clk_125 register of the port now takes `rst_125` as it
comes, and the core side follows it through its synchronizer. Steering no
longer reads the FIFO's ready, so the port sends a registered `in_afull`
(at most 5 words free) instead. Out of context the TX port still missed
167 MHz on seed 3, on the FIFO's EBR read:

```
clk-to-q  4.26  u_fifo.g_lut.mem.0.0.DOB16
routing   1.83  u_fifo.ram_q[34] (33,22) -> (33,4), into u_fifo.r_data
```

The FIFO's output register was placed 18 rows from the EBR, next to the MAC
that reads it. The MAC now reads the FIFO through a word register of its own,
so the FIFO's output register has one load and can sit beside the EBR. The
FIFO itself is unchanged.

`tests/unit/mac/ooc.sh qlb_tx_port`, every clock at 167 MHz:

| Run | clk_125, seeds 1, 2, 3 (MHz) | clk, seeds 1, 2, 3 (MHz) | LUT4 | FF |
|---|---|---|---|---|
| before (1bcd4d1) | 174.13, 175.50, 164.26 | 197.78, 198.53, 196.89 | 549 | 394 |
| after (7a36e34) | 181.85, 179.99, 178.32 | 222.32, 220.90, 223.91 | 576 | 429 |

```
Info: Max frequency for clock 'clk_125': 178.32 MHz (PASS at 167.00 MHz)
clk-to-q words_out[5] -> start_rule, 5.61 ns, the start rule's word count compare
```

Every seed now passes 167 MHz on clk_125, and the core side passes 167 MHz,
above its 104 MHz target. The EBR read no longer limits. The word register adds
one clk_125 cycle (8 ns) to a frame's latency. The RX port was not run again,
and neither were grade 7 and the RGMII pin timing.

## Read pointer converted in two halves

0d1f0f3 and 9e2d0dd convert the FIFO's synchronized read pointer over two
write-clock cycles, upper half first, because the whole-design synthesis built
the conversion as one chain of LUTs through every bit. The TX port has also
changed since its last run. It brings `in_ready` out as a port, and a reset
during the preamble now lets the SFD out before the pad. The RX port file
itself is as it was at ea5f8ee. Both ports were timed at b9bad44 with
`tests/unit/mac/ooc.sh` as it stands. The before rows are the same flow run
now on the files of ea5f8ee (RX) and 7a36e34 (TX), and they give the recorded
figures exactly.

| Unit, run | RX clock or clk_125, seeds 1, 2, 3 (MHz) | clk, seeds 1, 2, 3 (MHz) | LUT4 | FF |
|---|---|---|---|---|
| qlb_rx_port, before (ea5f8ee) | 210.66, 216.50, 221.19 | 197.01, 198.02, 177.37 | 239 | 264 |
| qlb_rx_port, after (b9bad44) | 211.91, 213.58, 214.73 | 195.24, 195.69, 195.69 | 231 | 274 |
| qlb_tx_port, before (7a36e34) | 181.85, 179.99, 178.32 | 222.32, 220.90, 223.91 | 576 | 429 |
| qlb_tx_port, after (b9bad44) | 178.06, 182.22, 173.94 | 195.24, 212.59, 179.82 | 561 | 439 |

```
Info: Max frequency for clock 'clk_125': 173.94 MHz (PASS at 167.00 MHz)      TX seed 3
clk-to-q  4.26  4.26 Source u_fifo.g_lut.mem.0.0.DOB16
setup     0.00  5.75 Source u_fifo.r_data_TRELLIS_FF_Q_13.M
4.26 ns logic, 1.49 ns routing
Info: Max frequency for clock     'clk': 179.82 MHz (PASS at 167.00 MHz)      TX seed 3
clk-to-q  0.40  0.40 Source u_fifo.rbin_w_TRELLIS_FF_Q_8.Q
setup     0.00  5.56 Source ends_in_TRELLIS_FF_Q_3.CE
1.82 ns logic, 3.74 ns routing
```

Every clock of both ports passes 167 MHz on every seed. On the RX port the RX
clock is limited, as before, by the MAC's `word_bytes` into the LSR input of
the word or write-data register, and clk by the FIFO's EBR read into `r_data`.
On the TX port clk_125 is once more limited on every seed by the FIFO's EBR
read, whose clock-to-out of 4.26 ns leaves 1.73 ns of routing at 167 MHz.
Seed 3 uses 1.49 ns of it, so this is the path to watch in the full image. The
read side of the FIFO did not change, so we take the move from the start rule
of the 7a36e34 runs for placement.

TX clk now ends in the new `rbin_w` register through the pointer difference
and `w_ready` into the clock enable of the frame end count (5.56 ns). That
domain needs only 104 MHz in the design. Grade 7 and the RGMII pin timing were
not run.

## Whole-frame abort and the overflow toggle's reset

A frame cut by RX_ER or a full RX FIFO used to end with an abort word at
once, so RX bytes counted only the whole words before the cut (0, 12, 36, 56
and 60 bytes of a 68-byte frame with RX_ER on byte 0, 13, 40, 59 or 63). The
RX MAC now counts the frame's bytes to the end of RX_DV in a 17-bit counter
whose top bit sticks, and writes one abort word with the length in
data[31:16] when RX_DV falls. The overflow pulse's core side now resets with
the FIFO's read side, which is one more gate on a core-side reset.

`tests/unit/mac/ooc.sh qlb_rx_port`, every clock at 167 MHz. The before row
is the same script on a copy of 170353f, the after row ea03565.

| Run | RX clock, seeds 1, 2, 3 (MHz) | clk, seeds 1, 2, 3 (MHz) | LUT4 | FF |
|---|---|---|---|---|
| before (170353f) | 224.22, 214.36, 217.39 | 177.18, 181.95, 194.63 | 230 | 276 |
| after (ea03565) | 218.91, 218.63, 217.49 | 197.01, 198.02, 197.01 | 291 | 296 |

```
Info: Max frequency for clock 'rgmii_rxc': 217.49 MHz (PASS at 167.00 MHz)      after, seed 3
Info: Max frequency for clock       'clk': 197.01 MHz (PASS at 167.00 MHz)      after, seed 1
Source u_fifo.wbin_TRELLIS_FF_Q_2.Q -> Sink u_fifo.g_lut.mem.0.0.ADA3, 1.54 ns logic, 3.03 ns routing
Source u_fifo.g_lut.mem.0.0.DOB8 -> Sink u_fifo.r_data_TRELLIS_FF_Q_26.M, 4.26 ns logic, 0.81 ns routing
```

Every seed passes 167 MHz on both clocks. The worst paths stay inside the
FIFO (the write pointer into the EBR address, the EBR read into `r_data`), and
the byte counter and the abort word's data are not among them. The port grows
by 61 LUT4 and 20 flip-flops, about 370 LUT4 over six ports. Grade 7, hold
and the RGMII pin timing were not run.

Whole-design synthesis (`make synth`, 170353f against 86aebe3) goes from
44,676 to 45,193 LUT4, from 2,613 to 2,670 carry cells and from 45,373 to
45,673 flip-flops, with 189 EBRs before and after. On
86aebe3 the crossing inventory (`scripts/check_cdc.py --inventory`, 472
passed, 0 failed), the pin and I/O register checks and `make pack` pass. The
full image was not placed and routed.
