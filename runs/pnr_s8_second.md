# Second full-size place and route, grade 8

After the S-boxes moved into EBR and the host unit was cut, the whole design
was synthesized with `make synth` and placed and routed with the project's
command on the committed seed. The netlist of commit 9741d73 is the one these
runs used (the same file, by its MD5 sum).

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/synth/qlb_top.json \
  --lpf constraints/qlb_top.lpf --seed 1 --placer static --report report.json \
  --detailed-timing-report --write placed.json --textcfg qlb_top.config --log nextpnr.log
```

It placed in 8 minutes, but it did not route in the session, so again no
clock figure after routing, no hold check and no bitstream exist. The design
is smaller than in the first run, but still too congested for either router.

## Utilization

Synthesis gave 52,772 LUT4 (61,514 in the first run), 2,641 carry cells,
849 LUT RAM cells, 47,225 FF and 161 EBRs (129).

```
Info:           TRELLIS_IO:     149/    365    40%
Info:               DP16KD:     161/    208    77%
Info:           TRELLIS_FF:   47096/  83640    56%
Info:         TRELLIS_COMB:   65218/  83640    77%
Info:         TRELLIS_RAMW:     849/  10455     8%
```

No DSP is used.

## Clocks after placement

These are nextpnr's estimates after placement, not routed figures.

| Clock | Estimate (MHz) | Target (MHz) |
|---|---|---|
| clk_core | 36.00 | 78.125 |
| clk_125 | 47.58 | 125 |
| rgmii_rxc[0] to [5] | 106.8, 125.1, 174.0, 150.9, 101.6, 127.4 | 125 |
| osc_25 (clk_mgmt) | 104.1 | 25 |

## Routing

We ran the committed command and three variants of it side by side on the
same netlist. Each variant has a reason given by the first run or by the
heat map below, and none routed.

| Run | Why | Arcs left (router1) or overused wires (router2) |
|---|---|---|
| committed command, router1 | the project flow | 309,479 at the start, 200,894 after 913 s, 164,350 after 2,724 s, 143,276 after 5,449 s, 132,683 after 8,238 s |
| `--no-tmdriv` | congestion, not timing, decides whether it routes, and wire-length-driven placement uses less wire | 179,615 after 939 s, 166,921 after 2,747 s, 160,354 after 4,599 s |
| `--placer heap` | the static placer was chosen on a smaller design | 274,551 after 1,021 s |
| synthesis without `-nowidelut` | wide muxes would pack into the slice muxes (5,456 PFUMX, 170 L6MUX21, LUT4 count unchanged) | 201,013 after 910 s, 163,517 after 2,722 s, 158,257 after 3,103 s |
| `--router router2` | the first run's router2 | 123,664, 90,767, 76,709, 71,176, 70,375, 72,572, 76,288, 81,682 overused wires after iterations 1 to 8 |

Router1 was removing about 4 arcs a second and slowing when we stopped it
after 8,238 s, so it would have needed many more hours. Router2 stops improving after five iterations and
then gets worse, as in the first run.

## What limits it

`--router2-heatmap` on the router2 run gives the congestion by tile and by
net. The worst tiles lie in the middle and on the right of the die, where the
host unit (purple) meets the six parsers (teal). The nets that take the most
overused wires are high-fanout selects of wide multiplexers:

| Net | Overused wires it uses (iteration 3) |
|---|---|
| `u_core.u_steer.write_sel[1]` | 630 |
| `u_core.u_lookup.pick_fire...` | 627 |
| `rst_core` | 619 |
| `u_core.u_host.copy_select[0]` to `[5]` | 516 to 588 each |

Counting the nets of the placed netlist between units shows the same
interfaces. The parsers send the host 4,396 signals (six copies of the
611-bit report and the neighbour request fields), which the host selects with
a one-hot six-way mux of 708 bits. Seven writers present whole 512-bit cells
to steering's cell write mux. The parsers send the lookup arbiter 1,708
signals and the register file sends 1,077 configuration signals back.

| From | To | Signals |
|---|---|---|
| parsers | host | 4,396 |
| parsers | lookup | 1,708 |
| host | parsers | 1,077 |
| steering | MACs | 821 |
| parsers | steering | 798 |
| lookup | route stage | 759 |

![placement](pnr_s8_second_placement.png)

The picture shows the placement of the committed command. Colours: table
red, decryptors orange, record manager and SRAM controller blue, parsers
teal, host purple, steering green, route stage dark green, lookup yellow,
ports and clocks grey.

## Next run

1. Narrow the report path: each parser keeps its report payload in a small
   LUT RAM and the host reads it a 64-bit block a cycle, so the 4,396 signals
   and the 708-bit mux become about 1,500 signals and a 64-bit mux.
2. Narrow the cell write path to a 128-bit quarter a cycle, which the buffer
   already has as its write width, so the 512-bit eight-way mux becomes a
   128-bit one.
3. Take `rst_core` off the data path of registers that do not need it, and
   duplicate the selects that still fan out to hundreds of LUTs.
4. Then place and route again on the committed seed.

The clk_125 estimate (47.6 MHz) is far below the TX port (172 MHz) and SRAM
controller (184 MHz) out-of-context figures, so its worst paths must cross
the die, most likely between the FIFO memories, placed among the core logic,
and the pins. nextpnr 0.11 prints those paths only after routing, so this is
unconfirmed.

Nothing else was checked on this run: hold, the clock-crossing bounds, the
I/O register check on the routed netlist and the bitstream all wait for a
routed result.
