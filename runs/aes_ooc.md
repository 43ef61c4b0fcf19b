# AES bank, out of context on grade 8

The three-engine AES bank (`qlb_aes_bank`) was placed and routed alone at
104 MHz, a third above clk_core, with the synthesis setting of the project
flow (`-nowidelut`).

```
yosys -p "read_slang rtl/common/qlb_pkg.sv rtl/aes/qlb_aes_cells.sv rtl/aes/qlb_aes_sbox.sv \
  rtl/aes/qlb_aes_lut4.sv rtl/aes/qlb_aes_engine.sv rtl/aes/qlb_aes_bank.sv \
  --top qlb_aes_bank -D SYNTHESIS; synth_ecp5 -nowidelut -top qlb_aes_bank -json aes.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 104 --threads 2 \
  --json aes.json --seed 1
```

`tests/unit/aes/ooc.sh NAME [synth options] [-- nextpnr options]` runs the
same two commands into `build/aes/ooc_NAME/`. Seeds were run two at a time,
as `ooc.sh s1 -nowidelut -- --seed 1` and so on.

## S-boxes in block RAM

The whole design came to 62k LUT4 and did not route, and the 64 S-boxes of
the bank were about 8,700 of that. They now live in EBR ROMs, two lookups to a
DP16KD read without its output register. The EBR address register takes the
place of the state register: at the edge that used to load the state we
present InvShiftRows of the next state as the address, and the EBR output in
the following cycle is what the logic S-boxes gave before. The key schedule's
S-box input for the next step does not depend on this step's S-box output, so
it is addressed a cycle ahead. While an engine is free a start may follow, and
its key EBR is then addressed from the final round key being read for
`start_key`. The engine needs that address itself only while `free_next` is
low, and round 0 uses no key S-box, so the two never meet. The forward
expansion is addressed from the value being loaded into `expanded`. That makes
8 + 2 EBRs an engine and 2 for the expansion, 32 in all. The ports, `LATENCY`
(12) and `req_ready` are unchanged.

The DP16KD clock-to-out without output register is 4.1 to 4.3 ns, and it now
sits in the round loop, leaving about 5 ns for logic and for routing to and
from the EBRs. The first port of the round kept the old logic behind the EBR
and reached 79.5 and 84.2 MHz. Synthesis takes an EBR output to be as early as
a register output, so it put five LUTs behind it:

```
clk-to-q  4.26  4.26 Source gen_engine[1].u_engine.gen_round_sbox[6].u_sbox.rom.0.0.DOB6
routing   1.89  6.15 Net gen_engine[1].u_engine.substituted[110] (22,46) -> (18,27)
          five LUTs, 0.90 ns logic and 2.70 ns routing
routing   1.95  11.70 Net gen_engine[1].u_engine.next_state[125] (16,21) -> (49,22)
setup     0.17  11.88 Source gen_engine[1].u_engine.gen_round_sbox[7].u_sbox.rom.0.0.ADB8
```

We cut the round to two LUTs from EBR to EBR, which is the least for a state
bit of ten inputs. InvMixColumns is linear, so the round key is mixed on its
own from registers. The inverse table returns 09 s and 0b s of the S-box
output s at 1024 x 18, and every bit of 0e s, 0d s and s is then a sum of at
most three of those 16 bits. A state bit is two sums of four lookup bits and
the preset (the start block or the mixed round key). The two sums and the
last step are LUT4 instances (`qlb_aes_lut4`), as are the one-LUT steps behind
the expansion and key EBRs. `(* keep *)` on the sums and the preset did not
hold, because abc9 rebuilt the function past the kept preset (101.8 and
102.0 MHz), and a `keep_hierarchy` module is flattened by `read_slang`. With
abc left to form the sums, one static-placer run also showed a sum that took a
partial sum shared with the final round, three LUTs deep.

| Build | Seed 1 (MHz) | Seed 2 (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| logic S-boxes (before) | 116.7 | 119.5 | 12,577 | 1,677 | 0 |
| EBR, first port | 79.5 | 84.2 | 4,027 in synthesis | 1,293 | 32 |
| EBR, two LUTs from EBR to EBR (after) | 105.9 | 102.8 | 5,801 | 1,293 | 32 |
| same, with `tests/unit/aes/floorplan.py` | 116.1 | 110.8 | 5,801 | 1,293 | 32 |
| same, `--placer static` as in the full flow | 120.2 | 120.6 | 5,801 | 1,293 | 32 |

LUT4 is the TRELLIS_COMB count of nextpnr with the 96 LUT RAM blocks of the
final round keys in it, except where marked as the yosys count. The before row
is the committed RTL run again with the same script and `--threads 2` (the
earlier record had 114.7 MHz on seed 1 with four threads). The bank is 6,776
LUT4 smaller rather than 8,700, because the new round has logic of its own
(InvMixColumns of the round key, the preset and the split sums), and the three
state registers (384 FFs) are gone.

```
Info: Max frequency for clock 'clk': 105.94 MHz (PASS at 104.00 MHz)
ERROR: Max frequency for clock 'clk': 102.75 MHz (FAIL at 104.00 MHz)
Info:               DP16KD:      32/    208    15%
Info:           TRELLIS_FF:    1293/  83640     1%
Info:         TRELLIS_COMB:    5801/  83640     6%
Info:         TRELLIS_RAMW:      96/  10455     0%
```

### What limits it

Seed 2 misses 104 MHz by 1.2%. Both seeds stop at a round loop of two LUTs,
and the routing (4.6 and 4.9 ns) is what varies:

```
clk-to-q  4.26  4.26 Source gen_engine[1].u_engine.gen_round_sbox[6].u_sbox.rom.0.0.DOB14
routing   2.52  6.78 Net gen_engine[1].u_engine.lookup[46] (53,22) -> (27,21)
logic     0.18  6.96 Source ...gen_column[3].gen_row[2].gen_bit[6].u_sum_b.u_lut.F
routing   0.45  7.42 Net gen_engine[1].u_engine.sum_b[14] (27,21) -> (27,21)
logic     0.18  7.60 Source ...gen_column[3].gen_row[2].gen_bit[6].u_next_state.u_lut.F
routing   1.93  9.53 Net gen_engine[1].u_engine.next_state[14] (27,21) -> (51,22)
setup     0.20  9.73 Source gen_engine[1].u_engine.gen_round_sbox[3].u_sbox.rom.0.0.ADA10
```

The cause is placement. EBR sites come four to every nine columns, so one
engine's ten EBRs take about 22 columns of an EBR row, and the three engines
about 70. The placer keeps the logic of all three engines in one block left of
that and spreads the EBRs along the row (and into the row at y 46), so the
round LUTs of an engine end up 10 to 30 columns from its EBRs. In one
placement that we read cell by cell (the registered-preset form below), engine
1's round LUTs averaged x 23 while its EBRs ran from x 19 to 55. Every
critical path we looked at had the same shape. Seeds 3 and 4 gave 104.2 and
107.1 MHz.

`tests/unit/aes/floorplan.py` (passed to nextpnr as `--pre-place`) gives each
engine's round EBRs and round LUTs, and the two expansion EBRs, their own
stretch of the EBR row at y 22. Seeds 1 and 2 then reach 116.1 and 110.8 MHz,
still limited by a round loop (3.8 and 4.2 ns of routing). Constraining the
EBRs alone made it worse (84.2 and 88.8 MHz), because the logic stayed where
it was. Leaving the expansion EBRs free pushed them to x 71, and the expansion
step then limited at 102.8 and 95.9 MHz. Registering the preset a cycle ahead,
to loosen the round LUTs from the mixing logic, did not help (108.2, 106.1,
103.8 and 105.7 MHz on seeds 1 to 4, 6,257 LUT4 and 1,549 FF) and was dropped.

The full design uses `--placer static`. With it the same netlist reaches
120.2 and 120.6 MHz, again limited by a round loop but with 3.5 ns of routing.

With the default placer the round loop therefore sits near 104 MHz. The
static placer does much better here, but in the full design the AES EBRs
compete with 129 others, so they may still need a floorplan like this one.
For grade 7 the round was to be split into
two stages carrying two blocks. The EBR output register (REGMODE OUTREG) can
then be the register between the stages, which takes the 4.3 ns clock-to-out
out of the loop. Neither has been built.

### Checks

`tests/unit/aes/run.sh` passes (9 passed, 0 failed). Besides the RTL test
it synthesizes the bank, checks that the netlist has 32 DP16KD, and runs the
same testbench on the `write_verilog` netlist in Verilator with the shipped
`cells_sim.v`. That file declares DP16KD as an empty blackbox, so there is no
yosys model to run. The netlist run reads the project's own DP16KD from
`tests/top/netlist_cells.sv` ahead of it and passes (19 passed, 0 failed).
This is the first run of that model with contents in INITVAL, at x9 and x18.
It shows that the model and yosys agree on the INITVAL layout, not that
either matches the device.

| Planted fault | Caught by | Result |
|---|---|---|
| rcon of round 9, 1b to 1a | RTL test | 8 checks failed |
| engine reused at round 2 | RTL test | 8 checks failed |
| commit allowed while enabled | RTL test | 2 checks failed |
| key EBR address of a start from `start_key` instead of `read_key` | RTL test | 7 checks failed |
| key EBR address switched to `read_key` only when idle (`!busy`) | RTL test | 8 checks failed |
| `rom_style` dropped (copy of the tree) | EBR count | 24 DP16KD, the 8-bit tables in logic |
| LUT4 pins swapped in the synthesis branch of `qlb_aes_lut4` (copy) | netlist run | 8 checks failed, RTL test passes |

The four-state Icarus run passes (4 passed, 0 failed). It caught a first
behavioural model of `qlb_aes_lut4` that indexed its table, which turned every
unknown input into an unknown output and left the state unknown after a start.
Run once and not kept in the repository, a side-by-side simulation of the
previous and the current RTL on the same random key commits, enables, resets
and requests gave no difference on any output in 400,000 cycles (94,138
blocks accepted). With the `!busy` fault it showed 22,418 differences.

### Not checked

Seed 2 misses 104 MHz without the floorplan. Hold time was not reported. The
bank was not timed inside the top level, where the request and key ports come
from other units and the other 129 EBRs compete for sites, and no full-size
place and route was run with this change. The floorplan covers only this
unit's out-of-context run. Grade 7 was not tried. The netlist run does not use
Icarus.

## Earlier, with logic S-boxes

### Result

```
Info: Max frequency for clock 'clk': 114.65 MHz (PASS at 104.00 MHz)
Info:           TRELLIS_FF:    1677/  83640     2%
Info:         TRELLIS_COMB:   12577/  83640    15%
Info:         TRELLIS_RAMW:      96/  10455     0%
```

| Run | Fmax (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|
| `-nowidelut`, seed 1 | 114.7 | 12,577 | 1,677 | 0 |
| `-nowidelut`, seed 2 | 119.5 | 12,577 | 1,677 | 0 |

LUT4 is the TRELLIS_COMB count. It includes the LUT halves of the 96
distributed RAM blocks (TRELLIS_RAMW) that hold the final round keys, 32 an
engine for seven slots of 128 bits. Per engine that is about 3,800 LUT4,
against the expected 3,500, once the shared forward key expansion (four
S-boxes) and the output mux are taken out.
Each engine has 20 S-boxes at 136 LUT4 each, so the S-boxes are 2,720 of it.

### What limited it

In that build the critical path is the engine choice: an engine's round
counter, its free flag, `req_ready`, the lowest free engine and its start
register, seven levels with 6.8 ns of routing. Note that `req_ready` depends on
registers only, but a requester that forms `req_valid` from it closes this
path through its own logic.

The round loop came next (119.6 MHz, state register, inverse S-box, round key
XOR, InvMixColumns and the start mux back into the state, nine levels with
6.3 ns of routing). The key schedule step ran beside it and was about two
levels shorter.

### History

| Step | Fmax (MHz) | LUT4 | Cause and fix |
|---|---|---|---|
| first build, wide LUTs | 94.9 | 14,445 | the start read the LUT RAM and ran a key step in one cycle; the RAM read is now registered a cycle early |
| same, `-nowidelut` | 78.9 | 23,284 | the S-box table mapped to 31 LUT4 in five levels a bit |
| S-box from LUT4, PFUMX and L6MUX21 instances | 119.6 | 12,558 | an 8-input table as a LUT7 tree plus one mux, whatever the flow setting; with wide LUTs 117.3, `--placer static` 119.6, seed 2 116.0 |
| tables as flat vectors for Icarus | 114.7 | 12,577 | same logic; the engine choice became the critical path |

A first attempt indexed a constant for the 4-input functions. Yosys turned it
into a ROM and pulled the state register into it (8,333 FFs), so the LUT4s were
instances too.

## Input register in place of req_ready

`req_ready` was the OR of the engines' `free_next`, and in the full-size run
it went from the bank through the lookup's pick into its grant (17.1 ns).
The bank now has no ready. A request is registered at the bank's input, the
engine choice and the key slot read move one cycle later, and `LATENCY` is
13 from the request. The lookup reserves the engines from this fixed
timing, and a request that finds no engine free stops the simulation with
an error (`tests/unit/aes/run.sh` sends without a reservation once to see
it).

| Build, seed 1 | default placer (MHz) | `--placer static` (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|---|
| before (from the table above) | 105.9 | 120.2 | 5,801 | 1,293 | 32 |
| input register | 101.4 | 120.0 | 5,814 | 1,425 | 32 |

```
ERROR: Max frequency for clock 'clk': 101.35 MHz (FAIL at 104.00 MHz)
Info: Max frequency for clock 'clk': 119.98 MHz (PASS at 104.00 MHz)
```

The input register costs 132 flip-flops. The default placer's run ends in
the round loop of engine 2, from an S-box EBR through two LUTs to the next
EBR address (9.87 ns, 5.07 ns of it routing), the placement limit described
above, and not in the new register. The before row was not run again with
this yosys, and seed 2 was not run.
