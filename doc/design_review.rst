Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan. Every row below is a fault
shown with a concrete case, and the architecture carries every fix. No target
was eased. The later rows come from the Murphi models of the report protocol
and the record pipeline, whose rules are collected in
``formal/murphi/FINDINGS.md``.

Scenario files are in ``tests/cases/`` and are checked against the reference
model by ``make -C model test``. Those listed in ``tests/top/ci.list`` also
run on the RTL at the pins in the top-level testbench (``make -C tests/top
ci``), and ``runs/top_tb.md`` gives each one's result there. The model runs are ``make -C formal/murphi
check`` and ``make -C formal/murphi mutants``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A NAT rebinding sends more than the path budget before the server's
       PATH_CHALLENGE arrives. The PATH_RESPONSE is dropped and the
       connection dies, and forged packets can drain the budget beforehand.
     - high
     - The budget is a token bucket, filled on creation and by ACTIVE_PATH,
       and refilled slowly by the scanner up to a small cap. ISSUE_NEW writes
       words 0 to 5, so a reused record starts clean.
     - ``review_01_budget_refill.scn``, ``budget_refill.scn``
   * - 2
     - Reporting every validated path lets a probe of a second path, or a
       re-check of the old one, move the current path away from live
       traffic, and a return to an earlier path is never reported.
     - high
     - The report is ACTIVE_PATH, sent when the server moves its own
       non-probing traffic, including a return to an earlier address.
     - ``review_02_probe_only.scn``, ``migration_active.scn``
   * - 3
     - Unacknowledged reports are lost for good when a frame is dropped, and
       a "greater than last" rule locks a server out after a wrap or restart
       while accepting n + 1 after a lost n.
     - high
     - Exactly the next number modulo 2^32 is applied, every decided report
       is acknowledged with a status, servers resend, and RPT_COMMIT resets
       the number.
     - ``review_03_ordered_reports.scn``, ``lost_report_resend.scn``,
       ``sequence_wrap.scn``, ``report_protocol`` model run
   * - 4
     - An Initial hashed under a disabled codepoint decrypts to a random live
       server once that codepoint is enabled for a key change, about 3 to 5%
       of handshakes in flight.
     - high
     - Initials follow the decrypted server only when the CID is routable
       (see row 14). With server IDs of at least 5 bytes, a random DCID
       decrypts to one of 256 live server IDs with probability below
       256 x 2^-40, so enabling a codepoint moves practically no handshake.
     - ``review_04_initial_keychange.scn``, ``key_changeover.scn``
   * - 5
     - An RX reset clears the FIFO's write pointer while the core's read
       pointer stays, so old frames with good FCS are read and applied
       twice. A PLL unlock does the same from the other side.
     - high
     - Both sides of each RX FIFO reset together, core and PLL resets hold
       every RX domain, and the RX reset is released after 1,024 cycles of
       steady clock, with writing restarting at an SFD.
     - ``review_05_clock_loss.scn``, ``reset_mid_traffic.scn``
   * - 6
     - Two packets from a pending path 672 ns apart both read 100 bytes of
       budget before either writes back, and both pass.
     - high
     - Decisions are made in grant order from the on-chip history (see
       row 15), so the second packet sees the first one's tokens.
     - ``review_06_record_race.scn``, ``table_pipeline`` model run
   * - 7
     - A packet from a new path needs word 5 as well, 10 words a packet and
       89.3 M words/s against the 87.5 M limit.
     - high
     - Words 0 to 5 are read in one command, at most words 3 to 5 are
       written, and word 0 only when nothing else is written and the epoch
       changed. That is 9 words and 80.4 M words/s.
     - ``review_07_record_writes.scn``
   * - 8
     - With store and forward, a minimum frame behind a 1,518-byte frame from
       one input sees about 13 us, and the 1.8 us of the plan covered only
       an idle output.
     - high
     - Cut-through from the decision, an inverted FCS on a frame that fails,
       and record writes held for the FCS. The 4 us bound holds with up to
       about 250 bytes queued ahead, and the loads where it cannot hold are
       a known issue.
     - ``review_08_cut_through.scn``
   * - 9
     - Key K2 with the tag of K1 and K1's bank-5 index cannot see K1 in its
       insert check, so K1 then hits twice, and a refused K2 hits K1's record
       or retires it.
     - medium
     - Double hits and hits on aliased entries are forwarded by the
       decrypted server without a path check and counted, the refusing entry
       is marked aliased, and a report that meets either is refused.
     - ``review_09_tag_alias.scn``, ``storm_one_bucket.scn``
   * - 10
     - A separate capture clock puts two clocks into one DQ I/O cell, which
       nextpnr cannot pack, a non-inverted SRAM clock leaves 0.28 ns of write
       hold, and the registered output enable overlaps the read turn-on.
     - high
     - Every SRAM I/O register is on clk_125, the SRAM clock is forwarded
       inverted, read data is captured on a later edge without a delay
       cell (I/O timing, SRAM read), and one deselected cycle separates a
       write from a following read.
     - ``review_10_sram_turnaround.scn``
   * - 11
     - One EBR of round keys gives 36 bits a cycle, about 44 cycles a block
       and 5.3 M blocks/s from three engines against 8.93 M.
     - high
     - The final round key of each slot is kept in LUT RAM and the key
       schedule runs backwards beside the rounds. For grade 7 the round is
       split into two stages that carry two blocks.
     - ``review_11_decrypt_burst.scn``
   * - 12
     - One SipHash core gives 3.9 M reports/s against 4.8 M/s from five server
       ports, and the backlog fills the cell buffer in about 0.3 ms.
     - medium
     - Two SipHash cores take reports in turn.
     - ``review_12_report_burst.scn``
   * - 13
     - A server cannot resolve its gateway, because the router's ARP reply
       and its own neighbour solicitations are not QUIC and are dropped.
     - medium
     - Non-QUIC unicast from a client port is forwarded by destination MAC,
       and the card answers ARP and neighbour solicitations for host-written
       addresses.
     - ``review_13_neighbours.scn``
   * - 14
     - Retry IDs and refused ISSUEs send Initials for a server-issued ID to
       the hashed server once the table is full.
     - high
     - Routable Initials go to their decrypted server whether or not the CID
       is in the table, and server IDs must be 5 to 12 bytes (row 4).
     - ``second_01_full_table_initial.scn``
   * - 15
     - A record lock held until a long frame's FCS stalls every other port
       that touches the record for about 11 us.
     - high
     - The record manager decides without locks from its history, and only
       the frame's own write waits for its FCS.
     - ``second_02_no_wait_for_fcs.scn``, ``table_pipeline`` model run
   * - 16
     - A report for an ID that is not in the table hits another connection's
       entry through a tag false match and overwrites its path.
     - high
     - Words 6 and 7 at the entry's location hold 72 ciphertext bits, and
       RETIRE, ACTIVE_PATH and the sibling of ISSUE_SIBLING check them.
     - ``second_03_words67.scn``, ``unknown_ids.scn``
   * - 17
     - An ACTIVE_PATH sent on a move to an unvalidated address lets a spoofed
       copy take the current path and refill the budget.
     - high
     - None in the card. Servers report an address only once it is validated
       and carries their traffic. This server obligation still has to be
       written into :doc:`interface`.
     - ``second_04_spoofed_path.scn``
   * - 18
     - The scanner refills a connection once for every CID it holds.
     - medium
     - The scan pass bit in word 5 allows one refill a record a pass.
     - ``second_05_refill_once.scn``

Protocol models
---------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 19
     - An ISSUE is refused and its acknowledgement lost. The resend is
       acknowledged as a bare repeat, and the server takes the CID for
       installed.
     - high
     - A refused report consumes its number, and a repeat is acknowledged
       with the status of the first decision.
     - ``murphi_refused_repeat.scn``, mutant ``rp_STORE_STATUS``
   * - 20
     - A resend arrives while the first copy is still being decided and is
       acknowledged before its outcome is known.
     - medium
     - A resend of a report in flight is dropped as busy, and the server
       sends it again.
     - ``murphi_resend_in_flight.scn``, mutant ``rp_HOLD_INFLIGHT``
   * - 21
     - Statuses cannot be kept for 2^31 reports, so a repeat far behind has
       no outcome to return.
     - medium
     - The card keeps 16 statuses a slot in one EBR, and a server keeps at
       most 16 reports outstanding. Older repeats are dropped as a gap.
     - ``sequence_wrap.scn`` (not modelled, the report model has a window of
       one)
   * - 22
     - RPT_COMMIT while a report is unacknowledged. The server resends it
       with a new number, and a first copy that was applied is applied
       twice.
     - high
     - None in the card. The host rewrites a live server's key only when the
       server has nothing outstanding, as :doc:`interface` states.
     - mutant ``rp_QUIESCE``, no scenario since the rule binds the host
   * - 23
     - RPT_COMMIT with the key already in use. An old copy of report 0 is
       taken for the new report 0 and aliases the entry.
     - high
     - None in the card. RPT_COMMIT always installs a key the slot has not
       used before, as :doc:`interface` states.
     - ``murphi_commit_same_key.scn``, mutant ``rp_FRESH_KEY``
   * - 24
     - A long frame's held update passes its FCS after an ACTIVE_PATH write
       and puts the older token count back.
     - high
     - A written update cancels every older held update of that record.
     - ``murphi_late_fcs_superseded.scn``, mutant ``tp_SUPERSEDE``
   * - 25
     - A held update is written, then the younger update built on it is
       discarded, and a read issued before the write returns the old words.
     - high
     - A written held update stays in the history until every read issued
       before the write has been decided.
     - ``murphi_written_then_discarded.scn``, mutant ``tpf_KEEP_WRITTEN``
   * - 26
     - A scanner delete of the sibling is decided between SIBLING_FIND and
       SIBLING_ADD, frees the record, and the new CID points at a free
       record.
     - high
     - SIBLING_FIND takes the CID count and SIBLING_ADD gives it back when
       its insert is refused.
     - mutant ``tp_COUNT_AT_FIND``, scenario not yet written
   * - 27
     - The scanner and a RETIRE delete one CID in the same window and both
       count it down, freeing a record that still has an entry.
     - high
     - RETIRE_DEL and SCAN_DEL count down only on TW_DONE.
     - mutant ``tp_COUNT_ON_DONE``, scenario not yet written
   * - 28
     - A find reaches its decision with the follow-up queue full, because
       the queued follow-up is still waiting for an arbiter credit. No stall
       is planned there, and one that holds the read pipe could deadlock the
       arbiter.
     - high
     - A find pass is granted only with a follow-up slot reserved for it.
     - ``table_pipeline`` model run, mutant ``tp_RESERVE``

Placement change review
-----------------------

The change to registered unit boundaries, credit links, the configuration
bus and per-unit reset copies was reviewed before its RTL by a reviewer who
had no part in it, from the requirements and the changed architecture.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 29
     - Six 17-byte-DCID descriptors arrive together. With two table places
       returned over a four-cycle loop and a decryptor freed only when its
       result is back, the sixth is granted 20 cycles later, and three
       minimum frames queued ahead take a frame to 4.04 us.
     - high
     - The table request link has four credits, and the lookup reserves
       the decryptors itself from their fixed timing, so one grant a cycle
       holds again.
     - ``tests/unit/lookup`` (grant rate), ``review_11_decrypt_burst.scn``
   * - 30
     - The architecture, the microarchitecture and the lookup still claim
       one grant a cycle, and the decryptors' 19.5 M blocks/s, after the
       credit loops cut both.
     - medium
     - As row 29; the link table lists the table request, report, result,
       free pointer and generated-frame links.
     - ``tests/unit/lookup``
   * - 31
     - A registered RX not-empty flag with four words of headroom leaves the
       last three words of a frame on an idle port in the FIFO until the
       next frame arrives.
     - high
     - The RX FIFO's read side belongs to its parser and is read directly
       as before; the two share a region.
     - ``top_traffic.scn``, ``review_05_clock_loss.scn``
   * - 32
     - A frame that ended before a PORT_MAC write began leaves 74 us later,
       behind six long frames, with the new MAC, against the rule that it
       sees the old value.
     - medium
     - The rule names each unit's point of use; the MAC rewrite is at
       transmission, and a frame between the HI and LO writes is stated.
     - ``cfg_write_race.scn``
   * - 33
     - A packet granted one cycle after a KEY_ENABLE write reaches the
       decryptor before the write does, against the rule that operations
       granted after a host write see it; frames in the window between the
       two stated bounds had no outcome.
     - medium
     - The old rule covers table writes and commits only; configuration
       writes have a point of use per unit, and the window is free.
     - ``cfg_write_race.scn``
   * - 34
     - The configuration chain went from parser 2 on the left to parser 3 on
       the right and from the record manager at the top back to the frame
       generator, and gave the lookup a node it does not read.
     - medium
     - The chain runs from the register file through the frame generator,
       the left parsers, the core units and the right parsers; the lookup
       has no node.
     - ``tests/unit/links`` (one cycle a hop), ``cfg_write_race.scn``
   * - 35
     - With the copy port registered on both sides, block w reaches the host
       4 cycles after its address, but the SipHash core reads it at cycle
       2w + 3, so every tag fails.
     - medium
     - The host's copy sequencing waits for the registered round trip.
     - ``tests/unit/host``, ``storm_one_bucket.scn``
   * - 36
     - One register per unit leaves the path from the reset synchronizer to
       each copy a single cycle across the die.
     - low
     - Two stages after the synchronizer, one per region and one per unit.
     - routed run, clk_125 and clk_core paths
   * - 37
     - The ordering rules still name the follow-up space and reserve
       signals, and the record pipeline model does not contain the new
       credit stalls.
     - low
     - The rules follow the RTL; the model's follow-up rule counts places
       as before, and the new stalls are listed where the model does not
       contain them.
     - README known issues
   * - 38
     - The change's flip-flop and LUT cost was not derived.
     - low
     - Derived in the architecture's Resources section.
     - ``make units``
   * - 39
     - core_ready is a LUT over three units' signals in front of two
       synchronizers, and a clk_mgmt to clk_125 pair has no row in the
       crossing list.
     - low
     - The synchronizers take registers of the source domain; the pair is
       listed or removed in :doc:`cdc`.
     - ``check_cdc.py`` on the routed run

Faults found while building the change
--------------------------------------

These came up in the RTL of the change, from its tests or from reading the
new handshakes, and are fixed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 40
     - A frame end, which has no flow control, overtakes the last quarter
       of its frame that still waits in steering's link buffer, and the end
       closes the frame before its last cell is written.
     - high
     - The end travels on the writer's quarter-cell link behind its last
       quarter (``qlb_cell_link_out``), and steering also holds an end
       while its writer still offers a quarter of that frame.
     - ``tests/unit/links``, ``tests/unit/steer``, every top-level case
   * - 41
     - A credit link frees a parser when the host's link buffer takes its
       report slot, so the next frame can overwrite the header copy that
       the host has not read yet.
     - high
     - Report slots and neighbour requests are held until the host takes
       them and answered over registers (``qlb_hold_link``).
     - none: every top-level case also passed with credit links here, so
       no case makes the race
   * - 42
     - A writer takes its frame's first cell number from steering's
       registered ``cw_cell``; with more than one credit the number can
       still be the previous frame's.
     - medium
     - The quarter-cell links keep one credit, and a simulation check in
       the core compares the writer's number with steering's write.
     - the simulation check, run in every top-level case
   * - 43
     - A clk_125 reset that meets the first preamble byte, two cycles later
       than before because of the reset copies, sends a frame without its
       SFD.
     - low
     - The MAC finishes the preamble and SFD before it pads the cut frame.
     - ``top_tx_reset.scn``
   * - 44
     - Four server ports send ISSUE_NEW and ISSUE_SIBLING reports at line
       rate (the full-rate SRAM run). The frame generator's one-credit link
       takes 24 cycles an acknowledgement, 3.3 M/s against 3.85 M/s of
       reports, so the report unit's 16 tag IDs stay in use and the RX
       FIFOs overflow. A frame dropped at its first word leaves no parse
       event, and the run stops as a hang after 539 of 1,024 reports.
     - high
     - The frame generator's quarter-cell link has four credits, so the
       acknowledgement core sets the rate at about 6.5 M/s.
     - ``top_issue_burst.scn``, the full-rate SRAM run
   * - 45
     - One server port sends reports back to back at line rate. The hold
       link's round trip made the parser's end stage 83 cycles a report
       against 81.25 on the wire, and the RX FIFO overflows after about 500
       reports.
     - high
     - A frame that wrote no cell skips the descriptor and frame end
       steps, the parse event goes out with the answer, and the host
       answers when the parser reads block 9, 78 cycles in all.
     - ``top_issue_burst.scn``, the full-rate SRAM run, the host
       testbench's check that no answer comes before that read
   * - 46
     - The RX port's FIFO and its parser are two units placed apart, but
       the parser read the FIFO directly, so the parser's ready reached
       the FIFO's fetch and the FIFO's valid the parser's captures within
       one cycle. On the placed design that path crossed the die (20 to
       23 ns against 12.8).
     - high
     - A credit link of three entries between each port and its parser,
       with the flush carried as a marked entry behind the words. It adds
       2 core cycles to the latency.
     - ``top_reset_rx.scn``, ``top_clock.scn``,
       ``review_05_clock_loss.scn`` (a frame cut by a lost RX clock), the
       placed paths in the run record "Full-size placements with EBR
       sites"
   * - 47
     - The whole design's synthesis builds each async FIFO's Gray to
       binary conversion of the read pointer as a chain of nine LUTs, the
       worst path of the RX clocks on the placed design.
     - medium
     - The write side converts the pointer in two registered halves, at
       most five LUTs deep, and w_ready and w_afull see it one cycle later.
     - ``tests/unit/mac``, ``tests/unit/record``, every top-level case
   * - 48
     - Six ports of minimum frames queued behind ARP requests, with the
       scanner deleting idle entries, fill the record manager's store of
       early frame ends to its 4 entries on every port. A fifth end would
       be dropped without a message and its frame's record update never
       written. With each record decision one cycle longer the case drops
       six ends and four SRAM words differ from the model.
     - medium
     - The store holds 32 ends a port, the frames of one port that can
       have ended before their decision (one in the descriptor link, 31
       between the lookup's pick and the exit), and a simulation check
       stops on a dropped end.
     - ``top_join_full.scn`` and the check, run in every top-level case
   * - 49
     - An ARP request sent through a bridge or proxy has a sender hardware
       address other than its Ethernet source. The reply went to the
       Ethernet source, with it as target hardware address, where RFC 826
       (Packet Reception) sends it to the sender hardware address.
     - medium
     - The reply takes the sender hardware address from IP header words 2
       and 3 of the copy. A neighbour advertisement still goes to the
       Ethernet source.
     - ``tests/unit/framegen`` (half of its ARP requests come from another
       Ethernet source)
   * - 50
     - Six ports at line rate with minimum frames, each sending rounds of
       four ARP requests and a data frame, lost 239 of 300 data frames to
       RX overflow, because a parser held each request until the frame
       generator, which serves one at a time, had answered it.
     - high
     - The parser is let go once its request is loaded, and a request not
       picked when the port's next frame reaches the parser is dropped
       with reason 16.
     - ``tests/unit/parser`` (rounds at line rate behind a busy frame
       generator), ``tests/unit/framegen`` (late requests while one is
       served), the run record "Neighbour requests at line rate, and the ARP
       reply's destination"
