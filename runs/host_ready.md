# Host ready after the register sweep, and irq_n in reset

Two faults of the register port, both seen from the board controller. First, `irq_n`
took 1 on `rst_mgmt`, so the pin showed the card ready for the whole of a board reset,
while `phy_rst_n` was low and the core was held, and fell only after `rst_n` rose.
Second, the core raised ready at the end of the table's 1,024-cycle sweep, but the host
register file clears the server, MAC, neighbour and bucket tables in a sweep of 4,096
cycles and holds every table write until it ends. A BUCKET write sent as soon as `irq_n`
rose was queued (0xA5) and then sat at the head of the bridge FIFO for about 3,000
cycles. The reads behind it ran out their 16 wait cycles and answered 0x5A.

We fixed both in the host. `irq_n` now resets to 0. Because `rst_mgmt` is asserted
asynchronously, the pin falls at the first `clk_mgmt` edge after `rst_n` falls. The
register file registers its own ready as the core's ready with its sweep over, and the
bridge takes that ready (and so do STATUS bit 0 and `irq_n`). No request is accepted
before both sweeps are over, so a table write can no longer be held behind the sweep.
Shortening the sweep to 1,024 cycles would need four bucket writes a cycle into both
copies in the route stage and into the read-back copy, which means rebuilding those
EBRs and the route stage's read path. The wait costs 3,072 core cycles (39 us) of
bring-up after each core reset.

The scanner race cases `murphi_sibling_scan` and `murphi_retire_scan` stop the scanner
with their first register write. With ready later the scanner got about three buckets
further before that write and passed the first race records, so no decision fell in
either window. Their records now start at bucket 5 instead of 2, and they close the same
windows as before (8 and 17).

## Results

| Run | Before (170353f) | After (7188c3d) |
|---|---|---|
| `tests/unit/host/run.sh`, tb_host | 1,728 passed, 13 failed | 1,741 passed, 0 failed |
| `tests/unit/host/run.sh`, tb_host_copy6 | 1,727 passed, 14 failed | 1,741 passed, 0 failed |
| `bash formal/host_memories/run.sh` | not run | 4 passed, 0 failed |
| `make -C tests/top ci JOBS=2` (45 cases) | not run | 47,042 passed, 0 failed |
| the same before the race cases moved (5f33d94) | | 47,040 passed, 2 failed |
| `tests/unit/host/ooc.sh`, seed 1, clk_core | 108.04 MHz | 106.12 MHz |
| the same, seed 2 | 112.07 MHz | 105.53 MHz |
| seed 1, clk_mgmt | 150.83 MHz | 164.58 MHz |
| seed 1, TRELLIS_FF | 7,640 | 7,641 |
| ready after a core reset | 1,024 cycles | 4,096 cycles |

The "before" host runs use the new testbench on the old RTL. Its failures include:

```
FAIL irq_n low in the management reset (at 180000)
FAIL read in the register sweep answered a5 1d1701bb (at 52807000)
FAIL RESET_CTRL core reset: irq_n high 1038 core cycles after the core reset (at 3392220000)
FAIL RESET_CTRL core reset: UDP_PORTS behind a BUCKET write: read 0026 gave 5a 00000000, expected 1d1701bb (at 3401087000)
FAIL PLL unlock: BUCKET behind a BUCKET write: read 1800 gave 5a 00000000, expected 00000007 (at 3434647000)
```

Out of context, the worst clk_core path on seed 1 runs from the report unit's job
registers into a job register's reset both before (9.26 ns) and after (9.42 ns). On seed
2 it was the neighbour table EBR into `part_equal` before and the same report path after
(9.48 ns, 5.5 ns of it in two long nets). The new register is on neither, so the loss on
seed 2 comes from where the report unit's nets were placed:

```
Info:   clk-to-q  0.40  0.40 Source u_report.report_op_valid_LUT4_A_Z_TRELLIS_FF_Q.Q
Info:    routing  2.66  6.18 Net u_report.fp_busy_TRELLIS_FF_Q_CE_LUT4_Z_D[0] (40,7) -> (79,26)
Info:    routing  2.83  9.19 Net u_report.fp_busy_TRELLIS_FF_Q_CE_LUT4_Z_D_LUT4_D_1_Z (79,26) -> (30,8)
Info: Max frequency for clock 'clk_core': 105.53 MHz (PASS at 104.00 MHz)
```

`make lint` is clean. After `make synth` at 7188c3d, the CDC inventory (472 passed), the
pin check (16 passed) and the I/O register check (2 passed) pass on the netlist.

## Not checked

The full-size place and route was not run. The top-level testbench leaves `irq_n`
unconnected, so the pin is checked only in the host testbench, where the core reset is
driven straight into the unit. The delay from `rst_core` through the reset copies to a
low `irq_n` is not measured at the pins. The four-state run was not repeated. When the
oscillator stops, `clk_mgmt` stops as well, so `irq_n` keeps its last value while the
PLL is unlocked. Nothing in this change covers that case.
