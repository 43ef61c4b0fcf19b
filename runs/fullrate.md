# Full-rate runs at the pins

`make fullrate` runs five cases of 10 ms of traffic each on the Verilator
testbench, five processes side by side. `tests/top/gen_fullrate.cpp` writes the
cases into `build/fullrate/cases`, and every frame is checked against the model
as in the CI cases, including the table and SRAM state at the end. The bench
prints its own figures (lines starting with `figure`): frames in and out per
port with their rates, the worst latency per input port, SRAM commands and
turnarounds as the part samples them behind `tb_sram_link`, and arbiter grants
and record manager decisions from the probes it already feeds the model with.
Rates are taken over the measured frames, from the first start to the last.
`tests/top/fullrate_summary.py` judges the figures and writes
`build/fullrate/summary.md`, and it fails a run whose log lacks a figure.

```
make fullrate                       # 10 ms a run
LENGTH_US=300 make fullrate         # short runs, about 30 s each
RUNS="line clock" make fullrate     # a subset
```

Line rate is 125 M / 84 = 1.488 Mpps a port. The packet-rate checks accept
100 ppm less than that, the PHY clock tolerance.

The line-rate, key and clock runs use three client ports (0 to 2) and three
server ports (3 to 5, slots 2 to 4) with uplinks 0 to 2, so each output
takes exactly one input's frames. With the usual two client and four server
ports, four server ports share two uplinks. Half of each connection's packets
come from a second address, which costs 2 tokens of the 2,048 budget.

## Runs

We ran the five at 9c5b557, from a clean tree, on the shared machine. Each
takes 145 to 155 s (the SRAM case 304 s, most of it the table fill), about
75 us of simulated time a wall second.

| Run | Figure | Target | Result |
|---|---|---|---|
| line rate | 8.9286 Mpps in, 8.9284 Mpps out, 89,280 of 89,280 forwarded | 6 x 1.488 Mpps, no drop | pass |
| line rate | worst latency 2,464 ns, mean 2,320 ns | 4 us | pass |
| SRAM worst case | 82.18 M record words/s (553,764 reads, 267,761 writes in 9,997 us) | | figure |
| SRAM worst case | 86.46 M bus cycles/s with 42,839 turnarounds, 32,768 entries, scanner 0.304 M entries/s | 87.5 M/s | pass |
| report storm | 6.08 M record manager decisions/s; grants 2.976 parser, 2.000 report, 0.800 follow-up, 0.304 scanner M/s | | figure |
| report storm | 29,760 of 29,760 client frames forwarded; acks applied 16,032, unknown 2,000, full 2,000, each as the model says | no loss | pass |
| key changeover | 89,280 of 89,280 forwarded at 8.9286 Mpps | no loss | pass |
| clock stop | other ports 14,880 in and out each, as in the line-rate run, worst latency 2,368 ns (2,368 ns in the line-rate run) | unchanged | pass |
| clock stop | port 1: 11,904 of 11,905 frames out after the restart, the one cut by the stop dropped for clock loss; table and SRAM equal to the model | resumes, no reset | pass |

```
figure sram 553764 reads 267761 writes 42839 turnarounds in 9997 us, words 82.177 M/s, bus cycles 86.463 M/s
figure grants parser 2.976 report 2.000 followup 0.800 scanner 0.304 M/s, decisions 6.080 M/s
latency line       89280 frames  min  1960.0 ns  mean  2320.2 ns  max  2464.0 ns
build/fullrate/cases/fullrate_line.scn: 625492 passed, 0 failed
```

## Runs on the registered-boundary RTL

We ran the five again at 896819d, the first RTL with credit links between
the units, and the SRAM worst case failed. Its first phase, 1,024 ISSUE_NEW
and ISSUE_SIBLING reports from four server ports at once, stopped after
about 540 acknowledgements with "the card did not settle: parse2 parse3
parse4 parse5". It was not a deadlock. The frame generator's quarter-cell
link had one credit, so an acknowledgement took 24 cycles (3.3 M/s against
3.85 M reports/s), the report unit's 16 tags stayed in use, the parsers
stopped reading, and the RX FIFOs of ports 2 to 5 overflowed. A frame lost
at its first word leaves no parse event, which the bench sees only as a
port that never settles. A parser also took 83 cycles a report against
81.25 on the wire when one port sends reports back to back. The frame
generator's link now has four credits, and the parser's report loop is 78
cycles (design review rows 44 and 45, case `top_issue_burst.scn`).

Then all five pass at 828b64f, a clean tree, which also has the link from
each RX port to its parser (2 more core cycles a frame):

| Run | Figure | Target | Result |
|---|---|---|---|
| line rate | 8.9286 Mpps in, 8.9286 Mpps out, 89,280 of 89,280 forwarded | 6 x 1.488 Mpps, no drop | pass |
| line rate | worst latency 2,432 ns | 4 us | pass |
| SRAM worst case | 82.17 M record words/s (553,776 reads, 267,765 writes in 9,998 us), 32,768 entries, scanner 0.304 M entries/s | | figure |
| SRAM worst case | 85.33 M bus cycles/s with 31,603 turnarounds | 87.5 M/s | pass |
| report storm | 6.08 M record manager decisions/s; grants 2.976 parser, 2.000 report, 0.800 follow-up, 0.304 scanner M/s | | figure |
| report storm | 29,760 of 29,760 client frames forwarded, worst client latency 2,912 ns; acks applied 16,032, unknown 2,000, full 2,000, each as the model says | no loss | pass |
| key changeover | 89,280 of 89,280 forwarded, 8.9286 Mpps in, 8.9285 out | no loss | pass |
| clock stop | other ports 14,880 in and out each, worst latency 2,432 ns as in the line-rate run | unchanged | pass |
| clock stop | port 1: 11,904 of 11,905 frames out after the restart, the one cut by the stop dropped; table and SRAM equal to the model | resumes, no reset | pass |

The runs took 113 to 282 s of wall time each, five side by side.

## TX gap of 13 bytes

The first full-length run, on the RTL of 64fbaa7, failed the line-rate, key
and clock runs. Every output sent minimum frames at 1.4706 Mpps, which is
125 M / 85. The TX MAC counted 12 gap bytes and then spent one more byte time
in `TX_IDLE` before the preamble, so an input at line rate gained one frame on
its output every 85 frames. The queue grew until OUT_THRESH dropped frames.
The card and the model agreed on every frame, because the model does not time
the wire. The short runs of 300 us had already shown it as latency growing
from 2 us to 5.9 us.

```
figure port 5 in 14880 1.488095 Mpps out 14851 1.470588 Mpps worst 116592.0 ns
figure drop reason 11 463
FAIL build/fullrate/cases/fullrate_line.scn at 11176.394 us: latency line: 116592.0 ns is past the 4 us bound
```

The gap state now ends a byte early, so that `TX_IDLE` supplies the twelfth
byte (a6bc63d). The MAC unit test (910 passed), the top-level CI list and the
model cases pass with it.

| Run | Before (64fbaa7 RTL) | After (9c5b557) |
|---|---|---|
| line rate, packets out | 8.8197 Mpps, 463 dropped for queue full | 8.9284 Mpps, none dropped |
| line rate, worst latency | 116.6 us | 2.46 us |
| key changeover | 510 dropped, worst 119.3 us | none dropped, worst 2.42 us |
| clock stop, other ports | 286 dropped, worst 120.7 us | none dropped, worst 2.37 us |
| report storm | pass, worst 2.79 us | pass, worst 2.78 us |
| SRAM worst case | 86.26 M bus cycles/s | 86.46 M bus cycles/s |

The before runs had an uncommitted change in the generator that only named
the CI case, so their summary says the tree was modified.

## How the cases are built

- SRAM worst case. A hit must decrypt to its record's slot, so the packets
  go to 256 records of real IDs (1,024 entries). The chosen keys of the
  scenario `fill` step then take every way left: all 32 keys of bucket index i
  can use bucket i of every bank, so 32,768 of them fill the table whatever
  ways the real IDs took, and 1,024 are refused full. Then all six ports
  become client ports and send packets from new paths, 9 words each. The
  records' slots sit on ports 2 to 5, so four outputs take six inputs and
  29,165 frames are dropped for queue full after their record operation,
  which leaves the SRAM load unchanged. Latency is not judged in this run.
- Report storm. Client ports 0 and 1 send at line rate, each server output
  taking a frame every two frame times. Slots 1 to 4 each send a report every
  250 byte times, ISSUE_NEW and RETIRE of ten keys each aimed at bucket 77 of
  every bank, 40 keys for 32 ways.
- Key changeover. Every connection has an ID under codepoint 1 and, issued
  before the run, an ISSUE_SIBLING under codepoint 3. At 30% of the run
  codepoint 3 is loaded and enabled, the clients use both IDs from 30% and
  only the new one from 50%, and codepoint 1 is disabled at 70%. These writes
  do not wait for the card to settle (`#tb live`). Each starts with 60 us of
  queued frames ahead of the first frame that depends on it.
- Clock stop. Port 1 loses its clock 40 bytes into a frame at 40% of the run
  and stays stopped for 2 ms less 30 us, then restarts with glitches and
  sends again 30 us later (`#tb pause`).

## Checks seen to fail

- The RTL before the TX fix failed three runs (above).
- With the bus-cycle figure of the SRAM log changed to 87.600 M/s, the summary
  fails that run. A missing status file, a missing figure line or an empty log
  each fail their run as not reported.
- `top_linerate` with `+plant_tx_fault` gives 11,661 passed, 598 failed.

## CI case

`top_linerate` (200 us of the line-rate run, written by `make -C tests/top
cases`) is in `ci.list` and takes 15 s. It passes with the TX fix. On the old
RTL the 300 us run reached 5.9 us, so this case fails on the 13-byte gap.

## Not covered

- The RX drivers' clock drift rounds to nothing. A quarter period of 2,000 ps
  changes by under 0.5 ps at 100 ppm, so every PHY runs at exactly 125 MHz
  and no input runs faster than its output.
- The packets-out rate is taken between the first and the last frame out, so
  the latency spread shortens it. At 300 us it is 8.922 Mpps with no frame
  lost, below the floor, so short runs fail that check. At 10 ms the error is
  about 30 ppm.
- The SRAM margin is 1.04 M bus cycles/s (1.2%). The architecture's budget of
  82.5 M words/s leaves out the turnaround cycle before a read that follows a
  write, 4.3 M/s here.
- The storms send 0.5 M reports/s a port, about half the rate of a port full
  of reports, because the acks of a faster storm fill the server outputs
  beside the client frames.
- The record and table operation counts come from the bench's probes, not
  from the card's counters over QSPI. The counters are compared with the
  model at the end of every run.
- Only client port 1 loses its clock, and the line rate is not shown with the
  default port roles.
- After the TX change `make lint` passes and the four-state run gives 48,619
  passed, 0 failed. Its Icarus compile took 13 minutes with the machine at a
  load of 13, past the 600 s limit of `tests/top/fourstate.sh`, so it was run
  by hand the second time. Synthesis and the netlist smoke test were not run.
