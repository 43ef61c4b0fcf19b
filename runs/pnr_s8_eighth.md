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
| 3a626bb | four largest reset copies through DCCAs, link data registers without enable | 34,353 (7), not valid | 81,809 and 79,974 / 53,418 and 53,783 (seeds 3 and 1), not valid |
| 3a626bb | the same, EBR plan `steer_mid` | 34,654 (7), not valid | |
| 3a626bb | the same, `--no-tmdriv` | 38,426 (9), not valid | seed 2: 68,424 at 482k, not valid |
| 3ec9310 | parser copies, one a side, through DCCAs too | 32,926 (7), not valid | not run |

In the netlist of 3ae39d0, 212 nets of 100 loads or more drove 102,484 of
the 346,651 loads, half of them clocks on the global networks and the rest
resets and clock enables: the host's reset copy alone reached 2,935 loads,
the table's 1,623, and every credit link's sending half enabled its data
register from one `take` net of up to 614 loads. So 3a626bb put the host,
table, steering and route stage copies behind a DCCA each, to carry them on
spare primary clock networks, and let the link data registers load every
cycle, because the receiver reads them only with `link_valid`. 3ec9310 did
the same for one parser copy a side. The routers' figures fell (table
above), and the arcs to route fell from 305,923 to 300,676.

Those figures are not valid. nextpnr promoted all six reset nets but routed
only the ten clocks on global networks ("Routing globals" lists networks 0 to
9, all clocks), and neither router routes a net it has marked global, so the
reset nets were simply left out, about 8,000 loads. Each of them drives
flip-flop resets and LUT inputs, and from the log and a small test of ten
clocks and one such net, nextpnr carries a net with loads other than clock
inputs only on networks 0 to 7, which the eight clocks it buffers itself took
first. Nothing in the log says so, and the run still reports "Routing
complete.". The DCCA copies are taken out again, the link registers stay,
and `scripts/pnr_summary.py` now fails a run in which a promoted net has no
"routing clock net" line (`tests/cases/pnr_logs/unrouted_global`, which it
fails; the log of 3ec9310 gives six such nets). The effect of the link
registers alone was not measured.

Timing-driven placement and routing off (`--no-tmdriv`) gave router1 about
22% fewer arcs left at 400k iterations than the other runs of 3a626bb, on the
same flawed netlist, and its placer estimate of clk_core fell from 48.6-49.8
to 33.98 MHz.

## Checks of the changed RTL

| Check | 3ae39d0 | 3a626bb | 3ec9310 |
|---|---|---|---|
| `make fullrate`, 10 ms a run | 5 passed, 0 failed | 5 passed, 0 failed | 5 passed, 0 failed |
| line coverage of the CI cases | 4,015 of 4,249 lines, 94.5% | 4,015 of 4,249 lines, 94.5% | not run |
| `top_smoke` on the synthesized netlist | 329 passed, 0 failed | 329 passed, 0 failed | not run, but 329 passed, 0 failed at 0de7df2 |
| four-state Icarus run | 48,619 passed, 0 failed | 48,619 passed, 0 failed | not run |
| CI on a clean clone, empty HOME | | 27 passed, 0 failed in 919 s | 27 passed, 0 failed in 863 s |

Every full-length run gave the figures of `runs/fullrate.md`: 8.9286 Mpps in
and out with a worst minimum-frame latency of 2,432 ns, and 82.17 M record
words and 85.33 M bus cycles a second in the SRAM worst case. 3ae39d0 is the
first commit with the record manager's frame-end store of 32. For simulation
3a626bb is the same RTL as the commits after it, because its DCCA stood
under `SYNTHESIS` and its `GLOBAL` parameter changed nothing else.

## Placer estimates

| Run | clk_core (78.125) | clk_125 (125) | RX clocks below 125 | Wirelength |
|---|---|---|---|---|
| 3a626bb, seed 3 | 49.83 | 74.81 | 3 (114.65) | 679,987 |
| 3a626bb, seed 1 | 48.63 | 85.52 | 1 (118.54) | 686,199 |
| 3a626bb, seed 2, `--no-tmdriv` | 33.98 | 66.48 | 6 (82.81) | 671,427 |
| 3ec9310, seed 3 | 48.18 | 89.57 | 2 (99.02) | 682,351 |

These placements are sound, since the reset nets were placed like any
other; only their routing was missing. The design still packs into 71% of the logic cells (60,089) and 63% of the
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
check, I/O register check or bitstream. All runs of 3a626bb and
3ec9310 were stopped once the missing reset nets were found. No run of the
landing netlist, which has the link registers without the DCCA copies, was
placed or routed.
