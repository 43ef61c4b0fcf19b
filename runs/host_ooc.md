# qlb_host out of context, grade 8

The host unit was placed and routed alone, with clk_core constrained a third above
its rate (104 MHz) and clk_mgmt at 25 MHz, which has a large margin anyway. The flow
is `tests/unit/host/ooc.sh [out-dir]` (seed from `SEED`, default 1), which runs

    yosys -p "read_slang -f tests/unit/host/files.f --top qlb_host -D SYNTHESIS;
              synth_ecp5 -top qlb_host -json <out>/qlb_host.json"
    nextpnr-ecp5 --out-of-context --85k --package CABGA381 --speed 8 --seed <seed> \
      --json <out>/qlb_host.json --pre-pack <out>/clocks.py --report <out>/report.json

where `clocks.py` holds `ctx.addClock("clk_core", 104)` and `ctx.addClock("clk_mgmt", 25)`.

## Result

| Seed | clk_core | clk_mgmt | LUT4 | FF | EBR | LUT RAM |
|---|---|---|---|---|---|---|
| 1 | 104.09 MHz, pass | 177.62 MHz | 18,320 | 9,851 | 6 | 144 DPR16X4 |
| 2 | 101.39 MHz, fail by 0.25 ns | 188.86 MHz | same netlist | | | |

    Info: Max frequency for clock 'clk_mgmt': 177.62 MHz (PASS at 25.00 MHz)
    Info: Max frequency for clock 'clk_core': 104.09 MHz (PASS at 104.00 MHz)
    Info: 3.09 ns logic, 6.52 ns routing

The LUT4 figure counts 15,302 logic, 2,154 carry and 864 RAM LUTs. Synthesized alone,
the report unit takes about 8,000 LUT4, the counters 3,300, the frame generator 3,000,
the register file 2,700, the QSPI slave 600 and each SipHash core 600. That is five
times the 3,500 LUTs of the customer's estimate. The largest single items are the
six-way input mux of the 611-bit report records (about 1,800) and the pending
registers and sweep mux of the 92 counters.

Both seeds are limited by the SipHash round (a mix flag, two 64-bit adders and the
v0 load mux). The core alone closes at 114.9 MHz, so about 1.5 ns is routing that the
rotations between the four adders spread across the die.

## How we got there

The first run reached 54.9 MHz. Each later run (seed 1 unless noted) showed one new
worst path, and each fix moved a decision one cycle earlier or registered a RAM output.

| Run | clk_core | Worst path | Fix |
|---|---|---|---|
| 1 | 54.9 MHz | sequence RAM output, compare and accept decision in one cycle | sequence word and checks registered, decision two states later |
| 2 | 62.9 MHz | neighbour request muxed six ways and compared with the table entry | request copied into a register, table read and compare registered |
| 3 | 70.2 MHz | acknowledgement context RAM read into the SipHash key load | key and message registered for a launch cycle |
| 4 | 84.8 MHz | frame generator round robin driving the request mux | port picked one cycle before the copy |
| 5 | 88.9 MHz | local completion gating report_result_ready | results refused in the decide state only |
| 6 | 95.0 MHz | sequence RAM read address depending on the check start | host reads go first and hold off the check |
| 7 | 97.0 MHz | no-record decision on the job mux in the decide state | decided one state earlier |
| 8 | 96.6 MHz | tag ID priority encoder into the status write enables | tag ID registered when the check is evaluated |
| 9, seed 2 | 88.0 MHz | accept and local completion decode | outcome flags registered in an extra check state |
| 10 | 99.5 MHz | SipHash v0 XOR after the second adder | XOR moved to the next round's input |
| 11 | 98.1 MHz | busy drop and report pick logic, register read mux | busy drop registered, read mux split into two registered steps |
| 12 | 104.09 MHz | SipHash round | none |

Two changes in this period were made for throughput rather than timing.
Acknowledgements got their own SipHash core, since sharing the report cores left only
5% margin at five ports of 110-byte reports and the testbench saw busy drops with the
ports in phase. The key RAM got a single write port, which brought it from four EBRs
to two and the unit to its budget of six.

## Not checked

Seed 2 misses 104 MHz by 0.25 ns, and no other seeds were run. Hold time is not
reported out of context. Paths that cross between clk_mgmt and clk_core go through
the synchronizers in rtl/common and are not constrained here.

# Stored report statuses and the first size cut

The report rules changed after the first run. A repeat within the last 16 decided
reports of a slot is now answered with the status of its first copy, anything else
behind or ahead is a gap, RPT_SEQ is writable, and a core reset clears the tables and
keys. We keep the statuses in one EBR (4,096 entries of 3 bits, by slot and sequence
bits [3:0]) and the count of reports taken since the slot was cleared beside the
expected number, so a commit or an RPT_SEQ write clears a slot in one cycle and no sweep
of the status RAM is needed. The register read-back now comes from a block RAM copy of
the registers instead of a 128-way mux. A reset sweep writes the reset values into that
copy and zeros into the server, MAC, neighbour and bucket tables (4,096 cycles), and
table writes wait for it.

The flow and constraints are unchanged. Both seeds of the last run used the same netlist.

| | LUT4 | logic | carry | RAM | FF | EBR | clk_core seed 1 | clk_core seed 2 |
|---|---|---|---|---|---|---|---|---|
| before | 18,320 | 15,302 | 2,154 | 864 | 9,851 | 6 | 104.09 MHz | 101.39 MHz |
| after | 17,893 | 14,611 | 2,304 | 978 | 9,872 | 8 | 102.35 MHz, fail | 97.26 MHz, fail |

    seed 1: ERROR: Max frequency for clock 'clk_core': 102.35 MHz (FAIL at 104.00 MHz)
    seed 2: ERROR: Max frequency for clock 'clk_core': 97.26 MHz (FAIL at 104.00 MHz)
            Info: Max frequency for clock 'clk_mgmt': 163.00 MHz (PASS at 25.00 MHz)
            Info: 3.67 ns logic, 6.10 ns routing

Synthesized alone, the report unit is now 8,150 LUT4 with 473 carry cells and 104
DPR16X4, the counters 3,310 with 478 carry cells, the frame generator 2,990 and the
register file 1,000 (from 2,700).

The first placement of the new code reached 89.2 MHz. Each later pair of runs showed
one new worst path.

| Run | clk_core seed 1 | seed 2 | Worst path | Fix |
|---|---|---|---|---|
| 1 | 89.2 MHz | not run | sequence read request, check start, commit RAM write enables | commit writes a cycle after it is accepted, checks held off meanwhile |
| 2 | 93.0 MHz | 91.6 MHz | write address decode into the enables of every register | writes applied a cycle after they are taken |
| 3 | 98.2 MHz | 100.4 MHz | SipHash round, 2.3 ns from the block register to the v2 + v3 adder | block XORed into v3 as v3 is registered |
| 4 | 100.1 MHz | 94.3 MHz | picked port's slot byte into the key RAM address, and the block mux now in the round | slot byte registered at the pick |
| 5 | 86.6 MHz | 92.3 MHz | block index adder and block mux into v3 | run 3's SipHash change taken back |
| 6 | 102.35 MHz | 97.26 MHz | SipHash round, 1.8 to 2.5 ns from the block register to the v2 + v3 adder | none |

## Not done

Neither seed meets 104 MHz. The SipHash round of the report cores limits both, and the
placer puts the block register near the job registers that feed it, far from the
adders. The size target of 9,000 LUT4 was not reached either. The unit is 427 LUT4
smaller than before and now also holds the status RAM, the reset sweep and the write
stage. The three large items are unchanged: the six-way mux of 611-bit report records
into the two job registers, the 92 pending counters and their sweep, and the frame
assembly of the frame generator. The counters
keep one pending register per counter because a queue per source with one
read-modify-write a cycle cannot absorb back-to-back runts on all six ports (four
updates per runt every 13 cycles per port, 1.85 a cycle), and the unit testbench drives
about 13 updates a cycle. The third SipHash core stays. At five ports of 110-byte
reports, one report arrives every 16.25 cycles, and an acknowledgement takes the core
about 11 cycles, so it has a margin of about 1.5.

Hold time is not reported out of context, and clk_mgmt to clk_core paths go through
the synchronizers in rtl/common and are not constrained here.

# Shared parser copy, cheaper pending counters and a narrower fingerprint engine

Synthesized hierarchically inside the whole design, as `make units` does, the unit was
14,659 LUT4 against the 3,500 LUTs of the customer's estimate. The cut was aimed at 3,500
LUT4 and removed 2,942 of them. Nothing was removed from what the unit does at its ports,
and the cycle timing changed only behind valid and ready.

The largest item was the six-way selection of the parser outputs, which the report unit (611
bits) and the frame generator (308 bits) each had, at about 4 LUT4 a bit. A parser drives
its report and neighbour outputs from the same registers (Microarchitecture, Data path), so
qlb_host now selects 708 bits once for both units: the report record, v6 and the upper 96
bits of the requester's address. The select is one-hot and registered from each unit's
choice for the next cycle. The report unit owns it in its take cycle and the frame generator
copies in any other cycle. Takes are never in consecutive cycles, so a neighbour copy waits
one cycle at most and a take never waits. The unit testbench now drives both outputs of a
port from one set of registers, as the parser does.

The counters cleared a swept pending register through a mux in front of each of its 910
bits. The increments are now registered first and the sweep takes the pending sum together
with the increment of its own cycle, so a taken register clears on its flip-flop reset. A
one-hot token replaces the 92 index compares, and the four drop reasons of the report unit
and the frame generator arrive as pulses instead of three more drop sources with a decoded
reason. Every increment is still counted for any traffic, with the pending widths and the
92-cycle sweep unchanged. A read-modify-write sequencer per port was not taken, because the
unit testbench drives about 1.2 port updates a cycle on each port, up to eight in one cycle,
and its RAM, adders and read mux would cost about what the pending bits cost.

In the report unit, each SipHash core gives a registered one-hot block select, so the block
is an AND-OR of the job words. v0 now takes its block, and v2 its finalization constant, as
they are stored, which takes a LUT and a high-fanout control out of the round. The
fingerprint engine reads 12 path bits a cycle from the job register through a one-hot chunk
select, instead of copying the path into a shift register and using 16 bits a cycle. The tag
statuses moved to LUT RAM, the report and neighbour picks use a masked priority round robin,
and 0x80 plus the type became an OR, since an accepted type is 1 to 4.

Three paths that the new placements exposed were fixed on the way. The fingerprint start
decision drove the resets of 300 datapath flip-flops (96.7 MHz, seed 2), so the datapath now
follows fp_busy alone. The priority encoder of the acknowledgement pick reached the context
RAM address (104.4 MHz, seed 1), so the pick is registered. The write decode of the register
file reached srv_wr across the die (94.6 MHz, seed 1), so the wide table commits are decoded
when a write is taken.

## Throughput at five ports of 110-byte reports

One report arrives every 16.2 cycles. The fingerprint engine now takes 14 cycles a report, a
start cycle and 13 steps, so it is busy 86% of the time and normally finishes before the
SipHash of the same job. A job is still held about 30 cycles, so the two jobs give one report every 15
cycles, and the acknowledgement core is unchanged at about 11 cycles an acknowledgement. The
shared copy never delays a take. The full-rate test, five ports in phase with 60 reports
each, saw no busy drop and a longest wait of 63 cycles before and after, against 72 for a
busy drop.

## Size

Hierarchical synthesis of the whole design (`read_slang --best-effort-hierarchy`,
`synth_ecp5 -nowidelut -noflatten`), cells of each instance of the host.

| Instance | LUT4 before | LUT4 after | CCU2C | DPR16X4 | FF | EBR |
|---|---|---|---|---|---|---|
| qlb_host, shared copy | 1 | 2,844 | 0 | 0 | 1 to 7 | 0 |
| report unit | 6,274 | 3,305 | 80 to 91 | 104 to 105 | 3,365 to 3,209 | 4 |
| three SipHash cores | 1,851 | 1,640 | 393 | 0 | 1,194 to 1,206 | 0 |
| frame generator | 2,877 | 1,532 | 33 | 46 | 1,154 to 1,159 | 0 |
| counters | 2,572 | 1,306 | 478 | 0 | 1,109 to 1,477 | 1 |
| register file | 778 | 784 | 125 | 0 | 2,572 to 2,577 | 3 |
| QSPI slave | 264 | 264 | 14 | 0 | 229 | 0 |
| bridge and its FIFO | 42 | 42 | 9 | 13 | 205 | 0 |
| host unit | 14,659 | 11,717 | 1,132 to 1,143 | 163 to 164 | 9,897 to 10,137 | 8 |
| whole design | 57,007 | 54,069 | 2,649 to 2,660 | 902 to 903 | 48,638 to 48,878 | 161 |

## Out of context

The flow is unchanged, `SEED=1` and `SEED=2 tests/unit/host/ooc.sh` side by side. The before
columns are the same flow on the host as it was before these changes.

| | before, seed 1 | before, seed 2 | after, seed 1 | after, seed 2 |
|---|---|---|---|---|
| clk_core (104 MHz) | 107.18 MHz, pass | 102.81 MHz, fail | 110.51 MHz, pass | 111.93 MHz, pass |
| clk_mgmt (25 MHz) | 167.53 MHz | 162.15 MHz | 169.52 MHz | 161.92 MHz |
| TRELLIS_COMB | 18,585 | same netlist | 15,661 | same netlist |
| TRELLIS_FF | 9,872 | | 10,103 | |
| TRELLIS_RAMW | 163 | | 164 | |
| DP16KD | 8 | | 8 | |

    seed 1: Info: Max frequency for clock 'clk_core': 110.51 MHz (PASS at 104.00 MHz)
            Info: 3.04 ns logic, 6.01 ns routing    (check_state to wait_reg, the window compare)
    seed 2: Info: Max frequency for clock 'clk_core': 111.93 MHz (PASS at 104.00 MHz)
            Info: 3.70 ns logic, 5.23 ns routing    (SipHash round, block_v3 to v0)

## Checks

`tests/unit/host/run.sh` passes with 141 checks in tb_siphash and 1,431 in tb_host, and
`make lint` passes. Each change got a directed check, and each check was seen to fail on a
copy of the design with the fault below planted.

| Check | Planted fault | Result |
|---|---|---|
| a neighbour request and a report offered in the same cycle, reply and acknowledgement exact, a monitor of cycles with both units copying | frame generator copies in the take cycle | ARP reply, acknowledgement and monitor fail |
| runts on all six ports in every cycle for 300 cycles, frames, bytes, runts and runt drops exact | sweep takes the pending value without the increment of its cycle | runt burst, traffic and event counts fail |
| two ACTIVE_PATH reports in flight, both fingerprints against the model | window shifted in the load step | all three fingerprint checks fail |
| the same | candidate's chunk select always in job 0 | second fingerprint fails |
| tb_siphash, a start in the idle cycle that carries done | block select not returned to block 0 on the last step | 8 back-to-back runs fail |
| model of the round robin at every report and neighbour pick (351 picks, 240 contended) | a port loses priority at its own turn | 180 of 351 picks wrong |
| statuses in acknowledgements (existing) | result status written at the local tag | three acknowledgements fail |
| DROP_COUNT 13 and 14 (existing) | report bad and gap pulses swapped | six counter checks fail |
| SRV_COMMIT fields (existing) | server commit decoded at 0x0056 | testbench times out, counted as failed |

## Not met and not checked

The cut is 2,942 LUT4 of the 3,500 aimed at, and the unit is 11,717 LUT4, still over three
times the estimate. What is left is mostly at the floor of its own structure: the shared
copy is 4 LUT4 for each of 708 bits, the three SipHash cores 1,640, the fingerprint AND-XOR
about 510, the job to core block selects about 640 and the frame assembly about 850. Going
further would change what the unit does or its interface, for example by assuming a maximum
event rate per port in the counters or fetching the acknowledgement key again from the key
RAM. Carry cells grew by 11 and flip-flops by 240, mostly the registered counter increments.

Registering the acknowledgement pick has no check of its own: the planted fault tried (the
hashing flag set from the unregistered pick) passed, because the two picks almost always
agree. Hold time is not reported out of context, and seeds other than 1 and 2 were not run.
The top-level testbench and the full-size place and route were not run for this change.

# Quarter cell writes

The frame generator now writes its frames a 128-bit quarter at a time into
the cell buffer (see the steering record), which adds a quarter select of
about 290 LUT4. Out of context on seeds 1 and 2 the unit gives 106.68 and
106.66 MHz against 104, from 110.51 and 111.93. The limiting paths are the
SipHash round and the ICMPv6 checksum, not the cell path.

# Copy port of the parsers

The whole design did not route on the LFE5U-85F. After placement, router2 stalled at about
70,000 overused wires, and its congestion map put the worst spot at the host unit, whose
most congested nets were the one-hot selects of the shared copy (fanout about 700 each).
The parsers sent the host a 611-bit report record and a 308-bit neighbour request each,
and the host selected 708 bits of them six ways.

Each parser now keeps its report or request in a 16 x 64 LUT RAM that the header stage
fills as it aligns the words, and the host reads it a block a cycle through one read
address shared by all six (Microarchitecture, Copy port). The host selects one 64-bit
block six ways. A report is loaded in 10 blocks and a request in 6. The report unit takes
a report into a job in the first address cycle, as it took it before, and its SipHash core
runs while the load goes on, so a job is held no longer than before. The parser's ready
now comes in the cycle the last block arrives, and the busy wait ends when the load starts.

## Wires from the parsers

Port bits of qlb_host driven by the parsers, report and neighbour interfaces. The parse
events (132 bits) are unchanged. The host now also drives `copy_addr` (4 bits) to all six.

| | per parser | six parsers |
|---|---|---|
| before: valids, `report_in_t`, `neighbour_req_t` | 1 + 611 + 1 + 308 = 921 | 5,526 (4,242 without constant and repeated fields) |
| after: valids, slot, v6, block | 1 + 8 + 1 + 1 + 64 = 75 | 450 |

## Size

Hierarchical synthesis of the whole design (`make units`), LUT4 of each instance.

| Instance | LUT4 before | LUT4 after | DPR16X4 before | DPR16X4 after | FF before | FF after |
|---|---|---|---|---|---|---|
| qlb_host, copy select and sequencer | 2,844 | 284 | 0 | 0 | 7 | 22 |
| report unit | 3,312 | 3,336 | 105 | 105 | 3,209 | 3,211 |
| frame generator | 1,532 | 1,669 | 46 | 46 | 1,159 | 1,157 |
| host unit | 11,724 | 9,320 | 164 | 164 | 10,137 | 10,152 |
| six parsers | 8,881 | 8,824 | 54 | 150 | 13,692 | 11,988 |
| whole design | 60,751 | 58,340 | 903 | 999 | 48,982 | 47,293 |

The frame generator grew by the ARP prefix and the two source address layouts it now
assembles. The six parsers add 16 DPR16X4 each.

## Out of context

`SEED=1` and `SEED=2 tests/unit/host/ooc.sh` side by side, flow unchanged.

| | before, seed 1 | before, seed 2 | after, seed 1 | after, seed 2 |
|---|---|---|---|---|
| clk_core (104 MHz) | 110.51 MHz, pass | 111.93 MHz, pass | 111.40 MHz, pass | 106.32 MHz, pass |
| clk_mgmt (25 MHz) | 169.52 MHz | 161.92 MHz | 165.54 MHz | 179.12 MHz |
| TRELLIS_COMB | 15,661 | same netlist | 13,306 | same netlist |
| TRELLIS_FF | 10,103 | | 10,118 | |
| TRELLIS_RAMW | 164 | | 164 | |
| DP16KD | 8 | | 8 | |

    seed 1: Info: Max frequency for clock 'clk_core': 111.40 MHz (PASS at 104.00 MHz)
            Info: 3.63 ns logic, 5.35 ns routing    (SipHash round, block_v3 to v0)
    seed 2: Info: Max frequency for clock 'clk_core': 106.32 MHz (PASS at 104.00 MHz)
            Info: 3.89 ns logic, 5.52 ns routing    (SipHash round, block_v3 to v0)

Both seeds are limited by the SipHash round, as before. Seed 2 is 5.6 MHz slower than
before on the same path, which we take as placement spread, since no new logic sits on it.

## Throughput

In the full-rate test (five ports in phase, 60 reports each) the longest wait before a
load started was 62 cycles, against 63 before and 72 for a busy drop, and no report was
dropped. A report is now offered for at most 73 cycles, because its ready comes after the
load. The port is busy 10 of every 16.25 cycles at this rate, which leaves room for a
neighbour load (6 cycles) between two reports.

## Checks

`tests/unit/host/run.sh` passes with 141 checks in tb_siphash and 1,689 in tb_host. The
testbench now models the copy RAM of each parser with the layout of the real frame, filler
in the words the host must not use, and only the last word of an ARP target. A monitor
checks every copied block against that model, its index against the load sequence and its
port against the offering valid.

The new directed check offers reports on all six ports at once, each port following its
report with an ARP request and a second report as soon as it is released. Every
acknowledgement and ARP reply is compared byte for byte, and the count of copied blocks
must match. It saw one busy drop in this run, which the two jobs allow for six reports at
once. With a planted fault (the request load reading block 9 where block 8 belongs) the run
gave 1,683 passed and 6 failed, among them the ARP replies, the neighbour advertisement and
the six-port check, and the monitor found 59 wrong blocks.

## Not checked

The full-size place and route was not run, so we do not know yet whether the design now
routes. Hold time is not reported out of context, and seeds other than 1 and 2 were not run.

# Sequence distance a state earlier

With the copy port and the quarter cell writes together, seed 1 fell to
80.65 MHz (seed 2 108.08 MHz). Its worst path ran from the check state
through the job mux of the sequence number into the 32-bit subtraction and
the window compares of the evaluate state, with 2.8 ns of routing across the
unit. The distance is now registered in the wait state, from the sequence
RAM output and the job's number, so the evaluate state only compares. The
same report is checked, in the same states.

| Run | clk_core seed 1 | seed 2 |
|---|---|---|
| copy port and quarter writes | 80.65 MHz, fail | 108.08 MHz |
| distance registered in the wait state | 107.55 MHz | 112.20 MHz |

The host unit test (1,831 passed) and the 32 top-level CI cases pass.

# Message words from LUT RAM and one carry chain for v2 + (v3 ^ m)

Each report job now also writes blocks 0 to 7 into a 16-deep LUT RAM as they
arrive from the parser's copy port. Its SipHash core reads the message words
there, through an address encoded from the core's one-hot block select, in
place of the seven-way AND-OR of the job's words (about 650 LUT4). Once a job
is hashed, the check stage reads blocks 1 to 5 from the same RAM, one a check
state, straight into the CID and sibling of the report operation, so the
272-bit job mux and the CID flip-flops go. The operation register is never
valid during a check, and no cycle of the check changes. The cores make the
final length block themselves (`WHOLE_WORDS`), and `v2 + (v3 ^ m)` is one
carry chain of CCU2C cells with the XOR in their LUTs (`qlb_host_add3`),
which Yosys does not find because it ties C low in its own adders. The frame
generator picks each quarter from three fixed layouts through a registered
one-hot, and the counters' pending registers are as wide as the 92-cycle
sweep and one register read (96 cycles) need.

`make units`, before (72ad88a) and after (ac9b615):

| Instance | LUT4 | CCU2C | DPR16X4 | FF |
|---|---|---|---|---|
| qlb_host_report | 3,339 to 2,443 | 80 to 94 | 105 to 137 | 3,211 to 2,715 |
| each report SipHash core | 547 to 495 | 131 to 131 | 0 | 404 |
| qlb_host_framegen | 1,926 to 1,717 | 33 | 46 | 821 to 835 |
| qlb_host_counters | 1,304 to 1,256 | 478 to 461 | 0 | 1,477 to 1,412 |
| host unit | 9,580 to 8,270 | 1,132 to 1,129 | 164 to 196 | 9,816 to 9,269 |

`SEED=n tests/unit/host/ooc.sh`:

| Run | clk_core seed 1 | seed 2 | TRELLIS_COMB |
|---|---|---|---|
| before | 107.55 MHz | 112.20 MHz | 13,538 |
| after | 111.51 MHz | 119.90 MHz | 12,439 |

Both seeds still end in a SipHash round (the acknowledgement core's v3 to v3
on seed 1, a report core's v2 to v0 on seed 2). `tests/unit/host/run.sh`
passes with 5,838 checks, among them a new netlist check of the adder (it
must synthesize to exactly 32 CCU2C and no LUT4, and match the cell models
on 4,005 vectors) and two cores that make their own length block. Planted
faults in copies were caught: no length block, a wrong CCU2C INIT, the adder
left to Yosys, the check reading block 3 in the wait state, the RAM port
given to the check in the core's start cycle, the advertisement starting at
the wrong quarter and a pending width of 6. The netlist smoke test, which
would be the first top-level run through the hand-instantiated CCU2C cells,
was not run.

# Register file, frame generator and counters

The register file's range compares and subtractions (write decode, field
masks, the sweep counter) became equality and bit tests, which takes it from
127 carry cells to 12, and the zeros that the sweep writes into the server,
MAC and bucket write ports now come from the flip-flop resets. The file was
shown equivalent to the one before with `equiv_make` and `equiv_simple -seq
2` (2,726 of 2,726 cells), leaving out the new port-MAC write outputs and the
`no_rw_check` attribute; a mask fault planted in a copy left 32 cells
unproven. The frame generator keeps its neighbour addresses and flags and a
copy of the six port MACs in four EBRs, written from the register file's new
port-MAC write outputs, so its six-way MAC mux goes; a read that meets a
write of its row is thrown away and done again. The ICMPv6 checksum sums
the addresses from the blocks as they load, in the same eight cycles. The
counter RAM and the register shadow RAM are marked `no_rw_check`, because a
read waits for an empty pipeline and the sweep never reads the address it
writes.

| Module (`make units`, local) | cells before | cells after | EBR |
|---|---|---|---|
| `qlb_host_framegen` | 2,052 | 1,641 | 0 to 4 |
| `qlb_host_counters` | 2,191 | 2,143 | 1 |
| `qlb_host_regs` | 1,052 | 576 | 3 |
| `qlb_host` | 284 | 286 | 0 |

Cells are LUT4 + 2 x CCU2C + 6 x DPR16X4. The host unit goes from 8,295 to
7,756 LUT4 and from 8 to 12 EBRs. `tests/unit/host/ooc.sh`: 114.26 to 109.54
MHz on seed 1 and 114.44 to 106.37 MHz on seed 2, both now limited by the
neighbour EBR's clock-to-out (4.1 to 4.3 ns) into the 128-bit compare of the
search. The host unit test (5,838 passed) and the top-level CI cases pass.
The read-again path for a neighbour EBR collision is not exercised by any
test, and the RTL model of that EBR does not return wrong data on a
collision, so a fault in it would not show. The two `no_rw_check` uses rest
on the argument above, not on a proof. A generated frame now takes its
source MAC from the copy in the cycle before it is written, so a PORT_MAC
write within about two cycles of it gives the old MAC. The interface's rule
for a host write against operations in flight holds only if the write
counts as applied when the copy is written; no test makes that race.

# Configuration bus, registered copy port and crossings

The register file no longer drives the 942-bit `cfg` bundle. Every accepted write of a
configuration register leaves it once, registered, on `cfg_bus`, and the register file
keeps configuration only in its read-back RAM (and CARD_IPV4, which lies outside that RAM).
The report unit and the frame generator keep their own copies through `qlb_cfg_node`, in
that order, and the frame generator's node drives the host's `cfg_bus` output. The port
MACs moved from the frame generator's neighbour block RAM into its node copy, which took
away the port-MAC write stream and the read collision in G_BUILD. The copy port now waits
for the registered round trip (`COPY_DELAY`, 4), a report core starts only once block 0
is in, acknowledgements leave in finishing order, `free_take` and the STATUS and
core-ready synchronizer inputs are registers, and a key commit holds off later requests
until the decryptors answer.

The first placement of the new code missed 104 MHz on seed 1 by 0.12 ns. Its worst path,
as before the change, ran from the neighbour block RAM's clock-to-out (4.26 ns) through the
128-bit address compare into `match_hit`. The four word compares are now registered before
their AND, which adds a cycle to each neighbour search and nothing else.

`SEED=n tests/unit/host/ooc.sh`, with clk_mgmt now constrained at 33.33 MHz, a third above
its rate. The before columns are the same flow on the host at 1bcd4d1.

| | before, seed 1 | before, seed 2 | bus (d5beea9), seed 1 | seed 2 | compare split (61b3d9a), seed 1 | seed 2 |
|---|---|---|---|---|---|---|
| clk_core (104 MHz) | 100.41 MHz, fail | 100.66 MHz, fail | 102.71 MHz, fail | 104.42 MHz, pass | 117.63 MHz, pass | 111.98 MHz, pass |
| clk_mgmt (33.33 MHz) | 154.99 MHz | 143.55 MHz | 144.63 MHz | 151.86 MHz | 147.97 MHz | 155.88 MHz |
| TRELLIS_COMB | 11,767 | same netlist | 11,780 | same netlist | 11,774 | same netlist |
| TRELLIS_FF | 9,313 | | 9,127 | | 9,229 | |
| TRELLIS_RAMW | 162 | | 163 | | 163 | |
| DP16KD | 12 | | 12 | | 12 | |

    before, seed 1: ERROR: Max frequency for clock 'clk_core': 100.41 MHz (FAIL at 104.00 MHz)
    bus, seed 1:    ERROR: Max frequency for clock 'clk_core': 102.71 MHz (FAIL at 104.00 MHz)
                    clk-to-q  4.26  4.26 Source u_framegen.g_lane[0].mem.0.0.DOB7
                    setup     0.00  9.74 Source u_framegen.match_hit_TRELLIS_FF_Q.DI
    compare split:  Info: Max frequency for clock 'clk_core': 117.63 MHz (PASS at 104.00 MHz)   seed 1
                    Info: Max frequency for clock 'clk_core': 111.98 MHz (PASS at 104.00 MHz)   seed 2
                    clk-to-q  0.40  0.40 Source u_report.rr_next_TRELLIS_FF_Q_1.Q
                    setup     0.29  8.93 Source u_report.wait_count[3]_TRELLIS_FF_Q.LSR
                    2.62 ns logic, 6.31 ns routing

Both seeds now pass, limited by the report unit's busy-wait counters (the round-robin
pointer into the wait counters' clear), with the neighbour compare off the list. The
flip-flops fell by 84 although two node copies came in: the register file lost about 900
bits of stored configuration, and the nodes keep only what their units read (the
fingerprint key bits 255 to 49, the six port MACs, the report port and the card address,
and 49 bits of bus register each). The acknowledgement's held card address and report
port and the compare registers add about 100 back.

## Checks

`tests/unit/host/run.sh` runs tb_host twice, with the default `COPY_DELAY` of 4 and with 6,
and both pass (1,713 checks each, 7,574 with tb_siphash and tb_add3). The bench plays the
rest of the configuration chain, applies every transfer to its own copy with `cfg_apply`,
and compares that copy field by field with the configuration the old register file would
have driven from the same writes. It checks that every accepted configuration write leaves
as exactly one transfer with its address and data, in order, and that no other transfer
appears. Its parsers register the copy address and block as the wiring does. A key commit
whose answer comes 250 cycles late must still be followed by a KEY_STATUS read that shows
it, and a directed case sets up two finished reports whose tags are in the opposite order
of their finishing, which a pick by lowest tag sends out of sequence.
`tests/unit/mdio/run.sh` passes unchanged (447).

Each new check was seen to fail on a copy of the design with a fault planted:

| Planted fault | Result |
|---|---|
| acknowledgement queue read from its newest entry | 2 failed, among them the finishing order |
| CARD_IPV4 left off the configuration bus | 3 failed: copy against the old configuration, transfer count |
| block valid one cycle before its data | time-out, counted as failed |
| key commit holds nothing off | KEY_STATUS read before the late refusal fails |
| SipHash start not held for block 0 | 55 failed, every report tag wrong |

In the full-rate case (five ports in phase) the longest wait before a load is now 64
cycles (70 with `COPY_DELAY` 6), against 62 before and 72 for a busy drop, and no report
was dropped. The report unit takes its next report only when block 9 of the last one has
arrived, so it loads one report every 14 cycles at most, against one every 16.25 at this
rate.

## Not checked

The whole design was not synthesized or routed with these changes, because the wiring
in `qlb_core` still uses the old ports, so `scripts/check_cdc.py` was not run on a routed
netlist. The `clk_mgmt` to `clk_125` pair was traced on a placed run of `qlb_clock_reset`
alone, with one `clk_mgmt` flop on its hold input, where the check reports the pair for
the reason given in the crossing list. Hold time is not reported out of context, and seeds
other than 1 and 2 were not run. The bench's parsers do not model the credit links that the
wiring puts on the report, neighbour request, result and free-pointer interfaces; the
existing ready patterns and the late key answer are what stand for them.

# Report answered at the block-9 read

368c06d makes the report unit answer a parser's `report_in_ready` when the
copy port reads block 9 of the report, two cycles before that block arrives,
instead of when it arrives. The bridge's FIFO now converts its read pointer in
two halves (0d1f0f3, 9e2d0dd). The frame generator's change since 61b3d9a is a
collision model under `ifndef SYNTHESIS`, so it is not in the netlist, and its
four-credit cell link sits in the core wiring, outside this unit. We timed the
host at b9bad44 with `SEED=n tests/unit/host/ooc.sh`. The before columns are
the recorded runs at 61b3d9a and were not run again.

| | before (61b3d9a), seed 1 | seed 2 | after (b9bad44), seed 1 | seed 2 |
|---|---|---|---|---|
| clk_core (104 MHz) | 117.63 MHz | 111.98 MHz | 113.24 MHz | 112.92 MHz |
| clk_mgmt (33.33 MHz) | 147.97 MHz | 155.88 MHz | 151.33 MHz | 155.30 MHz |
| TRELLIS_COMB | 11,774 | same netlist | 11,800 | same netlist |
| TRELLIS_FF | 9,229 | | 9,234 | |
| TRELLIS_RAMW | 163 | | 163 | |
| DP16KD | 12 | | 12 | |

```
Info: Max frequency for clock 'clk_core': 113.24 MHz (PASS at 104.00 MHz)   seed 1
Info: Max frequency for clock 'clk_core': 112.92 MHz (PASS at 104.00 MHz)   seed 2
clk-to-q  4.26  4.26 Source u_framegen.g_lane[1].mem.0.0.DOB16
setup     0.00  8.83 Source u_framegen.part_equal_TRELLIS_FF_Q_1.M
5.18 ns logic, 3.65 ns routing      (seed 1)
```

Both seeds pass. Both now end in the frame generator, from a neighbour EBR's
clock-to-out (4.10 to 4.26 ns) through five or six LUT and PFUMX levels of a
word compare into `part_equal`, the first register of the split neighbour
compare (8.83 and 8.86 ns). That logic did not change, and the report unit's wait counters that
limited the 61b3d9a runs are no longer the worst path, so we take the new
order for placement. The path has about 0.75 ns of slack at 104 MHz. If it
limits the full image, the word compare can be split once more or the EBR
output register used, at a cycle of search latency either way. Seeds other
than 1 and 2, grade 7 and hold time were not run.

# Timing at d56926e

Since b9bad44 the report unit feeds the acknowledgement core from its context
RAM entry (42012bd), keeps only block 0 and the frame fields in the job
registers and reads the fingerprint's path words from a LUT RAM (3575762), and
registers the sequence gap as five bits and a far flag (10d58c3). We timed the
host at d56926e with `SEED=n tests/unit/host/ooc.sh build/host/ooc_seedn`,
seeds 1 and 2 side by side. The before columns are the recorded runs at
b9bad44 and were not run again.

| | before (b9bad44), seed 1 | seed 2 | after (d56926e), seed 1 | seed 2 |
|---|---|---|---|---|
| clk_core (104 MHz) | 113.24 MHz | 112.92 MHz | 101.90 MHz, fail | 98.00 MHz, fail |
| clk_mgmt (33.33 MHz) | 151.33 MHz | 155.30 MHz | 160.46 MHz | 159.77 MHz |
| TRELLIS_COMB | 11,800 | same netlist | 11,797 | same netlist |
| TRELLIS_FF | 9,234 | | 8,541 | |
| TRELLIS_RAMW | 163 | | 179 | |
| DP16KD | 12 | | 12 | |

```
ERROR: Max frequency for clock 'clk_core': 101.90 MHz (FAIL at 104.00 MHz)   seed 1
ERROR: Max frequency for clock 'clk_core': 98.00 MHz (FAIL at 104.00 MHz)    seed 2
clk-to-q  4.10  4.10 Source u_report.seq_mem.0.0.DOA5
setup     0.00  9.81 Source u_report.seq_far_TRELLIS_FF_Q.DI
6.31 ns logic, 3.51 ns routing      (seed 1)
```

Both seeds miss 104 MHz, by 0.19 ns and 0.59 ns, on the same path. It starts
at the sequence RAM (`u_report.seq_mem`, 4.10 ns clock-to-out), runs through
the 32-bit subtraction `seq_gap` on its carry chain and then three LUTs that
test bits 31 to 5 for zero, and ends at `seq_far` (9.81 and 10.20 ns). 10d58c3
put that zero test into the wait state. Before it, the difference went
straight from the carry chain into the 32-bit `seq_behind` register, and the
window compares of the evaluate state made the test.

To see whether undoing 10d58c3 would be enough, we also ran the same flow on
d56926e with only that commit reversed in a copy of `qlb_host_report.sv`. It
misses as well, with other paths:

| Run (10d58c3 reversed) | clk_core | TRELLIS_COMB | TRELLIS_FF | Worst path |
|---|---|---|---|---|
| seed 1 | 102.12 MHz, fail | 11,962 | 8,567 | `fp_step` through a MULT18X18D and the path word select into `fp_chunk` (9.79 ns) |
| seed 2 | 101.07 MHz, fail | | | `rr_next` through the copy port select into the LSR of `wait_count` (9.89 ns) |

Seed 1 of that run shows a hazard that is also in the d56926e netlist. The
fingerprint's chunk select `path_word[55 - FP_BITS*fp_step[1:0] -: FP_BITS]`,
added in 3575762, has its index product mapped by Yosys to the netlist's only
MULT18X18D, which alone takes 3.07 ns of the path. Seed 2 ends in the busy-wait
counters that limited the runs at 61b3d9a. So the host no longer has the margin
it had at b9bad44 even without the far flag. The RTL was left as it is.
Seeds other than 1 and 2, grade 7, hold time and the top level were not run.

# Staged entries in their output registers and the port MACs in LUT RAM

The whole design packs into 71.6% of the logic cells and does not route, so we cut
flip-flops and logic in the register file and the frame generator. The register file
kept a staging copy of the key, the report key and the neighbour entry beside the output
register that carries each of them, and copied the report slot and sequence number
again at the commit. The frame generator's node kept all six port MACs (288 bits), of
which a frame reads one, and the frame generator held that one again in `source_mac`.
The neighbour search carried each row's MAC through three registers and kept the match
once more in `answer_mac`.

The key, report key and neighbour entry are now staged in their output registers, and
the report commit and the sequence read take the slot and sequence number in place.
Their readers use them only while the valid is high, and no write is taken until the
commit is accepted. The port MACs moved into two LUT RAMs of the frame generator, which
are written from the bus that leaves its node and read for quarter 0, so a frame still
gets the MAC that the node's copy held in `G_BUILD`. The search reads a row's MAC a cycle
after its block RAM read and keeps the match in `match_mac`, and the two words of each
block half are added before the checksum registers. Microarchitecture, Host interfaces,
gives the reasons these keep every value the same.

| `make synth` | FF | LUT4 | CCU2C | DPR16X4 | EBR |
|---|---|---|---|---|---|
| whole design, before (d56926e) | 45,542 | 44,897 | 2,612 | 1,106 | 189 |
| whole design, after (8f46317) | 44,602 | 44,455 | 2,620 | 1,118 | 189 |
| `u_core.u_host`, before | 8,495 | 7,638 | 1,059 | 179 | 12 |
| `u_core.u_host`, after | 7,554 | 7,389 | 1,069 | 191 | 12 |

The flip-flops of `u_regs` went from 1,629 to 1,134, of `u_framegen` from 914 to 756 and
of `u_framegen_cfg` from 385 to 97, counted by instance path in the netlist. The LUT4 and
carry cells of the flattened netlist move between the host's instances with their names
(some of the frame generator's adders are counted under `u_report`), so we also
synthesized each module alone with `synth_ecp5 -nowidelut`:

| Module alone | FF | LUT4 | CCU2C | DPR16X4 |
|---|---|---|---|---|
| qlb_host_regs, before | 1,647 | 481 | 12 | 0 |
| qlb_host_regs, after | 1,153 | 476 | 12 | 0 |
| qlb_host_framegen, before | 915 | 1,517 | 53 | 12 |
| qlb_host_framegen, after | 757 | 1,311 | 71 | 24 |

In logic cells (LUT4, two a carry cell, about six a DPR16X4) the host went from about
10,830 to 10,670. The 18 new carry cells are the two adders in front of the checksum
registers, and the 12 new DPR16X4 hold the port MACs. The whole design lost 442 LUT4, of
which about 190 outside the host, where nothing changed, so we read that part as the
spread of the LUT mapping.

## Out of context

`SEED=n tests/unit/host/ooc.sh`, flow unchanged. Before is d56926e.

| | before, seed 1 | before, seed 2 | after, seed 1 | after, seed 2 |
|---|---|---|---|---|
| clk_core (104 MHz) | 101.90 MHz, fail | 98.00 MHz, fail | 97.97 MHz, fail | 98.43 MHz, fail |
| TRELLIS_COMB | 11,797 | same netlist | 11,684 | same netlist |
| TRELLIS_FF | 8,541 | | 7,601 | |
| TRELLIS_RAMW | 179 | | 191 | |

    before, seed 1: ERROR: Max frequency for clock 'clk_core': 101.90 MHz (FAIL at 104.00 MHz)
                    Info: 6.31 ns logic, 3.51 ns routing
    before, seed 2: ERROR: Max frequency for clock 'clk_core': 98.00 MHz (FAIL at 104.00 MHz)
                    Info: 6.31 ns logic, 3.90 ns routing
    after, seed 1:  ERROR: Max frequency for clock 'clk_core': 97.97 MHz (FAIL at 104.00 MHz)
                    Info: 5.78 ns logic, 4.43 ns routing
    after, seed 2:  ERROR: Max frequency for clock 'clk_core': 98.43 MHz (FAIL at 104.00 MHz)
                    Info: 5.91 ns logic, 4.25 ns routing

Every run, before and after, ends on the same path of the report unit, from the sequence
RAM output through the sequence distance into `seq_far`, which this change does not
touch. A run at 3a25661, before the MAC RAM was indexed by port, gave 93.42 MHz on seed 1
on the same path.

## Checks

`make lint`, `tests/unit/host/run.sh` (7,576 passed), `tests/unit/framegen/run.sh`
(6,012 passed), `formal/host_memories/run.sh` (4 passed), planted fault m9 (caught by
unit_framegen), `make -C tests/top ci JOBS=3` (43 cases, 42,215 passed) and the
four-state run `tests/top/fourstate.sh` (48,619 passed) pass at 8f46317. The frame
generator's bench now writes the port MACs over the configuration bus.

## Not done and not checked

The server and MAC entries keep their staging copies (157 and 60 flip-flops). Staging
writes are taken from cycle 128 of the reset sweep, while the sweep still sends zeros
through those output registers until cycle 511. In the whole design the bridge takes no
request before core ready, which waits for the 1,024-cycle table sweep, but the host alone
does not rely on that. No case changes the MAC of a matching neighbour row between its
block RAM read and the match, or writes a port MAC at the edge after `G_BUILD`, so the
equality of those values with the old copies is argued in Microarchitecture, not tested.
The full-size place and route was not run, hold time is not reported out of context,
and seeds 3 and 4 were not run.

## The sequence gap restored and the chunk select without a product

The host missed 104 MHz on both seeds at d56926e and after the register cuts
above. Two changes of the report unit caused it. The five-bit sequence gap
with a far flag moved a 27-bit zero test behind the sequence RAM and the
32-bit subtraction, and the first fingerprint chunks were selected with a bit
offset computed as a product of the step, which yosys mapped onto the
design's only MULT18X18D (3.07 ns). The gap is back to 32 bits (a revert
of that change, 26 flip-flops more) and the four chunks are picked with a
case. We ran `SEED=1` and `SEED=2 tests/unit/host/ooc.sh` on the merged
RTL with both fixes and the register cuts above.

| Run | Seed 1 | Seed 2 |
|---|---|---|
| d56926e | 101.90 MHz, fail | 98.00 MHz, fail |
| register cuts, before the fixes | 97.97 MHz, fail | 98.43 MHz, fail |
| gap restored, case select | 104.82 MHz, pass | not finished |
| the same with the register cuts | 112.42 MHz, pass | 112.96 MHz, pass |

```
seed 1  Info: Max frequency for clock 'clk_core': 112.42 MHz (PASS at 104.00 MHz)
seed 2  Info: Max frequency for clock 'clk_core': 112.96 MHz (PASS at 104.00 MHz)
        Info:           TRELLIS_FF:    7627/  83640     9%
        Info:         TRELLIS_COMB:   11647/  83640    13%
```

The third row is the report unit's fixes without the register and frame
generator cuts. Seed 1 then ends on a SipHash core's adder; seed 2 was
stopped unfinished. With everything merged, seed 1 ends in a job register
into `full_q` (8.90 ns) and seed 2 in a SipHash core's block select into a
job register (8.85 ns). `tests/unit/host/run.sh` gives 7,576 passed, 0
failed on the fixed report unit. Seeds 3 and 4 and hold time were not run.

# Neighbour request ready from a register

On seeds 3 and 4 of the full-size grade 8 runs at 4ded994, one of the longest clk_core
paths in the placement started at the frame generator's held request (`req`) and ended at
`taken` of a neighbour hold link in the core, 10 LUTs and about 5 ns of routing across the
die. `neighbour_req_ready` was a state decode. Its search terms used `match_hit` together
with the 128-bit zero test of the request's source (`unspecified_source`), so the whole
compare ran in front of the hold link, across a unit boundary.

The ready is now a register. We decode it a cycle ahead, from the inputs of `match_hit` and
`match_last` and from the write of the last quarter, so it is asserted in exactly the cycle
of the old decode, and the parsers and the C++ model see no change. The register loads a
one-hot copy of the request's port (`req_select`), and the release decode reaches it through
the reset input. `unspecified_source` is registered as well. A simulation check compares the
register with the old decode in every cycle, and allows a release only for the port of a
request picked since the last release. Planted by hand in a copy of the RTL, a ready held for
a second cycle and a ready taken from the registered match a cycle late both stopped the
frame generator bench on that check (not committed).

LUT levels by `scripts/lut_depth.py` on the full netlist of `make synth` (which maps with
`-nowidelut`), 2dda0ba before and 332db70 after:

| Register group | 2dda0ba | 332db70 |
|---|---|---|
| `u_core.g_host_link` DI, all links (`--match g_host_link`) | 10 | 6 |
| neighbour links' `taken` and `answer_receive` | 10, from `u_framegen.req` | 2, from `neighbour_req_ready` through 1 |
| report links' `taken` and `answer_receive` | 5 | 6 |
| `u_core.neighbour_req_ready` LSR (new register) | | 5 |
| `u_framegen.unspecified_source` DI (new register) | | 6 |
| `u_framegen.state` DI | 10 | 11 |
| `u_framegen.req`, `u_framegen.rr_next` DI | 10 | 10 |
| LUT4, flip-flops | 44,711, 45,204 | 44,724, 45,217 |

Before, the neighbour links' `taken` saw `u_framegen.req` through 10 LUTs, `match_hit` through
6 and `match_last` through 5. After, its only frame generator source is the ready register.
The report links' figure is the report unit's own ready, which this change does not touch.

Out of context (`tests/unit/host/ooc.sh`, clk_core at 104 MHz), where the ready is an output
port and not timed:

| Commit | Seed | clk_core | Worst path | `--match framegen` deepest |
|---|---|---|---|---|
| 2dda0ba | 1 | 110.49 MHz, pass | neighbour table EBR into `part_equal` | 7 (`sum_acc`) |
| 2dda0ba | 2 | 111.79 MHz, pass | report SipHash `done` into a job register | same netlist |
| ae6756f | 1 | 106.43 MHz, pass | report job register into a job register | 8 (`rr_next`) |
| 332db70 | 1 | 108.04 MHz, pass | report job register into a job register | 6 (`req_select`, `rr_next`, `sum_acc`) |
| 332db70 | 2 | 112.07 MHz, pass | neighbour table EBR into `part_equal` | same netlist |

```
332db70 seed 1  Info: Max frequency for clock 'clk_core': 108.04 MHz (PASS at 104.00 MHz)
332db70 seed 2  Info: Max frequency for clock 'clk_core': 112.07 MHz (PASS at 104.00 MHz)
                Info:           TRELLIS_FF:    7640/  83640     9%
                Info:         TRELLIS_COMB:   11634/  83640    13%
```

ae6756f is the first step, with the port compare in the register's data input (6 LUTs into
`neighbour_req_ready` out of context, 4 after the one-hot select).

## Checks

At 332db70: `make lint`, `tests/unit/framegen/run.sh` (6,012 passed, 0 failed),
`tests/unit/host/run.sh` (7,576 passed, 0 failed), `make -C tests/top ci JOBS=8` (45 cases,
47,042 passed, 0 failed, with neighbour_row_race, review_13_neighbours and port_mac_race),
planted fault m9 (caught by unit_framegen) and the four-state run `tests/top/fourstate.sh`
(48,619 passed, 0 failed).

## Not done and not checked

The full-size place and route was not run, so the gain on the seed 3 and 4 paths is not
measured. Two paths of the same kind stay. The report slot's ready is still a decode of the
report unit and the copy pipeline, 5 to 6 LUTs into the report hold links. The requests
themselves reach the frame generator's round robin from the hold links' `out_valid`, and
from there `req`, `rr_next` and `state` are 10 to 11 LUTs deep in the full netlist. A one-hot
pick against a registered mask gave 8 to 9 levels out of context with `-nowidelut` and was
not kept. Registering the requests would move a pick by a cycle and could reorder two
requests that arrive together. Hold time is not reported out of context.

## Register bridge answer receiver reset

The answer toggle's management side was reset only by the management reset,
while a core reset alone clears the toggle, so a core reset with the toggle
at 1 showed one more answer at the management side. Its synchronizer and last
value now reset with the request FIFO's write side, which takes in the core
reset through its synchronizer. That adds one OR to a management-side reset
and moves no data path.

`tests/unit/host/ooc.sh` (seed 1), before on a copy of 170353f, after 86aebe3:

| Run | clk_core (104 MHz) | clk_mgmt (33.33 MHz) | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|
| before (170353f) | 108.04 MHz | 150.83 MHz | 11,634 | 7,640 |
| after (86aebe3) | 108.32 MHz | 155.91 MHz | 11,648 | 7,640 |

```
Info: Max frequency for clock 'clk_mgmt': 155.91 MHz (PASS at 33.33 MHz)
Info: Max frequency for clock 'clk_core': 108.32 MHz (PASS at 104.00 MHz)
```

Both clocks pass. Seed 2 and hold were not run. `tests/unit/host/run.sh`
gives 7,584 passed, 0 failed, with the new count of answers across the core
reset, which finds one answer on 170353f.
