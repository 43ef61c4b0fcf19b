# Fourth full-size place and route, grade 8

The third run left router2 at 27,079 overused wires with the congestion over
the CID table's bypass network and spread over the host, parsers and
steering. Between it and this run we cut logic in every unit that the heat
map named and moved wide shallow LUT RAMs into EBRs, because nextpnr counts a
DPR16X4 as six logic cells. Each step was placed and routed on its own
netlist, so the table below follows the routers through the changes.

| Commit | Change | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|
| bc2eaf9 | third run | 47,788 | 2,656 | 945 | 43,330 | 161 |
| 1742d26, before its per-bank report select | table writes kept per half way (`runs/table_ooc.md`) | 47,112 | 2,645 | 945 | 41,782 | 161 |
| e1f7cf9, before the same select | record FIFOs in EBRs, clock buffers (below) | 47,010 | 2,658 | 801 | 41,224 | 178 |
| 282c0c5 | parser descriptor from its captures (`runs/parser_ooc.md`) | | | | | 178 |
| bb99ba1 | host report words from LUT RAM (`runs/host_ooc.md`) | 45,317 | 2,631 | 833 | 39,415 | 178 |
| b000266 | grant overlay, narrow join to route | 45,089 | 2,631 | 793 | 38,352 | 178 |
| 6e2906c | record, steering, host register and frame generator cuts | 43,741 | 2,461 | 718 | 37,292 | 189 |

The figures are the flat `make synth` of each tree. The second and third
rows are the working trees of those commits before the table's per-bank
report select (289 LUT4) was added, and 282c0c5 was placed without its
synthesis statistics being kept (nextpnr packed it into 58,912 logic
cells). `make units` at 6e2906c gives the cells of each unit in the
README.

## Clocks off the global network

The routing log of every earlier full-size run routed only eight of the ten
clocks on globals:

```
Info:     routing clock net $glbnet$clk_125_90 using global 0
Info:     routing clock net $glbnet$rgmii_rxc[5]$TRELLIS_IO_IN using global 1
...
Info:     routing clock net $glbnet$osc_25$TRELLIS_IO_IN using global 7
```

nextpnr gives only globals 0 to 7 to a clock that also reaches a pin other
than a flip-flop, LUT RAM or IOLOGIC clock, and an EBR clock pin counts as
such. It routes the clocks it promotes in the reverse of their promotion
order, so `clk_125_90`, which clocks only ODDRs, took global 0, and
`clk_125` and `clk_core`, which clock EBRs, found no fabric global left and
were skipped without a warning. `qlb_clock_reset` now buffers `clk_mgmt` and
`clk_125_90`, the two clocks that reach no EBR, through DCCAs of its own,
which nextpnr routes after the clocks it promotes:

```
Info:     routing clock net $glbnet$clk_125 using global 6
Info:     routing clock net $glbnet$clk_core using global 7
Info:     routing clock net clk_125_90 using global 8
Info:     routing clock net clk_mgmt using global 9
```

The change did not move the routers' figures (compare the first two rows
below), but no earlier run could have routed both big clocks.

## Utilization at 6e2906c

```
Info:           TRELLIS_IO:     149/    365    40%
Info:                 DCCA:      10/     56    17%
Info:               DP16KD:     189/    208    90%
Info:              IOLOGIC:      66/    224    29%
Info:             SIOLOGIC:      58/    141    41%
Info:           TRELLIS_FF:   37163/  83640    44%
Info:         TRELLIS_COMB:   54921/  83640    65%
Info:         TRELLIS_RAMW:     718/  10455     6%
```

No DSP is used. Estimates after placement (seed 1): clk_core 48.1 MHz
against 78.125, clk_125 42.7 MHz against 125, every `rgmii_rxc` between
127.4 and 159.1 MHz against 125, clk_mgmt 121.3 MHz against 25.

## Routing

Each run used the project's command (`--placer static`, seed 1, router1) or
the same with `--router router2 --router2-heatmap`, and some runs added
`--no-tmdriv`, which turns off timing-driven placement and routing. That
was tried because every path to clk_core is critical when the estimate is
48 MHz against 78, so a timing-driven router cannot trade delay for a detour.

| Netlist | Logic cells | router1, arcs left | router2, best overused wires (iteration) |
|---|---|---|---|
| bc2eaf9 (third run) | 60,868 (72%) | 167,923 after 1,557 s | 27,079 (9) |
| 1742d26 before the select, clocks still off the globals | 60,170 (71%) | 28,961 of 284,776 after 4,206 s, then under 2 a second | 26,568 (8) |
| e1f7cf9 before the select | 59,234 (70%) | 72,273 after 2,375 s | 26,227 (9) |
| 282c0c5 | 58,912 (70%) | 60,249 after 1,468 s | 18,639 (10) |
| bb99ba1 | 57,679 (68%) | 147,214 after 1,032 s | 17,277 (10) |
| b000266, seed 1 | 57,211 (68%) | 111,676 after 1,118 s | 15,868 (10); `--no-tmdriv` 19,600 (9) |
| b000266, `--no-tmdriv`, seeds 2 and 3 | 57,211 (68%) | | 8,985 (14), 25,281 (7) |
| 6e2906c, seeds 1 and 2 | 54,921 (65%) | 77,492 and 34,276 of 258,365 after about 4,700 s | 24,503 (7), 24,471 (8) |
| 6e2906c, seeds 3 to 8 | 54,921 (65%) | seed 3 routed in 4,920 s; seeds 4 to 8 40,932, 57,615, 37,793, 65,060, 40,948 left after about 2,500 s | |
| 6e2906c, `--no-tmdriv`, seeds 1 to 6 | 54,921 (65%) | seed 2 54,559 after 4,933 s | 24,019 (8), 21,783 (8), 18,043 (9), 18,318 (10), 25,880 (7), 24,273 (6) |

Router2 falls to its best figure within 8 to 14 iterations and then rises
again in every run. The best of all, 8,985 overused wires, came from seed 2
without timing-driven placement and routing on b000266; the same settings on
6e2906c gave 21,783. From 72% to 65% of the logic cells the best router2
figure went from 27,079 to between 18,043 and 24,503, while the seed moved it
by a factor of almost three on one netlist, so the remaining overuse no
longer follows the cell count closely.

Router1, the project's router, routed 6e2906c on seed 3 in 4,920 s, after
placement, where the third run's router1 had stalled near 210,000 arcs. On
the way it came down from 258,365 arcs to 30,623 after 2,201 s, 12,224 after
3,665 s and 6,411 after 4,545 s. The other seeds trailed it by 30,000 arcs or
more and were stopped. Seed 3 is now the committed seed (`SEED ?= 3` in the
Makefile), so `make pnr SPEED=8` runs this command:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/qlb_top.json \
  --lpf constraints/qlb_top.lpf --seed 3 --placer static --report report.json \
  --detailed-timing-report --write placed.json --textcfg qlb_top.config --log nextpnr.log
```

The run itself was this command on the `make synth` netlist of 6e2906c, from
a work tree beside the checkout rather than through the make target, and
`ecppack --compress` packed its configuration into a 1,713,086-byte
bitstream (not committed). nextpnr exits 1 when a clock misses its target,
which stopped `make pnr` before the bitstream, so the target now goes on to
pack a run whose log says that routing completed.

## Routed result, seed 3

| Clock | Achieved (MHz) | Target (MHz) | Met |
|---|---|---|---|
| clk_core | 58.49 | 78.125 | no |
| clk_125 | 70.21 | 125 | no |
| rgmii_rxc[0] to [5] | 143.78, 148.52, 143.37, 132.08, 153.21, 141.82 | 125 | yes |
| clk_mgmt | 154.63 | 25 | yes |

The log has no `Hold/min time violations` line after the post-route timing
report and a normal finish, which `scripts/release_report.py` reads as 0 hold
violations. The worst path of each failing clock, from the log:

```
clk_core  17.10 ns  u_core.u_aes.gen_engine[0].u_engine.round -> u_core.u_lookup.grant
          free_next (35,84) -> (27,83) -> lookup request (77,29) -> pick_fire (85,25) -> next_grant (21,6)
          2.56 ns logic, 14.54 ns routing
clk_125   14.24 ns  g_port[0].u_tx.fifo_rrst source -> g_port[5].u_tx.word (CE)
          (119,15) -> (88,47) -> (111,83) -> (60,54) -> (110,80)
          1.12 ns logic, 13.13 ns routing
```

Both are routing, not logic. clk_core's path is the decryptors' free signal
through the lookup arbiter's whole pick into its grant register, crossing the
die twice (4.43 ns and 4.11 ns nets), and clk_125's is the shared 125 MHz
reset through a TX port whose logic is spread from column 60 to column 111.
This also explains the clk_125 estimate that no unit showed out of context.

`scripts/check_cdc.py` on this run: 42 passed, 3 failed. Every Gray pointer,
toggle and reset crossing is inside its bound (worst Gray pointer 1.60 ns
against 8.0 ns), but the first stages of the STATUS bits (12 paths) and of
the register bridge's core-ready level are fed through LUTs, not straight
from a register, and the log has a `clk_mgmt` to `clk_125` pair that no row
of the crossing list names.

![placement](pnr_s8_fourth_placement.png)

The routed placement of seed 3 at 6e2906c. Colours: table red, decryptors orange, record
manager and SRAM controller blue, parsers teal, host purple, steering green,
route stage dark green, lookup yellow, ports and clocks grey.

## What limits it

The table is no longer the worst region: its share of the router2 overuse
fell from 23% (12,980 of 55,892 wires, the third row's tree) to 7% (2,877 of 32,998,
b000266). The largest shares are now the six parsers (5,258 on b000266,
11,761 of 45,292 on 6e2906c seed 3), the host report unit (4,378 and
5,048), the frame generator, the record manager, steering, and the
configuration bus `cfg` (1,020 to 2,260), which the register file fans out
to every unit. By wire type the overuse is spread over the 2- and 6-tile
wires and the tile input muxes (6e2906c seed 3, iteration 14: H02 5,059,
V02 4,441, H06 3,034, V06 2,451, input muxes 3,087), so it is crowding
rather than one missing resource.

## Next run

1. Register the decryptors' free signal and the other inputs of the lookup
   arbiter's pick, so that no path crosses the die twice in one clk_core
   cycle, and keep the pick next to its grant register.
2. Give each TX port its own copy of the 125 MHz reset from a register, and
   keep each TX port next to its pins.
3. Feed the STATUS and core-ready synchronizers straight from registers,
   and list or remove the `clk_mgmt` to `clk_125` paths.
4. The parsers still lead the router2 heat map; their 150 DPR16X4 (900 logic
   cells) could move into the 19 EBRs left, which the architecture's zero-EBR
   parser budget does not allow without a review.

The routed I/O register check, the netlist of the routed run and the other
three seeds of a release were not run.
