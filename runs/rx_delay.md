# RGMII receive delay

The RGMII receive budget (I/O timing, RGMII receive) needs a DELAYG of 50
taps between the pad and the IDDRX1F on every RXD and RX_CTL pin, and misses
hold by 0.947 ns (grade 8) and 0.998 ns (grade 7) without it. Up to 170353f
the DDR input cell `qlb_ddr_in` fed the pin straight into its IDDRX1F, so the
card had no delay cell on any receive input. Only the I/O ring of the pins
unit test had one, and the figure in `runs/pins.md` that all 30 receive
inputs carry `DEL_VALUE 0110010` was taken on that ring. The I/O-logic check
took any I/O logic in `IDDRX1_ODDRX1` mode as a register for every use of its
pad and did not read the delay, and simulation has no pin delays, so nothing
caught it.

## Fix

`qlb_ddr_in` takes `DELAY_TAPS` and places a `USER_DEFINED` DELAYG on the pad
when it is not zero, and `qlb_rx_port` sets 50 on its four data pins and its
control pin (1284a1d). No other input uses `qlb_ddr_in`. nextpnr-ecp5 0.11
packs the DELAYG into the pad's I/O logic with the IDDRX1F and writes the
taps into the `IOLOGIC<x>.DELAY.DEL_VALUE` word of the I/O logic tile, the
PICL0 or PICR0 tile of the pad's row for PIO A and B and the tile two rows
down (PICL2, PICR2 or MIB_CIB_LR) for C and D.

`scripts/check_rx_delay.py` reads the routed netlist and the `--textcfg`
output. For every RXD and RX_CTL port, and every such port that the LPF
locates, it wants an I/O logic cell at the pad in DDR mode with its IDDR
outputs wired, 50 taps in the netlist, and `DEL_VALUE 0110010` with
`MODE IDDRX1_ODDRX1` in that tile. The release report runs it on the
committed seed (6287b67). `check_iologic.py` now counts a DDR cell only for
the side that is wired and wants 50 taps on the receive inputs and none on
any other input.

## Runs

Whole-design synthesis (`make synth`, 1284a1d) gives 30 DELAYG cells, all
`USER_DEFINED` with 50 taps, on the 24 `rgmii_rxd` and 6 `rgmii_rx_ctl`
bits, beside 30 IDDRX1F. The unit runs below were made on 6287b67, and the
"before" column on the same tree with `qlb_rx_port.sv` of 170353f put back.
On 6287b67 `make -C tests/top ci` gives 47,042 passed, 0 failed and
`make lint` is clean.

| Run | Before | After |
|---|---|---|
| `tests/unit/mac/rx_pins.sh`, one RX port routed on the pins of port 0 | 1 passed, 1 failed (check 0 passed, 5 failed) | 2 passed, 0 failed (check 5 passed) |
| `tests/unit/signoff/run.sh` | 49 passed, 2 failed (`iologic_port_pair`, `rx_delay_port_pair`) | 51 passed, 0 failed |
| `tests/unit/mac/run.sh` | | 5 passed, 0 failed |
| `tests/unit/pins/run_tests.sh` | | 22 passed, 0 failed |
| `tests/top/cells/run.sh rx_port`, netlist against RTL | | 1 passed, 0 failed (64,965 cycles compared) |
| `tests/unit/mac/ooc.sh qlb_rx_port`, seeds 1 to 3 | | clk 177.18, 181.95, 194.63 MHz, rgmii_rxc 224.22, 214.36, 217.39 MHz (target 167) |

```
| rgmii_rx_ctl | X0/Y38/PIOC | MIB_R40C0:PICL2_DQS1 | FAIL netlist delay 0; bitstream DEL_VALUE 0000000 |
| rgmii_rx_ctl | X0/Y38/PIOC | MIB_R40C0:PICL2_DQS1 | pass 50 taps |
```

## The card before the fix

A full-size routed run of 170353f on seed 3 (`make pnr SPEED=8`, the
committed seed) met every clock with no hold violation in nextpnr, which does
not time the pin paths, and packed into a bitstream. On its `placed.json` and
`qlb_top.config` both checks fail on all 30 receive inputs, while the
I/O-logic check as it stood at 170353f passes the same netlist:

| Check on the 170353f run, seed 3 | Result |
|---|---|
| `check_iologic.py` of 170353f | 196 passed, 0 failed |
| `check_iologic.py` of 6287b67 | 166 passed, 30 failed (delay 0 taps, wanted 50) |
| `check_rx_delay.py` of 6287b67 | 0 passed, 30 failed |
| `release_report.py` of 6287b67, this seed alone | receive delay row FAIL, 0 passed, 30 failed |

```
| rgmii_rxd[23] | X126/Y83/PIOB | MIB_R83C126:PICR0 | FAIL netlist delay 0; bitstream DEL_VALUE 0000000 |
0 passed, 30 failed
```

`make pack` of 1284a1d packs the 30 DELAYG cells into the same 66 IOLOGIC
sites as before, one on each receive pad, with SIOLOGIC at 58 of 141.

## Failing inputs of the checks

The sign-off test builds the two-clock test design with and without the
delay, and feeds the check a configuration without the `DEL_VALUE` words,
one with an unparsed line, an LPF with a receive pin that the netlist lacks,
and a pattern that matches no port. Each of these fails on its own message.
The ring table in `runs/pins.md` shows both checks on the full pin plan.

## Not checked

- The card's routed image with the delay. 1284a1d was not placed and routed
  at full size here, because those runs belong to the release flow.
- The delay itself is not simulated, and the margins rest on the assumed
  clock insertion and tap figures of the I/O timing budget.
