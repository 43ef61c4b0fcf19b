# Steering units out of context

Both steering modules are timed alone on the LFE5U-85F, CABGA381, grade 8, at
104 MHz, a third above the 78.125 MHz core clock. The script synthesizes with
`synth_ecp5` and places and routes without I/O:

```
tests/unit/steer/ooc.sh qlb_route      # or qlb_steer, optional seed as second argument
# yosys: read_slang rtl/common/qlb_pkg.sv rtl/steer/<unit>.sv; synth_ecp5 -top <unit>
# nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 104 --seed 1
```

## Results

| Unit | Seed | Fmax | LUT4 | FF | EBR (DP16KD) | LUT RAM (RAMW) |
|---|---|---|---|---|---|---|
| qlb_route | 1 | 110.49 MHz | 7,666 | 3,212 | 9 | 16 |
| qlb_route | 2 | 116.90 MHz | | | | |
| qlb_steer | 1 | 109.10 MHz | 10,359 | 6,412 | 20 | 6 |
| qlb_steer | 2 | 106.53 MHz | | | | |

```
qlb_route  Info: Max frequency for clock 'clk': 110.49 MHz (PASS at 104.00 MHz)
qlb_route  Info:     Total LUT4s:      7666/83640     9%
qlb_route  Info:      Total DFFs:      3212/83640     3%
qlb_steer  Info: Max frequency for clock 'clk': 109.10 MHz (PASS at 104.00 MHz)
qlb_steer  Info:     Total LUT4s:     10359/83640    12%
qlb_steer  Info:      Total DFFs:      6412/83640     7%
```

The route stage keeps the server IDs in 3 EBRs, the bucket table twice in
2 + 2 EBRs (two reads a cycle) and the server and MAC-table entries in 2 EBRs.
The report unit's port lookup is a 256 x 3 LUT RAM. The steering unit keeps
the cells with their next-cell pointers in 15 EBRs (512 x 521 bits) and the
frame metadata, queue links, frame ends and free list in one or two EBRs each.
Together that is 29 EBRs against the 24 of the resource plan.

## What limited it, and the fixes

Every first path started at an EBR output, which takes about 4.1 ns on its
own, or at a round-robin pick that fanned out into wide muxes. We moved each of
them behind a register.

| Unit | Limiting path | Fmax before | Fix |
|---|---|---|---|
| qlb_route | two bucket reads shared one address mux, so yosys built the tables in LUT RAM (17,089 LUT4, 5 EBR) | | one address mux per copy, tables back in EBR |
| qlb_route | bucket EBR output into the 256:1 slot_up lookup | 78.4 MHz | bucket slots registered first |
| qlb_route | MAC EBR output into the reason logic | 83.6 MHz | a flags cycle between read and reason |
| qlb_route | 256-bit find-first in one cycle | 91.5 MHz | 16 group results registered, final pick a cycle later |
| qlb_route | bucket EBR output into the slot search mask | 98.6 MHz | first bucket read at accept from the input hash |
| qlb_route | server ID EBR output into the ID compare | 87.2 MHz | server ID registered before the compare |
| qlb_route | MAC EBR output into the 48-bit MAC compare | 105.0 MHz | compare by bytes, bytes joined a cycle later |
| qlb_steer | read pick into the cell memory address | 66.0 MHz | read grant registered, data two cycles after grant |
| qlb_steer | write pick into the link count and output counters | 68.7 MHz | writer held while its frame links, counter updates a cycle late |
| qlb_steer | end selection into every output's end capture | 66.7 MHz | end bus registered, generated-frame length kept in the metadata |
| qlb_steer | link threshold into the list muxes, write pick fan-out | 87.3 MHz | threshold flags registered, write grant picked a cycle ahead |
| qlb_steer | pop response and pop pick into the list heads | 88.5 MHz | pop answers from registers, next pop picked a cycle ahead |
| qlb_steer | end memory output into the cell count of a link | 103.0 MHz | cell count stored with the frame end |

A nibble-decoded form of the slot search mask kept ABC9 busy for over
15 CPU minutes without finishing, so the run was stopped and the plain compare
kept. The route stage is now limited by the final pick of the slot search
(group registers into `b_first`, 9.05 ns). The steering unit is limited by the
link of a frame that is still being written (decision into `link_valid`,
9.17 ns) on seed 1 and by the frame end selection (9.39 ns) on seed 2.

## Not checked

Only seeds 1 and 2 were run, on grade 8, and both pass for both units. Grade 7
was not run. The LUT counts
are above the plan's 6,000 for the whole steering unit, mostly in the 7:1
cell-write mux (521 bits), the six 512-bit output cell registers with their
word muxes, and, in the route stage, the CRC and the 256-bit slot searches.
Paths from the module inputs are not timed out of context. The CRC of the
input DCID feeds the first bucket-table address in the accept cycle, so the
join output that drives `joined` should come straight from a register.

## Area cut

The two modules took 18,025 LUT4 against the 6,000 of the resource plan, so
both were reworked for area with their port lists unchanged. The figures below
come from the same script and seeds as above, which now keeps each seed in its
own folder and fails when the final Fmax misses 104 MHz. Every test and
planted bug still passes and is caught.

| Unit | Version | Seed 1 | Seed 2 | LUT4 | FF | EBR | LUT RAM (RAMW) |
|---|---|---|---|---|---|---|---|
| qlb_route | before | 110.49 MHz | 116.90 MHz | 7,666 | 3,212 | 9 | 16 |
| qlb_route | after | 109.48 MHz | 115.62 MHz | 3,441 | 3,970 | 9 | 16 |
| qlb_steer | before | 109.10 MHz | 106.53 MHz | 10,359 | 6,412 | 20 | 6 |
| qlb_steer | after | 112.54 MHz | 113.52 MHz | 7,759 | 3,059 | 21 | 6 |

```
qlb_route  Info: Max frequency for clock 'clk': 109.48 MHz (PASS at 104.00 MHz)
qlb_route  Info:     Total LUT4s:      3441/83640     4%
qlb_steer  Info: Max frequency for clock 'clk': 112.54 MHz (PASS at 104.00 MHz)
qlb_steer  Info:     Total LUT4s:      7759/83640     9%
```

The full-design flow synthesizes with `-nowidelut`, which maps the same RTL
differently. With that option yosys counts 2,689 LUT4 and 16 carry cells for
the route stage (4,538 and 727 before) and 6,938 LUT4 and 236 carry cells for
the steering unit (9,503 and 236 before).

### Route stage

We found the cost by synthesizing copies with one block taken out. The
one-cycle CRC over 18 bytes took about 2,350 LUT4 and the 256 compares that
masked the slot search about 1,400 LUT4 of carry logic.

The CRC now runs in a stage of its own (stage H) ahead of stage A, five bytes
a cycle, so one 40-bit chunk circuit is used four times. The register starts
from zero and two zero bytes lead the 18-byte message, so it fills four chunks
exactly. The all-ones start and the final inversion add a constant for the
fixed length (`CRC_OFFSET`), which is XORed in before the seeds. The first
chunk is taken from the input in the accept cycle and each later chunk waits
in a register, which keeps the step count off the CRC path. This adds four
cycles of latency and keeps one operation every four cycles. Stage H, with its
copy of the operation, adds 758 FFs. The first chunk still comes from the
input in the accept cycle, so the note on `joined` above still applies.

The slot search is two-level. From the first bucket we register a 16-bit
mask of later groups and a 16-bit mask of later slots in its own group. Only
that group is searched bit by bit, later groups are taken whole from their
OR, and the search wraps to the first live group when nothing follows. The
five 256:1 `slot_up` lookups became two: one slot lookup that takes the
decrypted slot and buckets 0 to 2 in steps 0 to 3, and the group lookup of
the search, which takes bucket 3 in step 3. The planted bug of the slot search
now clears both masks, which, like the old one, makes the search ignore the
first bucket.

### Steering unit

The seven-writer cell mux cost about 3,150 LUT4, and most of the rest went to
the six 512-bit output cells with their 16:1 word muxes.

A cell is now kept as four 128-bit quarters at `{cell, quarter}`, each with
the next-cell pointer. The quarters are written together and read one at a
time, so yosys maps the memory onto PDPW16KD blocks with a 36-bit write and a
9-bit read port (2,048 x 137 bits in 16 EBRs, one more than before). Each
output holds one quarter and picks its word with a 4:1 mux. The last read of
a cell frees it, which is quarter 3, or for the last cell of a frame the
quarter with its last byte. The drop walker and the drain of an aborted frame
read quarter 3 only. The memory carries `no_rw_check`, because a reader only
looks at a cell after it has been written, and without it yosys adds bypass
logic for a read and write of the same address. The line-rate test takes 5,384
cycles for 7,100 bytes a port against a limit of 5,637 (5,381 before).

## What limits it now

The route stage is limited by the MAC memory output into the byte compare
(9.14 ns on seed 1, 8.65 ns on seed 2). The steering unit is limited by the queue
manager state into the next-frame memory address (8.89 ns, seed 1) and into
the write pick (8.81 ns, seed 2).

The steering unit misses its 6,500 LUT4 target by about 1,260. Most of what
is left is the writer mux, because every bit of the seven 512-bit cells must
enter a LUT, and yosys maps the 7:1 mux at about six LUT4 a bit. A narrower
staging path was not tried, since it does not reduce the mux inputs. Padding
the mux to eight inputs saved only 95 LUT4, and a shift register in place of
the output word mux cost 107 LUT4 more, so it was dropped. Reading halves
instead of quarters needs one EBR less and costs about 450 LUT4 more.

Grade 7, the full design, and paths from the module inputs were not checked.

## TX counters and end reasons in steering

The TX frame, byte and abort counters now come from steering, and a
forwarded frame that ends bad counts its end reason there. Each output sends
a counter event when it finishes a frame, which adds six 12-bit event
registers. The end bus carries the end reason and the length with the FCS,
and a link verdict is counted a cycle after the link, from the writer state
of that cycle.

The first version timed at 101.82 and 94.68 MHz. The end selection fed a
second mux on the frame's good bit, and the link verdict logic shared the
decision compare of the link cell count. We moved the length choice into the
per-port end registers and the verdict a cycle later, which gave 105.54 and
105.59 MHz. The output then needed an adder and a mux for the TX length of
every frame. Keeping the length with the FCS in the frame end removed both,
at the cost of a subtraction of 4 in the byte count of the last cell. A
version that took the TX event from the output's state change of the cycle
before was slower (107.25 and 106.08 MHz) and was dropped.

| Version | Seed 1 | Seed 2 | Seed 3 | Seed 4 | LUT4 | FF | EBR | LUT RAM (RAMW) |
|---|---|---|---|---|---|---|---|---|
| before | 112.54 MHz | 113.52 MHz | 112.80 MHz | 108.96 MHz | 7,759 | 3,059 | 21 | 6 |
| after | 111.82 MHz | 112.47 MHz | 115.78 MHz | 116.20 MHz | 8,133 | 3,272 | 21 | 8 |

```
qlb_steer  Info: Max frequency for clock 'clk': 111.82 MHz (PASS at 104.00 MHz)   seed 1
qlb_steer  Info: Max frequency for clock 'clk': 112.47 MHz (PASS at 104.00 MHz)   seed 2
qlb_steer  Info:     Total LUT4s:      8133/83640     9%
qlb_steer  Info:      Total DFFs:      3272/83640     3%
```

Seeds 1 and 2 are 0.72 and 1.05 MHz below the figures before the change,
so the target of no loss on those seeds is not met. Neither limiting path
touches the new logic. Seed 1 is limited by the pop response into the list
heads (`pop_list` through the `tail` LUT RAM, 8.94 ns) and seed 2 by the read
arbiter (`read_last` into `read_issue_address`, 8.89 ns). Seeds 3 and 4 were
run to see the spread and were faster than before. Small changes to the new
logic moved seed 2 between 98 and 118 MHz, which points to placement spread
rather than a slower design, but the target stays unmet. Grade 7 and the full
design were not run.

## Quarter-wide cell writes

The whole design did not route. Among the most congested nets in router2's
heatmap was `u_core.u_steer.write_sel`, the select of the cell write mux, with
a fanout of 630. Seven writers each drove a whole 64-byte cell into steering,
and an 8:1 mux of 512 bits picked one, so the buffer could write all four
quarters of a cell in one cycle.

We now take one 128-bit quarter per transfer (`cell_write_t` carries the
quarter number and a flag for the quarter that completes the cell), and the
buffer is written a quarter a cycle. A cell still counts only when its last
quarter is in. The cell count, the occupancy and the writer's next cell move
with that transfer, as they moved with the whole cell before, and the
next-cell pointer goes with quarter 3, which is the quarter that the readers
and the drop walker take it from. Neither of them changes. The last cell of
a frame ends with the quarter of its last byte. The write arbiter keeps the
writer that was just taken as a candidate with the lowest priority, so a
lone writer can hand over a quarter every cycle. Seven writers need at most 0.6 quarters
a cycle at line rate (see the cell writes section of the microarchitecture).

| Version | Seed 1 | Seed 2 | LUT4 | FF | EBR | LUT RAM (RAMW) |
|---|---|---|---|---|---|---|
| before | 111.82 MHz | 112.47 MHz | 8,133 | 3,272 | 21 | 8 |
| after | 113.37 MHz | 116.20 MHz | 5,791 | 2,890 | 21 | 8 |

```
qlb_steer  Info: Max frequency for clock 'clk': 113.37 MHz (PASS at 104.00 MHz)   seed 1
qlb_steer  Info: Max frequency for clock 'clk': 116.20 MHz (PASS at 104.00 MHz)   seed 2
qlb_steer  Info:     Total LUT4s:      5791/83640     6%
qlb_steer  Info:      Total DFFs:      2890/83640     3%
```

Both rows were run side by side, two seeds on one synthesis each, and the
before row on the committed RTL gave exactly the figures recorded above. Seed 1 is still limited by the pop response
into the list heads (`pop_list`, 2.02 ns logic and 6.81 ns routing) and seed 2
by an output's state into its word count. The cell memory stays at 16 EBRs.
In the hierarchical synthesis (`make units`) the steering group drops from
9,825 to 7,390 LUT4 and from 7,242 to 6,860 FF.

The steering testbench writes every cell as quarters, the last cell up to the
quarter of its last byte or, for a quarter of the frames, whole. The line-rate
test now spaces quarters rather than cells, nine cycles apart, so the inputs
write about 1.6 bytes a cycle as before. It took 6,129 cycles against its
limit of 6,257. Three directed checks were added, and each was seen to fail
on a copy with a planted fault.

| Check | Planted fault | Result |
|---|---|---|
| seven writers at once, every frame ending inside a cell (400 quarters in 403 cycles) | the last flag ignored, so only quarter 3 completes a cell | 17 mismatches, cells lost, time-out |
| a 1,514-byte frame with its quarters six cycles apart, cut through while the other writers run | the same | never sent, time-out |
| a lone writer hands over six quarters in six cycles | the same | time-out |
| the same | the writer just taken left out of the next pick | 6 quarters in 11 cycles |

`tests/unit/steer/run.sh` passes (86 checks) and `tests/unit/steer/mutants.sh`
catches all 12 of its faults. Seeds 3 and 4, grade 7 and the full-size place
and route were not run, so it is not yet known whether the design routes.

## One MAC rewrite for all outputs

Each of the six outputs had its own 96-bit MAC overlay and a 48-bit
destination MAC register. Only one cell read completes a cycle, so the
overlay now sits once on the shared read path, just before an output loads
the quarter, with two flags carried down the read pipeline (first quarter of
a forwarded frame, and the reader). The destination MACs live in an 8-entry
LUT RAM written at each pop response, and the port MAC is read in the cycle
the outputs used to read it, so every byte is the same. The three round
robins became "lowest request above the last grant, else lowest request"
(checked against the old function on all 128 request patterns and 7 last
grants), `cells_of` runs once after the end-bus select as a 5-bit increment
(checked on all 2,048 lengths), and the per-output word counts compare
fewer bits.

| Run (`make units`, `qlb_steer` local) | LUT4 | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|
| before (b000266) | 4,758 | 295 | 8 | 2,890 | 21 |
| after | 4,383 | 220 | 20 | 2,661 | 21 |

`tests/unit/steer/ooc.sh qlb_steer`: seed 1 113.37 to 120.71 MHz, seed 2
116.20 to 114.48 MHz, against 104. Seed 1 now ends in the end-bus select
into `cells_of`, seed 2 in `write_sel` into `write_held_address`. The steer
unit test (86 passed), its lint (3) and its planted faults (12 of 12
caught; the port-MAC fault follows its line to the shared rewrite) pass, as
do the top-level CI cases. What remains is mostly the 8:1 writer mux into
`write_held_data` (about 627 LUT4) and about 400 LUT4 an output, which a
shared output controller could cut.

## Almost-full flags and registered outputs

Steering read each TX FIFO's ready in the cycle it wrote, across the die.
It now registers the TX ports' `tx_afull` flags on arrival, and every output
writes its FIFO through a registered `tx_valid` and `tx_data`.
`decision_ready` is registered from the queue manager's next state and
`free_cells` from the occupancy. A frame end also waits while its writer
still offers a quarter of that frame.

`tests/unit/steer/ooc.sh qlb_steer`, grade 8, 104 MHz:

| Run | Seed 1 | Seed 2 | LUT4 | FF |
|---|---|---|---|---|
| before (1bcd4d1) | 100.99 MHz | 96.86 MHz | 5,087 | 2,547 |
| after (0d75424) | 111.38 MHz | 104.64 MHz | 5,012 | 2,780 |

```
before  ERROR: Max frequency for clock 'clk': 100.99 MHz (FAIL at 104.00 MHz)
after   Info: Max frequency for clock 'clk': 111.38 MHz (PASS at 104.00 MHz)
after   Info: Max frequency for clock 'clk': 104.64 MHz (PASS at 104.00 MHz)
after   clk-to-q qm_decision -> write_any -> grow_valid -> cur_count, 9.56 ns, 7.72 ns of it routing
```

Both seeds failed at 1bcd4d1, so the figures of the area cut above no longer
held for that commit. Seed 2 now passes with 0.06 ns to spare, on the path
from the held decision through the write grant into the writer's cell count.
Grade 7, seed 3 and the inputs of the module were not timed.

## Route stage boundary registers

The route stage's `routed_valid` was the AND of `b_state` and `b_ready`,
and the server and MAC table writes went through the MAC write-port mux
and the 256-way `slot_up` decode before any register. Both broke the rule
that a signal between units leaves a flip-flop and meets at most one LUT
of the receiver's state. `routed_valid` is now a register, set with
`b_ready` and cleared by its handshake. `srv_wr`, `mac_wr` and their valids
are registered at the input, which delays a table write by one cycle, and
the port query is registered on the way in and out (two cycles). The
bucket writes go straight into the LUT RAM write ports and are left as
they were. Everything the stage takes from the join comes out of its own
link buffer, and `slot_up` was already a register.

| Run | Fmax, seed 1 | LUT4 | FF | EBR | LUT RAM |
|---|---|---|---|---|---|
| after | 110.50 MHz | 3,192 | 3,041 | 9 | 16 |

```
qlb_route  Info: Max frequency for clock 'clk': 110.50 MHz (PASS at 104.00 MHz)
```

LUT4 and FF are the totals before packing, as in the table above. The
limiting path is inside stage B (`mac_read` to `b_mac_byte_equal`, 9.05 ns)
and does not touch the new registers. The before figure was not run again
with this version of the route stage, and only seed 1 was run. The route
testbench now waits two cycles for a port query, and its other checks pass
unchanged.

## Route stage at d56926e

The route stage now takes only the fields it reads from the join
(`route_request_t`), and the fields that pass it go from the join to the
record manager (43b0a53). The server and MAC table writes come from the
core's registers instead of being registered again at the input (f9855f3).
We ran `tests/unit/steer/ooc.sh qlb_route 1` and `qlb_route 2` at d56926e.
The before row is the run recorded in the section above and was not run
again.

| Run | Fmax, seed 1 | seed 2 | LUT4 | FF | EBR | LUT RAM |
|---|---|---|---|---|---|---|
| before | 110.50 MHz | not run | 3,192 | 3,041 | 9 | 16 |
| after (d56926e) | 112.20 MHz | 116.29 MHz | 3,265 | 1,670 | 9 | 16 |

```
qlb_route  Info: Max frequency for clock 'clk': 112.20 MHz (PASS at 104.00 MHz)
qlb_route  Info: Max frequency for clock 'clk': 116.29 MHz (PASS at 104.00 MHz)
qlb_route  Info:     Total LUT4s:      3265/83640     3%
qlb_route  Info:      Total DFFs:      1670/83640     1%
```

LUT4 and FF are the totals before packing, as above. Both seeds pass. Seed 1
ends in stage A, from `a_step` through the server state select
(`slot_up[lookup_slot]`) into `b_up` (8.91 ns, 6.73 ns of it routing). Seed 2
ends on the path that limited the run above, from the MAC table EBR
(`mac_mem`, 4.10 ns clock-to-out) into `b_mac_byte_equal` (8.60 ns). The stage lost 1,371
flip-flops, mostly the joined fields it used to carry, and gained 73 LUT4,
which we did not trace. Grade 7, hold time and the full design were not run.

## Registers that copied what was already held

In the whole-design synthesis at d56926e steering held 2,765 flip-flops,
3,567 LUT4, 209 carry cells, 20 DPR16X4 and 21 EBRs. The whole design does
not route and its logic cells are the tighter resource, so we removed
registers that only repeated a memory output or another register, and
arithmetic that the six outputs each did the long way. No port of steering
changes its cycle behaviour, so the latency arithmetic of the architecture
stays as it is.

- Yosys had built read-write collision logic for the end memory and the
  free list (77 flip-flops). Both now carry `no_rw_check`. An end read that
  meets the end bus write of its own frame is never used, because a pop
  captures that end from the bus and a link to the writer's current frame
  takes it from `closed_good` and `closed_reason`. The free list reads only
  entries it has stored. The meta memory has the mark too, because it is now
  written in the link cycle, whose read no pop uses.
- The end bus takes a frame's cell count from `cur_count`. The end waits
  until every cell of its frame is counted, so the count is the one that the
  written length gives. A copy of the RTL with a simulation check on every
  end showed no difference in the unit test or the 43 top-level cases. The
  six held lengths go, and yosys drops the length bits of the core's end
  registers as well, since steering no longer reads them (66 flip-flops
  outside the unit).
- A decision writes its meta in the cycle it is taken, so `qm_decision`
  keeps no MAC (48 bits). A pop registers only the writer and the end of a
  generated frame, whose cell count now sits beside its length in the MAC
  field. The MAC goes from the meta memory output, which holds until the next
  idle cycle, straight into the rewrite RAM.
- An output keeps words 1 to 3 of its quarter (96 of 128 bits). Word 0 goes
  into `tx_data` as the quarter is read and waits there until it is sent, so
  `tx_data` holds between words and an abort word carries other data bits.
  The TX MAC ignores both.
- Each occupancy counter takes one adder, the last word of a frame comes
  from one subtraction, the verdict takes `link_current` from a register,
  and the drop walker names its list by writer. The last cuts its head mux
  from 16 inputs to 7 and drops the heads of lists 13 to 15.
- The writer of the decision being linked is decoded into `write_linking`
  as the decision is taken, which took the decision register off the write
  grant path after seed 2 had missed 104 MHz by 0.1 ns.

| Version (`make synth`) | Steering FF | LUT4 | Carry | Design FF | Design LUT4 | Design carry |
|---|---|---|---|---|---|---|
| before (d56926e) | 2,765 | 3,567 | 209 | 45,542 | 44,897 | 2,612 |
| collision logic, end count, meta, output quarter, counters (b6fbe9c) | 2,348 | 3,354 | 175 | 45,059 | 44,611 | 2,584 |
| drop walker by writer (4880869) | 2,320 | 3,193 | 178 | 45,031 | 44,563 | 2,585 |
| linking writer decoded ahead (3a3c7fe) | 2,327 | 3,364 | 181 | 45,038 | 44,476 | 2,586 |

The steering counts take every cell under `u_core.u_steer` in
`build/synth/qlb_top.json`, the outputs and memories included. DPR16X4
(20 in steering, 1,106 in the design) and EBRs (21 and 189) did not change,
and `u_cfg_steer` keeps its 357 flip-flops. The number of LUT4 that ABC
names after steering varies more than a small change would explain. The
seven-bit decode of the last row adds 171 to steering while the design loses
87, so the design totals are the better measure. Counted as LUT4 plus two a carry and
six a DPR16X4, the design goes from 56,757 to 56,284 logic cells and
steering from 4,105 to 3,846.

| Run (`ooc.sh qlb_steer N`) | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF |
|---|---|---|---|---|---|
| before (d56926e) | 111.38 MHz | 104.64 MHz | 111.09 MHz | 5,012 | 2,780 |
| 4880869 | 114.22 MHz | 103.33 MHz | 114.05 MHz | 4,813 | 2,335 |
| 3a3c7fe | 107.90 MHz | 108.06 MHz | 116.05 MHz | 5,281 | 2,342 |

```
3a3c7fe seed 1  Info: Max frequency for clock 'clk': 107.90 MHz (PASS at 104.00 MHz)
3a3c7fe seed 2  Info: Max frequency for clock 'clk': 108.06 MHz (PASS at 104.00 MHz)
3a3c7fe seed 3  Info: Max frequency for clock 'clk': 116.05 MHz (PASS at 104.00 MHz)
4880869 seed 2  ERROR: Max frequency for clock 'clk': 103.33 MHz (FAIL at 104.00 MHz)
```

The before figures come from the same commands on the d56926e copy of
`qlb_steer.sv`. All three seeds of 3a3c7fe end in the write grant into a
writer's cell count (`write_sel` or `cur_open` to `cur_count`, 9.27 ns on
seed 1 with 7.49 ns of routing), the path that already limited seed 2
before. We also tried a one-hot writer mux (9 LUT4 fewer, 7 flip-flops more
out of context), per-index writes that leave out the padded eighth writer
entry and heads 13 to 15 (27 flip-flops fewer for 23 to 49 LUT4 more), and
`link_current` compared on the decision fields (17 LUT4 more), and dropped
all three. Holding the port MACs in a LUT RAM would save most of the 288
MAC flip-flops of `u_cfg_steer` and the 48-bit 6:1 mux, but steering would
then need the configuration bus as a port.

The unit test, `make lint`, the 43 top-level CI cases and the twelve planted
faults of `tests/unit/steer/mutants.sh` pass, with rows 10 and 11 re-anchored
after the TX event moved to the TX MAC. The whole design was not placed or
routed, and grade 7, hold time and the module inputs were not timed.
