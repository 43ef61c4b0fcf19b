# Smoke test on the synthesized netlist

The release asks that `top_smoke` pass on the synthesized netlist. We run the
pins-only testbench (`-DNETLIST`) on a Verilog netlist written by the same
yosys commands as `flow/synth.ys`, with the ECP5 cell models that yosys ships
and our own models of the cells those leave as blackboxes.
`tests/top/netlist.sh` does the three stages (`synth`, `build`, `run`, or
`all`) into `build/netlist/`.

## Flow

| Stage | What it does |
|---|---|
| `synth` | copies `rtl/` (or the copy named by `RTL`) to `build/netlist/snap/`, runs `read_slang`, `synth_ecp5 -top qlb_top -nowidelut` and `write_verilog -noattr`, and notes the time, commit and modified RTL files in `snap/source.txt` |
| `build` | Verilator 5.046 with the flags of the `pins` target of `tests/top/Makefile`, on the package of the copied RTL, `tests/top/netlist_cells.sv`, `ecp5/cells_sim.v` from `yosys-config --datdir`, the netlist and the bench |
| `run` | `top_smoke.scn` with `+settle=20000`, time limit 1,800 s, and the tally line |

A missing tool, netlist, package or binary, a compile error, a crash, a time-out
or a missing tally all end in `0 passed, 1 failed` and exit 1.

## Cells

The netlist of the 17:25 RTL contains 65,945 LUT4, 52,629 TRELLIS_FF, 3,324
CCU2C, 4,096 PFUMX, 3,072 L6MUX21, 864 TRELLIS_DPR16X4, 128 DP16KD, 36
TRELLIS_IO, 30 IDDRX1F, 37 ODDRX1F, 6 `$_TBUF_`, one MULT18X18D and one
EHXPLLL. That of commit 6aeb835 has 61,706 LUT4, 47,429 TRELLIS_FF, 2,620
CCU2C, 129 DP16KD and no MULT18X18D, and the other counts are unchanged.

| Cell | Model | What had to be done |
|---|---|---|
| LUT4, PFUMX, L6MUX21, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | shipped | nothing. Register power-up values come from the `initial` of TRELLIS_FF, so the global set/reset needs no model. LUT RAM contents of `64'hx...` are taken as Verilator's X values. |
| DP16KD | `netlist_cells.sv` | The shipped file declares it as a blackbox. Our model covers x1 to x18 per port and x36 with port A writing, as `brams_map_16kd.v` maps them, with byte enables on the low address bits and INITVAL rows of sixteen 18-bit words. It stops the run for output registers, chip select decode or other settings the mapping never makes. Every INITVAL in this netlist is zero. |
| MULT18X18D, IDDRX1F, ODDRX1F | `netlist_cells.sv` | blackboxes in `cells_bb.v`. The multiplier is modelled with every register bypassed, as the netlist sets it, and the DDR cells with the edge order that the RTL's own stand-ins in `qlb_ddr_in` and `qlb_ddr_out` describe. |
| TRELLIS_IO | `netlist_cells.sv` | The shipped model tests `T === 1'bz`, which makes Verilator take T as a tristate net and stop with "Unsupported: tristate in top-level IO" on all 36 `sram_dq` pins. Ours drops that test. |
| `$_TBUF_` | `netlist_cells.sv` | left by `synth_ecp5` for nextpnr on `qspi_io` and `mdio` |
| EHXPLLL, SRAM | `tb/models/` | unchanged |

Our DP16KD and TRELLIS_IO come before `cells_sim.v`, because Verilator keeps
the first declaration of a module. `NO_INCLUDES` is defined because the
shipped file includes `cells_ff.vh` and `cells_io.vh` twice, and the netlist
uses none of those wrappers. Any other duplicate module fails the build.

## Results

All figures are wall-clock on the shared machine (load 7 to 14 on 15 cores).
The netlist benches link the model library of 17:35, and the two RTL rows
and the second faulty run that of 18:21, after a change to the model's report
rules.

| Step | Result | Time |
|---|---|---|
| synthesis of the 17:25 RTL (commit 4edd82d with host, record and table files modified) | 67 MB netlist | 409 s, 2.1 GB |
| Verilator, C++ generation | 266 files, 730 MB | about 7 min |
| gcc at -O2 | one unit of 24 MB (single functions of up to 1.7 MB) took 36 min | 44 min in all |
| the same unit at -O0 | | 61 s |
| `netlist.sh build` at the default -O0, on the faulty copy below | | 9 min |
| `top_smoke` on the netlist, -O0 and -O2 builds | 129 passed, 7 failed, exit 1, both | 184 s, 152 s |
| `top_smoke`, RTL pins only, same RTL copy | 317 passed, 0 failed | 2 s |
| `top_smoke`, same RTL copy built with `-DSYNTHESIS`, so that its IDDRX1F, ODDRX1F, TRELLIS_IO and TRELLIS_FF use the cell models above | 317 passed, 0 failed | 2 s |
| `netlist.sh build` with no netlist, and with a netlist with a syntax error | `0 passed, 1 failed`, exit 1 | |
| first run of the faulty copy, whose bench had `tb_dpi.cpp` compiled after the model sources changed at 18:17 and the model library from before | segmentation fault, `no tally, exit 139`, `0 passed, 1 failed` | 432 s |

On the netlist the register port works (every access passes), but no frame
comes out. The run stops after three steps that do not settle, before the
server frame of `@t3` is sent:

    FAIL tests/cases/top_smoke.scn:6: the card did not settle: output2
    FAIL port 2: expected frame of 74 bytes from input 0 (frame 1) never came
    tests/cases/top_smoke.scn: 129 passed, 7 failed

To see where the frames stop, `tests/top/netlist_probe.sv` was bound into the
netlist (diagnosis only, not part of `netlist.sh`). Its log of that run shows
51 grants of the aging scanner and no parse event, but it ends at 344 us in
the middle of a line, before the first frame is sent at 450 us. The finding
drawn from it, that frames are lost between the pins and the parsers, was
wrong. The cause is in the TX MAC and is described below.

## Cell models checked alone

`tests/top/cells/run.sh` synthesizes small units alone with the same
`read_slang` and `synth_ecp5 -nowidelut` commands, writes each netlist and
simulates it beside its own RTL in Verilator under one random stimulus. Every
output is compared on its own clock, a payload only while its valid is set,
and each unit prints one line, then the script prints `N passed, N failed`. A
unit that does not synthesize, build or finish, or moves too little data,
fails.

| Unit | What it covers |
|---|---|
| `ram_512x36`, `ram_1024x18`, `ram_2048x9`, `ram_4096x4` | one write and one registered read port on unrelated clocks, mapped to DP16KD at x36 (pseudo dual port, byte enables on ADA3 to ADA0, WEA tied high), x18, x9 and x4 |
| `ram_512x36_be`, `ram_1024x18_be` | byte enables |
| `ram_512x36_one`, `ram_1024x18_one` | both ports on one clock, half the reads meeting a write |
| `ram_4096x8_reset` | the read register cleared by RSTB in RESETMODE SYNC, as the bucket table of the register file is |
| `table_bank` | `qlb_table_bank`, collisions left out because the RTL inverts them |
| `fifo` | `qlb_async_fifo` as the RX FIFO, 125 MHz against 78.125 MHz, both sides reset in mid-traffic |
| `rx_port` | `qlb_rx_port` with 120 frames, PHY errors, an overflow and a clock stop |
| `tx_port` | `qlb_tx_port` with 200 frames, clk_125 and the core clock meeting every 64 ns as the PLL makes them |
| `parser` | the parser of a server port, on the four `top_smoke` frames and 400 variants of them |

The RAM units give every DP16KD setting that the full netlist uses: x36
pseudo dual port, x18, x9 and x4 with READBEFOREWRITE, and x4 with a
synchronous output reset. No DP16KD of the netlist writes on port B, and no
unit does either. Yosys ships no behavioural DP16KD to compare with, because
`ecp5/cells_sim.v` and `lattice/cells_sim_ecp5.v` both declare it as a
blackbox, so `lattice/brams_map_16kd.v` is the reference for the ports and
address bits.

| Run (`tests/top/cells/run.sh`) | Result |
|---|---|
| all 14 units on the RTL of commit 6aeb835 | 13 passed, 1 failed (`tx_port`, 57,558 of 80,305 values differ) |
| `tx_port` on a copy with the TX state fix below | passed |
| DP16KD model planted with byte enables ignored | 5 failed: `ram_512x36`, both `_be` units, `ram_512x36_one`, `fifo` |
| halves of an x36 read swapped | 5 failed: the x36 units, `fifo` and `rx_port` |
| synchronous output reset ignored | 1 failed: `ram_4096x8_reset` |
| read enable ignored | 10 failed |

A planted model is given with `CELLS`, a copy of the RTL with `RTL`. The 14
units take 65 s with four at a time. The DP16KD model agrees with the
mapping in every unit, so it is not the cause.

## Cause

The TX MACs never leave their power-up state in the netlist, so no frame goes
out on any port. We bound the same probe of the RX port, the parser, the report
unit and the frame generator into the netlist and into the RTL (a scratch
file, not kept) and compared their logs. The `@t0` report on port 2 is parsed,
checked, applied and its acknowledgement generated in the same cycles in both
(the generated frame at 452.3 us), and from there the netlist transmits
nothing.

The transmit state `state` of `qlb_tx_port` has no unconditional reset. It is
set to TX_IDLE only when `rst_125` is high in TX_IDLE, TX_GAP or TX_DISCARD,
so that a reset never cuts a frame on the wire. Yosys takes that mux for the
reset of an FSM, recodes the register one-hot and maps it onto flip-flops that
start at zero:

    Extracting FSM `\g_port[2].u_tx.state' from module `\qlb_top'.
      found reset state: 3'000 (guessed from mux tree)
      mapping auto encoding to `one-hot` for this FSM.
      000 -> ------1

All seven bits start at 0, which is no state, and no transition leaves it. In
RTL simulation every power-up value of the three-bit register is a state or
goes through `default`, so the RTL runs do not see it. The TRELLIS_FF model
starts each flip-flop at its REGSET value, as we expect the device to after
configuration, so the card would show the same. This has not been tried on
hardware.

The smallest case we found is a five-state FSM whose state also feeds a
`case` elsewhere (otherwise yosys does not extract it):

    typedef enum logic [2:0] {IDLE, S1, S2, S3, S4} state_e;
    state_e state;

    always_ff @(posedge clk) begin
      case (state)
        IDLE:    begin out <= 8'h00; if (go) state <= S1; end
        S1:      begin out <= 8'h55; state <= S2; end
        S2:      begin out <= in;    state <= S3; end
        S3:      begin out <= ~in;   state <= S4; end
        S4:      begin out <= 8'hD5; state <= IDLE; end
        default: state <= IDLE;
      endcase
      if (rst && (state == IDLE || state == S4)) state <= IDLE;
    end

    always_comb begin
      case (state)
        S1, S2:  busy = 1'b1;
        S3:      busy = go;
        S4:      busy = in[0];
        default: busy = 1'b0;
      endcase
    end

Over 200 cycles of random `go` the RTL is busy for 77 cycles and its netlist
for none. The netlist agrees with the RTL (77 and 77) with an unconditional
`if (rst) state <= IDLE`, with `(* fsm_encoding = "none" *)` on `state`, with
the initializer `state_e state = IDLE`, or with no reset at all, which yosys
then does not extract. Every other FSM that yosys extracts in this design has
an unconditional reset.

## Fix

A fix must keep the frame in flight intact on a reset, so the conditional
reset stays. Either the attribute or the initializer keeps the binary
encoding, in which the power-up value is TX_IDLE. We checked the attribute on
a copy of the RTL first, and it is now in `qlb_tx_port`:

    (* fsm_encoding = "none" *) tx_state_e state;

| Run (`tests/top/netlist.sh`) | RTL | Result | Time |
|---|---|---|---|
| synthesis | commit 6aeb835 | 61,706 LUT4, 47,429 TRELLIS_FF, 129 DP16KD | 361 s |
| `top_smoke` on the netlist | commit 6aeb835 | 129 passed, 7 failed | 215 s |
| synthesis | the copy with the attribute | 61,582 LUT4, 47,405 TRELLIS_FF, 129 DP16KD | 265 s |
| `top_smoke` on the netlist | the copy with the attribute | 317 passed, 0 failed | 155 s |
| `top_smoke` on the netlist | that copy with the planted fault below | 135 passed, 10 failed | 216 s |

The 24 flip-flops saved are the four one-hot bits per port that the binary
encoding does not need. `netlist.sh` now builds with `-j 4`.

## Planted fault

A copy of the RTL with bit 0 of the 30th byte of every transmitted frame
inverted after the FCS is computed (`qlb_tx_port`, state `TX_DATA`) gave 129
passed, 7 failed on the 17:25 RTL, because no TX MAC ran. The same fault in the
copy with the attribute is caught. Every frame on port 2 arrives with a bad
FCS:

    FAIL port 2: frame of 74 bytes matches no expected frame (bad FCS)
    tests/cases/top_smoke.scn: 135 passed, 10 failed

## Not done

- With the attribute in the RTL, `tests/top/cells/run.sh` gives 14 passed,
  0 failed, and 13 passed, 1 failed (`tx_port`) when the attribute is taken
  out again. The unit check is in CI. The full netlist smoke run has not been
  repeated on the committed RTL with the attribute.
- `netlist.sh` builds the model library before Verilator compiles
  `tb/dpi/tb_dpi.cpp`, so a change to the model sources between the two gives
  a bench that crashes (seen once above). It then fails, as it should.
- The DP16KD model is checked against the mapping in small units, not against
  the primitive itself. Port B writes, mixed port widths and initial contents
  are not exercised, and the x4 and x1 bit order inside a row is ours. The
  netlist uses none of them.
- The IDDRX1F and ODDRX1F models follow the same edge order as the RTL's own
  stand-ins, so a wrong reading of the primitive would not show here.
- The units other than the RAMs, the FIFO, both ports and one parser (the
  table, AES, record, steering and host units) were not compared alone.
- Icarus was not tried, because the bench checks through DPI-C, which Icarus
  does not support.
- No timing: the netlist runs with zero delays.

## Netlist smoke run at 4fe83a8

With the TX state fix, the S-box ROMs and the host cut committed, we ran the
whole flow on a clean clone of 4fe83a8 (`tests/top/netlist.sh synth`, then
`build` and `run` with `OUT` given as an absolute path).

| Stage | Result | Time |
|---|---|---|
| synthesis | netlist written | 295 s |
| bench build at -O0 | built | 457 s |
| `top_smoke` on the netlist | 317 passed, 0 failed | 193 s |

The AES ROMs give this netlist its first DP16KDs with initial contents, and
the model reads them as the AES unit's gate-level run does. The quarter cell
writes and the report copy port came later, and the run has not been
repeated on them.

## Repeated after the area cuts

`tests/top/netlist.sh all` on clean clones of bb99ba1, b000266 and 6e2906c
gave 317 passed, 0 failed each time (synthesis 356 to 374 s, bench build 376
to 396 s, `top_smoke` 170 to 178 s). These netlists are the first with the
table's per-half-way EBR writes, the record manager's FIFOs and follow-up
FIFO in EBRs, the DCCA clock buffers (with the DCCA model added to
`tests/top/netlist_cells.sv`) and the host's hand-instantiated CCU2C adders.

## On the registered-boundary RTL

The first attempt on the boundary RTL (896819d) did not build: the netlist
bench's file list lacked the MDIO PHY model that `tb_top` has named since
the MDIO masters were added, and Verilator stopped on 20 references to
`mdio_phy` (226d921 adds it). `tests/top/netlist.sh all` on a clean
checkout of 828b64f then passed:

| Stage | Result | Time |
|---|---|---|
| synthesis | 45,657 LUT4, 2,598 CCU2C, 53,381 TRELLIS_FF | 828 s |
| bench build at -O0 | built | 1,000 s |
| `top_smoke` on the netlist | 329 passed, 0 failed | 603 s |

The stages ran beside four place-and-route runs and the CI, which is why
they took two to three times as long as before.
