# Pins, clocks and resets

All runs on nextpnr-ecp5 0.11, yosys 0.69, grade 8, from
`tests/unit/pins/run_tests.sh`, which ended with `16 passed, 0 failed` when
this record was first written and with `22 passed, 0 failed` at 6287b67,
after the receive delay checks were added. The outputs are in `build/pins/`.

## qlb_clock_reset out of context

```
yosys -p "read_slang <yosys datdir>/ecp5/cells_bb.v rtl/common/qlb_sync.sv \
  rtl/common/qlb_reset_sync.sv rtl/top/qlb_clock_reset.sv --top qlb_clock_reset; \
  synth_ecp5 -top qlb_clock_reset -json build/pins/clock_reset.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json build/pins/clock_reset.json --sdc tests/unit/pins/clock_reset_ooc.sdc
```

The SDC constrains only the reference, at 33.3 MHz, and nextpnr derives the
PLL outputs from it, so clk_125 is timed at 166.7 MHz and clk_core at
104.2 MHz. nextpnr notes that the derived VCO (833 MHz) is then outside its
400 to 800 MHz range, which only matters for this timing run.

```
Info: Max frequency for clock   'osc_25': 896.06 MHz (PASS at 33.33 MHz)
Info: Max frequency for clock 'clk_core': 1282.05 MHz (PASS at 104.17 MHz)
Info: Max frequency for clock  'clk_125': 1406.47 MHz (PASS at 166.67 MHz)
```

| Clock | Fmax (MHz) | LUT4 | FF | EBR | PLL |
|---|---|---|---|---|---|
| osc_25 (clk_mgmt) | 896 | 3 (total) | 11 (total) | 0 | 1 |
| clk_core | 1282 | | | | |
| clk_125 | 1406 | | | | |

The module is three reset synchronizers and a lock synchronizer, so every
path is one flop to the next. What limits it at the top level is the fanout of
`rst_125` and `rst_core`, below.

## I/O ring on the LPF

`tests/unit/pins/pin_ring.sv` has the ports of `qlb_top` and I/O cells of
the kinds that the units use: DELAYG (50 taps) and IDDRX1F on every RGMII
input, ODDRX1F on every RGMII output and on `sram_clk`, and output, tristate
and input registers in the I/O cells of the SRAM pins. It is placed and routed
on `constraints/qlb_top.lpf` and packed by ecppack. The ring instantiates its
own cells and none of the RTL's, so what it shows is that the pin plan, the
PLL and these cells place, route and pack on the LPF. It does not show what
the RTL puts on a pin.

```
Info:          TRELLIS_IO:     149/    365    40%
Info:                DCCA:       9/     56    16%
Info:             EHXPLLL:       1/      4    25%
Info:             IOLOGIC:      66/    224    29%
Info:            SIOLOGIC:      58/    141    41%
Info: Max frequency for clock                    '$glbnet$clk_125': 159.92 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[5]$TRELLIS_IO_IN': 247.95 MHz (PASS at 125.00 MHz)
```

Every LPF constraint was applied (no "does not exist" or "ignoring" line),
and the PLL sits at the upper-left corner on its dedicated input. In the
ring's own tile configuration all 30 receive inputs carry `DEL_VALUE 0110010`
(50 taps), which `scripts/check_rx_delay.py` now reads for each of them
(`30 passed, 0 failed`).

| Run | clk_125 | Cause | Fix |
|---|---|---|---|
| first | 109.8 MHz, fail | one counter fanned out to all 30 TX cells, 6.4 ns of route | a counter per port (test design only) |
| second | 98.4 MHz, fail | `rst_125` from the synchronizer to a TX MAC on the far side, 5.8 ns of route | one local reset register per clk_125 unit |
| third | 153.2 MHz, pass | | |
| with DELAYG | 159.9 MHz, pass | | |

The second row is the finding that matters for the units. `rst_125` crosses
the die from the PLL corner, so every clk_125 unit must register it once near
its own logic. Yosys merged our six identical local registers into one, which
still passed here but will not in the full design, so the copies need `keep`.

The `DEL_VALUE` figure above was measured on the ring and not on the card.
Until 1284a1d the RTL's DDR input cell (`qlb_ddr_in`) fed the pin straight
into its IDDRX1F, so no full-size run of the design before that commit has a
delay on any receive input, release 1.0 (4ded994) included. The card's own
figure comes from the routed run of 9935aa7 (release 1.1, committed seed 3),
where both checks pass on all 30 receive inputs: 196 I/O register checks and
30 receive delay checks passed, 0 failed (`runs/pnr_s8_twelfth.md`). The ring
is now also routed with `RX_DELAY_TAPS = 0`, and both checks must fail on
that copy:

| Ring | check_iologic.py | check_rx_delay.py |
|---|---|---|
| DELAYG of 50 taps on every RXD and RX_CTL pin | 196 passed, 0 failed | 30 passed, 0 failed |
| pins straight into the IDDRX1F | 166 passed, 30 failed | 0 passed, 30 failed (netlist delay 0, DEL_VALUE 0000000) |

## Faults found on the way

- nextpnr-ecp5 0.11 aborts (a `std::length_error`, once a segmentation fault
  in "Packing constants") on a one-pin design (not kept) in which an
  instantiated `TRELLIS_FF` with `syn_useioff` and `GSR("DISABLED")` drives a
  pad's tristate input, or an output-only pad, with CE tied to 1'b1. LSR tied
  to 1'b0 alone is fine, and so is the same FF on a bidirectional pad's data
  output. Leaving CE unconnected avoids the abort. The SRAM controller's
  tristate registers (CE tied, GSR enabled) pack without it in the full
  design, so the trigger is narrower than CE alone.
- Trellis programs DRIVE only on 3.3 V banks. nextpnr warned on every 2.5 V
  output, so the generator no longer writes DRIVE there and the check refuses
  it.
- A FREQUENCY NET that names no net is only a warning in nextpnr. The check
  holds the names against the netlist, and the ring run fails on the warning.

## Checks seen to fail

`tests/unit/pins/test_check_pins.py` runs `check_pins.py` on fourteen broken
copies of the LPF, a netlist with an extra port, a netlist without `clk_core`,
a missing LPF and a missing database. Each fails with a non-zero exit on its
own rule (`21 passed, 0 failed`). The first version of the clock and reset
testbench reported `14 passed, 10 failed` (time-0 X on the resets, and
cycle counts taken before the non-blocking update), which led to the model
running its outputs during acquisition. With nextpnr-ecp5 removed from PATH
the test script reports `7 passed, 9 failed` and exits 1.

## Integrated top level

The tree's `qlb_top` was synthesized as it stood (yosys `cells_bb.v` in place
of `flow/ecp5_blackbox.sv`, which clashed with a second `TRELLIS_IO` in
`rtl/record/qlb_ecp5_cells.sv`) and packed on the LPF with
`nextpnr-ecp5 ... --lpf constraints/qlb_top.lpf --pack-only`.
`check_pins.py --json` on that netlist gives `16 passed, 0 failed`, and
nextpnr applies every constraint without a warning.

```
Info: constraining clock net 'clk_core' to 78.12 MHz
Info: placed PLL 'u_clocks.u_pll' at bel 'X1/Y4/EHXPLL_UL'
Info:          TRELLIS_IO:     149/    365    40%
Info:                DCCA:      10/     56    17%
Info:             IOLOGIC:      66/    224    29%
Info:            SIOLOGIC:      58/    141    41%
```

## Not checked

- Place and route of the integrated design on this LPF. The pack showed the
  logic at 131% of the device's LUTs at that state of the tree.
- Global clock insertion, I/O register skew and PLL phase error are not in
  any database here, and the budgets in `doc/io_timing.rst` assume them.
- No board and no data sheet, so nothing is measured.
