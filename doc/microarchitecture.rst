Microarchitecture
=================

This page fixes the units inside the core, the interfaces between them and
the signals that the top-level testbench observes. The formats are the
structures of ``rtl/common/qlb_pkg.sv``.

Conventions
-----------

Every interface is valid and ready. Data is held while valid is high and ready
is low, and a transfer happens on a cycle with both high. Between two units
the valid and ready pair becomes a credit link (``qlb_link_out`` in the
sender, ``qlb_link_in`` in the receiver), so that every signal that crosses
a unit boundary leaves a flip-flop and drives flip-flops, as the
architecture's placement section describes. On the links from the RX ports
to the parsers we keep the oldest entry of the receiving buffer, with a
cell flag beside its end flag, in a head register (``REGISTERED_HEAD``) that
is cleared when it empties, so the parser's valid, flush and take decision
start at flip-flops and not at the buffer's LUT RAM read. A word that finds the
buffer empty is loaded into the head directly and is readable in the cycle
after its transfer, as from the plain buffer. The one-credit links into the
lookup set the same option, which for a single entry keeps only a held flag
in place of the occupancy count (see Lookup inputs). Each unit has one clock and an
active-high reset synchronized to it (``rst_core``, ``rst_125``,
``rst_rx[p]``, ``rst_mgmt``), taken through a register of its own. Nothing is
accepted while the unit is in reset.
Clock crossings go only through ``rtl/common`` (Gray-coded asynchronous FIFO,
pulse and level synchronizers, reset synchronizer).

Units and files
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Files
     - Clock
   * - RGMII RX and TX, RX clock monitor, RX and TX FIFOs
     - ``rtl/mac/``
     - rx_clk, clk_125, clk_core
   * - parser, FCS check, fingerprint
     - ``rtl/parser/``
     - clk_core
   * - lookup arbiter and join
     - ``rtl/core/``
     - clk_core
   * - CID table
     - ``rtl/table/``
     - clk_core
   * - AES-128 decryptors and key slots
     - ``rtl/aes/``
     - clk_core
   * - route stage (server, bucket and MAC tables)
     - ``rtl/steer/``
     - clk_core
   * - record manager, path tracker, aging scanner
     - ``rtl/record/``
     - clk_core
   * - SRAM controller and SRAM pins
     - ``rtl/record/``
     - clk_125
   * - cell buffer, linking, output queues, MAC rewrite
     - ``rtl/steer/``
     - clk_core
   * - QSPI slave, register bridge, registers, counters
     - ``rtl/host/``
     - clk_mgmt, clk_core
   * - report unit with two report SipHash cores and one for acknowledgements, frame generator
     - ``rtl/host/``
     - clk_core
   * - top level, PLL, I/O cells
     - ``rtl/top/``
     - all

The record manager's free-pointer prefetch (``free_valid``, ``free_ptr``)
shows the next pointer within two cycles of a ``free_take``.

Data path
---------

1. The RX MAC writes 36-bit words into its FIFO: data[31:0] with the first
   byte in [7:0], tag[35:32] as ``FW_SOF``, ``FW_MID``, ``FW_EOF`` with the
   count of valid bytes minus one, or ``FW_ABORT``, which ends a bad frame.
   The FCS stays in the data, and the parser checks it. A frame cut by
   RX_ER or a full FIFO writes no further word and ends with one
   ``FW_ABORT`` word when RX_DV falls. That word carries the frame's whole
   length (bytes after the SFD, saturating at 65,535) in data[31:16] and its
   drop reason in data[4:0]. An ``FW_EOF`` with no ``FW_SOF`` before it is
   a whole frame of 1 to 4 bytes, and an ``FW_ABORT`` with none is a bad
   frame that wrote no other word.
2. The parser reads one word a cycle, assembles 64-byte cells and writes them
   to the cell buffer a quarter at a time (a frame's first cell gives its
   handle, see Cell writes below), and sends a
   ``desc_t`` to the arbiter once the headers are parsed. It sends a
   ``frame_end_t`` when the frame ends, good or bad, with the bytes received
   and, for a bad frame, its end reason. Reports go to the report
   unit and neighbour requests to the frame generator as soon as their FCS
   passes. Those never reach the cell buffer. The host reads them through
   the copy port of the parser (see Copy port). The parser takes the
   configuration fields it uses (port enable, role and MAC, the QUIC and
   report UDP ports, the fingerprint key) with the frame's first word and
   keeps them until the frame is released, so a configuration write in the
   middle of a frame never changes its class, route or fingerprint. The
   fingerprint starts again on the key taken with that word.
3. The arbiter grants one operation a cycle. Follow-ups come first, then the
   six parsers, the report unit and the scanner in round robin. A grant that
   needs a decryption (a 17-byte DCID) waits for an engine that the lookup
   has not reserved, and a find pass or scanner entry waits for a follow-up
   place. The pick is registered, and it needs a table credit. Every grant
   is a ``grant_t`` and goes to the table and the join FIFO, and to a
   decryptor when ``need_aes`` is set. The join pairs results in grant order
   (see Lookup, table and decryptor handshakes).
4. The route stage resolves the decrypted server, the hash choice for
   Initials, the server port and MAC, or a route-stage drop
   (``route_result_t``). The join sends it only the fields that its stages
   read (``route_request_t``, 307 bits). The rest of the operation
   (``routed_op_t``, the table result among it) goes from the join straight
   to the record manager on a link of seven credits and waits there in the
   link buffer. The record manager takes the two heads together as one
   ``routed_t``, so its input is the same as if the route stage had carried
   the whole operation. Seven credits are the two of the joined link, the
   three route stages and the two of the routed link, so the passed fields
   never hold the join back and both links take every operation in the same
   cycle. The passed fields always arrive first, because the route stage
   takes at least 12 cycles.
5. The record manager decides in grant order. It reads the record (one SRAM
   command for words 0 to 5, plus one for words 6 and 7 of a report), takes
   the newest value of that record from its on-chip history of earlier
   decisions, runs the path check or the report action, queues the writes,
   emits follow-ups, report results and a ``decision_t`` for each frame. A
   frame's record update waits for its ``frame_end_t`` before it is written.
6. Steering links a forwarded frame onto its output queue, checking the
   thresholds, or frees its cells. The output reads cells as they are written,
   rewrites the MACs, and fills the TX FIFO. A frame that turns out bad is
   ended with ``FW_ABORT`` and the TX MAC sends an inverted FCS. A frame
   known to be bad before its first word is dropped by the output unsent.

Every frame whose first cell is written gets exactly one ``decision_t`` and
one ``frame_end_t``, and max(1, ceil(length / 64)) cells. A writer's first
cell of a new frame is held off until its previous frame end has been taken,
so frame ends never wait on the cell buffer. OUT_THRESH counts the cells an
output holds (linked and not yet read). A generated frame that finds its
output over the threshold is dropped as queue full, and an output port number
of 6 or 7 is a disabled port.

Lookup inputs
-------------

The lookup grants from eight requesters, numbered parsers 0 to 5, the report
unit 6 and the scanner 7, and a follow-up masks all of them. Every request
is one LUT of flip-flops, so the request, the pick and the grant select are
all the logic between a register and the grant register.

All nine links into the lookup have one credit and ``REGISTERED_HEAD`` set.
A one-entry link is read in place from the sender's data register, and the
option replaces the receiver's occupancy count with a held flag, set by the
transfer and cleared when the lookup takes it. The data is not cleared when
it is taken, so only the flag says that the word is valid. The descriptor
and report operation links carry one decode beside their word. It is
computed from the sender's word as the transfer is taken and loaded into the
same data register.

.. list-table::
   :header-rows: 1

   * - Lookup input
     - Link
     - Decode beside the word
   * - ``desc_valid[p]``, ``desc[p]``, ``desc_needs_aes[p]``
     - ``g_desc_link[p]``
     - ``needs_decryption`` of the descriptor, set for a short, Handshake, Initial or 0-RTT frame with a 17-byte DCID
   * - ``report_op_valid``, ``report_op``, ``report_op_followup``
     - ``u_report_op_link``
     - ``emits_followup`` of the kind, set for SIBLING_FIND and RETIRE_FIND
   * - ``followup_valid``, ``followup``
     - ``u_followup_link``
     - none
   * - ``scan_valid``, ``scan_loc``
     - ``u_scan_link``
     - none

The lookup's own flags that the requests read are registers as well. The
engine and place counts still take a pick a cycle late, but the flags
``engine_free`` and ``place_free`` are chosen in the cycle of the pick,
between one left and two left, by the pick's own decryption or place take,
and then registered. After a decryption pick, a descriptor that needs an
engine can request in the next cycle only if two engines were left.

The round-robin order is kept in 56 registers, where ``ahead[i][j]`` is set
when requester j comes before requester i, and a requester is picked when
it requests and no requester ahead of it does. After a grant to requester g
the order starts at g + 1. After a grant to parser 2, for example, the order
is 3, 4, 5, report unit, scanner, 0, 1, 2, so ``ahead[1][4]`` is set and
``ahead[4][1]`` is clear. The table operation of a grant is selected by the
pick from each source's own decode, in the same AND-OR select as the grant
fields.

Each register that replaced a decode has a simulation check beside it: the
held flag against the count of the plain buffer, the two link decodes
against their words, the order against the thermometer pick of the requests
after the last grant, the engine and place flags against the flags that the
registered pick chooses, and the table operation against the decode of the
grant word.

Lookup, table and decryptor handshakes
--------------------------------------

The lookup reads no ready from the table, the decryptors or the record
manager. It counts what each can take in registers of its own, so the pick
depends only on its requesters' link buffers and its own state.

.. list-table::
   :header-rows: 1

   * - Unit
     - Port
     - Meaning
   * - table
     - ``up``
     - registered, the clearing sweep (1,024 cycles after reset) is over; the lookup registers it once more and grants nothing before
   * - table
     - ``req_valid``, ``req``
     - a transfer from the lookup's grant register into the table's four-entry buffer
   * - table
     - ``req_credit``
     - registered pulse, one for each buffer entry the table issues; the lookup starts with 4 credits
   * - decryptors
     - ``req_valid``, ``req_codepoint``, ``req_ct``
     - registered in the bank's input register, without a ready; a request when no engine is free is a simulation error
   * - record manager
     - ``followup_return``
     - registered pulse, one follow-up place back; the lookup starts with FOLLOWUP_DEPTH (4) places

A table request issues from the buffer one cycle after its transfer, unless
it shares a bucket with the insert or delete issued just before it, and
answers 8 cycles after the transfer (LATENCY) when it did not wait. It waits
one cycle behind its own bubble, one behind a request held ahead of it, and
behind the requests ahead of it in the buffer. Answers keep request order.
The table's unit test allows a wait of 12 cycles, sees at most 7 under
traffic on one or two buckets a bank, and returns credits up to 3 cycles
late.

The decryptor bank starts the lowest free engine in the cycle after a
request reaches its input register and answers exactly 13 cycles after the
request (LATENCY), in request order. An engine takes a new block every ten
cycles. The lookup reserves one of three engines at each decryption pick for
the nine cycles after it, so no ten consecutive cycles see more than three
requests. Key enables and key slots are read from the input register, one
cycle after the request.

The record manager gives a place back when a follow-up leaves its
follow-up queue, and when a SIBLING_FIND, RETIRE_FIND or scanner entry
ends without a follow-up. Two returns in one cycle leave one pulse a cycle.
Follow-ups leave the queue's block RAM through a register, so
``followup_valid`` and ``followup`` are register outputs, and the queue
sends at most one follow-up every two cycles. The scanner offers an entry
whenever one is due, and the lookup's place count holds its grant.

Parser input
------------

The parser takes a word from its RX link when the link offers one and
``in_ready`` is high. The link's head is a register (see Conventions), and we
keep the parser's own side of that decision in registers too, so a take is
the link's valid, flush and tag against a few flip-flops, two LUT levels
deep. The frame state and the FCS check's busy cycle go into four flags,
each set from the next state of the frame, and the delay's full flag is read
beside them.

.. list-table::
   :header-rows: 1

   * - Register
     - Equals
   * - ``first_ready``
     - ``!in_frame && !ending && !crc_busy``
   * - ``next_ready``
     - ``in_frame && !ending && !crc_busy && !flush_pending``
   * - ``frame_open``
     - ``in_frame && !ending``
   * - ``flush_cut``
     - ``in_frame && !ending && flush_pending``

A SOF is taken on ``first_ready``, and a data, end or abort word on
``next_ready`` when no flush comes with it. A flush, a pending flush or a
SOF inside a frame cuts the frame short through ``frame_open`` and
``flush_cut``. Every word taken inside a frame either ends it or leaves the
FCS check busy for a cycle, so ``next_ready`` always falls after a take and
the input still takes at most one word every other cycle. The frame's byte
count adds up the words taken, and an abort word replaces it with the
length that the word carries one cycle after its take, well before the end
stage reads it.

The capture registers are enabled by a take and a word position, and every
position is a register. ``head_slot`` (words 1 to 7 of the frame) and
``ip_slot`` (IP header words 0 to 7) are one-hot and saturate in their top
bit. The UDP word count stays binary, because the copy RAM's address comes
from it, and the three compares that the captures need (ports, length and a
payload word) are registered beside it. The long-header DCID length is
compared with every byte position as payload word 1 is taken, so the later
DCID bytes are enabled by flags. Captures that a new frame loads or never
reads before loading them have no reset or cut-short term. The have flags
that the classifier reads keep theirs, since they must be clear between
frames. In simulation the parser checks every one of these registers against
the expression it stands for on every cycle.

The delay's full and empty flags are computed from the count before its
adder (full when 15 words are held and one is pushed without a pop), so the
carry chain stays out of the flags. The fingerprint of a class without one
is cleared from the descriptor's two load conditions written out for that
class. The integrity check and the fingerprint's done flag drop out of them,
so the clear does not wait for the end checks.

Cell writes
-----------

The six parsers and the frame generator hand cells to steering over one
shared write port, one 128-bit quarter of a cell per transfer
(``cell_write_t``). Steering writes every quarter into the buffer as it
arrives, at ``{cw_cell, quarter}``, so the writer buses and the multiplexer
in front of the buffer are a quarter of a cell wide. ``cw_cell`` is the cell
that the writer is filling, and it stays the same until that cell is
complete.

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``first``
     - the quarter belongs to the first cell of a frame
   * - ``last``
     - the quarter completes its cell
   * - ``quarter``
     - position in the cell, bytes 16 x ``quarter`` to 16 x ``quarter`` + 15
   * - ``data``
     - byte 16 x ``quarter`` in [7:0]

The quarters of a cell are sent in order from 0. A full cell ends with
quarter 3, and the last cell of a frame ends with the quarter that holds the
frame's last byte. Counted without the FCS, a minimum frame (60 bytes)
therefore takes four quarters, a 65-byte frame five, and an 86-byte neighbour
advertisement six.

A cell counts as written only when its last quarter is taken. The cell count
that linking and cut-through use, the buffer occupancy and the writer's next
cell all change with that transfer, and the writer takes its frame handle
(``cw_cell`` of the first cell) then as well. Earlier quarters are already in
the buffer, but no reader looks at a cell before it counts. A parser gives
up an unfinished cell when its frame turns out bad or is not to be stored
(a report, or headers cut short), and its next quarter 0 starts the same
cell again. The next-cell pointer is written with every quarter but is only
valid in quarter 3 of a full cell, which is where the outputs and the drop
walker take it from. The pointer that comes with the last quarter of a frame
is never used.

Steering takes one quarter a cycle from all writers together, and a lone
writer can send a quarter in every cycle. A port at line rate brings 1.6
bytes a cycle, so it needs a quarter every ten cycles. The partial quarter at
the end of a frame is covered by the 20 bytes of preamble and gap. A report
or neighbour request writes no cells, and the frame generated for it (four
quarters, six for an advertisement) is shorter than the request's own time
on the wire would allow. All writers together therefore need at most 0.6
quarters a cycle. The frame generator alone writes the frames of all ports,
though, and at five server ports of reports it hands over 24 M transfers a
second, a quarter every 3.3 cycles. Its link therefore has four credits,
where a parser's has one.

A quarter can wait in the credit link's buffer in front of steering while the
parser's frame end, a plain registered signal, arrives beside it. Steering
therefore holds a frame end back while its writer still offers a quarter of
that frame (any quarter but the first cell's of the next frame), so the end
never closes a frame before its last cell is counted and written. The end
bus takes the frame's cell count from the writer's count at that point,
which equals max(1, ceil(``length`` / 64)) of the ``frame_end_t``, and does
not read ``length`` itself.

The parser sends a full quarter as soon as the word after it is in. Two
quarters wait. The one that completes the first cell waits for the class,
so a frame that is not stored never writes a cell, and the last quarter of
a frame waits for the FCS check, as the whole last cell did when cells were
written at once.

Copy port
---------

A parser does not send its report or neighbour request as a record. The
header stage writes every word it aligns into a 16-entry, 64-bit LUT RAM (two
16 x 32 RAMs for even and odd words), one cycle after it takes the word, and
the host reads the RAM a block of eight bytes at a time. The host drives one
read address, ``copy_addr``, to all six parsers. The address leaves a host
register, the wiring registers it again at each parser, each parser registers
its block (``copy_block``, the first byte in [63:56]), and the wiring
registers the block once more at the host. Block w therefore reaches the host
three cycles after the cycle in which ``copy_addr`` holds w. The host's
parameter ``COPY_DELAY`` is that figure plus one (4 with this wiring, 2 for a
parser wired straight to the host). The load's port, owner and block index
follow the address down a pipeline of ``COPY_DELAY`` - 1 registers, and the
host selects the block of the port it is loading. Two fields go beside the port: ``report_in_slot`` (payload byte 2),
so that the key fetch can start before block 0 is in, and
``neighbour_req_v6``.

.. list-table::
   :header-rows: 1

   * - Block
     - Contents
     - Read for
   * - 0 to 7
     - UDP payload bytes 0 to 63, or the ICMPv6 target from byte 0. An ARP
       target is in bytes 28 to 31 of block 1 only.
     - reports 0 to 7, requests 0 and 1
   * - 8
     - frame bytes 6 to 13, the source MAC in [63:16]
     - both
   * - 9
     - UDP ports in [63:32], IP header word 3 in [31:0]
     - both
   * - 10
     - IP header words 4 and 5
     - requests
   * - 11
     - IP header word 2 in [63:32]
     - requests

An IPv4 source is IP header word 3, and an IPv6 source is words 2 to 5. An ARP
sender protocol address sits in the lower half of word 3 and the upper half of
word 4, and the sender hardware address in word 2 and the upper half of word
3, which the frame generator loads with the source address and sends the ARP
reply to. The frame generator gives an ARP target the ``::ffff:`` prefix. IP header
word 5 of an IPv4 frame with a 20-byte header is overwritten by the UDP ports,
which is harmless because only an IPv6 source uses it.

A report is loaded in blocks 0 to 9 and a request in blocks 0, 1 and 8 to 11,
one block a cycle. Only one load runs at a time. A load is granted in the last
address cycle of the one before, so its first address follows directly, and
when both units wait, the unit that did not have the last load goes first.
Either unit therefore waits at most one load of the other. The report unit
picks a port one cycle ahead, takes the report into a free job in the first
address cycle (cycle 0) and fetches the key there. Block w is in the job's
message RAM by cycle w + ``COPY_DELAY`` (w + 4). The job's SipHash core
starts once its key is in (cycle 3) and block 0 is in (cycle 4), and it
reads block w in cycle 2w + 4 or later, so it never overtakes the load,
whatever the delay. A job keeps only block 0 and the frame fields of blocks 8
and 9 in registers. The core compares the received tag as it reads block 7
in its done cycle, and the check stage reads the CID and sibling from the
same RAM. The fingerprint starts once block 5 is in and reads blocks 3 to 5
from a path RAM that holds the blocks of both jobs. The parser's
``report_in_ready`` comes in cycle 10, in which the parser reads block 9
into its block register. The block passes that register and the host's on
its way back, so it arrives two cycles later whatever delay the wiring adds,
and the answer can never overtake the read. A request's parser is answered in
the same way when it reads block 11.

The RAM stays valid while the host reads, because the header stage takes no
word of the next frame before the end stage releases the current one, and that
happens only after ``report_in_ready`` or ``neighbour_req_ready``.

That wait sets the rate of back-to-back reports on one port. The parser
takes a word every two cycles, because its FCS check takes 16 bits a cycle,
so a 110-byte report occupies it for 58 cycles, and the frame takes 81.25
cycles on the wire. The end stage then adds 20 cycles: 3 settling cycles,
one to raise the request, 2 for the request to reach the host, one for its
pick, 10 into the load for the answer, 2 for the answer to come back and one
to release the frame. A frame that wrote no cell skips the descriptor and
frame end steps, and the parse event and release go out with the answer.
That makes 78 cycles a report, 3.25 under the wire time. With those two
steps, a separate event step and the answer at block 9's arrival, a report
took 83 cycles, and a port of back-to-back reports gained about one RX FIFO
word a report until the FIFO overflowed.

A minimum neighbour request takes 52.5 cycles on the wire and 32 in the header
stage, whose word every two cycles lets it make up 7.5 cycles of delay within
one minimum frame. A request that is let go late holds the next frame's first
word for 9 cycles, and one raised while that word is already waiting is let go
8 cycles after it is raised, so the backlog shrinks again behind it. A request
that is picked is answered 11 cycles after the pick. In the parser testbench,
50 rounds of four minimum ARP requests and a data frame at line rate behind a
frame generator that never loads kept the backlog at 4 words at most.

At five ports of 110-byte reports a report arrives every 16.25 cycles. A
report holds the copy port for 10 address cycles, but the report unit picks
its next report only once block 9 has arrived, so it loads at most one report
every 14 cycles. A report's wait for a busy drop (72 cycles) ends when its
load starts. In the unit testbench at this rate (five ports in phase) the
longest wait was 64 cycles, 62 before the registered round trip, and 70 with
``COPY_DELAY`` 6.

Host interfaces
---------------

The host's outputs to other units leave registers: the configuration bus
(``cfg_bus``), the server, bucket, MAC and key writes, ``copy_addr``, the
report operation, the quarter cells and generated frames, and ``free_take``.
``free_take`` comes in the cycle after the ISSUE_NEW operation is taken, and
the report unit reads ``free_valid`` and ``free_ptr`` again no sooner than
five cycles after it. A key commit waits for ``key_wr_done`` or
``key_wr_refused``, however late, and two cycles more for ``key_ready``.
Counter events, gauges, results and free pointers are taken whenever they
arrive, so the registers that the wiring adds on them change no count.

The register file stages the key (``key_wr``), the report key
(``rpt_commit_key``) and the neighbour entry (``nb_wr_*``) in the output
registers that carry them. Their readers take them only while the valid is
high, and the register file takes no other write until the commit has been
accepted, so a separate staging copy would never differ from the output at
a transfer. The commit's slot and sequence number are read in place from
RPT_INDEX and the held write data for the same reason. The server and MAC
entries keep a staging copy beside their output register, because the reset
sweep sends zeros to those tables through the output register. The register
file would take staging writes from cycle 128 of its sweep, but the bridge
offers none before the sweep is over. The bridge, STATUS bit 0 and
``irq_n`` take their ready from the register file, which passes on the
core's ready only once the bucket sweep has also ended. A table write taken
earlier would wait for the sweep in the bridge FIFO, and the reads queued
behind it would time out.

The frame generator keeps the six port MACs in LUT RAM instead of its node.
The RAM is written from the bus that leaves the node, a cycle after the node
would apply the write, and read for quarter 0 of a frame, which is always
taken in the cycle after ``G_BUILD``. A frame therefore carries the MAC that
the node's copy held in ``G_BUILD``, and a half that has not been written
since reset reads as zero. The table search reads a row's MAC from its LUT
RAM one cycle after the EBR read of the row's addresses. The only write that
can land in between collides with the EBR read, and a collided read never
matches, so the MAC of a match always belongs to the addresses compared. The
matching MAC stays in ``match_mac`` until the next search.

The frame generator releases a neighbour request's parser as soon as the
parser has read block 11 of the load, because the search and the frame take
their fields from the generator's own registers. The host raises
``copy_request_read`` in the cycle in which the parser reads that block, two
cycles before the block arrives, just as ``copy_report_read`` does for block
9 of a report. With the copy port free, the pick is in cycle c, the first
address in c + 2, the release register in c + 9 and the search starts in
c + 11. ``neighbour_req_ready`` goes to the hold links in the core, so it is a
register, and it loads a one-hot copy of the request's port (``req_select``,
set at the pick).

A parser marks its request late (``neighbour_req_late``, carried beside
``neighbour_req_v6`` on the hold link) when the first word of its next frame
is at its input. The flag is registered from the parser's ``in_valid`` in the
end stage and stays set, because the header stage takes no word until the
release. The generator picks only requests that are not late, and releases a
late request without loading it unless it is the request being loaded. One
late request is released a cycle, lowest port first, and none in a cycle in
which the search drops its own request, so that ``drop_valid`` counts each
drop (reason 16) by itself. The late requests are first registered in
``late_waiting``, from which the pick takes the lowest port and gates it with
the hold link's valid, so ``neighbour_req_ready`` is 4 LUTs behind registers
in the full netlist. A port leaves ``late_waiting`` in the cycle in which it
is selected, and it leaves ``neighbour_req_valid`` in the cycle after its
release.

The timing of a late drop, counted from the cycle in which the next frame's
first word is at the parser, is one cycle for the late flag, two through the
hold link, one for ``late_waiting``, one for the ready register, two back and
one for the parser's release. The parser takes the word in cycle 9, and up
to 6 cycles later when other ports are released first or the search drops in
the same cycle.

.. list-table::
   :header-rows: 1

   * - Release
     - Decoded in the cycle before
     - Counted
   * - request loaded
     - ``G_LOAD`` with ``copy_read_last``
     - later, as a reply event or a search drop
   * - late request
     - lowest port of ``late_waiting`` (valid and late a cycle earlier, not ``req_select`` in ``G_COPY`` or ``G_LOAD``), still valid, no search drop
     - reason 16 with the release

A search that passes row 15 without a match, or matches a solicitation from
the unspecified address, drops its request (reason 16) but releases nothing,
because its parser was let go at the load. In simulation every release is
checked against a valid request, and a picked request must be released
exactly once, before its search starts.
The zero test of a solicitation's 128-bit source (``unspecified_source``) is
registered. The source is complete when the search starts, and a match
comes three cycles later at the earliest.

Acknowledgements leave in the order their reports finish. A report finishes
when its result is taken, or at its decision when it needs no table
operation (a repeat or an ISSUE_NEW without a free record). Results are never
taken in a decision cycle, so at most one report finishes a cycle, and the
finished tag IDs wait in a 16-entry queue for the acknowledgement core. The
core reads its key and message from the tag's context entry, and the
acknowledgement is loaded with that message and the core's tag. Neither is
copied, because the entry and the tag stay unchanged until the
acknowledgement is loaded.

The STATUS bits that come from the RX ports (clock present, domain in reset)
and core ready are registered in ``clk_core`` inside the host before their
synchronizers, as :doc:`cdc` describes.

TX FIFO writes
--------------

Steering writes each TX FIFO without a ready. The TX port sends back a
registered almost-full flag, and each output of steering registers the flag
on arrival and decides a word only while it is low. The word leaves a
register of steering and passes one register of the wiring before the FIFO
write. Word 0 of each quarter is loaded into that register when the quarter
is read, and the register holds it until the word is sent. ``tx_data`` is
therefore defined only with ``tx_valid``, and the data bits of an
``FW_ABORT`` word are not defined.

.. list-table::
   :header-rows: 1

   * - Signal of ``qlb_tx_port``
     - Direction
     - Meaning
   * - ``in_valid``, ``in_data``
     - in, ``clk``
     - a FIFO word, written in every cycle with ``in_valid`` high
   * - ``in_afull``
     - out, ``clk``
     - registered, high while at most ``AFULL`` words (5) are free, and in reset
   * - ``in_ready``
     - out, ``clk``
     - the FIFO's own ready, for testbenches and checks, never for flow control
   * - ``tx_event_valid``, ``tx_event``
     - out, ``clk``
     - a frame that the MAC put on the wire (see TX counters)

The headroom follows from the loop. A word that steering decides in cycle d
is written at the end of cycle d + 2, and the write pointer shows it in
d + 3. The flag is registered from the pointer (d + 4), passes the wiring
register (d + 5) and steering's own (d + 6). The flag that steering reads in
cycle c therefore misses the words of cycles c-5 to c, at most six, and a low
flag means at least six words free. A writer at one word a cycle needs
exactly ``AFULL`` = 5, which the MAC test shows by overflowing with 4.
Steering writes at most four words in any six cycles, because an output
reloads its quarter after four words, so it has two words to spare. The
write pointer sees reads through the synchronizer late, which only leaves
more room. A write that meets a full FIFO outside reset stops the simulation
with an error inside the TX port. A word
that arrives while the FIFO's write side is in reset is dropped, and the MAC
discards the rest of its frame because it does not start with ``FW_SOF``.

The MAC takes FIFO words through a register of its own, so the FIFO's output
register has a single load and sits beside the EBR, whose read takes over
4 ns of the 8 ns clk_125 cycle. The word's tag is decoded as it loads, and
the MAC keeps its word decisions in registers a cycle ahead (the last lane,
whether a FIFO word must follow it, whether the frame is still short of 60
bytes, and the idle and discard states), so the read of the next word
depends on five flip-flops. The word is shifted out a byte a cycle and the
FCS shifts out of the CRC register. The start rule compares frame ends in
Gray code, and the word count and the FIFO's write pointer are converted
over two cycles, which delays a frame's start by one clk_125 cycle.

Every clk_125 register of the TX port resets on ``rst_125`` as it arrives,
with no gate in front, so that the one registered copy the port receives
drives all of them. The core side of the FIFO, its word counts and the
report toggle's receiver reset through a synchronizer of ``rst_125``. A core
reset needs no path of its own into the port, because the core and 125 MHz
resets share one request and every core reset comes with a 125 MHz one.
``rst`` only sets ``in_afull``.

TX counters
-----------

The TX frame, byte and abort counters of a port count what its TX MAC puts
on the wire. The MAC reports a frame once its last FCS byte has left, with
``aborted`` set when it sent the inverted FCS and ``length`` the bytes after
the SFD (``length`` of the MAC plus 4). A frame that the core or clk_125 reset
reached while it was on the wire is not reported, because the reset clears
the counters too. A frame that steering drops unsent never reaches the MAC.

The report is a pulse in clk_125 that toggles ``qlb_pulse_sync`` into the
core clock, and the core side takes the report word when the toggle arrives.
The word is registered in clk_125 with the pulse and holds until the next
report. Reports are at least one minimum frame apart (84 byte times, 672 ns),
far more than the three core cycles that the toggle takes to cross, so one
report a port is enough. The core side registers ``tx_event_valid`` and
``tx_event``, which go to the host counters through ``qlb_core``.

A forwarded frame that ends bad counts its end reason (``reason`` of its
``frame_end_t``) once, on whichever of its link and its frame end comes
later. The end came first when it was on the steering end bus by the cycle
of the link. The link then counts it on the steering drop output
(``drop_valid``) a cycle after the verdict, and a frame refused as queue full
counts its end reason in place of queue full. When the link came first, the
end bus counts it on ``end_drop_valid``, which is drop input 2 of the host
unit.

Note that the model orders a frame end against the link verdict by
``obs_fcs_take``, which can fall a few cycles away from the end bus. A bad
frame refused as queue full with its end inside that window can therefore
count queue full where the model counts its end reason, or the reverse.

Observed signals
----------------

The top-level testbench feeds the reference model from these transfers inside
``qlb_core``, all on clk_core. They are the only decisions the model does not
make itself, because they depend on timing.

.. list-table::
   :header-rows: 1

   * - Signal group
     - Meaning
   * - ``obs_grant_*``
     - each grant, with its ``grant_t``
   * - ``obs_decide_valid``
     - one pulse for each operation the record manager decides, in grant order
   * - ``obs_fcs_take[p]``
     - the record manager applies the FCS result of port p's frame, in its order among decisions; a take never falls in the cycle of a decision
   * - ``obs_frame_end_*``
     - each ``frame_end_t`` as the parser sends it
   * - ``obs_parse_*``
     - each frame's parser outcome: descriptor, consumed, or dropped with a reason
   * - ``obs_link_*``
     - each steering verdict: linked or queue full, two cycles after its decision
   * - ``u_steer.qm_state``, ``qm_gen``, ``link_ok``
     - each generated frame in the queue manager's ``QM_GEN`` cycle, with its output, its length and whether it was refused as queue full
   * - ``obs_report_in_*``
     - each report once the report unit has checked it, or refused it as busy at its input; a busy drop waits until no earlier report of its port is held

The model's TX counters follow the frames that the bench's TX monitors see at
the pins, with the inverted FCS as an abort. A frame that began before a core
reset and ends after it is left out, as the MAC leaves it out.

Frame ends in the record manager
--------------------------------

A frame's record update is written only once its FCS is known, and the FCS
comes with the parser's ``frame_end_t``. The parser sends the end as soon as
it has checked the frame, which for a short frame is long before the frame's
decision, so the record manager keeps early ends in a FIFO per port, in
frame order (``known_count``, ``known_push`` and ``known_pop`` in
``qlb_record_core``). A frame takes the oldest entry when it leaves the
decision. A frame that leaves before its end has arrived is marked as
awaited, and its end is then taken on arrival and never stored.

The FIFO holds KNOWN = 32 entries a port, which is the number of frames of
one port that can have ended without leaving the decision. We count the
places that such a frame can occupy:

.. list-table::
   :header-rows: 1

   * - Place
     - Frames
     - Limit
   * - descriptor link from the parser to the lookup
     - 1
     - one credit, and the parser sends a frame end only after the link has taken its descriptor
   * - grant register and join FIFO
     - 16
     - the lookup picks only while fewer than JOIN_DEPTH grants are in flight
   * - link from the lookup to the route stage
     - 2
     - two credits
   * - route stages H, A and B
     - 3
     - one operation a stage
   * - link from the route stage to the record manager
     - 2
     - two credits, the passed fields of the same operations beside them
   * - record manager queue, the decision included
     - 8
     - QUEUE_DEPTH
   * - total
     - 32
     -

The count holds for any ready pattern of steering, the host and the SRAM,
which can hold decisions back while the parsers go on. Steering does not
limit it further, because its 512 cells hold far more minimum frames and a
writer waits only for its previous frame end, not for a decision. A change
of JOIN_DEPTH, QUEUE_DEPTH or any of these credits must resize KNOWN.

At the present rates the earlier store of 4 entries filled but did not
overflow. A port's ends of back-to-back minimum QUIC frames come 48 cycles
apart (46 at the least in our runs), and a decision with a record read took
6 cycles, so a frame with 30 operations ahead of it leaves about 186 cycles
after its grant. A fifth stored end needs more than 4 x 46 = 184 cycles from
the oldest end to its exit, so those 4 entries had no margin. In
``top_join_full.scn`` the longest wait was 179 cycles and the store held 4
ends on every port. A test copy whose record decisions took one cycle more
dropped six ends in that case and finished with four SRAM words that
differed from the model. The same copy with 32 entries passed.

A decision now leaves the cycle after its last output was taken, from its
done flags, which takes 5 cycles for a frame and 7 with a record read. This
is the case of the test copy above, and the 32 entries cover it.

Note that 32 entries take two LUT RAMs of 16 words a port where 4 took one,
three more DPR16X4 a port. A simulation check in the record manager stops
the run if a frame end is neither awaited nor stored.

Ordering rules of the record manager
------------------------------------

The table and record pipeline model (``formal/murphi/table_pipeline.m``)
checks these rules, and each one fails the model when it is switched off
(``make -C formal/murphi mutants``).

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - A written update cancels every older held update of the same record.
     - A long frame whose FCS passes late would otherwise write an old token count back.
   * - A written update stays visible until every SRAM read issued before its write has been decided.
     - Those reads return the old value; a fixed delay was shown to fail.
   * - The history holds one entry per read in flight ahead of a decision, plus one held slot per input port, and a write decided in a cycle reaches the SRAM command FIFO ahead of that cycle's read.
     - Every decision must see the newest value.
   * - SIBLING_FIND takes the CID count, and SIBLING_ADD gives it back when its insert is refused.
     - A record cannot be freed between the two passes.
   * - RETIRE_DEL and SCAN_DEL count down only when the table reports the delete done.
     - A delete that finds another entry must change no record.
   * - DELETE_IF compares the whole entry, alias bit included.
     - A re-inserted look-alike is never deleted. An entry aliased between find and delete is refused and left to the scanner.
   * - A find pass or a scanner entry is granted only with a follow-up place, which the lookup counts and ``followup_return`` gives back.
     - A decision never meets a full follow-up queue, for which there is no stall.

SRAM controller
---------------

The record manager writes each SRAM command (``sram_cmd_t``) into the
16-entry command FIFO, which carries it to clk_125 in nine EBRs. The
controller issues the words of the mask one a cycle in ascending order and
takes the command from the FIFO head with its last word, so the next command
follows without a gap. Beside the mask the writer sets ``single`` when at
most one mask bit is set, which makes the FIFO 313 bits wide.

The last-word test drives the output enable of all 313 bits of the FIFO's
output register, so it reads registers only. For the first word of a command
it is the head's ``single`` bit. At each issue the controller registers the
following word one-hot and as an index, whether it is the last, and the words
still to come, so a started command needs no decode of its mask. For a mask
of 0x29 the first word (0) comes from the head's mask, words 3 and 5 from
those registers, and the flag set when word 3 goes out marks word 5 as the
last.

Write data leaves two cycles after its address, and the word select is split
over those two stages. Stage 1 holds the lower pending word of each pair
(words 0 and 1, 2 and 3, and so on), and stage 2 takes the lowest pair that
has a pending word. A simulation check in the controller reports a command
whose ``single`` bit does not match its mask.
