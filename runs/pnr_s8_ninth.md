# First routed runs of the registered-boundary RTL, grade 8

The registered-boundary netlist did not route within a session: router1 of
b9bad44 stalled at about 30,600 arcs (`runs/pnr_s8_seventh.md`), and the
routers' figures moved only with the design's size (`runs/pnr_s8_eighth.md`).
So we cut the flip-flops and logic cells that the boundary change had added
where they only copied what another register already held, and placed and
routed the smaller netlists. Every seed of d56926e now routes, in 5,058 to
5,936 s of router1, with hold met and every crossing inside its bound. No
seed meets clk_core or clk_125.

## What was cut

Whole-design synthesis (`make synth`, `build/synth/utilization.txt`):

| Commit | Change | FF | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|---|---|
| df75a77 | start | 53,417 | 45,744 | 2,648 | 1,167 |
| 6f7abae | one-credit links read in place from the sending register | 50,355 | 45,850 | 2,651 | 1,167 |
| d56926e | report unit, parsers, record core, route stage, CID table | 45,542 | 44,897 | 2,612 | 1,106 |
| 6fcfc07 | steering, host registers and frame generator, report fixes | 44,124 | 44,631 | 2,625 | 1,118 |

A link of one credit now keeps no receiving copy, because the sender's data
register cannot load again before the credit is back. The report unit keeps
only block 0 and the frame fields in its job registers, and its
acknowledgement core reads the context RAM in place. Each parser drops
registers that repeat the FCS check's or the descriptor's. The record core
reads the record words at the response FIFO head and keeps the wide queue
fields in EBR. The route stage gets only the fields it reads, and the rest go
from the join to the record manager on a link of their own. The CID table
carries only the fields each stage reads. Steering drops the EBR collision
copies and the MAC from its decision meta, and the host stages its key and
neighbour writes in their output registers and keeps the frame generator's
port MACs in LUT RAM. The LUT4 figure moves by a few hundred between
netlists of equal logic, so only the flip-flop column is exact.

Every step passed the 43 top-level cases (42,215 checks), lint and the unit
tests of the changed units. The out-of-context figures are in the units'
run records; the host missed 104 MHz after the report unit's cut, so the
sequence gap went back to 32 bits and the chunk select lost its index
product (`runs/host_ooc.md`).

## Placement and routing

All runs use the static placer with the EBR sites of `flow/ebr_plan.py` and
router1. nextpnr's utilization and the legaliser's growth of the wirelength:

| Netlist | Logic cells | Flip-flops | HPWL after legalising (growth) | Arcs |
|---|---|---|---|---|
| df75a77 | 60,164 (71%) | 53,288 (63%) | 751,085 (+182,825) | 305,033 |
| 6f7abae | 60,280 (72%) | 50,226 (60%) | 727,149 (+167,986) | 302,186 |
| d56926e | 58,863 (70%) | 45,413 (54%) | 690,384 to 694,008 (+137,466 to +140,728) | 290,984 to 291,181 |
| 6fcfc07 | 58,679 (70%) | 43,995 (52%) | 678,551 and 682,469 (+130,644 and +134,142) | 288,401 and 288,561 |

Arcs left in router1 (seed 3 unless noted):

| Netlist | 300k | 500k | 700k | 900k | Routed at |
|---|---|---|---|---|---|
| df75a77, seeds 3 and 1 | 143,687 / 141,429 | 92,146 / 92,564 | 61,900 / 65,007 | 40,698 / 42,818 | stopped |
| 6f7abae | 129,865 | 81,163 | 51,400 | 31,301 | 1,340,830 iterations, 7,766 s |
| d56926e, seeds 3, 1, 2, 4 | 129,966 to 140,479 | 77,972 to 84,018 | 46,467 to 51,197 | 25,044 to 26,295 (seeds 3, 2) | 1,113,995 to 1,145,910 iterations, 5,058 to 5,936 s |

The heap placer on df75a77 (seed 3) gave a better clk_core estimate (52.57
MHz against 46.92) and met every RX clock, but left 130,962 arcs at 700k
iterations against 61,900 for the static placer, so it was stopped.

## Routed figures

`make release SPEED=8` of d56926e, committed seed 3. Every figure is
nextpnr's after routing, in MHz:

| Seed | clk_core (78.125) | clk_125 (125) | RX clocks (125) | clk_mgmt (25) | Hold | Router time |
|---|---|---|---|---|---|---|
| 3 | 67.40 | 110.30 | 132.86 to 159.49 | 118.92 | 0 violations | 5,115 s |
| 1 | 66.05 | 111.79 | 136.18 to 146.22 | 128.93 | 0 violations | 5,688 s |
| 2 | 70.23 | 116.44 | 129.27 to 167.34 | 118.16 | 0 violations | 5,058 s |
| 4 | 69.30 | 114.68 | 135.85 to 150.53 | 124.72 | 0 violations | 5,936 s |
| 6f7abae, seed 3 | 68.77 | 116.62 | 128.45 to 160.64 | 115.58 | 0 violations | 7,766 s |
| 6fcfc07, seed 3 | 70.23 | 115.35 | 128.22 to 151.13 | 136.76 | 0 violations | 4,182 s |
| 6fcfc07, seed 4 | 73.61 | 121.26 | 130.14 to 159.21 | 127.91 | 0 violations | 4,257 s |

```
| committed seed and one other meet every clock with hold | FAIL | seeds met: none |
| clock crossings listed, synchronized and bounded | pass | 47 passed, 0 failed |
| SRAM and RGMII registers in I/O logic | pass | 196 passed, 0 failed |
| every port has its pin and I/O standard | pass | 16 passed, 0 failed |
| no allow option on a nextpnr line of the Makefile | pass |  |
```

The crossing check of the 6f7abae run first gave 47 passed, 1 failed: the
crossing list named the RX port's second hold synchronizer as a crossing
from clk_125, and no path reaches it, because the top level already brings
the RESET_CTRL hold bits onto clk_core. Those two stages are now plain
registers and the row is gone (95881b8); the release report above ran
with that list. Placer estimates were far below the routed figures
(clk_core 44.46 to 52.02, clk_125 89.02 to 92.07, one RX clock of three
seeds below 125).

## Why the clocks miss

Three of the four seeds end clk_core on the same path, and the fourth on a
parser's input handshake:

```
seed 3  14.84 ns (13.36 routing)  u_rst_record.u_ff -> u_record.u_core.q_head  x 15..107
seed 1  15.14 ns (13.67 routing)  u_rst_record.u_ff -> u_record.u_core.q_head  x 20..107
seed 4  14.43 ns (12.96 routing)  u_rst_record.u_ff -> u_record.u_core.q_head  x 12..105
seed 2  14.24 ns (11.78 routing)  g_parser[1].delay_wr -> g_parser[1].delay_mem  x 37..73
```

The record core's reset copy drives the decision link's `in_ready`, which
holds every link's sender out of a transfer while it is in reset, and that
ready feeds the frame exit and `q_head`'s enable through a carry chain. The
copy sits near the middle of the die and the record core is spread over
most of its width, so the path crosses it three times. clk_125 ends in a
TX port on every seed (8.59 to 9.07 ns), from the frame state or word
register into the TX FIFO's output register or the byte count, with 6.4 to
7.1 ns of routing.

Both come from placement, not logic depth. For each unit we measured how
far its cells lie from the unit's median cell. In seed 3 of d56926e, 30 to
37% of the cells of parsers 0, 1, 4 and 5 lie more than 40 tiles from it,
as do 24% of the record core's and the report unit's; a TX port has its
carry chains and a few LUTs on the far side of the die. The static placer
reaches about 10% overlap at 70% density and then legalises, which adds
24 to 32% to the wirelength in the runs above. We read this from the placement
dumps and have not traced the legaliser itself.

## Next

The fix we would put into the next run is a reset copy of its own for
each link sender's `in_ready`, fed from the same synchronizer stage as the
unit's copy so that no cycle of reset is lost, and the parsers and TX ports
held to their sides. The anchor plan (`flow/anchor_plan.py`) is the tool
for the second; its run on 6fcfc07 did not start (below).

## Same-commit checks

| Check | Commit | Figure |
|---|---|---|
| `make fullrate`, 10 ms a run | f75031f (the RTL of d56926e with the response FIFO check) | 5 passed, 0 failed: 8.9286 Mpps in and out, worst minimum-frame latency 2,432 ns, SRAM 82.17 M record words/s and 85.33 M bus cycles/s |
| `make fullrate`, 10 ms a run, clean checkout | 6fcfc07 | 5 passed, 0 failed, the same figures |
| four-state Icarus run (`make signoff`) | 6fcfc07 | 48,619 passed, 0 failed |
| line coverage of the CI cases (`make signoff`) | 6fcfc07 | 4,112 of 4,345 lines, 94.6% |
| `top_smoke` on the synthesized netlist (`make signoff`) | 6fcfc07 | 329 passed, 0 failed |
| top-level CI cases | d56926e and the merge of every cut | 42,215 passed, 0 failed |

The response FIFO check was seen to fire: with the FIFO cut to 2 entries
the 1 ms SRAM worst case stopped on it. With 8 entries it did not fire, so
the 16 entries leave a wide margin at the rates of that case.

## Failed and not run

- nextpnr 0.11 crashed with a segmentation fault right after "Packing
  constants" on the 6fcfc07 netlist for seeds 1 and 2 and for seed 3 with
  the anchor plan, twice each. Under gdb, which turns off address space
  randomisation, seed 1 placed and routed normally, so the seeds were run
  again with `setarch -R`. Those two were still in router1 (about 45,000
  arcs left at 630k iterations) when this record was written. Seeds 3 and 4
  of 6fcfc07, from a clean clone with `make release`, routed in 987k and
  997k iterations (table above); the crossing and I/O checks were not run
  on them.
- `make fullrate` ran on the working tree of f75031f, whose RTL is that of
  d56926e with one simulation check, not on a clean checkout of d56926e.
- Grade 7 was not run.

![placement](pnr_s8_ninth_placement.png)

Seed 3 of d56926e after routing, colours as in the seventh run.
