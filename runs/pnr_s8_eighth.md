# Routing demand of the registered-boundary netlist, grade 8

The release run of b9bad44 (`runs/pnr_s8_seventh.md`) showed that router1
does not settle on this netlist: its log was still at 30,603 arcs left after
1,354,000 iterations and 17,800 s, with about half of every thousand routes
ripping up another net. So this session measured what moves the routers,
each run against the same placement seeds, instead of waiting for one route.
No seed routed within the session, so there is still no routed figure.

All runs are grade 8, the static placer and the "rows" EBR plan unless noted.
Router2's figure is its fewest overused wires (and the iteration it came
at), after which it rises again in every run.

## What was tried

| Netlist | Change | Router2, seed 3 | Router1, arcs left at 500k / 700k iterations |
|---|---|---|---|
| 828b64f | none (EBR-plan seeds 1 to 4 of `runs/pnr_s8_sixth.md`) | | 89,496 to 96,802 / 64,165 to 71,028 |
| b9bad44 | none | 42,544 (6) | |
| b9bad44 | `--router2-alt-weights` | 37,791 (18), seed 1 similar, falling under 1% an iteration when stopped at 19 | |
| 3ae39d0 | synthesis with `-abc9`, `-abc2` or `-noabc9` | same cell counts as the committed flow (45,721 LUT4) | |
| 3ae39d0 | synthesis without `-nowidelut` | 46,277 LUT4, 4,169 PFUMX, 88 L6MUX21, not placed | |
| 3a626bb | four largest reset copies on global networks, link data registers without enable | 34,353 (7) | 81,809 and 79,974 / 53,418 and 53,783 (seeds 3 and 1) |
| 3a626bb | the same, EBR plan `steer_mid` | 34,654 (7) | |
| 3a626bb | the same, `--no-tmdriv` | 38,426 (9) | seed 2: 68,424 at 482k |
| 3ec9310 | parser copies, one a side, on the last two global networks | 32,926 (7) | not run |

The change that helped is the one that took high-fanout nets off the general
routing. In the netlist of 3ae39d0, 212 nets of 100 loads or more drove
102,484 of the 346,651 loads, half of them clocks on the global networks, the
rest resets and clock enables: the host's reset copy alone reached 2,935
loads, the table's 1,623, and every credit link's sending half enabled its
data register from one `take` net of up to 614 loads. Now the host, table,
steering and route stage copies and one parser copy a side each drive a
primary clock network through a DCCA (all sixteen networks are in use), and
the link data registers load every cycle, because the receiver reads them
only with `link_valid`. That took about 12,000 loads off the general routing
and cut the arcs to route from 305,923 to 300,676. Router2 came 19% lower
with the four unit copies and 23% lower with the parser copies too. Router1
had 8 to 17% fewer arcs left at 500k iterations and 17 to 25% fewer at 700k,
and 42,286 and 42,303 left at 800k after about 6,300 s, which is still not
enough for either router to finish within a working session.

Timing-driven placement and routing off (`--no-tmdriv`) gave router1 about
22% fewer arcs left at 400k iterations (81,016 against 101,525 to 105,306),
but the placer's clk_core estimate fell from 48.6-49.8 to 33.98 MHz, so it is
not in the flow.

## Checks of the changed RTL

| Check | 3ae39d0 | 3a626bb | 3ec9310 |
|---|---|---|---|
| `make fullrate`, 10 ms a run | 5 passed, 0 failed | 5 passed, 0 failed | 5 passed, 0 failed |
| line coverage of the CI cases | 4,015 of 4,249 lines, 94.5% | 4,015 of 4,249 lines, 94.5% | not run |
| `top_smoke` on the synthesized netlist | 329 passed, 0 failed | 329 passed, 0 failed | not run |
| four-state Icarus run | 48,619 passed, 0 failed | 48,619 passed, 0 failed | not run |
| CI on a clean clone, empty HOME | | 27 passed, 0 failed in 919 s | 27 passed, 0 failed in 863 s |

Every full-length run gave the figures of `runs/fullrate.md`: 8.9286 Mpps in
and out with a worst minimum-frame latency of 2,432 ns, and 82.17 M record
words and 85.33 M bus cycles a second in the SRAM worst case. 3ae39d0 is the
first commit with the record manager's frame-end store of 32.

## Placer estimates

| Run | clk_core (78.125) | clk_125 (125) | RX clocks below 125 | Wirelength |
|---|---|---|---|---|
| 3a626bb, seed 3 | 49.83 | 74.81 | 3 (114.65) | 679,987 |
| 3a626bb, seed 1 | 48.63 | 85.52 | 1 (118.54) | 686,199 |
| 3a626bb, seed 2, `--no-tmdriv` | 33.98 | 66.48 | 6 (82.81) | 671,427 |
| 3ec9310, seed 3 | 48.18 | 89.57 | 2 (99.02) | 682,351 |

The design still packs into 71% of the logic cells (60,089) and 63% of the
flip-flops; the static placer's target is 70%, so it inserts no spacers and
packs every region solid.

![placement](pnr_s8_eighth_placement.png)

Seed 3 of 3a626bb before routing, colours as in the seventh run.

## Reading

The router2 heat map of b9bad44 put 11.9% of the overuse on the three AES
engines, then the parsers' fingerprint engines (3.2%), the report unit's
SipHash cores (3.9%) and the descriptor path from the parsers to the lookup
(about 6%, counting the parser's descriptor register and both halves of
each descriptor link). The remaining levers are those copies and the
flip-flop count of the boundary change: each parser holds its configuration
twice (the node's copy and the frame's), each descriptor lives in three
registers on its way to the lookup, and 53,000 flip-flops share slices with
60,000 logic cells.

## Not run

No route finished, so there is no routed clock figure, hold figure, crossing
check, I/O register check or bitstream. Seed 1 of 3a626bb and the
`--no-tmdriv` run were stopped after 804k and 515k iterations to free the
machine for the checks above, and seed 3 had 41,285 arcs left after 869k
iterations and 7,270 s, falling about 1,000 every 70k iterations. Router1
was not run on 3ec9310.
