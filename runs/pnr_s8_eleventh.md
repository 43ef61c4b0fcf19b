# Eleventh full-size run, grade 8: registered TX decisions, record exit, SRAM last word, link heads and lookup requests

This round starts from the four routed seeds of 400fbe0, the first
full-size routing of the single-register SRAM command FIFO and the simpler
TX FIFO slots, and takes every worst path of those seeds back to registers.

## Baseline: 400fbe0

`make pnr-run` on seeds 1 to 4 after `make synth` of 400fbe0 (static placer
around the EBR plan, router1). The figures were read from each run's
nextpnr log when it finished; the logs and reports were on a machine that
has since been replaced and are not kept, so only the figures and paths
below remain.

| Seed | clk_core (78.125) | clk_125 (125) | Router time | clk_core worst path | clk_125 worst path |
|---|---|---|---|---|---|
| 1 | 70.96 | 115.43 | 3,217 s | a parser's RX link into its input handshake, 14.09 ns | the SRAM controller's `started` into `data_stage1`, 8.66 ns |
| 2 | 71.83 | 115.14 | 3,213 s | the lookup's `engine_one` through the pick into a grant bit, 13.92 ns | a TX port's frame length into its state, 8.69 ns |
| 3 | 72.42 | 116.37 | 3,336 s | not noted | not noted |
| 4 | 75.14 | 118.88 | 2,997 s | a parser's RX link into its input handshake, 13.31 ns | a TX port's frame length into its state, 8.41 ns |

Hold had no violation on any seed.

## Changes

| Commit | Change | Path it answers |
|---|---|---|
| 55bfe73 | The TX MAC's word decisions come from registers: tag flags decoded on load, `word_next` and `short` a cycle ahead, idle, discard and padding flags, a byte shift register, the FCS shifted out of the CRC register, a Gray compare of frame ends, a two-cycle conversion of the word count and write pointer, and the report through a local register | clk_125 on seeds 2 and 4 of 400fbe0 (8.69 and 8.41 ns) |
| 93ef5f6, 8542821 | The record core's exit is taken from four registers, and the key and fingerprint are copied out of the queue EBR every cycle | clk_core `q_head` enable on seeds 3 and 4 of 48685bf (13.36 and 14.31 ns, tenth record), and the key ring's EBR into `key_ok` out of context |
| 6fd7228, cd00f57 | The SRAM controller's last-word test and next word come from registers, and the write data select is split over the two data stages | clk_125 on seed 1 of 400fbe0 (8.66 ns) and the command FIFO's output enable |
| 56b4cb4, 3738c68, 94e76ab, a182f14 | The RX-to-parser links, the descriptor links, the report-operation, follow-up and scanner links keep their head in registers (`REGISTERED_HEAD`), so each receiver's valid and data leave flip-flops | clk_core on seeds 1 and 4 of 400fbe0 (14.09 and 13.31 ns) |
| 6dd218c, a7ab39a, d77c2e4, bcb245f | The lookup's requests read registers: decodes carried on the links, held valids, the engine and place flags registered with the pick, the round-robin order in one register for each pair of requesters | clk_core on seed 2 of 400fbe0 (13.92 ns) |

Each change has its own out-of-context record: `runs/mac_ooc.md` (TX),
`runs/record_ooc.md`, `runs/sram_ooc.md`, `runs/parser_ooc.md` (parser
behind its RX link) and `runs/lookup_ooc.md`. The latency arithmetic of
`doc/architecture.rst` carries every added cycle.

## Out of context

Grade 8, a third above each clock, seeds 1 to 3, in MHz.

| Unit, script | Clock | Before | After | Target |
|---|---|---|---|---|
| TX port, `tests/unit/mac/ooc.sh` | clk_125 | 172.59, 165.26, 167.93 (48685bf) | 170.47, 169.26, 171.59 (4ded994) | 167 |
| record core, `tests/unit/record/ooc.sh` | clk_core | 103.68, 107.69, 99.23 (before 93ef5f6) | 109.18, 112.80, 113.46 (8542821) | 104 |
| SRAM wrapper, `tests/unit/record/sram_ooc.sh` | clk_125 | 169.18, 150.24, 159.52 (2117aa9) | 185.87, 188.86, 186.92 (cd00f57) | 167 |
| record unit, `tests/unit/record/sram_ooc.sh` | clk_125 | 127.67, 136.50, 117.98 (2117aa9) | 151.15, 157.65, 164.26 (cd00f57) | 167 |
| record unit, `tests/unit/record/sram_ooc.sh` | clk_core | 96.40, 97.36, 102.18 (2117aa9) | 95.68, 92.87, 94.16 (cd00f57) | 104 |
| record unit after the merge, `tests/unit/record/sram_ooc.sh unit` | clk_125, clk_core | | 155.26, 138.01, 160.95 and 101.16, 100.34, 101.71 (4ded994) | 167, 104 |
| parser behind its RX link, `tests/unit/parser/ooc_rx.sh` | clk_core | 120.47, 112.08, 126.55 (plain buffer) | 135.14, 133.71, 135.67 (registered head and flags) | 104 |
| lookup alone, `tests/unit/lookup/ooc.sh` | clk_core | 106.80, 103.94, 110.67 (ac597d0) | 138.91, 144.26, 135.74 (bcb245f) | 104 |
| lookup behind its nine links, `tests/unit/lookup/ooc.sh` | clk_core | 104.19, 105.17, 106.75 (b06aa6d) | 137.74, 148.26, 145.54 (bcb245f) | 104 |

The TX port's figures at 4ded994 were run again on this machine and came
out the same to the hundredth. The TX port was above 167 MHz on every seed
and its worst path is the EBR read into a FIFO slot. The record unit (record
core, SRAM controller, free pool and their FIFOs together) misses 104 MHz on
clk_core on every seed, before and after, on the record core's path from the
queue EBR into `key_ok` or the slot value write (`runs/sram_ooc.md`). Those
runs were on the SRAM branch, which did not yet have the key copies of
8542821 that took `key_ok` off the record core's worst paths; the record
unit was timed again at 4ded994 (last row). On clk_core it now misses on
the key ring's EBR output into `key_ok` (9.97 ns on seed 2, 4.26 ns of it
the EBR's clock to output), and on clk_125 on the SRAM controller's decode
of a new command's word mask from the command FIFO's output register into
`next_last`, seven LUTs in 7.25 ns on seed 2. Neither was the worst path of its
clock on seeds 1 to 3 of the full image, which meets both clocks on seeds 3
and 1.

## Intermediate full-size runs

Three runs on the way, each `make pnr-run` after `make synth` on its own
branch, show what each change did on the whole die before the merge. Their
logs were on a machine that has since been replaced, so only the figures
read at the time remain.

| Commit, seed | clk_core | clk_125 | Router time | Worst paths |
|---|---|---|---|---|
| 55bfe73 (TX decisions), seed 3 | 75.72 | **127.98** | 3,758 s | clk_125: the SRAM command FIFO's `r_data` enable, 7.81 ns; clk_core: a parser's RX link, 13.21 ns |
| 55bfe73 (TX decisions), seed 1 | 75.07 | **134.03** | 3,437 s | clk_125: the same FIFO enable, 7.46 ns; clk_core: a parser's RX link, 13.32 ns |
| 8542821 (record exit), seed 3 | 76.90 | 114.73 | | clk_core: the lookup's pick (`runs/record_ooc.md`) |
| ac597d0 and bcb245f (lookup requests), seed 2 | 78.51 and 75.23 | 117.32 and 118.60 | 3,356 and 3,709 s | `runs/lookup_ooc.md` |

The TX change alone took clk_125 past its target for the first time on any
seed, and `q_head`'s enable and the lookup's pick left the list of worst
clk_core paths after their own changes.

## Placement of 4ded994, and the second step

`make release SPEED=8` from a clean clone of 4ded994 placed seeds 3, 1, 2
and 4, and seeds 5 and 6 were placed beside them from the same synthesis.
Before routing, `scripts/place_paths.py` on each placement dump listed the
longest clk_core paths. On every seed they were one parser's take logic,
from the registered head of its RX link through `take_first`, `delay_full`,
`in_valid` and the word count compares into the enables of its capture
registers (`dcid`, `mac_word`, `src_word`), 8 to 10 LUTs over 40 to 70
columns, and on seeds 3 and 4 also the frame generator's held neighbour
request through the row match into the core's hold link (`taken`), 10 LUTs.
The placement's figures are the stand-in cell delays of the script, about
2.4 ns above nextpnr's on a 10-LUT path.

```
clock $glbnet$clk_core: worst 20.11 ns (49.7 MHz by these figures)       seed 3
   20.11 ns to u_core.g_parser[2].u_parser.mac_word_TRELLIS_FF_Q_14.CE
    start u_core.g_rx_link[2].u_in.u_link.g_head.head_TRELLIS_FF_Q.Q at X15Y48
clock $glbnet$clk_core: worst 18.58 ns (53.8 MHz by these figures)       seed 4
   18.58 ns to u_core.g_host_link[3].u_neighbour.taken_TRELLIS_FF_Q.DI
    start u_core.u_host.u_framegen.req_TRELLIS_FF_Q_136.Q at X47Y60
```

Both were taken back to registers while 4ded994 routed, and 01614fa merges
them:

| Commit | Change | Path it answers |
|---|---|---|
| beb3b63, ce71ca9, 46fbcad, 6177b3a | The parser takes its input words on four registered readiness flags (`first_ready`, `next_ready`, `frame_open`, `flush_cut`) with `delay_full` beside them, keeps its word positions one-hot and the UDP and DCID length compares a word ahead, loads the positions on the first take, and clears the fingerprint from the descriptor's load conditions alone | parser take logic on every seed of 4ded994 |
| ae6756f, 332db70 | The frame generator's neighbour request ready is a register, decoded a cycle ahead from the values that load `match_hit` and `match_last`, so it rises in the same cycle as before, and it reads a one-hot copy of the request's port | the frame generator's request into the core's hold link on seeds 3 and 4 |

Neither moves a cycle at any port. Out of context the parser behind its RX
link went from 135.14, 133.71 and 135.67 MHz to 155.35, 141.56 and 144.28
(`runs/parser_ooc.md`), and the path from the held request to the hold
link's `taken` from 10 LUTs to 2 in the flat netlist (`runs/host_ooc.md`).
`make fullrate` and `make signoff` on a clean clone of 01614fa give the same
figures as on 4ded994, latency included.

## Routed figures of 4ded994

`make release SPEED=8` from a clean clone of 4ded994 (`runs/release_1.0.md`
has the release report). Seeds 5 and 6 were stopped in routing with about
17,800 arcs left, to free cores for the runs of 01614fa.

| Seed | clk_core (78.125) | clk_125 (125) | RX clocks (125) | clk_mgmt (25) | Router time |
|---|---|---|---|---|---|
| 3, committed | **80.12** | **130.82** | 129.08 to 192.94 | 134.23 | 9,580 s |
| 1 | **80.34** | **139.70** | 133.16 to 184.98 | 131.15 | 10,037 s |
| 2 | 77.14 | **134.07** | 151.95 to 192.42 | 125.77 | 9,636 s |
| 4 | **78.32** | **126.25** | 132.80 to 193.31 | 115.62 | 12,096 s |

Hold had no violation on any seed. Every clock meets its target on seeds 3,
1 and 4, so this commit is release 1.0, and its release report passes 5 of
5 checks. On every seed the worst clk_core
path is still the parser's take logic that 01614fa takes back to registers
(12.45 to 12.96 ns routed, 10 to 11.3 ns of it routing), which the placement
had predicted. clk_125 meets with 7.16 to 7.92 ns on a TX port's state or
reset copy and the SRAM command FIFO's output into an address pin register.

Router1 needed 9,580 to 12,096 s, against 3,000 to 3,800 s for the seeds of
the tenth record, with up to ten place-and-route runs, CI and the sign-off
runs sharing the machine. Its figures per thousand iterations rose from
about 8 s to over 50 s while CI ran beside it.

## Routing of 01614fa

`make release SPEED=8` from a clean clone of 01614fa started while 4ded994
was routing. Seeds 3 and 4 finished before this record was written, seeds 1
and 2 had not, so there is no release report of this commit.

| Seed | clk_core (78.125) | clk_125 (125) | RX clocks (125) | clk_mgmt (25) | Hold | Router time |
|---|---|---|---|---|---|---|
| 3, committed | **85.19** | **129.80** | 145.50 to 194.78 | 132.70 | no violation | 10,472 s |
| 4 | **85.11** | 124.53 | 170.71 to 186.39 | 128.11 | no violation | 10,581 s |

```
Info: Max frequency for clock                   '$glbnet$clk_core': 85.19 MHz (PASS at 78.12 MHz)   seed 3
ERROR: Max frequency for clock                    '$glbnet$clk_125': 124.53 MHz (FAIL at 125.00 MHz)   seed 4
```

The parser's take logic moved clk_core from 80.12 and 78.32 MHz to 85.19 and
85.11 MHz on the same seeds, 9% above its target. clk_125 misses on seed 4
by 0.47 MHz, on TX port 3's reset copy into its padding flag (8.03 ns, 6.38
ns of it routing), the same kind of path that limits clk_125 on seeds 3 and
4 of 4ded994 (7.64 and 7.92 ns). The reset copy feeds the port's whole
state logic, so a second copy beside the padding and idle flags is the next
step.

## Same-commit checks

| Check | Commit | Figure |
|---|---|---|
| `make fullrate`, clean clone | 4ded994, 01614fa | 5 passed, 0 failed each, the same figures to the last digit (`runs/release_1.0.md`) |
| `make signoff`, clean clone | 4ded994 | four-state 48,619 passed, coverage 94.8% (4,355 of 4,592 lines), netlist 329 passed |
| `make signoff`, clean clone | 01614fa | four-state 48,619 passed, coverage 95.2% (4,420 of 4,644 lines), netlist 329 passed |
| CI, `.ci/run` with an empty HOME | 4ded994 | 26 passed, 2 failed with five place-and-route runs beside it: the same two time-outs as at 2dda0ba below |
| CI, `.ci/run` with an empty HOME | d0abc85 | 27 passed, 1 failed, wall 776 s beside four place-and-route runs: `unit_links` passed in 275 s, and `neighbour_row_race` again hit 300 s inside `top_ci` (75 s alone with an empty HOME), so 5525841 gives it 600 s |
| CI, `.ci/run` with an empty HOME | 5525841 | 28 passed, 0 failed, wall 566 s beside two place-and-route runs; `unit_links` 186 s, `top_ci` 390 s, `neighbour_row_race` 238 s of its 600 |
| CI, `.ci/run` with an empty HOME | 2dda0ba | 26 passed, 2 failed: `unit_links` timed out at 1,200 s, its Verilator build alone taking 1,001 s, and `neighbour_row_race` hit its 300 s limit, with six place-and-route runs beside it. The link testbench compiles in 13 minutes at -Os alone beside four runs and in 24 s at -O0 with the same output, so d0abc85 builds it at -O0; `neighbour_row_race` takes 88 s alone |
| TX and RX ports out of context, clean clone | 4ded994 | above; RX port 224.22, 214.36 and 217.39 MHz on the RX clock, as at 48685bf |

## Failed and not run

- Seed 2 of 4ded994 misses clk_core by 0.98 MHz.
- The record unit out of context misses on both clocks (above), and the SRAM
  controller's mask decode (seven LUTs) is the next clk_125 path in it.
- Seeds 5 and 6 of 4ded994 were stopped before routing finished.
- Seeds 1 and 2 of 01614fa had not finished routing, and seed 4 misses
  clk_125 by 0.47 MHz (above).
- Grade 7 was not run.
