# Four-state run from every reset

The release asks for a short Icarus run that shows no unknown control output
after reset. The bench (`tb/tb_fourstate.sv`) drives the card at its pins in
four-state simulation and replays five top-level CI cases, each from power-up
as its own simulation. From the release of `rst_n` to the end of the case,
through every later reset, it samples every 2 ns and fails on any X on the
signals below. `make -C tests/top fourstate` (`tests/top/fourstate.sh`) runs
it, three cases at a time (`JOBS`), and `tests/top/fourstate_summary.py` sums
the cases.

## What is judged

| Group | Signals | Judged |
|---|---|---|
| control outputs | `rgmii_txc`, `rgmii_tx_ctl`, `phy_rst_n`, `mdc`, `irq_n`, `sram_clk`, `sram_ce_n`, `sram_we_n`, `sram_oe_n` | every sample |
| bidirectional pins | `mdio` (pulled up on the board, so it must be 0 or 1), `qspi_io` (0, 1 or released) | every sample |
| enables of the bidirectional pins | QSPI output enable, the two MDIO output enables, the 36 SRAM data float flags (`u_ctrl.dq_float_q`) | every sample |
| data pins | `rgmii_txd`, `sram_a` | every sample, although the PHY and SRAM sample them only under `tx_ctl` and `ce_n`, because the RTL keeps every pin known |
| data behind an enable | SRAM write data (`u_ctrl.dq_out_q`), QSPI and MDIO output data | while enabled |
| handshake nets of the core | the 176 nets of `qlb_core` (357 bits) whose names end in `_valid`, `_ready`, `_credit`, `_take` or `_taken`, listed from the elaborated netlist by `tests/top/gen_fourstate.py nets` | every sample |

The pin `sram_dq` itself is not judged, because the SRAM model drives it
unknown between its hold and output times, as the part does. Samples fall on
odd picoseconds, and every clock that drives a judged signal has even edges,
so no sample races an edge.

## Stimulus

`tests/top/gen_fourstate.py stimulus` turns each case of
`tests/top/fourstate.list` into plain lines that the bench reads with
`$fscanf`. Register writes go over QSPI as in CI (retried up to 400 times),
the 4,096 bucket table writes of `bring_up.inc` go by backdoor as in CI, and
frames go into six RGMII-ID sources whose odd ports run 125 ppm slow. Where a
case waits for the model to be quiet, the bench waits until every queued
frame has left its source and no frame has been at the pins for 10 us. A
reset that a case gives in burst mode is issued at once, without that wait,
so that it meets the frames still in the card. A board reset there first
waits 3.4 us, as long as a RESET_CTRL write takes. Each case ends with reads
of the RX and TX frame counters of every port. A step that the bench cannot
replay (MDIO frames, clock loss, `fill`, `scan`) stops the generator.

| Case | Resets after power-up | What the reset met |
|---|---|---|
| `top_reset_core` | core reset (RESET_CTRL bit 0) at 466.98 us | the second of three frames arriving on RX port 0, after the first and three on port 1, with no TX frame in the last microsecond |
| `top_reset_125` | clk_125 reset (RESET_CTRL bit 1) at 466.98 us | the second of three frames arriving on RX port 0, after the first and three on port 1, with no TX frame in the last microsecond |
| `top_reset_pin` | board reset (`rst_n`) at 467.02 us | the same frames, with TX port 2 and the SRAM active in the last microsecond |
| `top_tx_reset` | clk_125 reset at 466.98 us | the first of four 1,064-byte frames for port 2 arriving on RX port 0 |
| `top_smoke` | none | an ISSUE_NEW, client frames to port 2 and a server frame to port 0 |

The bench checks that every reset given in burst mode met traffic, and the
summary fails unless the run as a whole judged a window after each kind of
reset, wrote and read SRAM records, took reports, sent generated frames,
requested decryptions and sent frames out of two TX ports.

## Compile time

The old script took about 40 minutes at a release, most of it in the Icarus
compile. `perf` on `ivl` showed 65% of its time in `dll_target::find_signal`
and 34% in `strcmp`: Icarus finds each signal by a linear search of its
scope, and `read_slang` had flattened the core into one module of 51,735
signals. With `--keep-hierarchy` the largest module has 3,093 signals.

| Step, quiet machine, the old bench | Flattened | Hierarchy kept |
|---|---|---|
| yosys elaboration | 9 s, 12.9 MB of Verilog | 12 s, 7.1 MB, 1,850 modules |
| iverilog | 131 s | 4 s |
| vvp, the old bench | 25 s, 48,619 passed | 29 s, 48,619 passed |

The old bench gives the same tally on both netlists. `read_slang` calls the
option experimental. The two netlists were compared only through that run.

## Results

`bash tests/top/fourstate.sh` on a clean tree of 5bab3e1, three cases at a
time beside other work (load 4 to 6 on 15 cores): 23 minutes 37 s of wall
time, of which 1,404 s for the five simulations.

```
core reset (RESET_CTRL bit 0) at 466.980 us: RX frames 000001, TX active 000000, SRAM active 0
clk_125 reset (RESET_CTRL bit 1) at 466.980 us: RX frames 000001, TX active 000000, SRAM active 0
board reset (rst_n) at 467.020 us: RX frames 000001, TX active 000100, SRAM active 1
top_reset_core: 99944734 passed, 0 failed, exit 0
top_reset_125: 99944734 passed, 0 failed, exit 0
top_reset_pin: 99329468 passed, 0 failed, exit 0
top_tx_reset: 102635683 passed, 0 failed, exit 0
top_smoke: 57129086 passed, 0 failed, exit 0
176 handshake nets of the core (357 bits)           420,492,336         0
windows judged: 5 after power-up, 1 after core reset, 2 after clk_125 reset, 1 after board reset
samples: 2,389,161, one every 2 ns
reached: 78 SRAM reads, 64 SRAM writes, 8 reports taken, 8 generated frames, 17 decryptions
TX frames by port: 1 0 15 0 0 0
458983715 passed, 0 failed
```

No signal was unknown at any sample. Every pin and enable was judged at
2,389,161 samples (4.78 ms of simulated time over nine reset windows), the
SRAM write data at 256 and the QSPI output data at 262,080. The tally counts
one judgement for each signal group at each sample, so it moves with the
length of the stimulus.

| | Before (a47a233 and earlier) | After (5bab3e1) |
|---|---|---|
| judged from | STATUS ready, 22 us after the release of `rst_n` | the release of `rst_n` |
| resets after power-up | none | core, two clk_125 and one board reset, each in mid-traffic |
| stimulus | one PORT_CFG write, one 64-byte frame into port 0 | five CI cases, 37 frames into ports 0 to 2 |
| SRAM, reports, TX frames | none | 78 reads and 64 writes, 8 reports and 8 acknowledgements, 16 frames out of ports 0 and 2 |
| judged | 21 signal groups on each clk_core edge, 48,619 judgements | 19 pin and enable groups and 176 nets every 2 ns, 458,983,715 judgements |
| wall time | 44 s with the kept hierarchy, about 40 minutes flattened under load | 24 minutes |

The same bench on the RTL of release 1.0 (`rtl/` of 4ded994 elaborated in
`build/`, with the cases and bench of 5bab3e1, by hand rather than through
the script) gives the same figures to the sample: 458,983,715 passed, 0
failed, in 24 minutes 40 s.

## Runs before the last

| Run | What was wrong | Result |
|---|---|---|
| top_reset_core and top_reset_125 in one simulation with a board reset between | 32 minutes for one simulation, and every TX frame left port 2 | no unknown in 999,788 samples |
| five cases, three at a time | the board reset came before the frames of top_reset_pin started, and `rgmii_txd` and `sram_a` were judged only under `tx_ctl` and `ce_n` | no unknown in 2,284,323 samples, 1,480 s |
| five cases, e67ab2e | a settle right after a frame was queued returned at once, because it looked only at busy sources, so the reset cases reset beside their first ISSUE_NEW, whose acknowledgement was lost (5 generated frames for 8 reports) | 439,180,451 passed, 0 failed, 26 minutes |

To see that the run finds a real defect, the reset of `we_n_q` in
`qlb_sram_ctrl` was removed in a copy of the RTL (not committed) and the
power-up alone was run on the bench of e67ab2e: `FAIL sram_we_n unknown at
1.001 us`, 2,054 unknown samples, until the core reset ends. `bash
tests/top/fourstate.sh plant`, which is in CI, forces `irq_n` unknown for
100 ns after the release and passes only if that alone fails the bench (50
unknown samples).

## What the run does not cover

- It checks no value against the model, because Icarus has no DPI.
- No MDIO frame, clock loss, RX reset, table fill or scanner step is
  replayed, so `mdc` and the MDIO data were judged only while idle.
- The SRAM model starts at zero, as in CI.
- An unknown shorter than 2 ns between two samples is not seen.
