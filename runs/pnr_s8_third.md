# Third full-size place and route, grade 8

The second run pointed at two wide paths, so we narrowed both: cells now go
to steering a 128-bit quarter at a time (5f83f45), and the host reads
reports and neighbour requests from each parser's LUT RAM a 64-bit block at
a time (bc2eaf9). The whole design of bc2eaf9 was synthesized with
`make synth` and placed and routed with `make pnr SPEED=8 SEED=1`, the
project's command:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/qlb_top.json \
  --lpf constraints/qlb_top.lpf --seed 1 --placer static --report report.json \
  --detailed-timing-report --write placed.json --textcfg qlb_top.config --log nextpnr.log
```

Beside it ran the same placement with `--router router2 --router2-heatmap`,
and a `--no-route` run of the same seed for the picture (its placement log is
the same line for line).

## Utilization

Synthesis gave 47,788 LUT4 (52,772 in the second run), 2,656 carry cells,
945 LUT RAM cells, 43,330 FF and 161 EBRs. No DSP is used.

```
Info:           TRELLIS_IO:     149/    365    40%
Info:               DP16KD:     161/    208    77%
Info:           TRELLIS_FF:   43201/  83640    51%
Info:         TRELLIS_COMB:   60868/  83640    72%
Info:         TRELLIS_RAMW:     945/  10455     9%
```

## Clocks after placement

| Clock | Estimate (MHz) | Target (MHz) |
|---|---|---|
| clk_core | 43.41 | 78.125 |
| clk_125 | 52.90 | 125 |
| rgmii_rxc[0] to [5] | 177.0, 128.4, 167.1, 142.7, 125.3, 122.2 | 125 |
| osc_25 (clk_mgmt) | 115.2 | 25 |

## Routing

| Run | Second run (9741d73) | Cell quarters only (5f83f45) | Both paths narrowed (bc2eaf9) |
|---|---|---|---|
| router2, overused wires after iterations 1 to 4 | 123,664, 90,767, 76,709, 71,176 | 110,412, 76,631, 59,234, 51,781 | 101,704, 65,901, 47,034, 37,030 |
| router2, best | 70,375 (iteration 5), then rising | 48,323 (iteration 6), then rising | 27,079 (iteration 9), falling by under 1% an iteration |
| router1, arcs left | 200,894 after 913 s | 210,329 after 484 s | 186,659 after 841 s |

Neither router had finished when we stopped them, so this run, too,
gives no routed clock figure, no hold check and no bitstream. Router2 went on
falling (32,080, 28,593, 27,561, 27,194 and 27,079 overused wires after
iterations 5 to 9), where in the second run it turned back up after
iteration 5, but by iteration 9 it gained under 1% an iteration, so it was
flattening out far from a legal routing.

![placement](pnr_s8_third_placement.png)

Colours: table red, decryptors orange, record manager and SRAM controller
blue, parsers teal, host purple, steering green, route stage dark green,
lookup yellow, ports and clocks grey.

## What limits it

Each narrowed path took a share of the overuse away, so the congestion was
where the heat map put it. The nets that take the most overused wires in
router2's seventh iteration are now `rst_core` (295), the CID table's bypass
network (`u_table.fwd_fetch...` 294, `u_table.v1` 216, `u_table.fetched...`
and `u_table.fwd_late`), the table entry count enable (165), the route
stage's `a_valid` and `a_done` and the lookup join's `join_pop`. The host
selects and steering's `write_sel` no longer appear among them.

## Next run

1. The clk_125 estimate (52.9 MHz) stays far below the TX port and SRAM
   controller figures out of context, so its worst paths cross the die. A
   routed report names them.
2. `rst_core` still fans out to most registers of the core through general
   routing. Resets that only clear data can go, and the rest can be taken
   from a reset synchronizer per unit.
3. The CID table's bypass network is the densest logic left. Its forwarding
   selects can be duplicated per bank.
4. The parsers (8,832 LUT4 against 7,200) and the host unit (9,580 against
   3,500) remain the largest overruns against the customer's estimate.

Hold, the clock-crossing bounds, the I/O register check on the routed
netlist and the bitstream wait for a routed result.
