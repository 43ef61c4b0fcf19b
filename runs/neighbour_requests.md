# Neighbour requests at line rate, and the ARP reply's destination

## Data frames lost behind neighbour requests

Six ports at line rate with minimum frames (12-byte gaps), each sending 50
rounds of four ARP requests for an address that no neighbour entry holds and
then one data frame, lost most of the data frames. A parser held each
request until the frame generator had written its answer or dropped it, and
the frame generator serves one request at a time (pick, copy, load, the
search of 16 entries and the build), about 30 cycles for an unanswered
request. Six ports bring a request every 8.75 cycles, so the parsers stalled
and the RX FIFOs overflowed.

The parser is now let go as soon as it has read the last block of the load,
and a request that the frame generator has not picked when the first word of
its port's next frame is at the parser is let go unanswered with drop reason
16. The parser carries that state as `neighbour_req_late` beside
`neighbour_req_v6` on the hold link, from one register fed by `in_valid`,
and the frame generator registers the late requests and releases them one a
cycle, lowest port first. In e8fef92 the pick read the hold links directly,
7 LUTs into `neighbour_req_ready` in the full netlist; b3802ae registers the
late requests first (4 LUTs) at the cost of one cycle on each late drop. The rule and its figures are in Interface, Neighbour
replies and acknowledgements.

We ran the stimulus above as a scenario built from the bring-up and the data
frames of `top_linerate` (first 50 frames of each port) with 1,200 ARP
requests in front of them, expecting every request dropped for reason 16, no
RX overflow and every data frame forwarded. The file was made by a throwaway
script and is not committed, because the top-level cases for this are
written with the model.

| | 170353f (before) | e8fef92 | b3802ae |
|---|---|---|---|
| data frames forwarded in the traffic window | 61 of 300 | 300 of 300 | 300 of 300 |
| rate in, out | 8.93, 0.65 Mpps | 8.93, 1.79 Mpps | 8.93, 1.79 Mpps |
| worst latency of a data frame | 61,184 ns | 2,512 ns | 2,536 ns |
| drop reason 16 | not read, the card did not settle | 1,200 | 1,200 |
| RX overflow, every port | not read | 0 | 0 |
| checks | 1,335 passed, 88 failed | 5,059 passed, 0 failed | 5,059 passed, 0 failed |

```
before  figure fates 1500 measured 61 forwarded 429 dropped 0 aborted 1010 undecided
        FAIL ... the card did not settle: parse0 parse1 parse2 parse3 output3 parse4 output4 parse5
after   (b3802ae)
        figure rate in 8.928571 out 1.785789 Mpps
        figure fates 1500 measured 300 forwarded 1200 dropped 0 aborted 0 undecided
        figure drop reason 16 1200
```

The unit tests that cover the change fail on 170353f and pass after it.

| Test | 170353f | b3802ae |
|---|---|---|
| `tests/unit/parser` busy frame generator (50 rounds of four ARP requests and a data frame at line rate, a host that only lets late requests go) | 0 requests done, backlog 3,984 words | 200 requests let go late, 50 data frames, backlog at most 4 words |
| `tests/unit/framegen` late requests on other ports while one is served | late requests picked and framed, "second frame for one request" | 25,308 raised and released on seed 1, longest wait 6 cycles, each counted once |

The old RTL has no late output, so the bench was run on it from a copy with
that connection removed (not committed).

## ARP reply to the Ethernet source

An ARP reply took its destination and target hardware address from copy
block 8, the Ethernet source, for ARP requests as for solicitations. A
request sent through a bridge or proxy carries another sender hardware
address, and RFC 826 (Packet Reception) sends the reply to that address.
The reply now takes it from IP header words 2 and 3, which the frame
generator already loads into `src_ip[127:80]`, so no logic is added. The
other fields were checked against RFC 826 and Interface (operation 2, the
neighbour MAC and the target as sender, the requester's addresses as target,
60 bytes untagged). A solicitation is still answered to its Ethernet source.
The frame generator bench gives half of its ARP requests another Ethernet
source, and on 170353f every such request fails at byte 0 (20 failures
shown on seed 1).

## Timing and size

The parser is the same in e8fef92 and b3802ae.

| Run | 170353f | after |
|---|---|---|
| `tests/unit/parser/ooc.sh`, seeds 1, 2, 3 (104 MHz) | 164.83, 177.34, 168.46 MHz | 174.95, 150.72, 165.62 MHz |
| `ooc.sh` LUT4, DFF | 1,661, 1,756 | 1,689, 1,757 |
| `tests/unit/parser/ooc_rx.sh`, seeds 1, 2, 3 (104 MHz) | 140.25, 136.33, 131.46 MHz | 137.46, 132.01, 131.54 MHz |
| `ooc_rx.sh` TRELLIS_COMB, TRELLIS_FF | 1,766, 1,766 | 1,780, 1,767 |
| `SEED=1 tests/unit/host/ooc.sh` (104 MHz) | 108.04 MHz | 113.77 MHz (e8fef92), 115.35 MHz (b3802ae) |
| host TRELLIS_COMB, TRELLIS_FF | 11,634, 7,640 | 11,771, 7,647 (b3802ae) |

`scripts/lut_depth.py` on the `ooc_rx.sh` netlist puts `neighbour_req_late`
2 LUTs behind its registers, and the parser's deepest group went from 8 to 7
levels. On the full netlist of `make synth` at b3802ae, `neighbour_req_ready`
is 4 LUTs deep and `late_waiting` 4, and the frame generator's deepest groups
are `state` (10) and `req`, `rr_next` and `sum_acc` (9), as before. The
whole design is 44,749 LUT4 (44,606 at e8fef92). The host's worst path at
b3802ae is the neighbour table's EBR into `part_equal` (8.67 ns, 4.10 of it
the EBR's clock to output), at 170353f a report job register into another.

## Checks

At b3802ae: `make lint`, `tests/unit/framegen/run.sh` (6,018 passed),
`tests/unit/parser/run.sh` (all four benches), `tests/unit/host/run.sh`
(7,578 passed) pass. `tests/unit/mac/run.sh` and `tests/top/cells/run.sh
parser` pass at e8fef92, whose parser is the same. `make -C tests/top ci
JOBS=6` at b3802ae ran 45 cases with 46,920 passed and 2 failed, both in
`top_join_full`:

```
FAIL tests/cases/top_join_full.scn at 763.876 us: ...: register 0x0890 reads 0x0000001e, model 0x00000000
FAIL tests/cases/top_join_full.scn at 831.076 us: ...: register 0x08aa reads 0x00000006, model 0x00000024
```

That case queues six minimum ARP requests for the card on each port in front
of its data frames, to build an RX FIFO backlog that fills the join. The
frames behind each request now wait at the parser, so 30 of the 36 requests
are let go with reason 16 and 6 are answered, where the model answers all
36. The join still holds 16 grants at its peak and every frame passes. The
case is a listed miss (`tests/top/listed_misses.txt`) until the model and
the case follow the rule in Interface.

## Not done and not checked

The full-size place and route was not run, nor `make test` as a whole,
`make fullrate` or `make signoff`. The model still answers every request
whose target an entry holds, so a case that queues requests behind waiting
frames differs from it in its counters, as `top_join_full` does. No
top-level case yet sends an ARP request whose sender hardware address
differs from its Ethernet source, or checks the 23 to 48 cycles a request
takes at the frame generator; those figures are derived from the RTL and
traced in the host bench for one reply and two unanswered requests.
