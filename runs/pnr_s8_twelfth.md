# Twelfth full-size run, grade 8

This round mends seven faults seen at the pins, and 9935aa7 is their
full-size run. There was no receive delay on the RGMII inputs. `irq_n` was
high during a board reset. Register reads answered "not ready" behind a
table write just after ready. An ARP reply went to the Ethernet source. RX
bytes of a frame with RX_ER stopped at the error. An RX-domain reset added
one RX overflow. Data frames were lost behind neighbour requests. Only the
first and the last change the netlist much: 30 DELAYG cells on the receive
pins, and the parser's late release of a neighbour request with the frame
generator's late pick.

Every figure below comes from clean clones of 9935aa7 with an empty
`build/`: `make release SPEED=8`, `make fullrate` and `.ci/run` with an empty
HOME. The baseline is a routed run of 170353f (RTL of 01614fa) on seed 3 made
this round, which repeats that commit's seed 3 of the eleventh record exactly
(clk_core 85.19, clk_125 129.80 MHz) and on which the new receive delay check
fails on all 30 inputs (`runs/rx_delay.md`).

## What changed

| Fault | Mend | Netlist effect |
|---|---|---|
| no delay on the RGMII receive inputs | `qlb_ddr_in` puts a DELAYG of 50 taps on the pad of each RXD and RX_CTL pin; `scripts/check_rx_delay.py` checks the routed netlist and the tile configuration, and `check_iologic.py` counts only the wired side of a DDR cell | 30 DELAYG, packed into the IOLOGIC of each pin |
| `irq_n` high during a board reset | reset value 0 | none |
| reads answer 0x5A behind an early table write | host ready waits for the 4,096-cycle register sweep | one flip-flop |
| ARP reply to the Ethernet source | the reply takes the sender hardware address | none |
| RX bytes of a cut frame | the RX MAC keeps counting to the end of RX_DV and carries the length in its abort word | about 60 LUT4 a port |
| extra RX overflow after an RX-domain reset | the overflow toggle's receiver resets with the FIFO's read side, the bridge answer toggle's with the core | none |
| frames lost behind neighbour requests | a request not picked when its port's next frame reaches the parser is let go with reason 16 | late flag in each parser, registered late requests in the frame generator |

Synthesis (`make synth`) gives 45,415 LUT4, 2,671 carry cells, 1,118
DPR16X4, 45,699 flip-flops, 189 EBRs and 30 DELAYG, against 44,711 LUT4 and
45,204 flip-flops at 4ded994.

## Place and route

`make release SPEED=8` places seeds 3 (committed), 1, 2 and 4 with the static
placer around the EBR plan and routes them with router1, with no allow
option. The whole target took 84 minutes with nothing else heavy on the
machine. nextpnr's figures after routing, in MHz:

| Seed | clk_core (78.125) | clk_125 (125) | RX clocks 0 to 5 (125) | clk_mgmt (25) | Hold | Router1 time |
|---|---|---|---|---|---|---|
| 3, committed | **79.71** | **138.93** | 131.18, 142.76, 158.28, 141.06, 158.35, 143.76 | 129.62 | no violation | 3,848 s |
| 1 | **80.52** | **138.56** | 144.28, 138.91, 154.30, 132.17, 151.31, 139.96 | 137.29 | no violation | 3,770 s |
| 2 | **82.26** | **133.58** | 133.82, 141.82, 150.20, 148.41, 141.82, 134.21 | 138.48 | no violation | 4,050 s |
| 4 | **80.49** | **133.69** | 116.25, 143.76, 153.26, 140.79, 142.07, 137.19 | 125.19 | no violation | 4,176 s |

Every clock meets its target, hold too, on seeds 3, 1 and 2. Seed 4 misses
RX clock 0 by 8.75 MHz.

```
Info: Max frequency for clock                   '$glbnet$clk_core': 79.71 MHz (PASS at 78.12 MHz)     seed 3
Info: Max frequency for clock                    '$glbnet$clk_125': 138.93 MHz (PASS at 125.00 MHz)   seed 3
ERROR: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 116.25 MHz (FAIL at 125.00 MHz) seed 4
```

The parser's take logic is no longer the worst clk_core path of any seed.
The worst paths are now in units that this round did not change: the CID
table's held request into its write buffer (12.55 ns, 10.52 of it routing,
seed 3), the record core's key ring EBR into `key_ok` (12.42 ns, seeds 1
and 4) and a report checker's block select into its job register (12.16 ns,
seed 2). On clk_125 they are a TX port's state into its idle or padding flag
(7.20 and 7.49 ns) and the SRAM command FIFO into an address pin register or
its output register (7.22 and 7.48 ns).

RX port 0, whose pins and logic sit at the far left of the die, is the worst
RX path on every seed. It runs from `word_empty` through the new overflow
decision, `dropping` and `word_full` into the reset or enable of `word`:
7.62 ns on seed 3 and 8.60 ns on seed 4, nine LUT levels with 6.47 ns of
routing. Before this round the same port had 129.08 to 152.49 MHz, because
the RX MAC stopped at an overflow instead of deciding it beside the byte
packing. Out of context the port still gives 218.6 to 218.9 MHz. Registering
the overflow decision before it reaches `dropping` would take it back to the
old depth, and it was not done in this round.

```
Info:   clk-to-q  0.40  0.40 Source g_port[0].u_rx.word_empty_TRELLIS_FF_Q.Q
Info:      logic  0.18  3.28 Source g_port[0].u_rx.rx_overflow_LUT4_Z.F
Info:      logic  0.18  6.21 Source g_port[0].u_rx.dropping_LUT4_C.F
Info:      setup  0.29  8.60 Source g_port[0].u_rx.word_TRELLIS_FF_Q_14.LSR   (seed 4)
```

The release report (`scripts/release_report.py`, written by `make release`):

```
| Seed | Committed | Every clock met | Worst clock, MHz achieved of target | Hold | Global nets | Options |
|---|---|---|---|---|---|---|
| 1 |  | yes | clk_core 80.5 of 78.1 | 0 hold violations | all routed | none |
| 2 |  | yes | clk_core 82.3 of 78.1 | 0 hold violations | all routed | none |
| 3 | yes | yes | clk_core 79.7 of 78.1 | 0 hold violations | all routed | none |
| 4 |  | no | rgmii_rxc[0]$TRELLIS_IO_IN 116.3 of 125.0 | 0 hold violations | all routed | none |

| Check | Result | Detail |
|---|---|---|
| committed seed and one other meet every clock with hold | pass | seeds met: 1, 2, 3 |
| clock crossings listed, synchronized and bounded | pass | 47 passed, 0 failed |
| SRAM and RGMII registers in I/O logic | pass | 196 passed, 0 failed |
| RGMII receive delay on every RXD and RX_CTL input of the bitstream | pass | 30 passed, 0 failed |
| every port has its pin and I/O standard | pass | 16 passed, 0 failed |
| no allow option on a nextpnr line of the Makefile | pass |  |

6 passed, 0 failed
```

The committed seed's placement is in `runs/pnr_s8_twelfth_placement.png`.
The crossing, I/O-logic and receive delay checks ran on the committed seed
only. nextpnr does not time the pin paths, so the receive hold margin rests
on the budget of the I/O timing document, not on these runs.

## Full-length runs

`make fullrate` on a clean clone of 9935aa7: 5 passed, 0 failed in 197 s.
Six ports at line rate 8.9286 Mpps in and 8.9286 Mpps out, none dropped,
worst latency 2,504 ns. SRAM worst case 82.18 M record words/s and 86.17 M
bus cycles/s against 87.5 M. Report storm 6.080 M decisions/s with a worst
client latency of 2,920 ns (2,904 ns at 4ded994). Key changeover and PHY
clock stop with no frame lost.

## CI

`.ci/run` on a clean clone of 9935aa7 with an empty HOME, beside the four
place-and-route runs: 28 passed, 0 failed in 362 s of wall time. `top_ci`
ran the 52 cases of `tests/top/ci.list` in 261 s.

## Not run

The sign-off runs (`make signoff`) were made on ff512ef, which adds the new
four-state bench to the same RTL, and are recorded in `runs/release_1.1.md`.
Grade 7 was not run.
