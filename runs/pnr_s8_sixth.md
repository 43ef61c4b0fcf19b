# Full-size placements with EBR sites, grade 8

nextpnr prints no path until routing ends, and the routes of the boundary
netlist take more than four hours, so these runs read the placement itself.
`flow/dump_placement.py`, run by `--pre-route`, writes every cell's tile and
the placer's predicted delay of every net arc, and `scripts/place_paths.py`
walks that netlist from register to register with fixed cell delays (0.4 ns
a LUT, 0.4 ns clock to out, 3.5 ns for an EBR). Its sums track nextpnr's own
estimate (39.8 against 43.0 MHz for clk_core on seed 3, 45.5 against 49.4 on
the first EBR plan), so they rank the paths but are not sign-off figures. It
exits 1 on a dump with no clocked cell, which we tried once on an empty dump.

All runs are grade 8, `--placer static` unless noted, router1.

## What the baseline placement showed

On the netlist of 7436ad7 (the one in `runs/pnr_s8_fifth.md`), seed 3, the
worst clk_core paths were all inside units that the placer had spread over
half the die:

```
25.15 ns to u_core.u_route.bucket_mem0 ... (route stage, X29..X87, Y9..Y83)
22.24 ns to u_core.u_lookup.grant ...      (lookup, Y5..Y77)
21.04 ns to u_core.g_parser[3].u_parser ... from g_port[3].u_rx.running
19.76 ns to u_core.g_parser[1].u_parser ... parser 1 of the left side at X96
```

Each unit's EBRs lay on all four EBR rows (tile rows 22, 46, 70 and 82, 52
sites each, 189 of 208 used): the decryptors' 32 S-box ROMs from X4 to X114
over three rows, the table's 64 over three rows, the route stage's 9 over
three. The placer drags each unit's logic after its EBRs. The RX clocks'
worst paths were the write side of every async FIFO converting the read
pointer from Gray code through a chain of nine LUTs, one per bit, which the
whole design's synthesis builds although the FIFO alone synthesizes to four
levels.

## Changes

| Commit | Change |
|---|---|
| 0d1f0f3, 9e2d0dd | `flow/ebr_plan.py` gives every unit a run of neighbouring EBR sites before placement (record manager and route stage on row 22 under the SRAM pins, decryptors on row 46, table on row 70 and the middle of 82, host and steering on row 82, each port's FIFOs at the row ends beside its pins); the logic stays free. The FIFO converts the read pointer in two registered halves, at most five LUTs deep, which delays w_ready and w_afull by one write cycle |
| 126675c | a credit link of three between each RX port and its parser (below) |

Two other plans were placed on seed 3 of the 7436ad7 netlist: the
decryptors on row 82 and steering with the route stage on row 46
(`aes_low`), and the first plan with the heap placer. Against the plan we
kept (49.37 MHz clk_core, 76.81 clk_125, wirelength 680,969), `aes_low`
gave 49.08 and 64.29 MHz (706,032) and heap 45.56 and 52.78 MHz (738,051).

## Placer estimates

MHz, nextpnr's estimate after placement:

| Netlist | Run | clk_core (78.125) | clk_125 (125) | RX clocks below 125 | Wirelength |
|---|---|---|---|---|---|
| 7436ad7 | seed 3, no plan | 43.03 | 78.45 | 3 (110.9 lowest) | 803,765 |
| 7436ad7 | seed 1, no plan | 47.84 | 63.83 | 3 (106.8) | 776,247 |
| 7436ad7 | seed 3, EBR plan (first version) | 49.37 | 76.81 | 2 (61.0) | 680,969 |
| 9e2d0dd | seed 3, EBR plan | 39.06 | 86.90 | 1 (122.1) | 681,370 |
| 9e2d0dd | seed 1, EBR plan | 40.96 | 90.31 | 1 (113.8) | 677,464 |
| 9e2d0dd | seed 2, EBR plan | 40.96 | 85.52 | 1 (115.9) | 674,731 |
| 9e2d0dd | seed 4, EBR plan | 39.26 | 90.82 | 2 (109.7) | 685,276 |
| 126675c | seed 3, EBR plan | 42.03 | 92.65 | 4 (115.2) | 692,093 |
| 126675c | seed 1, EBR plan | 41.92 | 88.38 | 2 (115.2) | 702,891 |
| 126675c | seed 3, `steer_mid` | 47.90 | 66.90 | 2 (110.7) | 739,845 |
| 126675c | seed 1, `steer_mid` | 48.15 | 70.41 | 4 (94.8) | 721,435 |
| 828b64f | seed 3, EBR plan | 44.83 | 91.33 | 3 (104.1) | 700,171 |
| 828b64f | seed 1, EBR plan | 44.21 | 79.22 | 2 (101.4) | 704,521 |
| 828b64f | seed 2, EBR plan | 46.51 | 91.28 | 3 (105.3) | 707,508 |
| 828b64f | seed 4, EBR plan | 44.21 | 80.41 | 3 (113.5) | 714,845 |

126675c adds the RX link below, and 828b64f, the landing RTL, also has the
fixes of the report-burst hang (four credits on the frame generator's cell
link, a shorter parser report loop). The EBR plan cuts the wirelength by
about 12% and lifts clk_125 from 62.9-78.5 to 79-93 MHz. It leaves clk_core
where it was, 44.2 to 46.5 MHz on the landing RTL against 43.0 to 48.5
without it, and two or three RX clocks still miss by up to 24 MHz on every
seed. The first EBR plan gave 49.37 MHz on seed 3 of 7436ad7, but its runs
and the later ones differ in both the plan (the TX FIFOs of ports 3 and 4
moved to row 22 beside their pins) and the netlist, so the cause of the
later 39 to 42 MHz was not separated. On every seed of 9e2d0dd the worst
clk_core paths are the same three kinds:

```
27.94 ns to u_core.u_record.u_core.slot_state[0] LSR, from u_core.u_rst_record at X109Y67
23.54 ns to u_core.g_parser[2].u_parser.dcid CE, from g_port[2].u_rx.running at X13Y91
18.45 ns to u_core.u_lookup.grant, from u_core.g_desc_link[5] buffer
```

The second kind is the interface between an RX port and its parser: the
parser's ready went into the FIFO's fetch and the FIFO's valid into the
parser's captures within one cycle, the one valid and ready pair between
two units that had no credit link. The port sits by its pins and the parser
wherever the placer puts it, so 126675c puts a link of three credits there.
The flush travels as a marked entry behind the words, which keeps its order
against them. The first kind is the record manager's synchronous reset,
which enters its decision logic through LUTs, from a reset copy that the
placer puts among the links and the configuration node that share it.

## The landing RTL

On the four seeds of 828b64f the RX port to parser paths are gone from the
top of the list, and every worst clk_core path runs inside one unit that the
placer has spread over much of the die, most of them from a reset copy:

```
23.83 ns to u_core.u_record.u_core.q_head CE, from u_core.u_rst_record at X60Y60 (seed 3)
22.18 ns to u_core.g_parser[2].u_parser.udp_word LSR, from its reset copy at X32Y59
19.36 ns to u_core.g_parser[4].u_parser.dcid CE, parser 4 from X95Y74 to X44Y18
20.29 ns to u_core.u_route.h_crc LSR, from u_core.u_rst_route at X6Y53 (seed 1)
```

The record manager and the parsers use their synchronous reset inside
their control logic, so the reset copy starts a path of four to six LUTs,
and the copy sits at the middle of a unit that spans 40 or more rows. A
parser connects its port at the die edge, steering's cell memory on row
82 and the lookup in the upper middle, and the placer stretches it over all
three. Out of context the same units reach 118 MHz (record core) and 123 to
141 MHz (parser), so the loss is placement, not logic depth.

A fourth floorplan attempt held only the parsers and ports to the left and
right thirds of the die (`QLB_FLOORPLAN=sides`, regions 2..47 and 80..124,
fabric cells only, with the EBR plan) on seeds 3 and 1 of 828b64f. The
static placer reached 10% overlap and then stayed in its strict
legalisation of 81,540 cells for over 40 minutes on both seeds, when they were stopped, as the
per-unit regions did in the run record "Placement with and without the
floorplan", so it gave no estimate.

## Routing

Router1 on seeds 3 and 1 of 7436ad7 (no EBR plan) was stopped after
9,587 s and 9,556 s with 88,506 and 72,524 of 301,935 arcs left. Seed 1
had slowed from 9 to 3.4 arcs a second, so it would have needed about six
more hours. Router2 on seed 3 did not converge: its overused wires rose
from 56,453 at iteration 6 to 73,740 at iteration 10, and it was stopped.
The EBR plan routes faster: after about 2,900 s the four seeds of 828b64f
had 81,563 to 93,925 arcs left (seed 3: 89,435 at 2,923 s), where the seeds
of 7436ad7 without the plan had 123,912 (seed 3, 2,953 s) and 121,228
(seed 1, 2,863 s). At the last reading before the landing, after 4,400 to
4,770 s, the four had 64,014 to 72,657 arcs left, at 5 to 11 arcs a second,
so none would have finished within the session. The run before the boundary
change routed seed 3 in 4,920 s; the landing netlist has 45,657 LUT4,
2,598 carry cells, 1,149 DPR16X4 and 53,381 flip-flops against 43,741,
2,461, 718 and 37,292, and its routes take longer than a working
session, so no routed figure, critical path, hold figure, crossing check,
I/O register check or bitstream of it exists.

## Picture

`runs/pnr_s8_sixth_placement.png` is seed 3 of 828b64f, drawn from the
placement before routing: table red, decryptors orange, record manager
blue, steering green, route stage dark green, host purple, lookup yellow,
parsers cyan, ports grey. The parsers' cyan lies in bands across the whole
width between rows 10 and 70.

## Not run

No run was routed to the end. The crossing check, the I/O register check
and `scripts/pnr_summary.py` need a routed log and were not run. The
`steer_mid` plan was placed on two seeds only, and the `sides` plan did not
place.
