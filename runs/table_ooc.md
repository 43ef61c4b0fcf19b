# CID table, out of context on grade 8

## At d56926e

The section below was run on the table's own branch, which did not yet have
6f7abae. That commit changes `qlb_link_in`, which the table's request buffer
is. For four entries the buffer logic is the same, but Yosys maps the merged
source to 66 fewer LUT4 (6,902 against 6,968 in `stat`, all other cells
equal), so we timed the table again at d56926e with
`tests/unit/table/ooc.sh NAME -nowidelut -- --seed N` on seeds 1 to 3.

| Run (`-nowidelut`) | Fmax, seeds 1, 2, 3 (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|
| before (228ebea, section below) | 110.2, 115.1, 122.0 | 7,242 | 3,625 | 64 |
| after (d56926e) | 114.51, 116.54, 115.10 | 7,176 | 3,625 | 64 |

```
Info: Max frequency for clock 'clk': 114.51 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 116.54 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 115.10 MHz (PASS at 104.00 MHz)
clk-to-q  4.26  4.26 Source gen_bank[4].u_bank.mem.0.0.DOB17
setup     0.00  8.73 Source fetched_TRELLIS_FF_Q_563.DI
4.62 ns logic, 4.11 ns routing      (seed 1)
```

LUT4 is the TRELLIS_COMB count. Every seed passes, and all three end in the
same place, from a bank EBR output (4.26 ns clock-to-out) through the fetch
merge into `fetched` (8.58 to 8.73 ns). The issue path into `held_req`, which
limited seed 2 before, is not the worst on any seed. Hold time, grade 7 and
the top level were not run.

## Fields carried only where they are read

The table held 4,750 flip-flops in the whole-design synthesis, most of them
stage copies of values that a later stage never reads. Past the request
buffer a request now keeps only its operation, one tag, one pointer, the
expected valid and alias bits and the bank and way of its location (43 bits
instead of 77), where a delete takes the tag and pointer from its expected
entry. The s1 stage keeps no tags. It compares the fetched tags and each
bank's written tag against the request and lets the write choose between
the results, and a read or delete picks the tag at its location there and
carries it on with the pointer. So `stored2` and the per-bank report entries
lose their tags. A delete that succeeds reports the entry found at its
location, which equals its expected entry bit for bit, so `expected2` to
`expected4` are gone. The pick is registered in s2 in place of its three
sources, and the reported location is formed in s3, which removes `addr4`.
The write that s1 merged into all 32 pointers is now taken once a bank
after the way is chosen, from `old_value`, which holds it in s2.

| Step (`make synth`) | Table FF | Table LUT4 | Design FF | Design LUT4 |
|---|---|---|---|---|
| before (df75a77) | 4,750 | 7,470 | 53,417 | 45,744 |
| narrow requests, no tags past s1, location from s3 | 3,648 | 7,066 | 52,315 | 45,259 |
| same, pick registered in s2, pointer merged after the way is chosen | 3,615 | 6,741 | 52,282 | 45,080 |

Carry cells (2,648 before, 2,649 after), DPR16X4 (1,167) and EBRs (189)
stayed as they were. The table counts are those of the `u_core.u_table`
instance in `build/synth/qlb_top.json`.

| Run (`ooc.sh NAME -nowidelut -- --seed N`) | Fmax (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|
| before, seeds 1, 2, 3 (section below) | 114.4, 112.3, 111.0 | 7,912 | 4,760 | 64 |
| after, seeds 1, 2, 3 | 110.2, 115.1, 122.0 | 7,242 | 3,625 | 64 |

```
Info: Max frequency for clock 'clk': 110.16 MHz (PASS at 104.00 MHz)
Info:           TRELLIS_FF:    3625/  83640     4%
Info:         TRELLIS_COMB:    7242/  83640     8%
```

Seed 1 ends in an EBR output into the fetch merge (4.26 ns clock-to-out,
9.08 ns in all) and seed 2 in the issue path from `addr0` into the clock
enable of `held_req` (8.69 ns). This change left both paths as they were.
Hold time was not reported, and the table was not timed inside the top
level. The unit test, its four-state run and its nine planted faults pass,
as do `make lint` and the 43 top-level CI cases. The port timing is
unchanged, so LATENCY stays 8.

## Writes kept per half way

The full-size router2 heat map put the densest congestion over the table,
where its bypass network forwarded whole buckets: the decided buckets
(`written`, 1,152 bits) and their copy a cycle later (`written_old`, 1,152
bits) fed the merges of every way. A decision changes at most one way of a
bank (insert, delete) or the upper halves of the ways it aliases, so we now
keep a write as one entry value a bank and an enable for each half way
(44 bits a bank), and each 18-bit half of a way is its own EBR with its own
write enable. The merges take the newest write that holds a half way, and
the entry to report is chosen from the stored buckets, within each bank in
s2 and between the banks in s3, so nothing after the decision carries whole
buckets and only one entry a bank leaves the bank's logic. The value register is gated per
bank so that every bank's merges and EBRs read a copy of their own. The
held request also keeps its bucket addresses, so the conflict compares for
a held and a new request run side by side.

| Step (`-nowidelut`) | Fmax, seeds 1, 2, 3 (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|
| before (section below) | 108.7, 114.1, 111.5 | 8,009 | 6,004 | 64 |
| writes per half way | 105.2, 98.6, 108.8 | 7,341 | 4,466 | 64 |
| same, held addresses kept | 111.6, 111.6, 116.0 | 7,437 | 4,456 | 64 |
| same, report entry chosen per bank | 109.3, 121.1, 114.7 | 7,726 | 4,750 | 64 |

Each row was run with `tests/unit/table/ooc.sh NAME -nowidelut -- --seed N`. LUT4 is the TRELLIS_COMB count. Seed 2 of the second row ended in the
conflict compare, from `held_req` through the holding mux, the bucket
select and eight 10-bit compares into `held` (10.1 ns, 8.1 ns of it
routing). The third row takes the holding mux out of that path. The last
row spends 289 LUT4 and 294 flip-flops so that the report select, which the
full-size heat map counted among the table's congested nets (`is_read2`,
`stored2`), no longer gathers all 1,152 stored bits in one place.

Two new planted faults in `tests/unit/table/run.sh` check the per-half
merges: a collision merge that takes every half of the bank, and an alias
write that also rewrites the lower half. Each fails the unit test, as do
three more tried by hand on the second row's RTL (halves swapped in the fetch merge, the s1 merge
without its half enable, the reported entry without its alias bit).

## One-bubble restructure

The table now closes 104 MHz on grade 8 with 8,009 LUT4, against 96.8 MHz and
11,339 LUT4 before. A request that shares a bucket, in any bank, with the
insert or delete issued in the cycle before waits one cycle in a holding
register. So no decision ever needs the decision of the cycle before it, and
the forwarding mux of the decision stage (`fwd2`, 1,152 bits), the early
compares against the previous operation's buckets and the correction for the
entry it inserted are gone. The merges in the fetch and s1 stages stay. The
tag and delete compares in s1 are now made once, on the merged buckets,
instead of on the EBR data and on the forwarded write separately.

The second change is in the bank memory. The behavioural bank returns the old
data when a read meets a write, and Yosys kept that meaning on the DP16KD by
delaying every write a cycle through 1,152 flip-flops of its own and adding a
bypass. That emulation happened to keep the decision away from the EBR data
pins. We now mark the memory `no_rw_check` and write the EBRs from the
`written` register one cycle after the decision, which is the same timing
with our own registers. The table forwards that late write itself
(`fwd_late`, from `written_old`), so the fetch merge is a 3:1 mux. In
simulation the bank returns inverted data on a collision, so that any use of
it fails the unit test. With the attribute but the write still in the
decision cycle, the decision ran straight across the die into the EBRs and
the table fell to 80.6 to 83.8 MHz.

### Interface

| Port | Direction | Meaning |
|---|---|---|
| `req_ready` | output | high when a request may come in the next cycle, low while one is held |

The arbiter samples `req_ready` a cycle ahead, as it does `ready`, because its
grant is registered. A request can then arrive while one is held only in the
cycle in which the held one leaves, so one register is enough. Responses stay
in request order. A request answers after LATENCY (7) cycles, after 8 when it
was held, and after 9 when the request ahead of it was held too. With the
unit test's heavy same-bucket traffic that split was 77%, 18% and 5% of the
responses. Back-to-back inserts on one bucket run at one every two cycles.

### Commands

```
tests/unit/table/ooc.sh bubble_s2 -nowidelut -- --seed 2
```

runs the commands of the section below into `build/table/ooc_bubble_s2/`,
without the timing weight. Grade 7 was placed from the same netlist with
`--speed 7`.

```
Info: Max frequency for clock 'clk': 114.05 MHz (PASS at 104.00 MHz)
Info:               DP16KD:      64/    208    30%
Info:           TRELLIS_FF:    6004/  83640     7%
Info:         TRELLIS_COMB:    8009/  83640     9%
```

### Results

| Step (`-nowidelut`) | Fmax, seeds 1, 2, 3 (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|
| before (below), best run | 96.8 (seed 5, weight 30) | 11,339 | 8,380 | 64 |
| bubble, compares on both sources | 108.5, 107.6, 111.0 (seed 5, weight 30) | 9,073 | 8,387 | 64 |
| compares after the s1 merge | 102.3, 105.1, 105.9 | 8,030 | 8,388 | 64 |
| same, `no_rw_check`, EBR written in the decision cycle | 80.6, 83.8, 82.4 | 6,769 | 5,988 | 64 |
| final, EBR written from `written` | 108.7, 114.1, 111.5 | 8,009 | 6,004 | 64 |
| final on grade 7 | 97.8 (seed 1) | 8,009 | 6,004 | 64 |

LUT4 is the TRELLIS_COMB count, as below (nextpnr's LUT4 total for the final
netlist is 7,999). The old source with only `no_rw_check` added maps to 10,065
LUT4 in Yosys, so most of the saving is the bubble.

### What limits it

Every final run ends in the decision stage, from `stored2`, `stored_tag` or
`stored_used` to `written`. That is the match, the OR of 32 matches
(`exists`, shared with the tree for ambiguous lookups) and the new bucket
value. It is eight LUT levels with 1.8 ns of logic and 6.9 to 7.4 ns of
routing, because `exists` and the chosen bank reach 1,152 bits. The worst seed leaves 4.5% over 104 MHz and 39%
over 78.125 MHz on grade 8.

Grade 7 reaches 97.8 MHz, which is 25% over 78.125 MHz, so the grade-7
release still needs about 6% more. A variant that also takes the bank choice
(fewest valid ways) and the per-bank match OR into s1 gave 111.5, 118.8 and
114.9 MHz on grade 8 but 97.9 MHz on grade 7, for 8,114 LUT4, so it was not
kept. The next candidate is to duplicate `exists` and the bank choice, so
that each copy drives only one bank's 144 bits.

### Not checked

To time the path from the request port through the conflict compare into
`held`, `v0` and `writer0`, the table was also placed with a register in
front of every input, which gave 110.3 MHz (seed 1) with the decision stage
still the worst path. The arbiter's own logic in front of that compare was
not included. Hold time and the top level were not checked.
The interface document still says the table takes one operation a cycle, and
the arbiter does not yet use `req_ready`.

## Before the restructure

The CID table (`qlb_cid_table`, 8 banks of 1,024 buckets of four 36-bit ways)
was placed and routed alone at 104 MHz, a third above clk_core. It did not
close. That source reached 96.8 MHz at best, so the table missed the
104 MHz target by 7% and kept 24% of margin over 78.125 MHz instead of a
third.

```
yosys -p "read_slang rtl/common/qlb_pkg.sv rtl/table/qlb_table_bank.sv rtl/table/qlb_cid_table.sv \
  --top qlb_cid_table -D SYNTHESIS; synth_ecp5 -nowidelut -top qlb_cid_table -json table.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 104 --json table.json \
  --seed 5 --placer-heap-timingweight 30
```

`tests/unit/table/ooc.sh NAME [synth options] [-- nextpnr options]` runs the
same two commands into `build/table/ooc_NAME/`.

### Result

```
ERROR: Max frequency for clock 'clk': 96.82 MHz (FAIL at 104.00 MHz)
Info:               DP16KD:      64/    208    30%
Info:           TRELLIS_FF:    8380/  83640    10%
Info:         TRELLIS_COMB:   11339/  83640    13%
```

| Run (`-nowidelut`) | Fmax (MHz) | LUT4 | FF | EBR |
|---|---|---|---|---|
| seed 1 | 89.5 | 11,339 | 8,380 | 64 |
| seed 2, `--placer-heap-timingweight 30` | 95.9 | 11,339 | 8,380 | 64 |
| seed 3, `--placer-heap-timingweight 30` | 96.8 | 11,339 | 8,380 | 64 |
| seed 5, `--placer-heap-timingweight 30` | 96.8 | 11,339 | 8,380 | 64 |
| seed 2, `--placer-heap-timingweight 50` | 94.0 | 11,339 | 8,380 | 64 |

The revision before the last one differed only in the reset of two 32-bit
compare registers. With the same settings it gave 92.1 (seed 1), 96.5 (seed
2), 95.1 (seed 3), 89.4 with wide LUTs, and with the timing weight at 30 it
gave 96.9, 99.8, 94.4, 94.9 and 97.4 for seeds 1 to 5 (98.9 at weight 50,
seed 2). Seeds move the result by about 5 MHz, and none of the runs passes.

The EBR count is exactly the 64 of the resource estimate (eight DP16KD a bank, one read
port and one write port). LUT4 is 11,339 against the estimate's 8,000. Most of
it is the forwarding datapath, a 2:1 mux on 1,152 bits in each of three
places (fetch, compare stage, decision), and three sets of 32 tag compares
(against the fetched buckets, the forwarded write and the previous
operation's buckets).

### How the loop is built

A request is registered (s0), takes its eight buckets from the EBRs (fetch),
compares its tag against every way (s1) and decides (s2). The decision writes
the EBRs in its own cycle and is forwarded to the next operation. Two older
decisions are merged into the fetch and s1 stages. The tag compares against
the previous operation's buckets are made a cycle early, against the buckets
that operation saw, and only the entry it inserted is corrected in the
decision cycle. The valid-way counts of every bank arrive ready made as well.

### What limits it

The decision cycle still holds the d-left choice across eight banks (fewest
valid ways, lowest bank on a tie), the OR of 32 matches, the delete compare
and the per-bit update of 1,152 bucket bits. That is eight LUT levels, from
the forwarded bucket register (`written`) or its select (`fwd2`) back to the
same register and the EBR write data. In the best run 8.5 ns of the 10.3 ns
path are routing, because the 1,152-bit view and the 64 EBRs spread the loop
over most of the die.

For grade 7 the loop must lose at least two levels. The intended change
detects a same-bucket operation one stage earlier and inserts one bubble, so
that an operation never decides in the cycle after another on the same
bucket. The decision then has two cycles and the forwarding mux leaves the
loop. Fewer than a fifth of the cycles carry an operation, so the bubble
costs no rate. It is built now, see the section above.

### History

| Step | Fmax (MHz) | LUT4 | Cause and fix |
|---|---|---|---|
| first build | 49.9 | 10,105 | a priority chain of 32 selects found the delete target; deletes now reuse the tag compare and compare the pointer beside it |
| same | 85.0 | 9,255 | the loop ran through the tag compare; the compare against the previous operation moved a cycle early |
| early compare | 78.9 | 10,352 | the stored-side compare now dominated; the EBRs are written in the decision cycle, which removes one forwarded write, and the stored-side compare moved a stage early |
| stored compare early | 89.5 | 9,689 | the d-left choice counted valid ways in the loop; the counts come ready made |
| counts ready made | 91.6 | 9,892 | the stored-side compare followed the EBR output (4.3 ns clock-to-out); a fetch stage now registers the EBR data first |
| fetch stage | 91.9 | 11,176 | the delete compare ran through the loop; it is now made early and only at the delete's location |
| early delete compare | 96.5 | 11,330 | seed 2; a higher placer timing weight gives 99.8, and the remaining path is described above |
| reset of the stored compare flags | 96.8 | 11,339 | four-state cleanliness only; the same logic places differently (seed 5) |

`-nowidelut` is the better setting for the table (76.3 MHz with wide LUTs
at the "stored compare early" step, against 89.5). Passing `-abc9` changes
nothing, because this Yosys already maps with ABC9. The static placer was
slower (84.4 MHz against 89.5 at the same step).

### Not checked

Hold time was not reported by these runs. The table was not timed inside the
top level. A run with `--router router2` did not finish in the time given.

## Request buffer behind a credit link

The table's `ready` and `req_ready` went combinationally into the lookup's
pick. The table now has a four-entry `qlb_link_in` in front of the issue
logic, returns a registered `req_credit` for every entry it issues, and
reports `up` from a register at the end of the clearing sweep. The buffer
head goes into the holding register only when nothing is held or the held
request leaves in that cycle, so the holding register is never overrun
(the planted fault `overrun` now drops that condition). `LATENCY` is 8 from
the link transfer.

The buffer alone lost 5 to 15 MHz, all three seeds in the unchanged report
select of s2 and s3: the first matching way (`lowest`, a 32-bit increment)
and the first bank (`bank_sel & (~bank_sel + 1)`) each became a CCU2C carry
chain, with the new logic placed between them. Both now clear a bit by an
OR of the bits below it.

| Step (`-nowidelut`) | Fmax, seeds 1, 2, 3 (MHz) | LUT4 | FF | EBR | LUT RAM cells |
|---|---|---|---|---|---|
| before (last row above, seed 1 run again now) | 109.3, 121.1, 114.7 | 7,726 | 4,750 | 64 | 0 |
| request buffer | 104.3, 103.5, 99.9 | 7,886 | 4,760 | 64 | 43 |
| same, lowest way and bank without carry chains | 114.4, 112.3, 111.0 | 7,912 | 4,760 | 64 | 43 |

```
Info: Max frequency for clock 'clk': 109.29 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 104.29 MHz (PASS at 104.00 MHz)
Info: Max frequency for clock 'clk': 114.38 MHz (PASS at 104.00 MHz)
```

Seed 1 of the last row ends in the new issue path, from `held_addr`
through the held conflict compare and the buffer pop into the clock enable
of `held_req` (8.74 ns, 6.91 ns of it routing), and seed 2 in an EBR output
into the fetch merge. Synthesis puts the buffer's 196-bit entries in LUT
RAM. The unit test sends as the lookup does, with four credits returned
after a random delay of up to three cycles. It adds 400 back-to-back
lookups on four credits with no credit stall, and keeps every earlier
check, now timed from the link transfer.
