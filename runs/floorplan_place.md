# Placement with and without the floorplan

The aim was to compare placement-only runs of the full design with and
without `flow/floorplan.py` and then to route the floorplanned placement on
seed 3. No placer of nextpnr 0.11 placed the design inside the regions, so
the comparison has only its two baselines and the full route was not run.

All runs use the `make synth` netlist of 64fbaa7 (the same RTL as c052480),
`--85k --package CABGA381 --speed 8 --seed 3 --threads 1`, the committed
LPF, and `--no-route`, which stops after placement and prints the placer's
timing estimate. The floorplan runs add `--pre-place flow/floorplan.py`.

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --threads 1 --json build/synth/qlb_top.json \
  --lpf constraints/qlb_top.lpf --seed 3 --placer static --no-route \
  [--pre-place flow/floorplan.py] --report report.json --write placed.json --log nextpnr.log
```

## Figures

| Placer | Floorplan | Result | Time | Final wirelength (annealer) | clk_core (MHz) | clk_125 (MHz) | rgmii_rxc (MHz) |
|---|---|---|---|---|---|---|---|
| static | no | placed | 1,194 s (annealer 652 s) | 565,977 | 45.00 | 44.80 | 144.38 to 177.87 |
| heap | no | placed | 1,180 s (heap 462 s, annealer 677 s) | 747,282 | 46.59 | 53.92 | 88.76 to 153.59 |
| static | yes | stopped after 1,457 s, not converged | | | | | |
| heap | yes | stopped after about 640 s in its first legalisation | | | | | |
| sa | yes | initial placement stalled at 68,500 of 92,991 cells | | | | | |

The targets are 78.125 MHz for clk_core and 125 MHz for clk_125 and the RX
clocks. clk_mgmt was 149.3 and 161.3 MHz against 25 in the two placed runs.

## What happened

The first floorplan on a two-unit test design showed that a region-blind
cluster breaks both placers. A LUT of one unit and the flip-flop of the
other, packed together, made heap stop with "Unable to find legal placement"
and left static in its final legalisation until a 300 s timeout. With the
clusters kept whole, both placers put every constrained cell of the test
design inside its region (heap in 4 s, static in 27 s).

On the full design the static placer spread the cells but never legalised:

```
Info:    system potential: 67986.750000 hpwl: 1541399.875000
Info: overlap: COMB=32.8%, FF=9.9%, RAM=0.0%, MUL=0.0%
```

Without the floorplan the same placer reached 10.0% overlap at iteration 534
and legalised (HPWL 644,192 after legalisation).

Heap stopped first with no legal place for a LUT RAM cell of the lookup
arbiter:

```
ERROR: Unable to find legal placement for cell 'u_core.u_lookup.aes_mem.0.0$DPRAM_COMB0'
of type 'TRELLIS_COMB' after 13786380 attempts
```

That LUT RAM is read straight into steering's flip-flops, and the script had
given the whole group to steering. The script now leaves such clusters free
(258 clusters, 1,385 cells). The next heap run then printed no iteration of
its main placer in over ten minutes, where each iteration takes about 35 s
without the floorplan:

```
Info:     at initial placer iter 3, wirelen = 333476
Info: Running main analytical placer, max placement attempts per cell = 13786379.
```

Heap's strict legaliser searches around the cell's spread position, with a
window of at most half the region, and rejects a sample outside the region
rather than moving it in. The spreader ignores the regions, so most cells
start outside their region and are seldom put back. We read this from the
source of nextpnr and did not trace it in the run. The annealing placer
with the floorplan stopped logging at `initial placement placed
68500/92991 cells` and was stopped.

To see whether heap copes with a small constrained set, one more run held
only the 189 EBRs to their regions (an experiment, not the committed
floorplan). Heap then ran normally, but slower, and finished in 936 s
against 462 s without regions. Its annealing refinement was still at
iteration 5 (wirelength 869,679, against 794,124 at the same iteration
without regions) when it was stopped after about 1,400 s, so it gave no
timing estimate.

## The check

`scripts/check_floorplan.py` fails on both baseline placements, as it must
on a design placed without the floorplan:

```
record        (14, 2, 111, 22)    cells   8605 outside 1366  LUT 9685/14896 65%  FF 6909/14896 46%  EBR 43/43 100%
host          (2, 46, 45, 93)     cells  19959 outside 17641  LUT 10326/15488 67%  FF 4420/15488 29%  EBR 50/57 88%
FAIL u_core.u_record.u_core.done_decision_..._CCU2C_CIN$CCU2_COMB1 at X90/Y63 is outside record (14, 2, 111, 22)
check_floorplan: FAIL, 91506 constrained cells in 10 regions
```

65,506 of the 91,506 constrained cells lie outside their regions after
static and 73,362 after heap. The check has not yet passed on a full-size
placement, because no such placement exists.

## Not done

No floorplanned placement, no full route with the floorplan, and so no heat
map, worst paths or region adjustment from reports. The annealing placer
with the full floorplan and routing on (seed 3) was left running, stalled in
its initial placement. `make pnr` itself was
not run end to end. The run above used the same command as the target with
`--threads 1` added.

## Second and third attempts

Two lighter floorplans were placed on the same netlist and command, each
with `QLB_FLOORPLAN` set to its plan. The coarse plan has four regions (top
for the record manager, left for ports 0 to 2 with their parsers and the
host, right for ports 3 to 5 with theirs, centre for lookup, table,
decryptors, steering and the route stage), each at most 59% of its LUTs.
The centre must span nearly all of EBR rows 46, 70 and 82 for its 126 EBRs,
so it overlaps both side regions. The anchor plans hold only block RAMs:
all 189 to their unit's region (`anchors`), or only the 115 of the ports,
the table and the record manager (`anchors_fifo`).

| Run | Placed | Time | Wirelength | clk_core | clk_125 | Slowest RX | Check, cells outside |
|---|---|---|---|---|---|---|---|
| static, no floorplan, seed 3 | yes | 1,194 s | 565,977 | 45.00 | 44.80 | 144.38 | all types, 65,506 of 91,506 |
| static, no floorplan, seed 1 | yes | 1,075 s | 542,934 | 48.14 | 42.67 | 127.40 | not run |
| heap, no floorplan, seed 3 | yes | 1,180 s | 747,282 | 46.59 | 53.92 | 88.76 | all types, 73,362 |
| coarse, static, seed 3 | yes | 1,205 s | 736,143 | 42.95 | 56.01 | 124.38 | all types, 420 of 92,616 |
| coarse, static, seed 1 | yes | 1,303 s | 743,243 | 39.45 | 57.61 | 138.97 | not run |
| coarse, heap, seed 3 | yes | 1,402 s | 804,878 | 43.10 | 58.72 | 125.61 | all types, 220 of 92,616 |
| coarse, heap, seed 1 | stopped in refinement at 2,400 s | | | | | | |
| anchors, static, seed 3 | yes | 1,040 s | 618,631 | 38.61 | 55.79 | 85.93 | EBRs only, 8 of 189 |
| anchors_fifo, static, seed 3 | no, refinement stalled at iteration 5, stopped at 2,700 s | | | | | | |

Frequencies are the placer's estimates in MHz. Both coarse runs legalised
at once (heap's analytical part took 677 s), so the overfull per-unit
regions were the cause of the first failures. No run beats the baseline on
clk_core. The two static baselines differ by 3.1 MHz on clk_core, and the
coarse runs are 1.9 to 8.7 MHz below them, while clk_125 gains 11.2 to 13.9 MHz over the seed-3 baseline.
The anchors lose 6 MHz of clk_core and put three RX clocks below 125 MHz.

`make pnr` now uses the coarse plan with heap, because it gives the best
clk_125 estimate, passes every RX clock and keeps the units on the sides
that the architecture gives them. Its clk_core estimate is 1.9 MHz below
the static baseline of the same seed, which is inside the seed spread but
not an improvement.

No placer keeps every constrained cell inside its region, so the check
fails on every run above:

```
left          (2, 2, 47, 93)      cells  34020 outside  111  LUT 22477/31280 72%  FF 17380/31280 56%  EBR 75/80 94%
FAIL u_core.u_host.u_regs.mac_wr_valid_LUT4_C_1_Z_LUT4_D_Z_LUT4_Z_C_LUT4_Z at X48/Y73 is outside left (2, 2, 47, 93)
FAIL u_core.u_table.gen_bank[0].u_bank.mem.0.6 at X13/Y82 is outside centre (14, 23, 111, 93)
check_floorplan: FAIL, plan coarse, 92616 constrained cells (LUT FF TRELLIS_RAMW EBR MULT18X18D) in 4 regions
```

The leaks come from the annealing refinement. Its single-cell swap tests
the region of the moved cell but not that of the cell it displaces, which
lands on the old site wherever that is (read in the source of nextpnr, not
traced). Most leaked cells sit one column past a region edge, but some
EBRs move far (an S-box ROM of the decryptors at X4/Y46). The check runs
last in `make pnr`, after the bitstream and picture, so the run keeps its
outputs and still fails.

Not done: no routed run with either plan, no repair of leaked cells, the
seed 1 heap run and the `anchors_fifo` run did not finish, and the check
was not run on the seed 1 placements.
