# Release 1.0, grade 8

Release 1.0 is commit 4ded994 on the LFE5U-85F-8BG381. Every figure below
comes from clean clones of that commit, each with an empty `build/`: `make
release SPEED=8`, `make fullrate`, `make signoff`, the TX and RX ports and
the record unit out of context, and `.ci/run` with an empty HOME. The RTL of
the eleventh full-size record is the same commit.

## Place and route

`make release SPEED=8` synthesizes once (44,711 LUT4, 2,619 carry cells,
1,118 DPR16X4, 45,204 flip-flops and 189 EBRs), then places seeds 3 (committed), 1, 2 and 4 with the static
placer around the EBR plan and routes them with router1, with no allow
option. nextpnr's figures after routing, in MHz:

| Seed | clk_core (78.125) | clk_125 (125) | RX clocks 0 to 5 (125) | clk_mgmt (25) | Hold | Router1 time |
|---|---|---|---|---|---|---|
| 3, committed | **80.12** | **130.82** | 129.08, 168.46, 182.55, 192.94, 187.86, 173.16 | 134.23 | no violation | 9,580 s |
| 1 | **80.34** | **139.70** | 133.16, 182.25, 169.03, 143.53, 184.98, 174.49 | 131.15 | no violation | 10,037 s |
| 2 | 77.14 | **134.07** | 151.95, 175.38, 172.56, 192.42, 178.06, 178.22 | 125.77 | no violation | 9,636 s |
| 4 | **78.32** | **126.25** | 132.80, 171.29, 180.64, 186.78, 172.27, 193.31 | 115.62 | no violation | 12,096 s |

Every one of the ten clocks meets its target, hold too, on the committed
seed and on seeds 1 and 4. Seed 2 misses clk_core by 0.98 MHz.

```
Info: Max frequency for clock                   '$glbnet$clk_core': 80.12 MHz (PASS at 78.12 MHz)     seed 3
Info: Max frequency for clock                    '$glbnet$clk_125': 130.82 MHz (PASS at 125.00 MHz)   seed 3
ERROR: Max frequency for clock                   '$glbnet$clk_core': 77.14 MHz (FAIL at 78.12 MHz)   seed 2
```

The worst clk_core path of every seed is a parser's take logic, from the
registered head of its RX link into `delay_full`, the enable of `src_word`
or the reset of `rx_bytes`, 12.45 to 12.96 ns with 10 to 11.3 ns of
routing. The worst clk_125 paths are a TX port's state or reset copy into
its padding or idle flag (7.16 ns on seed 1, 7.64 ns on seed 3, 7.92 ns on
seed 4) and the SRAM command FIFO's output into an address pin register
(7.46 ns, seed 2).

```
Info:   clk-to-q  0.40  0.40 Source u_core.g_rx_link[0].u_in.u_link.g_head.head_TRELLIS_FF_Q_28.Q
Info:      setup  0.00  12.48 Source u_core.g_parser[0].u_parser.src_word[0]_TRELLIS_FF_Q_39.CE
Info: 1.65 ns logic, 10.83 ns routing                                                   (seed 3)
```

The release report (`scripts/release_report.py`, written by `make release`):

```
Sign-off of speed grade 8, committed seed 3

| Seed | Committed | Every clock met | Worst clock, MHz achieved of target | Hold | Global nets | Options |
|---|---|---|---|---|---|---|
| 1 |  | yes | clk_core 80.3 of 78.1 | 0 hold violations | all routed | none |
| 2 |  | no | clk_core 77.1 of 78.1 | 0 hold violations | all routed | none |
|   | pnr_summary | a clock misses its target | | | | |
| 3 | yes | yes | clk_core 80.1 of 78.1 | 0 hold violations | all routed | none |
| 4 |  | yes | clk_core 78.3 of 78.1 | 0 hold violations | all routed | none |

| Check | Result | Detail |
|---|---|---|
| committed seed and one other meet every clock with hold | pass | seeds met: 1, 3, 4 |
| clock crossings listed, synchronized and bounded | pass | 47 passed, 0 failed |
| SRAM and RGMII registers in I/O logic | pass | 196 passed, 0 failed |
| every port has its pin and I/O standard | pass | 16 passed, 0 failed |
| no allow option on a nextpnr line of the Makefile | pass |  |

5 passed, 0 failed
```

The crossing check reads the committed seed's routed delays against every
row of the crossing list, and the I/O register check finds the SRAM and
RGMII registers in I/O logic. nextpnr's own figures for the crossings of
seed 3 are at most 4.34 ns (clk_125 into clk_core), and these are bounded by
the crossing check, not by a constraint. nextpnr's hold analysis covers the
register-to-register paths inside each clock and between related clocks,
with the device's hold times at the slice, LUT RAM and EBR inputs; it does
not time paths from and to pins or between unrelated clocks (`runs/signoff_tools.md`).

## Full-length runs

`make fullrate`, 10 ms of traffic a run at the pins, each packet checked
against the model: 5 passed, 0 failed.

| Run | Figure | Target |
|---|---|---|
| six ports of minimum frames at line rate | 8.9286 Mpps in, 8.9285 Mpps out, 89,280 of 89,280 measured frames forwarded, worst latency 2,504 ns | 8.93 Mpps, no drop, 4 us |
| SRAM worst case, full table, scanner at 0.304 M entries/s | 82.17 M record words/s, 86.16 M bus cycles/s with 39,910 turnarounds | 87.5 M/s |
| report storm on one bucket over full-rate client traffic | 6.080 M record manager decisions/s; table grants 2.976 M parser, 2.000 M report, 0.800 M follow-up, 0.304 M scanner a second; 29,760 of 29,760 client frames forwarded, worst 2,904 ns; every acknowledgement as the model gives it (16,032 applied, 2,000 unknown, 2,000 full) | no client frame lost |
| key changeover at full rate | 89,280 of 89,280 frames forwarded across the changeover | no lost packet |
| PHY clock of port 1 stopped and restarted | the other five ports 14,880 frames each in and out at 1.4881 Mpps, worst latency 2,504 ns as in the line-rate run, port 1 forwards 11,904 of 11,905 after the restart without a reset, no table or record difference from the model | unchanged, resumes |

## Sign-off runs

| Run | Result |
|---|---|
| four-state run, Icarus (`make -C tests/top fourstate` of 4ded994) | 48,619 passed, 0 failed. That bench judged from STATUS ready on, over one PORT_CFG write and one frame into port 0, and judged no window after a reset, so it did not show what the requirement asks. The bench of 5bab3e1, which judges from the release of every reset over five CI cases, gives 458,983,715 passed, 0 failed on the RTL of 4ded994 (`runs/fourstate.md`) |
| line coverage of the top-level CI cases (`make -C tests/top coverage`) | 4,355 of 4,592 RTL lines, 94.8%, against 90% |
| `top_smoke` on the synthesized netlist (`tests/top/netlist.sh all`) | 329 passed, 0 failed |
| CI, `.ci/run` with an empty HOME | 26 passed, 2 failed at 4ded994 with five place-and-route runs beside it: `unit_links` timed out at 1,200 s while its link testbench compiled (13 minutes for 11 MB of C++ at -Os), and `neighbour_row_race` hit its 300 s limit inside `top_ci` (88 s alone); every other check, all 44 other top-level cases included, passed. d0abc85 compiles the link testbenches at -O0 (24 s) and 5525841 gives `neighbour_row_race` 600 s; CI at 5525841 is in the eleventh full-size record |
| bitstream | `ecppack --compress` packed every seed |

## Targets

| Target | Figure | Met |
|---|---|---|
| clk_core 78.125 MHz, committed seed and one other | 80.12 (seed 3), 80.34 (seed 1), 78.32 (seed 4); 77.14 (seed 2) | yes |
| clk_125 125 MHz | 130.82 (seed 3), 139.70 (seed 1), 134.07 (seed 2), 126.25 (seed 4) | yes |
| six RX clocks 125 MHz | 129.08 and above | yes |
| clk_mgmt 25 MHz | 115.62 and above | yes |
| hold | no violation on any seed | yes |
| minimum-frame rate in and out | 8.9286 / 8.9285 Mpps | yes |
| minimum-frame latency | 2,504 ns against 4 us | yes |
| SRAM bus at the worst case | 86.16 M cycles/s against 87.5 M | yes |
| line coverage | 94.8% against 90% | yes |
| grade 7 | not started | no |

## Not run or not met

- Grade 7 and the drain state have not been started.
- Seed 2 misses clk_core by 0.98 MHz. The spread between seeds of one commit
  is up to 13 MHz on clk_core in the earlier records.
- The crossing and I/O register checks run on the committed seed only.
- The I/O timing budgets rest on assumed device, PHY, SRAM and board figures.
- Router1 took 9,580 to 12,096 s a seed here, with other runs beside it, against
  3,000 to 3,800 s for the runs of the tenth record.

## Faults found at the pins after the release

Seven faults of this commit were found later and are mended in release 1.1
(`runs/pnr_s8_twelfth.md`). The one that the release checks above should
have caught is the RGMII receive delay: no RXD or RX_CTL input carries a
DELAYG, so on a board built as the I/O timing document says every port
fails receive hold by about 1 ns, and the 196 I/O register checks above
passed because the check accepted an input register without its delay.
The others are `irq_n` high during a board reset, register reads answering
"not ready" behind a table write just after ready, ARP replies sent to the
Ethernet source, RX bytes of a frame with RX_ER, an extra RX overflow after
an RX-domain reset, and data frames lost behind neighbour requests.

![placement](release_1.0_placement.png)

Seed 3 of 4ded994 after routing. Colours: table red, decryptors orange,
record manager blue, steering green, route stage dark green, host purple,
lookup yellow, parsers cyan, ports light grey, other cells dark grey.
