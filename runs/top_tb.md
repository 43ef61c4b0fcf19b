# Top-level testbench

The testbench drives the card at its pins and checks it against the reference
model. Every frame the card sends, the final CID table, every SRAM word and a
set of counters read over QSPI must equal what the model predicts from the
same inputs. The model takes only the timing-dependent decisions from the RTL,
through the observed signals of the core.

## Bench

| Part | File | Function |
|---|---|---|
| top | `tb/tb_top.sv` | oscillator, board reset, scenario runner, observers, final state dump |
| PHY receive | `tb/tb_rgmii_rx.sv` | RGMII-ID driver with its own drifting 125 MHz clock, preamble, SFD, RX_ER, clock stop and restart with glitches |
| PHY transmit | `tb/tb_rgmii_tx.sv` | samples TXD and TX_CTL on both TXC edges, checks TX_ER and unknown levels |
| register port | `tb/tb_qspi.sv` | QSPI master at 6.25 MHz, status byte, 2 turnaround and 16 wait cycles |
| SRAM board | `tb/tb_sram_link.sv` | `tb/models/zbt_sram.sv` behind the nominal path delays |
| model layer | `tb/dpi/tb_dpi.cpp` | scenario reader, event feed, output matching, state and counter checks |
| four-state run | `tb/tb_fourstate.sv`, `tests/top/fourstate.sh` | Icarus, reset, one write and one frame, no unknown output |

The RX clocks run at 125 MHz offset by +37, -81, +64, -12, +95 and -55 ppm on
ports 0 to 5, each wandering by a further 5 ppm. Data changes a quarter period
before each clock edge, as an RGMII-ID PHY gives it. The SRAM board delays
`sram_clk` by 3.7 ns and the address, control and write data by 4.0 ns, and
the part answers with tCO 4.2 ns and tDOH 1.5 ns plus 1.0 ns of trace. These
are the nominal figures of the I/O timing page, so the controller's
`CAPTURE_DELAY = 3` meets the data at the edge the hardware uses.

### Feeding the model

The observers sample on every rising edge of clk_core and pass the model, in
this order within a cycle: the epoch (`u_core.epoch`, through `set_epoch`),
descriptor hand-overs, grants, record manager decisions, frame ends, link
verdicts, parse events, reports taken and RX clock losses.

Two moments are not observed ports yet, so we tap the nearest internal
signals of `qlb_record_core`. A grant is fed to the model when the record
manager captures that operation (`dbg_capture`), and a frame end when it
takes it (`dbg_fe_take`, with `fe_good`). Steering reports a verdict for
dropped decisions too, so a link verdict is passed on only when
`u_steer.qm_decision.forward` is set.

The parser signals a frame's outcome after the arbiter may already have
granted its descriptor, and after the report unit has taken a report. An
event whose frame has not been parsed yet therefore pulls the next parse
event of its port forward. Nothing else is reordered. A descriptor handed
over since the previous parse event of that port makes the outcome a
descriptor, and a parse event that says otherwise is a failure.

### Checking

Frames on one output are matched in order per input port, in any order across
inputs, and generated frames as a set. A frame whose input ended bad may be
absent, or end with the inverted FCS of the full frame or of a shorter prefix
that the card cut it to. It never ends with a good FCS. A frame that matches
nothing fails, except one with a bad FCS that starts within 30 us of a core
reset. At the end no expected frame may be left, and the 32,768 table ways
(`gen_bank[b].u_bank.mem`), all 262,144 SRAM words and 69 counters must equal
the model's.

Every step that needs the card idle (a register write, an assertion, a reset,
the end) first waits until the drivers are idle, the model has nothing
pending and every expected frame has arrived. Three steps that never settle
end the run, because the card and the model then disagree on what is in
flight and later failures only repeat the first.

### Case files

The bench runs the files of `tests/cases/`. Steps that the standalone model
does not know are comments starting with `#tb`, so every file still runs in
`qlb_run`. `tests/top/gen_top_cases.cpp` writes the `top_*.scn` cases
(`make -C tests/top cases`).

| Directive | Effect |
|---|---|
| `#tb burst`, `#tb serial` | frames that follow are queued without settling, until `serial` |
| `#tb latency NAME` | later frames count toward latency figure NAME |
| `#tb reset rx P` | RESET_CTRL bit 8+P set for 3 us, then cleared |
| `#tb reset_via 125`, `#tb reset_via pin` | the next `reset core` goes through RESET_CTRL bit 1 or the `rst_n` pin |
| `#tb read ADDR [VALUE]` | the register is read and compared with the model, and with VALUE where given |
| `#tb live` | register writes that follow do not settle first, until `serial` (for writes that no frame in flight depends on) |
| `#tb run N` | N core cycles pass while queued frames keep flowing |
| `#tb pause P N` | port P idles N byte times at that place in its queue, with its clock running or stopped |
| `#tb settle` | waits until the card and the model are idle |
| `#tb gap P N` | port P idles N byte times after each later frame |

Built with `-DNETLIST` (`make -C tests/top pins`), the bench uses the pins
alone. The model then runs each frame in its own order as it starts, which
equals the card's order only for cases that settle after every frame, and
the table dump and the bucket backdoor are left out. `top_smoke` is written
for this mode. It brings the card up from `top_bring_up.inc`, which is
`bring_up.inc` without the bucket table, and finishes in a few seconds.

Every reset is followed at once by a write of OUT_THRESH. A refused write
(0x5A) must leave the reset value 160, an accepted one must read back. RX
drivers start a frame in the first RX clock period after the port's
`rx_in_reset` falls, which is the moment STATUS bit 16+p sets. Bucket table writes go straight into the route stage's
two bucket memories by default, because 4,096 QSPI writes take 13 ms of
simulated time. `+qspi_buckets` sends them over QSPI.

## Runs

`make -C tests/top ci` builds the bench (about 1 minute) and runs `ci.list`
twelve at a time beside the four-state run.

The figures below are from the RTL as it stood at 16:55 UTC (the smoke rows
from 17:08), on a machine
shared with other runs (load about 20 on 15 cores). Times are wall-clock
seconds per case, with twelve cases at a time.

| Case | Covers | Result | Time (s) |
|---|---|---|---|
| `top_smoke` | one connection, minimum frames from both client ports, a server frame to the uplink | 321 passed, 0 failed | 5 |
| `top_smoke`, pins only (`make -C tests/top pins`, RTL standing in for the netlist) | the same without observed signals or backdoors | 317 passed, 0 failed | 3 |
| `top_traffic` | all six ports at once, four server ports and two client ports into the uplink, one port with 1.6 us input stalls, an FCS error, a runt, a truncated frame, RX_ER | 672 passed, 7 failed | 11 |
| `top_stream` | one input stream of 64 to 1,464-byte frames to one server, then a minimum frame into an idle output | 376 passed, 0 failed | 12 |
| `top_reset_rx` | RESET_CTRL bit 9 while port 0 carries traffic, a frame at once after | 190 passed, 5 failed | 15 |
| `top_reset_core`, `top_reset_125` | RESET_CTRL bit 0 or 1 with frames in flight on two ports, first access and first frame after | 475 passed, 0 failed each | 17, 19 |
| `top_reset_pin` | `rst_n` in mid-traffic, which resets the management domain too | 475 passed, 0 failed | 16 |
| `top_clock` | port 1 loses its clock 240 bytes into a frame while port 0 carries traffic, restarts with five glitches | 345 passed, 1 failed | 11 |
| `key_changeover`, `review_04_initial_keychange` | load, enable and retire a codepoint with traffic under both keys | 348 passed, 1 failed; 308 passed, 0 failed | 13, 13 |
| `migration_active`, `migration_nat_rebinding` | migration mid-flow, ACTIVE_PATH, NAT rebinding | 149 passed, 4 failed; 354 passed, 0 failed | 17, 12 |
| `unknown_ids`, `storm_with_traffic`, `storm_one_bucket`, `review_12_report_burst`, `review_03_ordered_reports`, `lost_report_resend`, `review_09_tag_alias` | ISSUE_NEW, ISSUE_SIBLING, RETIRE and ACTIVE_PATH with their acknowledgements, storms on one bucket, sequence rules, aliasing | only `review_12` passes (527 passed); the other six fail with 4 or 5 each | 13 to 18 |
| `review_05_clock_loss`, `review_08_cut_through` | clock loss mid-frame, cut-through with a failing FCS | 305 passed, 2 failed; 304 passed, 3 failed | 10, 12 |
| `review_06_record_race`, `active_path_race`, `second_02_no_wait_for_fcs`, `reset_mid_traffic`, `review_11_decrypt_burst`, `review_13_neighbours` | record races, FCS resolution order, core reset, decryptor burst, ARP and neighbour replies | all pass | 7 to 12 |
| Verilator total | 27 cases | 9,106 passed, 48 failed | 63 wall, build 60 |
| four-state (Icarus) | reset, one write, one frame, every output each core cycle for 30 us | 46,304 passed, 2,315 failed | about 360 |
| `make -C tests/top ci` (rerun at 17:14, bench rebuilt) | the Verilator cases and the four-state run | 55,410 passed, 2,363 failed, exit 1 | 374 |
| line coverage (`make -C tests/top coverage`, outside CI) | the CI cases on the 16:35 RTL | 3,157 of 3,437 RTL lines, 91.9% | 100 |
| `top_smoke +qspi_buckets` (`long.list`) | the same with all 4,096 bucket writes over QSPI | 4,417 passed, 0 failed | 65 |

## Latency

First preamble bit in to first preamble bit out, against the 4 us bound.

| Load | Frames | Min (ns) | Mean (ns) | Max (ns) |
|---|---|---|---|---|
| minimum frame into an idle output (`top_smoke`, `top_stream`) | 4 | 1,512 | 1,722 | 1,792 |
| single mixed-size stream, one input to one output (`top_stream`) | 10 | 1,792 | 2,080 | 2,144 |
| uplink loaded by six inputs (`top_traffic`) | 52 | 1,792 | 9,009 | 31,208 |

The loaded figure comes from four server ports and two client ports sending
to the uplink at once, which the bound does not cover (see the latency
section of the architecture).

## Failures

| Cases | What the bench shows | Where |
|---|---|---|
| seven report cases, `migration_active` | After four scanner grants no report that needs a follow-up (RETIRE, ISSUE_SIBLING, ACTIVE_PATH) is granted again, nor the scanner. The arbiter reserves a follow-up place for a scanner grant (`followup_reserve` includes `pick[SCANNER]`) and the record manager adds one more for the same grant (`scan_valid && scan_ready`), so `reserved` leaks one place a grant and `followup_space` stays low after `FOLLOWUP_DEPTH` grants. With the scanner held off (`+diag_no_scan`, diagnosis only) `migration_active`, `unknown_ids`, `review_03`, `lost_report_resend` and `review_09` pass. | `rtl/core/qlb_lookup.sv`, `rtl/record/qlb_record_core.sv` |
| `storm_one_bucket` (scanner held off) | A RETIRE in a bucket set holding 32 entries is acknowledged after its find pass with no RETIRE_DEL follow-up, where the model deletes the entry. | record manager or report unit |
| `storm_with_traffic` (scanner held off) | Card and model agree, but the case expects ISSUE_NEW to reuse record 0 and the free pool hands out another pointer. The interface page does not say which free record is taken. | the case, or the contract |
| `top_reset_rx` | A frame whose preamble starts in the first RX clock period after STATUS shows the port out of reset is lost. `rx_in_reset` falls about three RX clocks before `rst_rx` is released, and the MAC then waits in `RX_WAIT_IDLE` for DV to drop, so it skips that frame's SFD. The clocks-and-resets page says the MAC takes the next SFD. Later frames are received. | `rtl/mac/qlb_rx_port.sv` |
| `top_traffic`, `review_05`, `review_08`, `top_clock` | DROP_COUNT 1 and 17 and PORT_COUNT FCS errors stay 0 for a frame that was forwarded and then ended bad. A frame that steering dropped after its input failed is counted neither as sent nor as a TX abort, where the model counts both (model rules, steering and counters). | counters, or the model rule |
| `key_changeover` | KEY_STATUS bit 8 (last commit refused) reads 0 after a commit to an enabled codepoint. | `rtl/host/` or `rtl/aes/` |
| four-state | `sram_a` is unknown after reset until the first SRAM command, because `a_q` has no reset. The 16:43 RTL also left `sram_ce_n`, `sram_we_n`, `sram_oe_n`, `obs_link_valid` and `obs_grant_valid` unknown and lost the test frame, and the 15:57 RTL left `rgmii_txd` unknown. | `rtl/record/qlb_sram_ctrl.sv` |
| `top_traffic`, `review_08` | Not a failure: a frame whose input failed is cut to its last whole cell and ends with the inverted FCS of what was sent, which the bench accepts. |  |

## Checks seen to fail

With `+plant_tx_fault` one byte of every frame on port 2 is flipped before it
reaches the checker. `top_smoke` then gives 138 passed, 10 failed and exits 1.
The four-state run fails on the design as it stands (above).

## Not covered

- The smoke run has not been run on the synthesized netlist. It needs a
  simulation netlist written by the synthesis flow and the cell models, passed
  as `NETLIST_FILES`, and the netlist must keep the top-level port names.
- `sequence_wrap` cannot run on the card, because RPT_SEQ is read-only at the
  register port and the case sets it through a backdoor.
- Cases with waits of millions of core cycles (`aging_timeouts`,
  `review_07_record_writes`), full scanner passes (`budget_refill`,
  `review_01_budget_refill`, `second_05_refill_once`) and the 32,768-report
  table fill (`full_table`) are in `long.list`, outside CI, and were not run to
  the end. A wait past 3,000,000 core cycles fails as not runnable.
- Key changeover under traffic settles before each register write, so no
  frame is in flight while a key register changes. The interface page leaves
  that order free and the model cannot follow it.
- TX stalls come only from oversubscription, because the RGMII pins give no
  back pressure. No frame reached the queue-full threshold in these cases.
- The decision moment of the model feed is `dbg_capture`. If the record
  manager reads a record value later than the capture, a frame end that fails
  in between is fed after the decision, and the bench would report a false
  mismatch.
- The four-state run takes most of the CI time because Icarus compiles the
  elaborated netlist slowly (about 5 minutes under load, seconds on the
  15:57 RTL).
- The management domain has no reset path of its own, so `top_reset_pin` is
  its only reset and resets every other domain with it.

## CI run at commit ea5f8ee

`bash .ci/run` on a fresh clone with an empty HOME ran the `top_ci` check,
`make -C tests/top ci` judged by `scripts/listed_misses.py` against
`tests/top/listed_misses.txt`. 22 of the 27 Verilator cases pass and the
Icarus four-state run passes (48,619 checks, no unknown control output after
reset). Since the 16:55 runs, the testbench found and we fixed: the follow-up
place reserved twice for scanner entries (every report case), the ZBT model's
read latency, which hid words 6 and 7 from the first decision made on SRAM
read data (`storm_one_bucket`), STATUS falling before the RX domain left
reset (`top_reset_rx`), the KEY_STATUS refused bit (`key_changeover`) and
the unknown SRAM address after reset (four-state run).

| Case | Result |
|---|---|
| `top_smoke`, `top_stream`, the four reset cases, `key_changeover`, `review_04`, both migration cases, `unknown_ids`, `storm_one_bucket`, `review_12`, `review_03`, `lost_report_resend`, `review_09`, `review_06`, `active_path_race`, `second_02`, `reset_mid_traffic`, `review_11`, `review_13` | pass |
| `top_traffic` | 674 passed, 5 failed: DROP_COUNT 1 and the TX frame and abort counts of outputs 2 and 5 for frames forwarded and then failed |
| `top_clock`, `review_05_clock_loss` | 345 and 305 passed, 1 and 2 failed: DROP_COUNT 17 for a frame forwarded before its input lost its clock |
| `review_08_cut_through` | 305 passed, 2 failed: DROP_COUNT 1 for a cut-through frame whose FCS failed after linking |
| `storm_with_traffic` | 333 passed, 4 failed: the case expects record 0 to be reused, which only the model's own order gives |

All five are listed misses with their causes. The counter misses share one
cause: no unit counts the end reason of a frame that steering had already
forwarded, and steering drops such a frame silently when it is known bad
before its first word goes out, so the TX counters miss it too.

Latency at commit ea5f8ee, first bit in to first bit out, from the same CI
run's logs:

```
latency idle          3 frames  min  1680.0 ns  mean  1866.7 ns  max  1960.0 ns
latency idle          1 frames  min  1968.0 ns  mean  1968.0 ns  max  1968.0 ns
latency stream       10 frames  min  1960.0 ns  mean  2262.4 ns  max  2328.0 ns
latency loaded       52 frames  min  1960.0 ns  mean  9239.2 ns  max 31408.0 ns
```

The loaded figure is six inputs into one uplink at once, a load under which
the 4 us bound cannot hold (see the latency section of the architecture).

## sequence_wrap on the card (a756f9b)

The case failed one check on the card: its plain read of RPT_SEQ after
selecting slot 3 returned slot 0's number in both the card and the model.
The bench wrote RPT_INDEX before every read of 0x005E, which an
`expect seq` needs, and took the slot from a stale step argument for a
plain read. Only `expect seq` writes the index now. The case then gives
329 passed, 0 failed, and the 32 cases of `ci.list` give 12,414 passed,
14 failed, the 14 being the five listed misses.

## storm_with_traffic on the card (8d3d60e)

The case named record 0 as the record its second ISSUE_NEW takes. That held
only in the model's own order (lowest free pointer), while the card's free
pool had prefetched records 1 to 4. The interface leaves the choice open, so
an assertion may now name a record by the frame whose ISSUE_NEW took it
(`expect record @f5 0 ...`), and the model and the bench both resolve it
through the pointer that the model recorded for that report. The four record
words the case checks are unchanged. A planted copy with one wrong word and
one record named by a RETIRE frame fails both checks in `qlb_run` and on the
card. The case now gives 337 passed, 0 failed on the card.

## Counters of frames forwarded and then failed

Steering now counts TX frames, TX bytes and TX aborts per output from the
frames it finishes, sent, aborted or dropped unsent when known bad before
their first word, and counts the end reason of a forwarded frame that ends
bad once, at its link or its end, whichever comes later. The TX MACs no longer
count (`runs/steer_ooc.md`, `doc/microarchitecture.rst`). `top_traffic`,
`top_clock`, `review_05_clock_loss` and `review_08_cut_through` pass, and the
32 cases of `ci.list` give 12,428 passed, 0 failed; with the four-state run,
`make -C tests/top ci` gives 61,047 passed, 0 failed.

## Line coverage at 4fe83a8

`make -C tests/top coverage` on a clean clone of 4fe83a8 runs the 32 CI
cases with coverage and counts 3,433 of 3,727 RTL lines, 92.1%. The lowest
files are `qlb_aes_sbox.sv` (26%) and `qlb_aes_engine.sv` (49%), whose
table-building functions run only at elaboration, then `qlb_tx_port.sv`
(80%), `qlb_host_framegen.sv` (85%) and `qlb_host_regs.sv` (87%).

## Latency with quarter cell writes (5f83f45)

First preamble bit in to first preamble bit out, from the top-level CI logs
before and after cells went to steering a quarter at a time.

| Case | Before (min / mean / max, ns) | After (min / mean / max, ns) |
|---|---|---|
| `top_smoke`, minimum frames into an idle output | 1,680 / 1,866.7 / 1,960 | 1,696 / 1,922.7 / 2,096 |
| `top_stream`, minimum frame into an idle output | 1,968 | 1,968 |
| `top_stream`, mixed-size stream | 1,960 / 2,262.4 / 2,328 | 2,096 / 2,283.2 / 2,336 |

The parser's part of the path is one or two core cycles longer. The larger
step in the `top_smoke` maximum comes from the bench: it checks for quiet
every 32 cycles, so one frame started a check later and its lookup grant
waited about 100 ns longer.

## Scanner races, join peak and configuration writes (verif branch)

Two Murphi counterexamples of the pipeline model had no scenario, the scanner
deleting a sibling between SIBLING_FIND and SIBLING_ADD (M4) and the scanner
and a RETIRE deleting one CID in the same window (M5). `murphi_sibling_scan`
and `murphi_retire_scan` stop the scanner before bring-up, place 24 idle
records of slot 2 one bucket apart in bank 0, and start the scanner at 21
cycles an entry as the reports stream in on port 3. The scanner then reaches
record k every 88 cycles while the reports come every 81, so each pair falls
about 7 cycles later in its window than the one before. The model counts a
window when a SCAN_DEL is decided while the SIBLING_ADD of its record is
queued, or while a RETIRE_DEL of the same entry is, and `#tb window` fails the
case when none was hit. The bench prints the grants around each window.

    window sibling_scan 1 closed by SCAN_DEL ptr 6:
      cycle 44931  SCAN         location 32
      cycle 44969  SIBLING_FIND ptr 24
      cycle 44976  SCAN_DEL     ptr 6
    window retire_scan 1 closed by SCAN_DEL ptr 6:
      cycle 46817  SCAN         location 32
      cycle 46857  RETIRE_FIND  ptr 24
      cycle 46862  SCAN_DEL     ptr 6

(The pointer of a find grant is the free pointer the arbiter carries, not the
record's.) With the records one bucket later no pair hit, and the window check
failed both cases. Each case was then run on a copy of the record core with its
rule taken out.

| Case | Windows hit | Correct RTL | Count taken at SIBLING_ADD | Count taken before TW_DONE |
|---|---|---|---|---|
| murphi_sibling_scan | 6 of 24 | 543 passed, 0 failed | 6 SRAM words differ, records in use 12 of 18 | passes |
| murphi_retire_scan | 13 of 24 | 666 passed, 0 failed | passes | records in use 11 of 24 |

`top_join_full` sends 48 decrypted minimum frames on both client ports beside
report bursts on the four server ports, and `#tb join_peak 16` checks the join
occupancy. The join held at most 3 grants, because the decryptors pace the
decrypted grants and nothing behind the route stage stalls for long, so the
case stays a listed miss. A copy with the join slot counted free at its pop
instead of at the route stage's take was caught, but by `top_traffic` as well
("the record manager decided with no grant outstanding" from 67.9 us), so it
is not the fault that only the lookup unit test catches.

`cfg_write_race` writes PORT_MAC_HI of port 2 while an acknowledgement from
port 2 is being generated and accepts the old MAC, the new high word with the
old low word, or the new MAC for it. It checks the named outcomes: an
acknowledgement between the HI and LO writes, a long packet whose decryption
request came before a KEY_ENABLE write (forwarded), a packet after it (dropped
as unroutable), and a long frame whose first word came before its port was
disabled (forwarded). The first run failed on the KEY_ENABLE packet because
the bench applied a write to the model at the end of its QSPI transaction,
ahead of the packet's grant, which waited in the event queue for its parse
event. Register writes now join the event queue. The case still fails on the
port enable write, and is listed. The frame from the disabled port left port 2
with its last four payload bytes zeroed under a good FCS.

    byte 1456: sent 00, model 2d
    ...
    byte 1460: sent 3e, model 15

Not run: the neighbour EBR collision test, because the EBR is inferred inside
`rtl/host/qlb_host_framegen.sv` and its collision mode needs an RTL change.
