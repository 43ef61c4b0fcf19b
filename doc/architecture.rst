Architecture
============

The card is a QUIC-LB load balancer on an LFE5U-85F. Clients reach it through
an upstream router on its client ports, and a pool of QUIC servers sits on its
server ports. For every QUIC packet from a client, the card decrypts the
destination connection ID, finds the server that issued it, checks the
client's address against that connection's record and forwards the frame to
the server with its MAC addresses rewritten. Servers tell the card which IDs
they issue and retire, and which client address each connection uses, in
authenticated reports on their own ports. The card keeps its CID table and
its connection records from those reports. Frames from a server go to its
uplink unchanged except for the MACs.

The formats, registers and rules are in :doc:`interface`, the units and their
interfaces in :doc:`microarchitecture`, and the clocks in
:doc:`clocks_resets`. This page explains how the pieces fit and derives the
sizes and margins that the rest of the design builds on.

Data path
---------

A frame takes the following route through the card.

1. The RX MAC of its port strips the preamble on the PHY's receive clock and
   writes 36-bit words into an asynchronous FIFO (one EBR).
2. On the core clock the parser reads a word a cycle, classifies the frame,
   writes it into the shared cell buffer in 64-byte cells, computes the path
   fingerprint and checks the FCS. As soon as the headers are parsed it sends
   a lookup descriptor to the arbiter. It sends the frame's end, good or bad,
   when the frame is complete.
3. The lookup arbiter grants one operation a cycle. Follow-ups come first,
   then the six parsers, the report unit and the aging scanner in round
   robin. A grant goes to the CID table and, for a 17-byte DCID, to one of
   three AES-128 decryptors at the same time.
4. The route stage joins the table result with the plaintext and picks the
   server slot, or the hashed server for an Initial that does not route by
   its CID.
5. The record manager reads the connection record from the external SRAM,
   takes the newest value of that record from its history of recent
   decisions, runs the path check or the report action and decides. A frame's
   record update is written once its FCS has passed.
6. Steering links the frame onto its output queue as soon as the decision is
   known. Cells that arrive later follow the frame, so a long frame is sent
   while it is still being received. A frame whose FCS then fails is ended
   with an inverted FCS.
7. The output side rewrites the MACs, fills the TX FIFO, and the TX MAC adds
   the preamble and FCS on the 125 MHz clock.

Reports take the same route up to the parser, which hands them to the report
unit once their FCS has passed. The report unit checks the SipHash tag and
the sequence number, and issues the table and record operations through the
arbiter like any other requester. Acknowledgements and ARP or neighbour
replies come from a small frame generator that writes into the cell buffer.

As an example, take a short header packet from client 198.51.100.1 for a
connection whose current path is that address. The table hit names record 7,
the record's server slot equals the decrypted slot, the fingerprint equals the
current path, and the frame is forwarded without any record write, unless the
coarse epoch changed since the connection was last seen. The same packet from
a new address makes that address the pending path and costs
ceil(UDP length / 16) tokens of the connection's budget.

Packet rate
-----------

A minimum Ethernet frame is 64 bytes, and with preamble, SFD and the
inter-frame gap it occupies 84 bytes on the wire. A gigabit port carries
125 M bytes/s, so one port delivers 125 M / 84 = 1.488 M minimum frames a
second and six ports deliver 8.93 Mpps. The core clock of 78.125 MHz therefore
has 78.125 M / 8.93 M = 8.75 cycles for each packet. The lookup arbiter, the
table and the record manager take one operation a cycle, so every shared unit
has at least eight cycles of slack for each packet, and that slack is what
pays for report follow-ups and the scanner.

Reports are 64-byte UDP payloads, which makes a report frame 110 bytes with
FCS and 130 bytes on the wire. One server port can send 125 M / 130 =
0.96 M reports/s, and five server ports 4.8 M/s.

SRAM budget
-----------

The SRAM has 125 M word cycles a second, and record traffic must stay under
70% of that, 87.5 M words/s. Every record operation is one SRAM command of up
to eight words. Words 0 to 5 form the record and words 6 and 7 of record index
L hold 72 ciphertext bits of the table entry at location L.

.. list-table::
   :header-rows: 1

   * - Operation
     - Reads
     - Writes
     - Words
   * - data packet, current path, epoch unchanged
     - 0 to 5
     - none
     - 6
   * - data packet, current path, new epoch
     - 0 to 5
     - 0
     - 7
   * - data packet, other path
     - 0 to 5
     - 3, 4, 5
     - 9
   * - ISSUE_NEW
     - none
     - 0 to 5, and 6, 7 at the new entry
     - 8
   * - ISSUE_SIBLING (find and add)
     - 0 to 5 and 6, 7 of the sibling
     - 0, and 6, 7 at the new entry
     - 11
   * - RETIRE (find and delete)
     - 0 to 5, 6, 7
     - 0
     - 9
   * - ACTIVE_PATH
     - 0 to 5, 6, 7
     - 1, 2, 3, 5
     - 12
   * - scanner entry
     - 0 to 5
     - 5
     - 7

The worst case is six ports of minimum frames from new paths,
8.93 M x 9 = 80.4 M words/s. Ordinary traffic on current paths needs
8.93 M x 6 = 54 M words/s. Reports cost at most 12 words for a 130-byte wire
frame, which is 0.96 M x 12 = 11.5 M words/s for a port, less than the
1.488 M x 9 = 13.4 M words/s of a port of minimum data frames, so a server
port sending reports never raises the worst case. Frames from server ports
touch no record.

The scanner visits one table location every 257 core cycles by default
(SCAN_INTERVAL 256 plus one), 304 k locations a second. With a full table
every entry reads its record, and each record writes word 5 once a pass for
the refill and the pass bit, which is at most 7 words an entry and 2.1 M
words/s. The worst case is therefore 82.5 M words/s, 5 M words/s (6%) under
the limit.

The I/O cells register the SRAM output enable, so the bus needs one
deselected cycle at each switch from write to read, at most one for each
packet. That brings the worst case to 80.4 M + 8.93 M + 2.1 M = 91.4 M bus
cycles of the 125 M, which the controller can schedule because commands are
whole records.

Latency
-------

The customer's bound is 4 us port to port for a minimum frame to an output
that is not oversubscribed. We take the time from the first bit in to the
first bit out.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - reception of 72 bytes (preamble and frame) at 8 ns a byte
     - 576 ns
   * - RX FIFO crossing
     - 80 ns
   * - wait for a decryptor with all six ports contending
     - 200 ns
   * - decryption, in parallel with the table
     - 150 ns
   * - record read behind other SRAM traffic
     - 500 ns
   * - decision and linking
     - 60 ns
   * - output side and TX FIFO, with the TX MAC's word register
     - 266 ns
   * - registers at the unit boundaries, 14 core cycles
     - 179 ns
   * - total
     - 2.01 us

That leaves 1.99 us, which at 125 bytes/us is about 250 bytes already queued
on the output ahead of the frame. Cut-through is what keeps frames from one
input within the bound: a minimum frame that follows a 1,518-byte frame from
the same input finds the output still sending that frame, but it was linked
as soon as its headers were parsed, so it is sent right behind it. With store
and forward it would wait for the whole long frame after its own reception
and see about 13 us.

Frames from other inputs that are already queued on the output cannot be
overtaken, and no design removes that wait. Two minimum frames ahead
(2 x 84 = 168 bytes, 1.34 us) bring the total to 3.35 us. Three
(252 bytes, 2.02 us) bring it to 4.03 us, just over the bound, because the
registered TX write, the TX MAC's word register, the TX FIFO's two-cycle
pointer conversion and the link from the RX port to the parser added 54 ns. The bound cannot hold under these loads,
which are listed as a known issue:

* One frame longer than about 250 bytes from another input queued ahead,
  for example a 1,518-byte frame, which alone takes 12.3 us on the wire.
* Three or more minimum frames from other inputs arriving together for one
  output, 3 x 0.672 us + 2.01 us = 4.03 us for the last one.
* Any output receiving more than 125 M bytes/s, where the queue grows until
  its threshold drops frames.

CID table
---------

The table has eight banks of 1,024 buckets with four ways, 32,768 entries in
64 EBRs. The key is the 128-bit ciphertext. Its bits already look random, so
bank b takes its bucket index directly from bits [10b+9:10b], and every bank
stores the 19-bit tag from bits [98:80]. A lookup reads the key's bucket in
all eight banks and compares 32 tags.

A key that is not in a full table matches a stored tag in one of its 32 ways
with probability 32 x 2^-19, about 6 x 10^-5. Most of those false hits point
at a record of another server and fail the record's server check, and the
rest are path-checked against another connection's record, which at worst
costs that packet its budget. A stored key is ambiguous when one of the other
31 entries it reads carries the same tag. The insert check sees the eight
buckets of the new key only, so up to about 31 x 2^-19, again near 6 x 10^-5
of the entries of a full table, can become double hits. Those are forwarded
by their decrypted server without a path check and counted.

A report must never act on another connection's entry, so RETIRE,
ACTIVE_PATH and the sibling of ISSUE_SIBLING also compare ciphertext bits
[127:56], kept in words 6 and 7 at the entry's location, against their own
CID. A wrong entry now has to match all 72 of those bits, which happens with
probability about 2^-72.

Decryptors and report tags
--------------------------

Each of the three decryptors runs one AES round a cycle and needs about 12
cycles a block, including loading and unloading. Three engines give
3 x 78.125 M / 12 = 19.5 M blocks/s against 8.93 M needed, a margin of 2.2.
The round key for each cycle comes from the slot's final round key in LUT RAM
through a key schedule that runs backwards beside the rounds, because an EBR
cannot deliver 128 bits of round key a cycle. The S-boxes are EBR ROMs, two
lookups an EBR. An engine's 16 inverse lookups take 8 EBRs in 1024 x 18 mode,
returning 09 s and 0b s of each S-box output s so that InvMixColumns is two
levels of XOR, and its 4 key-schedule lookups take 2 more. With the 4 lookups
of the forward key expansion that makes 32 EBRs, in place of about 8,700 LUT4
of S-box logic.

A report tag is SipHash-2-4 over 56 bytes, which is eight blocks of two
SipRounds plus four finishing rounds, 20 rounds. An acknowledgement tag covers
8 bytes, two blocks and the four finishing rounds, 8 rounds. One core doing a
SipRound a cycle manages 78.125 M / 20 = 3.9 M reports/s, short of the 4.8 M/s
of five server ports, so the host unit has two cores. If the acknowledgements
share them, a report costs 28 rounds and two cores give 5.6 M reports/s, a
margin of 16%.

Placement and unit boundaries
-----------------------------

The first full-size runs left every unit where the placer put it, and the
two failing paths of clk_core and clk_125 were mostly wire across the die.
The design is therefore built so that no path of one cycle has logic of
more than one unit. Four rules carry this.

Each unit has a region of the die next to its pins and its neighbours, set
before placement by a script of nextpnr (:doc:`floorplan`). The SRAM
controller and the record manager sit at the top beside the SRAM banks, RX
and TX ports 0 to 2 with their parsers on the left and ports 3 to 5 with
theirs on the right. The lookup arbiter, the CID table and the decryptors
lie between the two port groups, steering and the output queues between the
ports and the core, and the host unit near the QSPI pins on the left. The
regions follow the EBR rows that the table's 64 EBRs and the S-box ROMs need.

Every signal between two units leaves a flip-flop of the sending unit and
drives flip-flops of the receiving unit, at most through one LUT that
combines it with the receiver's own state (a write enable or a valid bit).
A hop from register to register may be long, since a clk_core cycle covers
a route across the whole die. A ready signal cannot cross a unit boundary
that way, so flow control between units uses credits. The sender keeps a
count, set to the receiver's buffer depth at reset, and sends only while it
is above zero. The receiver writes each transfer into its buffer and returns
a credit, registered, for every entry that it frees. The two halves are
``qlb_link_out`` and ``qlb_link_in`` in ``rtl/common``, which ``qlb_link``
joins with the sender's and the receiver's resets. A transfer leaves
the sender's register one cycle after it is taken and is readable from the
receiver's buffer in the next cycle, and a credit takes two cycles back, so
one credit carries a transfer every four cycles and four credits carry one
every cycle. A link of one credit keeps no buffer of its own at the
receiver: the sender's data register loads only on a transfer and cannot
load again until the credit is back, so the receiver reads the transfer in
place and the link costs one register of its width instead of two.

.. list-table::
   :header-rows: 1

   * - Link
     - Credits
     - Rate carried
     - Rate needed
   * - RX port p to parser p, words and the flush behind them
     - 3
     - 58.6 M words/s
     - 31.3 M words/s
   * - parser p to lookup, descriptor
     - 1
     - 19.5 M/s
     - 1.49 M/s
   * - report unit to lookup, operation
     - 1
     - 19.5 M/s
     - 5.6 M/s
   * - record manager to lookup, follow-up and scanner entry
     - 1 each
     - 19.5 M/s
     - under 5.6 M/s and 0.3 M/s
   * - lookup to CID table, request
     - 4
     - 78.1 M/s, 62.5 M/s with the credit one register late
     - one grant a cycle
   * - lookup to route stage, route stage to record manager, record manager to steering
     - 2
     - 39 M/s
     - 8.93 M/s of frames and 5.6 M/s of reports
   * - parser p to steering, quarter cell and frame end
     - 1
     - 19.5 M quarters/s, 312 MB/s
     - 125 MB/s
   * - frame generator to steering, quarter cell and generated frame
     - 4
     - 78.1 M/s
     - 24 M/s
   * - parser p to host, report slot and neighbour request (held, answered once its copy is read)
     - none
     - 13 M/s
     - 0.96 M/s
   * - record manager to host, report result
     - 1
     - 19.5 M/s
     - 5.6 M/s
   * - record manager to host, free record pointer
     - 2
     - 39 M/s
     - 4.8 M/s

The lookup's grant register is the sending register of the table link, so
the lookup keeps the credit count itself and the table's buffer is a
``qlb_link_in`` of four entries. A pick in cycle t is in the grant
register in t + 1 and can issue from the buffer in t + 2, and its credit
comes back in t + 3 and can be spent on the pick in t + 4, so four credits
keep one grant a cycle. A register on the credit in the wiring makes the
loop five cycles and the rate four grants in five.

The decryptors need no credit. Their timing is fixed, so the lookup keeps
its own reservation of the engines, set at a grant and cleared in the cycle
the engine is certain to be free, and the request reaches the decryptor's
input register one cycle after the grant. An engine takes a block every ten
cycles, so a reservation lasts the nine cycles after its pick. The lookup
allows at most three decryptions in any ten cycles, and the bank, which
starts the lowest free engine, then always finds one free, whatever fixed
delay lies between the two. Six 17-byte DCIDs arriving together are granted
in cycles t, t + 1, t + 2, t + 10, t + 11 and t + 12, and other requests
take the cycles between.

The lookup also counts the record manager's follow-up places, which
replaces the follow-up space and reserve signals. It holds FOLLOWUP_DEPTH
places (4) at reset, takes one at the pick of a SIBLING_FIND, a
RETIRE_FIND or a scanner entry, and gets one back with each
``followup_return`` pulse. The record manager sends that pulse when a
follow-up leaves its queue, or when a find pass or scanner entry ends
without one, so a decision never meets a full follow-up queue.

The frame generator acknowledges every report, so at five server ports of
reports it writes 4.8 M frames/s. An acknowledgement is four quarters and
its link request behind them on the same link, 24 M transfers/s. With one
credit the generator sent a transfer every four cycles and took 24 cycles
for an acknowledgement, 3.3 M/s. The report unit's 16 tag IDs then stayed
in use, it stopped taking reports, and four server ports of reports filled
their RX FIFOs. With four credits the generator hands over a quarter a
cycle and an acknowledgement takes about 10 cycles, so the acknowledgement
core (about 12 cycles) sets the rate at 6.5 M/s.

A parser keeps a frame's header copy for the host until its report slot or
neighbour request is answered, so these two go without credits. The parser
holds the request, it reaches the host through a register on each side, and
the answer returns the same way when the host takes it (``qlb_hold_link``),
one request every six cycles at most. A report is answered in the cycle in
which its parser reads the last block of the copy, and the parser takes
no word of the next frame before that. A port of back-to-back reports
therefore costs the parser 78 cycles a report against 81.25 on the wire
(:doc:`microarchitecture`, Copy port). A neighbour request is answered in
the same way once its parser reads its last block. The frame generator
serves one request at a time, slower than six ports can send them, so a
request that has not been picked when the first word of its port's next
frame reaches the parser is let go unanswered and counted (reason 16). A
busy frame generator therefore never stalls a port (:doc:`interface`,
Neighbour replies and acknowledgements).

The RX FIFO's read side was first taken as part of its parser, which read
the FIFO directly. The placer does not keep a parser beside its port, and
the placed paths ran from the FIFO through the parser's ready and back, so
the words now cross a link of three credits. The port's flush goes on the
same link as a marked entry behind the port's last words, which keeps the
order in which the parser sees them. The
TX FIFOs give steering a registered almost-full flag instead of a ready. A
flag that steering reads in cycle c has missed the words it decided in
cycles c-5 to c (its own input and output registers, two wiring registers
and the TX port's flag register), so the flag is raised with 5 words free
or fewer and six words still fit. The TX FIFO holds 512 words, so the
headroom costs nothing. Signals without flow control, such as frame ends,
events and table writes, are simply registered on both sides.

Configuration reaches the units over a narrow register bus, not as one wide
bundle. The register file sends each accepted write of a configuration
register as an address and a data word along a chain of nodes, one
register stage a hop, and each unit keeps its own copy of the fields it
uses beside its logic. The chain runs from the register file through the
frame generator, parsers 0 to 2, steering, the route stage, the decryptors
and the record manager to parsers 3 to 5. The lookup uses no configuration
and has no node. :doc:`interface` gives the rule for a write against
operations in flight.

Each domain's reset leaves its synchronizer through two registers before it
reaches any user: one for each region of the floorplan, then one inside each
unit and each TX port. All users of one domain see the same number of
stages, so every unit leaves reset in the same cycle and no link sees one
end running while the other is still held, and no reset net crosses the die
within one cycle.

The registers add cycles to the latency. A frame's words cross the link
from the RX port to the parser (2 cycles), its descriptor crosses the link
to the lookup (2 cycles), the table's request buffer and
the decryptor input register (1 cycle, side by side), the result registers
back into the join (1), and the links from the lookup to the route stage,
from the route stage to the record manager and from the record manager to
steering (2 each), and steering's write into the TX FIFO leaves a register
and passes one more in the wiring (2). That is 14 cycles, 179 ns, which the
latency table above includes. A
decryption now answers 13 cycles after its grant and a table request 8
cycles after it, against 12 and 7 before.

Resources
---------

The budget per unit is the customer's estimate. The design is neither padded
nor cut to meet it.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - LUT4
     - EBR
   * - RGMII MAC with FIFOs and counters
     - 6
     - 12,000
     - 12
   * - parser, FCS check, fingerprint
     - 6
     - 7,200
     - 0
   * - AES-128 decryptor with key slots
     - 3
     - 9,000
     - 3
   * - CID table
     - 1
     - 8,000
     - 64
   * - record manager and SRAM controller
     - 1
     - 3,500
     - 8
   * - path tracker and aging scanner
     - 1
     - 3,000
     - 8
   * - steering, cell buffer, six output queues
     - 1
     - 6,000
     - 24
   * - host registers, statistics, reports, frame generator
     - 1
     - 3,500
     - 6
   * - total, of 83,640 LUT4 and 208 EBRs
     -
     - 52,200
     - 125

The six RX and six TX FIFOs take one EBR each. The table's 64 EBRs are eight
a bank in 1024 x 18 mode, one for each half of a way, so one read returns a
whole 144-bit bucket and a write changes only the halves it names. The cell
buffer takes 16 EBRs for 512 cells of 64 bytes, and the bucket table of 4,096
server slots takes two. We expect each decryptor nearer 3,500 LUTs because of
the backward key schedule, and the host unit larger by the second SipHash
core and the frame generator. The report status store of :doc:`design_review`
adds one EBR to the host unit. The S-box ROMs add 32 EBRs to the decryptors.
A LUT RAM takes six logic cells for every 64 bits in nextpnr, so the record
manager's two clock-crossing FIFOs (17 EBRs), its follow-up FIFO and key ring
(7 more) and the frame generator's neighbour table (4) moved into EBRs, and
the design uses 189 of the 208 EBRs against the estimate of 125.

The unit boundaries cost mostly flip-flops. From the widths of the internal
formats (cfg_t 942 bits, desc_t 284, joined_t 614, routed_t 510,
cell_write_t 132, decision_t 69), the links take about 12,300 flip-flops
(sender register and receiver buffer), of which the six descriptor links
take 3,408, the join to the route stage 1,842, the route stage to the record
manager 1,530 and the seven quarter-cell links about 1,850, and about 1,200
LUT4 for the read selects of two-entry buffers. The configuration copies,
trimmed to the fields each unit reads, take about 2,700 flip-flops (a parser
keeps 338 bits, most of them the fingerprint key), and the chain itself 49
a hop. The design before the change used 37,292 flip-flops, so it comes to
about 53,000 of the device's 83,640, 63%, and about 45,000 LUT4.

The route stage first carried the whole joined operation through its three
stages and its output register. The join now sends it only the 307 bits it
reads, and the 444 bits that only the record manager reads go on a link of
their own from the join to the record manager, where the link buffer holds
them until the route result arrives. A LUT RAM of 16 words costs the same
for two entries as for seven, so the longer buffer is free, and the route
stage keeps one copy of the fields it reads in each stage instead of the
whole operation.
