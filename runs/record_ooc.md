# Record manager, out of context

`qlb_record_core` (ordering core, path tracker, aging scanner and free pool,
without the SRAM controller and the clock crossing FIFOs) was placed and
routed alone on grade 8 at 104 MHz, a third above clk_core. It misses that
target. It runs at 79.9 MHz, which is above clk_core (78.125 MHz) but leaves
no margin.

```
read_slang -U SYNTHESIS rtl/common/qlb_pkg.sv rtl/record/qlb_free_pool.sv rtl/record/qlb_record_core.sv --top qlb_record_core
synth_ecp5 -top qlb_record_core -json build/record/ooc.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/record/ooc.json --out-of-context --freq 104
```

| Run | Fmax clk_core | LUT4 | FF | EBR | Limiting path |
|---|---|---|---|---|---|
| first complete version | 61.1 MHz | 9,528 | 4,125 | 2 | bitmap RAM output through a serial lowest-clear-bit chain into the RAM write data |
| bitmap word registered, carry-chain bit claim, ring pick in its own cycle | 68.4 MHz | 9,390 | 4,228 | 2 | queue head from distributed RAM through the token compare into the decision |
| head registered at capture, cost computed at accept | 75.3 MHz | 9,398 | 4,684 | 2 | record ages, last-seen and idle compare in series with the decision |
| record comparisons registered in a prepare cycle | 82.4 MHz | 9,317 | 4,733 | 2 | stored frame-end match into the slot state and slot value enables |
| frame-end match registered, exit held while the port's frame end is fresh | 79.1 MHz | 9,222 | 4,751 | 2 | slot state to the slot write choice, command port and ring write enable |
| slot write port chosen a cycle ahead | 79.9 MHz | 9,176 | 4,754 | 2 | queue head to capture to the slot write block, command port and ring write enable |

The LUT4 figure includes 1,276 RAM LUTs and 638 RAMW LUTs of distributed
RAM (queue, ring, follow-up FIFO). The two EBRs hold the free bitmap.

```
Info:     Total LUT4s:      9176/83640    10%
Info:         logic LUTs:   6834/83640     8%
Info: 	              DP16KD:       2/    208     0%
ERROR: Max frequency for clock 'clk': 79.87 MHz (FAIL at 104.00 MHz)
```

The remaining path starts at the queue head pointer, reads the head from
distributed RAM, decides that this is the capture cycle, and from there
blocks the slot writer, which gates the command port and the ring's write
enable, about 12.5 ns with most of it routing. The capture cycle must block
the writer so that slots and ring cannot change while they are sampled. The
next step is to block the writer on a registered condition one cycle before
the capture, and to give the frame ends a second register per port so they
can wait through that longer window. That costs no cycle per operation. It
was not done.

The unit is also about 40% over its LUT estimate (3,500 plus 3,000 for the
record manager and path tracker, where the SRAM controller adds another 534).
The larger items are the queue entry of 458 bits (the full CID rides along
for the SIBLING_ADD follow-up), six slot copies of a 201-bit record with their
selection, and the 288-bit command multiplexer. None was reduced.

## Operation rate

An operation with a record takes at least six cycles (collect and sample,
pick, merge, prepare, decide, emit), one without a record three. That is
13 M record operations a second at 78.125 MHz against 8.93 M frames a second,
so a report storm with follow-ups on top of full-rate frames is not covered.
This was not measured.

## Closing at 104 MHz

The same command as above now gives 121.9 MHz on the default seed, and
114.3 to 123.3 MHz on seeds 2 to 4 (`--seed N` added), with the unit at
5,742 LUT4.

```
Info:     Total LUT4s:      5742/83640     6%
Info:         logic LUTs:   4260/83640     5%
Info:           RAM LUTs:    752/10455     7%
Info: 	              DP16KD:      15/    208     7%
Info: Max frequency for clock 'clk': 121.94 MHz (PASS at 104.00 MHz)
```

The old path ran from the queue head pointer through the distributed RAM
into the capture decision, which then blocked the slot writer and so gated
the command port and the ring's write enable. We took the capture decision
off that path instead of blocking one cycle earlier. The head is now copied
into the operation register on every collect cycle, and the history is
looked up against that copy in a sample cycle of its own, which also takes
the newest ring entry, so the former pick cycle is gone. The slot writer and
the frame ends wait on a decode of the state register (sample and merge).
The head's two read flags come from a small RAM read a cycle ahead (the next
entry's while the current one is emitted), so the response handshake never
waits on the queue RAM. A record operation still takes six cycles (collect,
sample, merge, prepare, decide, emit) and one without a record now takes
four instead of three. The decision takes its epoch in the sample cycle,
which is also the cycle that `dbg_capture` marks.

Four more paths came up in turn. The exit of a frame, which fills its port
slot, sat behind every handshake of the emit state, so it is decoded on its
own (a frame has no handshake but its decision), and the port's quiet and
empty flags are registered. The idle and seen tests took the last-seen epoch
and its age in series, and now use the two ages side by side (the age of
the last-seen epoch is the smaller one). The command handshake drove the
ring's write enables, so the entry at the write pointer now takes the write
on offer every cycle and only the pointer waits for the handshake. That
costs one of the 16 entries. The queue moved to block RAM, whose output
(4.1 ns) reached the response handshake until the read flags got their own
RAM.

The LUTs went down for four reasons. The queue holds eight operations and
the ring 16 entries (15 live), because the ring bound is QUEUE_DEPTH - 1
decisions plus one held update per port, 13 now against 21. The six slot
values sit in one LUT RAM whose read port the merge and the slot writer
share, since the writer is blocked while the merge reads. A write command
carries the record words and the key words together and the mask picks, so
the command data is a two-way choice, which the ring's write data reuses.
The 455-bit queue is in 13 EBRs, marked as free of read-write collisions
because an entry read in the cycle of its write is never used.

| Run | Fmax clk_core | LUT4 | FF | EBR | Limiting path |
|---|---|---|---|---|---|
| before | 79.9 MHz | 9,176 | 4,754 | 2 | queue head to capture to slot writer, command port and ring write enable |
| head register, sample cycle, queue 8, ring 16, slots in LUT RAM | 94.7 MHz | 6,480 | 2,952 | 2 | emit handshakes to the frame exit and slot states |
| quiet and empty flags registered | 100.4 MHz | 6,561 | 2,958 | 2 | last-seen epoch and idle age in series |
| ages side by side | 107.7 MHz | 6,715 | 2,958 | 2 | command handshake to the ring write enables |
| ring written every cycle | 117.4 MHz | 6,728 | 2,959 | 2 | emit handshakes to the slot states |
| one slot RAM read port | 118.9 MHz | 6,430 | 2,959 | 2 | as above |
| queue in block RAM | 107.9 MHz | 5,891 | 2,957 | 15 | as above, 97.2 to 109.0 MHz on seeds 2 to 4 |
| frame exit decoded on its own | 102.9 MHz | 5,709 | 2,958 | 15 | block RAM output to the response handshake |
| read flags in their own RAM | 121.9 MHz | 5,742 | 2,960 | 15 | sample cycle, slot index compare to the newest slot |

The remaining path is the sample cycle, 8.2 ns, of which 6.4 ns is routing.
It runs from the operation's pointer through the six slot index compares and
the ancestor masks into the chosen slot.

The whole unit (`qlb_record`, synthesized alone without placement) is about
6,900 LUT4 with the SRAM controller and the two clock-crossing FIFOs, whose
148 LUT RAM cells count about 890. That is still above the 6,500 of the
plan. The unit now uses 15 of the 16 EBRs that the plan gives the record
manager and the path tracker together.

Two guards had no test that failed without them. `tests/unit/record/faults.sh`
now plants each in a copy of the core, and the record testbench fails on
both. A read issued while a frame update is due is caught by a check
against the model's held updates. A frame end taken in a sample cycle is
caught by a check on `dbg_capture` and `dbg_fe_take`, because its order
against that decision would be left to the observer. Note that neither fault
gives a wrong record value in this design. The ring holds 15 writes against
the bound of 13 with or without the first guard, and a frame end taken while
sampling or merging leaves the sampled slot value in place, so the decision
stays consistent with sampling first. The testbench model now decides at
`dbg_capture`, as the top-level testbench does. It decided at the decide
state before, which put a frame end taken in the prepare cycle ahead of the
decision.

The operation rate was not measured. The seed runs used the plain command
with `--seed` only.

## Fewer logic cells

The record manager's LUT RAMs took about 1,100 logic cells, because nextpnr
counts a DPR16X4 as six (four RAM LUTs and the two of the RAMW slice that its
write port blocks). Five changes cut them:

1. The queue keeps a RETIRE_FIND or SCAN entry without its pointer, which is
   always the operation's own, and rebuilds `expected` from `op.ptr`; an entry
   goes from 447 to 432 bits and the queue from 13 EBRs to 12.
2. The follow-up FIFO moves to EBRs (6), read every cycle at its head, with a
   registered valid. A follow-up reaches the arbiter one cycle later, with a
   one-cycle gap after each pop.
3. Every decided record value goes into the slot RAM when the decide cycle
   ends, two entries a port and one for other writes, so the 201-bit `emit`
   record and the choice in front of the command data and the ring go.
4. Frame ends that arrive before their decision (`known_*`) move from
   flip-flops into a small LUT RAM a port (about 300 LUT4 saved).
5. Key words get a ring of their own, 8 entries in EBRs, read at the
   registered pick when the merge ends. Only decisions write key words, so
   seven live entries cover the bound.

`make units`, local to `qlb_record_core`, with logic cells counted as LUT4 +
2 x CCU2C + 6 x DPR16X4:

| Run | LUT4 | CCU2C | DPR16X4 | FF | EBR | logic cells |
|---|---|---|---|---|---|---|
| before (b000266) | 3,620 | 151 | 182 | 2,865 | 13 | 5,014 |
| after | 3,043 | 151 | 129 | 2,213 | 20 | 4,119 |

The recipe above with `--seed 1` and `--seed 2`:

| Run | seed 1 | seed 2 | limiting path |
|---|---|---|---|
| before | 119.01 MHz | 108.11 MHz | free-pool bitmap EBR to its write data; `slot_push_port` to `slot_state` |
| after | 114.51 MHz | 109.78 MHz | key-ring EBR output (4.26 ns) to `key_ok`, 8.7 and 9.1 ns |

Reading the key ring one cycle earlier, from the combinational pick, gave
98.8 MHz on seed 1, so the read waits for the registered pick. The record
testbench passes (69,712 checks) with a third planted fault in
`tests/unit/record/faults.sh` (a frame's update written over its port's live
slot value, 2,164 checks failed), and so do the top-level CI cases. A fault
that shows the follow-up before its RAM read is ready hung the record
testbench instead of failing it within 7 minutes, so it was not added. The
operation rate with the extra follow-up cycle was not measured, and the
follow-up now comes straight from an EBR output (about 4.3 ns) into the
arbiter's grant logic, a path only a routed full-size run times.

## Follow-up places returned, follow-up from a register

The lookup now counts the follow-up places itself, so `followup_space` and
`followup_reserve` are gone. The core sends `followup_return`, one
registered pulse for each place that comes back (a follow-up leaving the
queue, or a find pass or scanner entry that ends without one), and keeps a
small count when two come back in one cycle. The follow-up leaves the
queue's EBR through a register of its own, so the EBR output no longer
drives another unit, and the free pool's `ready` is a register. The
scanner no longer waits for a space signal.

The recipe above with `--seed 1`, both rows run now:

| Run | seed 1 | LUT4 | FF | EBR | limiting path |
|---|---|---|---|---|---|
| before | 114.51 MHz | 4,844 | 2,292 | 22 | key-ring EBR output to `key_ok` |
| after | 118.02 MHz | 4,853 | 2,509 | 22 | ring location EBR output to `key_ok`, 8.47 ns |

```
Info: Max frequency for clock 'clk': 114.51 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 118.02 MHz (PASS at 104.00 MHz)
```

LUT4 is the TRELLIS_COMB count. The follow-up register and the place count
add 217 flip-flops. The limiting path is unchanged logic and moved by
placement alone. The record testbench plays the lookup's place count, with
returns up to three cycles late, and a planted fault that returns a place
twice at each follow-up fails it. Seed 2 was not run.

## Frame-end store of 32

The store of frame ends that arrive before their decision grew from 4 to 32
entries per port, the most frames of one port that can have ended while not
yet decided (the microarchitecture document, record manager, frame-end
store). The recipe above with `--seed 1`:

| Run | seed 1 | LUT4 | FF | LUT RAM cells | limiting path |
|---|---|---|---|---|---|
| store of 4 | 118.02 MHz | 4,753 | 2,509 | 532 | key-ring EBR output to `key_ok` |
| store of 32 | 113.70 MHz | 5,010 | 2,545 | 604 | key-ring EBR output to `key_ok` |

Both pass at 104 MHz and limit on the same path, which the store's read does
not reach. Seed 2 was not run.

## Fewer flip-flops

The whole design did not route, and the record core held 2,541 flip-flops,
most of them copies. The operation register `op` copied the whole queue
entry at collection, the verdict register `emit` copied op fields again
(decision MAC and port, the follow-up's CID and location), and `rec_read`
held the record words that the response FIFO had just given up. Three
changes remove those copies and keep every port's cycle behaviour.

1. `emit` keeps only what the decision works out (forward, reason, status,
   follow-up kind). The decision, result, release pointer and follow-up
   take the rest from op, which holds still until the exit. The fields that
   a follow-up kind leaves zero are cleared at the follow-up register, where
   the clears become synchronous resets.
2. The record response stays at the head of the response FIFO until the
   merge reads it. The read credit still comes back at collection, and the
   FIFO's 16 entries hold the one left at its head beside READ_CREDITS (14)
   in flight.
3. The queue is split into a control part of 108 bits, which is copied at
   collection as before, and a wide part of 319 bits (CID, key words,
   fingerprint, output MAC and port, report tag), which is read at `q_head`
   and used from its EBR output. Nothing reads the wide part before the
   sample cycle. The parse reason first went into the wide part and set the
   limiting path (EBR output through the reason choice to the slot RAM
   write enable, 90.4 MHz on seed 1), so the route and parse reasons are
   now merged at accept and the queue keeps one reason.

`qlb_record_core` in the whole design (`make synth`, then
`bucket.py build/synth/qlb_top.json 3`):

| Run | FF | LUT4 | CCU2C | DPR16X4 | EBR |
|---|---|---|---|---|---|
| before (df75a77) | 2,541 | 3,147 | 225 | 151 | 22 |
| emit and rec_read copies gone | 2,053 | 3,025 | 225 | 151 | 22 |
| queue split, wide part from its EBR | 1,729 | 3,016 | 225 | 151 | 22 |
| one reason in the queue | 1,729 | 2,873 | 225 | 151 | 22 |

The whole design goes from 53,417 to 52,605 flip-flops and from
45,744 to 45,307 LUT4, with carry cells, LUT RAMs and EBRs unchanged
(2,648, 1,167 and 189). The other 163 LUT4 come off units whose files did
not change, and we did not trace them.

The out-of-context recipe above with `--seed 1` passes at 104 MHz and limits
on the same path as before, the key-ring EBR output to `key_ok`:

```
Info: Max frequency for clock 'clk': 107.15 MHz (PASS at 104.00 MHz)
Info:      Total DFFs:      1733/83640     2%
```

The earlier figure of 113.70 MHz is from the frame-end store change and was
not run again at df75a77. Seed 2 was not run. The record testbench (371,941
checks, the five planted faults caught) and the 43 top-level CI cases pass.
The routed full design was not run.

## Seeds 2 and 3 at d56926e

The record core did not change between da28a41 and d56926e, and only new
types came into the package, so we ran the recipe above at d56926e with
`--seed 2` and `--seed 3`, and with `--seed 1` to check that the netlist is the
one timed in the section above. Seed 1 gives 107.15 MHz again, to the
hundredth.

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/record/ooc.json --out-of-context --freq 104 --seed N
```

| Run | seed 1 | seed 2 | seed 3 | LUT4 | FF | EBR |
|---|---|---|---|---|---|---|
| before | 107.15 MHz (da28a41) | 109.78 MHz (e7d970a) | not run | | | |
| after (d56926e) | 107.15 MHz | 106.34 MHz | 112.01 MHz | 4,961 | 1,733 | 22 |

```
Info: Max frequency for clock 'clk': 106.34 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 112.01 MHz (PASS at 104.00 MHz)
clk-to-q  4.10  4.10 Source wide_mem.0.5.DOA0
setup     0.00  9.40 Source key_ok_TRELLIS_FF_Q.DI
5.00 ns logic, 4.41 ns routing      (seed 2)
```

LUT4 is the TRELLIS_COMB count. All three seeds pass and end in `key_ok`.
Seeds 1 and 3 start at the ring location EBR (`ring_loc_mem`, 4.26 ns
clock-to-out, 9.33 and 8.93 ns in all), as the earlier runs did. Seed 2 starts
at the wide part of the queue (`wide_mem`, 4.10 ns), which holds `op.key` since
the queue was split, and goes through the 72-bit key compare (9.40 ns). The
compare now has an EBR output on both sides, so the 0.2 ns of slack that seed 2
keeps depends on where the two RAMs are placed. The seed 2 figure of e7d970a is
from an older core and was not run again. Grade 7, hold time and the routed
full design were not run.

## Exit from registers, key and fingerprint copies

In the routed full-size runs of d1373a8, 59c7fd4 and 48685bf the worst
clk_core path of one or two seeds each was the enable of `q_head`, 13.36 to
14.31 ns (`runs/pnr_s8_tenth.md`). It ran from `op_control` (the port and the
kind) through the done flags, `op_frame`, the port-indexed `quiet` and
`slot_empty` flags and the AND-OR of `emit_exit`, into the enables of
`q_head`, the state, the done flags and the counters, four LUTs with most of
the delay in routing.

The exit is now a single LUT of four registers, and every one of them is
loaded with what its terms will be after the edge, so no cycle changes.
`in_emit` is set with the state D_EMIT. `decision_taken` says that a frame's
decision has been taken. `exit_gate` holds, for a frame, the port's quiet
flag and empty slot, chosen by a one-hot of the frame's port taken at
collection (`frame_port`), and for any other operation the done flags of its
outputs. `nothing_due` lets an operation without any output leave in its
first emit cycle, in which `exit_gate` is still clear. The per-port updates
of the slot, the frame-end store and the slot bank are enabled by
`frame_port` and the exit, so `known_match` needs no selection by `op.port`
either. Counted in the synthesized core, the enables of `q_head` and
`records_in_use` went from 6 LUT levels to 2 and that of `slot_bank` from 7
to 2. `nothing_due` takes the verdict and is 8 levels deep, where `emit` is 7.

The core's own recipe is now `tests/unit/record/ooc.sh` (read_slang with
`-D SYNTHESIS`, `synth_ecp5 -nowidelut`, nextpnr with `--placer static`, as
in the full flow, seeds 1 to 3 side by side). On it the exit change alone
did not help the core out of context, because the limiting paths lay
elsewhere. They started at the wide part of the queue, whose block RAM output
(4.1 to 4.26 ns) fed the key compare into `key_ok` and the fingerprint
compares into `on_pending` and `on_current`. The key and the fingerprint are
now copied out of that RAM every cycle into `op_key` and `op_fp`, which hold
op's values from the cycle after the sample, and the key words read from the
SRAM are compared against the copy a cycle ahead (`key_read_ok`). The prepare
cycle then compares only the key ring's output, with no choice in front of
it. The copies add 138 flip-flops.

| Run | Seed 1 | Seed 2 | Seed 3 | LUT4 | FF | Limiting path |
|---|---|---|---|---|---|---|
| before (2117aa9) | 103.68 | 107.69 | 99.23 | 4,646 | 1,733 | queue EBR output to `key_ok` (seeds 1, 3) or `on_pending` (seed 2), 9.3 to 10.1 ns |
| exit from registers (93ef5f6) | 98.74 | 101.21 | 101.64 | 4,599 | 1,730 | the same paths |
| key and fingerprint copies (8542821) | 109.18 | 112.80 | 113.46 | 4,634 | 1,868 | `op_control` to the slot RAM's write data, 9.2 ns with 7.1 of it routing (seeds 1, 2); `slot_push_port` to the reset of `issue_loc_done` (seed 3) |

```
Info: Max frequency for clock 'clk': 109.18 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 112.80 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 113.46 MHz (PASS at 104.00 MHz)
```

Figures are MHz against 104, and LUT4 is the TRELLIS_COMB count. The
command of the first section (`-U SYNTHESIS`, wide LUTs, the default placer,
`--seed N`) gives 103.58, 109.29 and 103.55 MHz before, the figures of the
tenth full-size run, and 110.44, 104.18 and 106.77 MHz after. With that
command the key ring's block RAM output into `key_ok` is still the limiting
path on all three seeds (9.06 to 9.60 ns), so seed 2 keeps only 0.2 MHz.

A simulation check compares each new register with the expression that it
replaces, in every cycle in which that expression is used, and stops the run
on a difference. Six mistakes planted one at a time in a copy of the core
each stopped the record testbench within 125 us: the quiet term without
`fe_valid`, `nothing_due` without the follow-up, `frame_port` for the wrong
port, `in_emit` a cycle late, the key copy taken only in the prepare cycle,
and `key_read_ok` cleared in the merge cycle. They were not committed.

The whole design at 8542821 was placed and routed once, with `make pnr`
on the committed seed 3 (static placer, 3,215 s of router1). clk_core
reaches 76.90 MHz against 78.125, limited by the lookup's pick into its
grant (13.00 ns, 10.81 of it routing), so every record manager path is
shorter. The same seed of 59c7fd4 gave 73.3 MHz on the enable of `q_head`
(13.65 ns), and that of 48685bf 13.36 ns on the same path. clk_125 reaches
114.73 MHz against 125, on the SRAM controller's `remaining` into its data
stage (8.72 ns), which this change does not touch. nextpnr names only the
worst path of each clock, so the record manager's own routed worst path is
not known. Before routing, `scripts/place_paths.py` put the exit among the
record manager's longer estimates, from `in_emit` through the exit LUT into
the reset of `event_pulse` (14.70 ns estimated), because the exit LUT was
placed far from both. A copy of the exit for `event_pulse` and
`records_in_use` was not made, since yosys merges identical registers and
LUTs, and seeds 1, 2 and 4 were not run.

```
ERROR: Max frequency for clock                    '$glbnet$clk_125': 114.73 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                   '$glbnet$clk_core': 76.90 MHz (FAIL at 78.12 MHz)
```

The record unit test passes (372,113 checks, the five planted faults of
`faults.sh` caught), and so do the 45 top-level CI cases (47,042 checks) and
`make lint`. No row of `tests/mutants.tsv` plants a fault in the record
manager, so the table's rows say nothing about this change. Grade 7 and hold
out of context were not run.
