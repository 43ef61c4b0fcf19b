# Release run of b9bad44, grade 8

We started `make release SPEED=8` from a clean checkout of b9bad44 at 07:06,
with `build/` an empty folder, to see whether the four seeds of the
registered-boundary RTL route within one working session. Beside it the same
checkout ran `make fullrate`, line coverage, the netlist smoke test and CI.
The four seeds were still in router1 when the session had to land, so no
release was made and no routed figure exists.

## Same-commit checks

| Check | Figure | Result |
|---|---|---|
| `make fullrate`, 10 ms a run | line rate 8.9286 Mpps in and out, worst 2,432 ns; SRAM 82.17 M words/s, 85.33 M bus cycles/s against 87.5 M; storm, key changeover and clock stop with no frame lost | 5 passed, 0 failed |
| line coverage of the CI cases (`make -C tests/top coverage`) | 4,012 of 4,246 lines, 94.5% | pass |
| `top_smoke` on the synthesized netlist (`tests/top/netlist.sh all`) | 329 passed, 0 failed | pass |
| four-state Icarus run (in CI at that commit) | 48,619 passed, 0 failed | pass |
| CI on a clean clone, empty HOME | 23 passed, 3 failed: `unit_links`, `unit_record` and `unit_host` timed out at their old limits with the machine at a load of 40 to 60; run again alone they gave 3 passed, 0 failed | see text |

## Synthesis and placement

45,767 LUT4, 2,593 CCU2C, 1,149 DPR16X4, 53,381 FF and 189 EBRs; nextpnr packs
them into 59,801 logic cells (71%) and 53,252 flip-flops (63%). Placer
estimates, MHz:

| Seed | clk_core (78.125) | clk_125 (125) | RX clocks below 125 |
|---|---|---|---|
| 3 (committed) | 48.03 | 90.76 | 1 (107.48) |
| 1 | 42.69 | 92.32 | 2 |
| 2 | 43.03 | 90.57 | 4 |
| 4 | 42.69 | 91.79 | 4 |

## Routing

Router1 began on 305,923 arcs about 25 minutes after synthesis. At the last
reading before the landing:

| Seed | Arcs left | Router time (s) |
|---|---|---|
| 3 | 31,542 | 15,842 |
| 1 | 35,740 | 15,641 |
| 2 | 31,702 | 15,434 |
| 4 | 31,582 | 15,430 |

Over the last 8,500 s they fell at about 3.8 arcs a second, so each would
need more than two hours more. For the first hour the machine also carried
two CI runs and three placements of other work (load 30 to 60), which slowed
them by an unknown share.

A router2 run of the same seed-3 placement with `--router2-heatmap` was
stopped after iteration 8 (best 42,544 overused wires at iteration 6). By
net name the overuse of iteration 6 falls on the host (17.0%, the report
unit's SipHash cores most), the decryptors (16.3%, mostly inside the
engines, plus the bank's expanded key and held ciphertext buses), the
parsers (15.6%), the CID table (12.0%) and the record manager (7.1%). By
place it lies in one band, x 24 to 95 and y 24 to 66, where the parsers sit
over the decryptors' row.

## Placement

The placed paths of seed 3 (`scripts/place_paths.py`) again run inside units
spread across the die: the record manager from x 16 to x 107 (22.34 ns), the
route stage from its reset copy at X7Y54 (21.86 ns), parser 5 from X89Y93 to
X36Y36 (21.77 ns). On clk_125 the worst are a carry chain of each of TX
ports 0 to 2 placed at x 99 to 103, about 90 tiles from its pins (12.32 ns).
Parsers 0 to 2 lie at x 40 to 85, although their ports are at x 2 to 20.
The anchor plans of `runs/floorplan_anchor.md` were made from these
findings.

![placement](pnr_s8_seventh_placement.png)

Seed 3 before routing. Colours: table red, decryptors orange, record manager
blue, steering green, route stage dark green, host purple, lookup yellow,
parsers cyan, ports grey.

## Not run

No seed routed, so there is no routed clock figure, hold figure, crossing
check, I/O register check or bitstream of this RTL, and no release.
