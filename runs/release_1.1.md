# Release 1.1, grade 8

Release 1.1 is the design of commit 9935aa7 on the LFE5U-85F-8BG381. It
mends the seven faults of release 1.0 that the twelfth full-size record
lists (`runs/pnr_s8_twelfth.md`). Place and route, the full-length runs and
CI come from clean clones of 9935aa7. The sign-off runs come from a clean
clone of ff512ef, whose `rtl/`, `flow/`, `constraints/` and Makefile equal
9935aa7's and which adds the four-state bench that judges the card from the
release of every reset (`runs/fourstate.md`).

## Place and route

`make release SPEED=8`, 84 minutes, nextpnr's figures after routing in MHz:

| Seed | clk_core (78.125) | clk_125 (125) | worst RX clock (125) | clk_mgmt (25) | Hold |
|---|---|---|---|---|---|
| 3, committed | **79.71** | **138.93** | **131.18** | 129.62 | no violation |
| 1 | **80.52** | **138.56** | **132.17** | 137.29 | no violation |
| 2 | **82.26** | **133.58** | **133.82** | 138.48 | no violation |
| 4 | **80.49** | **133.69** | 116.25 (RX clock 0) | 125.19 | no violation |

The release report passes 6 of 6 checks: seeds 3, 1 and 2 meet every clock
with hold, and on the committed seed 47 crossing checks, 196 I/O register
checks, 30 receive delay checks and 16 pin checks pass. The miss of seed 4
and the worst paths are in the twelfth record.

## Full-length runs

`make fullrate`, 9935aa7, 5 passed, 0 failed:

| Run | Figure |
|---|---|
| six ports at line rate | 8.9286 Mpps in and out, 89,280 of 89,280 forwarded, worst latency 2,504 ns |
| SRAM worst case | 82.18 M record words/s, 86.17 M bus cycles/s against 87.5 M |
| report storm on one bucket | 6.080 M decisions/s, worst client latency 2,920 ns |
| key changeover | 89,280 of 89,280 forwarded across the changeover |
| PHY clock stop and restart | the other ports unchanged, port 1 resumes without a reset |

## Sign-off

`make signoff`, ff512ef, 36 minutes:

```
fourstate: 488593091 passed, 0 failed
coverage: 1 passed, 0 failed
netlist: 335 passed, 0 failed
```

| Run | Figure |
|---|---|
| four-state run (`make -C tests/top fourstate`), five CI cases each from power-up, 1,969 s | no unknown on any judged signal: every output pin, the bidirectional enables and driven data, and 176 handshake nets of the core, sampled every 2 ns over nine windows (five from power-up, one from a core reset, two from clk_125 resets, one from a board reset), 2,543,114 samples and 488,593,091 judgements; the traffic reached 78 SRAM reads, 64 SRAM writes, 8 reports, 8 generated frames, 17 decryptions and TX ports 0 and 2 |
| line coverage of the CI cases | 4,463 of 4,668 RTL lines, 95.6% |
| `top_smoke` on the synthesized netlist | 335 passed, 0 failed |

## CI

`.ci/run` with an empty HOME: 28 passed, 0 failed at 9935aa7 in 362 s beside
the four place-and-route runs, 29 passed, 0 failed at 2bb9a93, which
adds the four-state planted fault, in 354 s, and 29 passed, 0 failed at
88f79fa, whose reset cases land in mid-traffic (`runs/reset_in_flight.md`),
in 477 s. At 88f79fa `top_smoke` on the synthesized netlist gives 335
passed, 0 failed.

## Out of context

On the RTL of 9935aa7: the parser behind its RX link 137.67, 141.76 and
138.39 MHz on seeds 1 to 3 against 104 (`tests/unit/parser/ooc_rx.sh`), the
RX port 218.91, 218.63 and 217.49 MHz on the RX clock and 197.01, 198.02
and 197.01 MHz on its core side against 167 (`tests/unit/mac/ooc.sh
qlb_rx_port`), and the host 112.35 MHz on clk_core and 144.95 MHz on
clk_mgmt on seed 1 (`tests/unit/host/ooc.sh`).

## Not run or not met

- Seed 4 misses RX clock 0 (116.25 MHz), on the RX MAC's overflow decision
  that this release adds beside the byte packing.
- The crossing, I/O register and receive delay checks run on the committed
  seed only. nextpnr does not time the pin paths, so the receive hold margin
  is the I/O timing budget's, on assumed figures.
- The four-state run compares no values and replays five cases.
- Grade 7 and the drain state have not been started.

![placement](pnr_s8_twelfth_placement.png)

Seed 3 of 9935aa7 after routing. Colours: table red, decryptors orange,
record manager blue, steering green, route stage dark green, host purple,
lookup yellow, parsers cyan, ports light grey, other cells dark grey.
