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
