# Scenario files

A scenario is a plain text file of steps, one a line, read by both the
reference model (`model/scenario.cpp`) and the top-level testbench. Numbers
may be decimal or hex with `0x`, and `#` starts a comment. The generated files
in `tests/cases/` share their card bring-up through `include bring_up.inc`.

| Step | Meaning |
|---|---|
| `include FILE` | steps of FILE, relative to this file |
| `reg ADDR DATA` | register write |
| `frame PORT HEX [@label] [hold] [phy_error[=BYTE]] [clock_loss]` | frame delivered to PORT, bytes after the SFD including the FCS |
| `end PORT` | the oldest held frame of PORT reaches its end |
| `wait CYCLES` | core clock cycles pass |
| `clock_stop PORT`, `clock_start PORT` | the RX clock of PORT stops or runs again |
| `reset core` | core reset |
| `scan N`, `scan pass` | N scanner entries, or entries up to the end of the current pass |
| `fill SLOT SEQ RECORDS PER_RECORD` | reports that fill the table, described below |
| `sequence SLOT NEXT` | sets the expected report sequence number (testbench backdoor) |
| `expect ...` | an assertion, below |

A frame flagged `phy_error` carries RX_ER on its middle byte, or on byte BYTE
after the SFD with `phy_error=BYTE`, and RX_DV stays high to the frame's end.
One flagged `clock_loss` is cut after its last given byte because the RX clock
stops there (the next `clock_stop` of that port). The flag `hold` and the `end` step only order the
standalone run of the model. The testbench drives the frame normally, and its
own timing decides when the FCS is seen.

The standalone run takes each frame through parse, grant, link and FCS before
the next step, with follow-ups granted right after their find pass. Scanner
entries run only at `scan` steps, and `wait` only moves the epoch.

`fill` stands for RECORDS x PER_RECORD reports from SLOT on its own port with
sequence numbers from SEQ. Each record gets one ISSUE_NEW and PER_RECORD - 1
ISSUE_SIBLING. Key i has every bank's bucket index i / 32 and tag i % 32, so
32 keys fill one bucket in each bank and 32,768 fill the table. These keys are
chosen ciphertexts and do not decrypt to a server.

A `reg` write to MDIO_CTRL (0x0004 or 0x0006) with bit 31 set starts an MDIO
frame. The model completes it at once, and the testbench ends the step only
when MDIO_STATUS shows BUSY clear, so an `expect counter` on MDIO_STATUS that
follows sees the frame's result. The model also holds the PHYs of the test
board, which answer addresses 1 to 3 on each bus. Their registers start at
{bus, PHY address, register address} (bus in bit 15, PHY address in bits 12:8)
and return to that on every core reset, because `phy_rst_n` follows it. A read
of any other address returns 0xFFFF with the no-answer bit.

## Assertions

| Assertion | Holds when |
|---|---|
| `@label forward PORT` | the frame was forwarded to PORT and ended good |
| `@label aborted` | the frame was forwarded and then ended bad |
| `@label drop REASON` | the frame was dropped, REASON as in `drop_e` without `DR_` in lower case (`budget`) |
| `@label ack STATUS` | the report was acknowledged with STATUS (`applied`, `repeat`, `unknown`, `exists`, `full`, `ambiguous`, `no_record`, `count_full`) |
| `@label reply` | the neighbour request was answered |
| `counter ADDR VALUE` | a register or counter reads VALUE |
| `entries N`, `records N` | valid table entries, records in use |
| `record PTR WORD VALUE` | SRAM word {PTR, WORD} holds VALUE |
| `output PORT N` | N frames are expected on output PORT |
| `seq SLOT N` | the next expected sequence number of SLOT is N |

An assertion is checked when its line is reached. The generator writes each
outcome from the case itself, and `make -C model scenarios` checks that the
model agrees.

## Testbench directives

Lines that start with `#tb` are comments to the standalone model and steps to
the testbench, so every case still runs in `qlb_run`. Frames are normally sent
one at a time, each after the card has settled.

| Directive | Meaning |
|---|---|
| `#tb burst`, `#tb serial` | frames that follow queue on their ports without settling in between, and a `reset core` step does not settle first, until `serial`, which settles and ends `live` and `at_once` too |
| `#tb live` | register writes that follow do not wait for the card to settle |
| `#tb at_once` | register writes and counter reads that follow run back to back, each its own QSPI transaction tried once, with no settling or counter delay. BUCKET writes then go over QSPI instead of the backdoor |
| `#tb settle` | waits until the card is quiet |
| `#tb run N` | N core cycles pass while queued frames keep flowing |
| `#tb pause PORT N`, `#tb gap PORT N` | PORT idles N byte times once, or after every later frame |
| `#tb reset 125`, `#tb reset pin`, `#tb reset rx PORT` | a reset through RESET_CTRL bit 1, the `rst_n` pin or RESET_CTRL bit 8+PORT, which the standalone model does not see |
| `#tb reset_via 125`, `#tb reset_via pin` | the next `reset core` goes through RESET_CTRL bit 1 or `rst_n` instead of bit 0 |
| `#tb read ADDR [VALUE]` | a register read compared with the model, and with VALUE where given |
| `#tb irq` | for the whole case, see below |
| `#tb block PORT`, `#tb unblock PORT` | a backdoor that stops and resumes the core's reads of the RX FIFO of PORT, so that frames meet a full FIFO |
| `#tb latency CLASS` | frames that follow are timed in CLASS (`none` ends it), and every class but `loaded` must stay within 4 us |
| `#tb free_mac PORT`, `#tb fixed_mac PORT` | between the two, a frame that leaves PORT may carry the old or the new PORT_MAC |
| `#tb join_peak N`, `#tb window NAME` | the lookup's join must have held N grants, or the named race must have happened, by here |
| `#tb in_flight RX CARD TX` | after a settle, the last core reset must have met at least RX frames on the RX wires, CARD inside the card and TX on the TX wires, see below |

With `#tb irq` the testbench judges `irq_n` at the pins. Every reset opens a
window, from its assertion (the fall of `rst_n`, the end of the RESET_CTRL
write, or time 0 at power-up) until `irq_n` rises after the release. Inside
it `irq_n` must be low, after a grace of 500 ns for the reset's way to the pin,
and each window is one check. `irq_n` must not fall outside a window, and it
must rise within 400 us of the release. At power-up and after every reset
other than an RX domain reset, the testbench waits for that rise instead of
polling STATUS and making its own first access, and starts the next step
within one core tick of it.

## Frames in flight at a core reset

A core reset under `burst` lands among frames that are still on their way,
and the testbench takes stock of them in the cycle that the units see it. A
frame between its SFD and its last byte is on an RX wire. So is a frame whose
SFD comes while its RX domain is in reset, which the MAC never takes and the
model never gets. A frame whose output has started is on a TX wire, and it
counts there even if its input has not ended. Every other frame that the card
has taken and not finished, generated frames included, is inside the card.
Observed events that still wait for a parse event at that point are fed with
the model's own parse, because the parser in reset will never send it, so
every frame that the card has linked has its expected output.

The model cannot know what the reset does to these frames, so each one's
outcome is free within bounds. It leaves whole with a good FCS, or leaves cut
short with the inverted FCS of what was sent, its data a prefix of the
expected frame padded with zeros to 60 bytes, or is not seen at all. Each
expected output is taken at most once. A frame that starts on a TX wire more
than 100 ns after the units see the reset must match the model exactly, like
every counter, register, table way and SRAM word after the reset. The 100 ns
cover the TX MAC's output registers, because a frame that the MAC starts just
before the reset reaches it arrives at the pins after that. A frame in flight
counts on no TX counter, as Interface (Port counters) says.

`#tb in_flight` prints every frame in flight with its place and outcome, for
example `frame 2 @t1 from port 0 to port 2 on a TX wire: cut after 305 of 360
bytes`, and fails if a place holds fewer frames than it asks for, so a case
whose reset has drifted to an idle card fails.

## RX FIFO and neighbour requests

A frame that meets a full RX FIFO with its first word leaves nothing for the
parser. The testbench sees this inside the RX port and tells the model, which
then counts an RX overflow for the frame and no RX frame, RX byte or drop
reason. A frame cut later leaves an abort word and is a parser drop with
reason 4.

Which neighbour requests are answered depends on the frame generator's
timing. The testbench sees each release inside the frame generator, either
at the request's load (picked) or unanswered because the parser marked it
late, and tells the model. The model answers a picked request from its
neighbour entries and counts reason 16 with no reply for a late one. It
refuses a release on a port that holds no request, a second release of one
request, and a late release of a request with no frame behind it on its
port. The testbench also checks that a word of the port's next frame was at
the parser before each late release, and that the parser went on within the
bound of Interface (Neighbour replies and acknowledgements). The standalone
run picks every request.
