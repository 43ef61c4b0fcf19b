# SRAM controller, out of context

`qlb_sram_ctrl` was placed and routed alone on grade 8 at 167 MHz, a third
above clk_125. Out of context there are no pins, so the behavioural branch of
the data pins is read (`-U SYNTHESIS`) and `tribuf -logic` turns the bus
into plain logic. The I/O cell packing was checked in a second run with real
pins.

```
read_slang -U SYNTHESIS rtl/common/qlb_pkg.sv rtl/record/qlb_sram_ctrl.sv --top qlb_sram_ctrl
attrmap -remove syn_useioff
hierarchy -top qlb_sram_ctrl; proc; tribuf -logic -formal
synth_ecp5 -top qlb_sram_ctrl -json build/sram/ooc.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/sram/ooc.json --out-of-context --freq 167
```

| Run | Fmax clk | LUT4 | FF | EBR |
|---|---|---|---|---|
| first version, priority encoder then 8:1 word mux | 166.09 MHz (fail) | 540 | 482 | 0 |
| one-hot word select, AND-OR data mux | 184.20 MHz | 534 | 505 | 0 |

```
Info: Max frequency for clock 'clk': 184.20 MHz (PASS at 167.00 MHz)
```

The first version decoded the lowest pending word of the command into an
index and then selected the write data with it, which put seven levels between
the command FIFO output and the first write data stage. We now form the
lowest pending word as a one-hot vector (`pending & ~(pending - 1)`) and use
it directly for the data select and the read tags. The limit is now the
`started`/`remaining` update, at about 5.4 ns.

## I/O cells

`tests/unit/record/sram_io_pack.sh` synthesizes the controller with a command
counter, locates the 58 SRAM pins in banks 0 and 1 and runs nextpnr at
125 MHz. Every SRAM register was packed:

```
Info: 	          TRELLIS_IO:      60/    365    16%
Info: 	            SIOLOGIC:      58/    141    41%
Info: IOLOGIC component u_ctrl.g_dq[0].u_float connected to PIO Bel X105/Y0/PIOA
Info: IOLOGIC component u_ctrl.a_q_TRELLIS_FF_Q connected to PIO Bel X78/Y0/PIOA
```

That is 18 address, 3 control and 36 data cells (output, output enable and
input register each) and the ODDR of the SRAM clock. nextpnr packs a
flip-flop into the I/O logic only when it carries `syn_useioff` and its Q
drives nothing but the buffer's I or T input (or its D comes only from the
buffer's O). Three things kept registers out at first, each found from the
packer's error:

- An inferred tristate gave the enable register an inverter before T, so the
  data pins instantiate `TRELLIS_IO` directly with a float register on T.
- Synthesis merged the 36 identical enable registers into one, so each pin has
  an instantiated `TRELLIS_FF` marked `keep`.
- The first read tag stage equalled the low address bits and was merged with
  the address registers, so the tags hold the word one-hot.

`read_slang` needs the two cells declared with their parameters, which
`rtl/record/qlb_ecp5_cells.sv` does under `SYNTHESIS`.

## Read latency

The address leaves its I/O register on clk_125 edge k and the SRAM samples it
on the inverted clock half a cycle later. Read data is taken by the DQ input
registers on edge k + CAPTURE_DELAY (3 by default) and by the fabric one edge
later. The testbench passes with the model's clock to output at 1.0 and
3.0 ns and fails, as it must, with CAPTURE_DELAY 2 or 4 or a clock to output
of 4.5 ns. Whether edge k + 3 holds on the board with the ODDR and trace
delays, or edge k + 4 with a DELAYG on DQ is needed, is for the interface
budget. Nothing here was checked against board delays.

## Address cleared between commands

Since the run above, the address register clears whenever no word is issued
(9a22e4e, d9f5c65), so the pins never show the command FIFO's unknown output.
We timed the controller again at b9bad44 with the same commands, on the
default seed and on `--seed 2`. The before row is the same flow run now on the
files of d5479ff. Its default seed gives the recorded 184.20 MHz.

| Run | Fmax clk, default seed (MHz) | seed 2 (MHz) | LUT4 (yosys) | TRELLIS_COMB | FF |
|---|---|---|---|---|---|
| before (d5479ff) | 184.20 | 192.34 | 526 | 540 | 505 |
| after (b9bad44) | 185.25 | 179.21 | 705 | 719 | 505 |

```
Info: Max frequency for clock 'clk': 185.25 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 179.21 MHz (PASS at 167.00 MHz)
clk-to-q  0.40  0.40 Source started_TRELLIS_FF_Q.Q
setup     0.00  5.58 Source data_stage1_TRELLIS_FF_Q_2.M
1.90 ns logic, 3.68 ns routing      (seed 2)
```

Both seeds pass 167 MHz. The limit is still the `started`/`remaining` word
select through the write data mux into the first data stage (5.40 and
5.58 ns). The controller grew by 179 LUT4. Only 21 of them come from the
clear. We synthesized a copy of the current file with the old one-line
address assignment put back in a block of its own, and it took 684 LUT4,
so the other 158 come from moving the assignment out of the data stage block
and not from any change of logic. The I/O packing run (last at d9f5c65) and
grade 7 were not run.

## Registered last-word test and split data select

On every full-size seed of 48685bf the SRAM controller's paths were among the
worst on clk_125 (8.4 to 9.2 ns routed). The last-word test decoded the
pending mask, a mux of `remaining` and the head's mask, and drove
`cmd_ready`, the command FIFO's `out_free` and from there the enable of its
313-bit output register and its EBR fetch. The write data took the lowest
pending word through an 8:1 AND-OR select in the issue cycle.

The record core now writes a `single` bit with each command, and the
controller registers at each issue the next word (one-hot and as an index),
whether it is the last and the words after it. A new head's last-word test
is its `single` bit, and the data select is split over the two data stages
by pairs of words (see the SRAM controller section of the microarchitecture
document). Nothing changes at the pins.

The controller alone was timed again, and a wrapper of the clk_125 side
of the record unit (`tests/unit/record/sram_ooc_top.sv`: reset synchronizers,
command and response FIFOs, controller) puts the FIFO's output enable into
the timed path. Both run with `tests/unit/record/sram_ooc.sh`: grade 8, static
placer and `-nowidelut` as in the full flow, seeds 1 to 3, clk_125 at
167 MHz and clk_core at 104 MHz. The before rows are the same script on the
files of 2117aa9, whose controller is that of 48685bf (205.30 and 220.56 MHz
in the tenth full-size record, with the default placer and wide LUTs).
Figures are nextpnr's after routing.

| Run | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|---|
| controller, before (2117aa9) | 213.72 | 214.92 | 194.86 | 309 | 504 | 0 |
| controller, registered last word (6fd7228) | 246.18 | 239.23 | 224.97 | 357 | 514 | 0 |
| controller, data select split (cd00f57) | 264.90 | 293.43 | 283.85 | 373 | 631 | 0 |
| wrapper clk_125, before (2117aa9) | 169.18 | 150.24 (fail) | 159.52 (fail) | 436 | 1,220 | 17 |
| wrapper clk_125, registered last word (6fd7228) | 183.59 | 180.80 | 185.25 | 483 | 1,231 | 17 |
| wrapper clk_125, data select split (cd00f57) | 185.87 | 188.86 | 186.92 | 489 | 1,348 | 17 |

Before, the wrapper's worst path ran from `started` through the word
select and the last-word test into the FIFO's output register enable, six
LUTs and 5.91 to 6.66 ns, 4.44 to 5.36 ns of it routing:

```
Info:   clk-to-q  0.40  0.40 Source u_ctrl.started_TRELLIS_FF_Q.Q
Info:    routing  1.49  4.96 Net u_cmd_fifo.fetch_LUT4_Z_C[3] (52,43) -> (68,47)
Info:    routing  1.51  6.66 Net u_cmd_fifo.ram_valid_LUT4_A_Z (68,47) -> (49,44)
Info:      setup  0.00  6.66 Source u_cmd_fifo.r_data_TRELLIS_FF_Q_61.CE
```

Now it is the EBR's clock to output into that register on all three seeds
(5.30 to 5.38 ns), which no logic change shortens:

```
Info:   clk-to-q  4.26  4.26 Source u_cmd_fifo.g_block.mem.0.0.DOB12
Info:    routing  1.03  5.30 Net u_cmd_fifo.ram_q[30] (73,46) -> (72,47)
```

The enable of the output register is now four LUTs from the reset
synchronizer (the OR of the two resets, `issue`, `out_free` and the enable
itself) and three from the controller's registers, and the controller's
own worst path is the next last-word flag decoded from `later` (3.78 ns,
four LUTs, seed 1). The FIFO's fetch still compares `rbin` with the
synchronized write pointer, four LUTs from `rbin` to the EBR enable.

The whole record unit (`sram_ooc.sh unit`, the core included, its ODDR replaced
by a register) shows the same change on clk_125. Its clk_core figure is set on
every seed by the record core's known path from the wide queue EBR through
the key compare into `key_ok`, or by the slot value write, and not by the
`single` bit. That bit reaches its EBR input in 8.9 to 9.4 ns by the stand-in
figures of `scripts/place_paths.py` on the routed arcs, against 11.4 to
11.9 ns for the worst clk_core path of the same runs.

| Run | clk_125 seeds 1, 2, 3 (MHz) | clk_core seeds 1, 2, 3 (MHz) | TRELLIS_COMB | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| record unit, before (2117aa9) | 127.67, 136.50, 117.98 | 96.40, 97.36, 102.18 | 4,974 | 2,923 | 39 |
| record unit, after (cd00f57) | 151.15, 157.65, 164.26 | 95.68, 92.87, 94.16 | 5,162 | 3,048 | 39 |

Before, the unit's clk_125 limit was again `started` into the FIFO's EBR or
output register enable (7.33 to 8.48 ns). Now seed 1 is the reset OR through
`issue` and `out_free` into that enable (6.62 ns, 5.50 ns of it routing),
seed 2 the decode of a new head's mask into `next_word` (6.34 ns, seven
LUTs) and seed 3 the EBR into the output register (6.09 ns). That decode
can be built in three LUTs, but synthesis mapped it in seven here. A `keep`
on `pending`, tried to hold the data select's structure, cost 13 and 11 MHz
on seeds 1 and 2 of the wrapper and was dropped.

The new controller was compared with the one of 2117aa9 at every pin,
`cmd_ready` and `resp_data` in two harnesses that are not kept in the
repository: a yosys `sat` proof over 24 cycles for any input, from all
registers zero and reset in the first cycle (the `single` bit taken from the
mask), and 2 million cycles of random
commands in Icarus, with a FIFO-like head and with inputs that change every
cycle. Neither found a difference, and both caught a fault planted in the
new file. The record unit checks passed with the pack run (58 of 58 SRAM
registers in SIOLOGIC), as did the 45 top-level CI cases (47,042 checks).
Whole-design synthesis gives 44,809 LUT4, 44,558 flip-flops and 189 EBRs,
the same EBR count as before, and the netlist packs with no tied I/O
register CE. No full-size place and route was run with these changes, and
grade 7 was not run.
