Interface
=========

This page defines what is seen at the pins, the registers, the report and
acknowledgement frames, the memory formats and the steering and path rules of
the langouste-qlb image. A testbench or a reference model can be written from
it. Bytes are numbered in wire order, byte 0 first. A multi-byte field on the
wire is big-endian unless a row says otherwise.

Clocks and rates are in :doc:`clocks_resets`, pins and banks in :doc:`pins`,
and pin timing in :doc:`io_timing`.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Dir
     - Bank
     - Standard
     - Function
   * - ``osc_25``
     - 1
     - in
     - 0/1
     - LVCMOS33
     - 25 MHz oscillator, on a PLL input pin
   * - ``rst_n``
     - 1
     - in
     - 6/7
     - LVCMOS25
     - board reset, active low
   * - ``rgmii_rxc[p]``
     - 6
     - in
     - 6/7, 2/3
     - LVCMOS25
     - PHY receive clock, 125 MHz, on a PCLKT pin
   * - ``rgmii_rxd[p]``
     - 6 x 4
     - in
     - 6/7, 2/3
     - LVCMOS25
     - receive data, both edges
   * - ``rgmii_rx_ctl[p]``
     - 6
     - in
     - 6/7, 2/3
     - LVCMOS25
     - RX_DV on the rising edge, RX_DV xor RX_ER on the falling edge
   * - ``rgmii_txc[p]``
     - 6
     - out
     - 6/7, 2/3
     - LVCMOS25
     - transmit clock, clk_125 shifted by 90 degrees
   * - ``rgmii_txd[p]``
     - 6 x 4
     - out
     - 6/7, 2/3
     - LVCMOS25
     - transmit data, both edges
   * - ``rgmii_tx_ctl[p]``
     - 6
     - out
     - 6/7, 2/3
     - LVCMOS25
     - TX_EN on the rising edge, TX_EN xor TX_ER on the falling edge
   * - ``phy_rst_n[p]``
     - 6
     - out
     - 6/7, 2/3
     - LVCMOS25
     - PHY reset, held low while the card is in reset, and with ``osc_25`` stopped it keeps its level
   * - ``mdc[s]``, ``mdio[s]``
     - 2, 2
     - out, inout
     - 6/7, 2/3
     - LVCMOS25
     - MDIO per side (s = 0 left, 1 right)
   * - ``qspi_sck``, ``qspi_cs_n``
     - 1, 1
     - in
     - 6/7
     - LVCMOS25
     - register port clock (at most 6.25 MHz) and select
   * - ``qspi_io``
     - 4
     - inout
     - 6/7
     - LVCMOS25
     - register port data
   * - ``irq_n``
     - 1
     - out
     - 6/7
     - LVCMOS25
     - interrupt, open drain style, low while the core is not ready or the PLL is unlocked, and with ``osc_25`` stopped it keeps its level
   * - ``sram_a``
     - 18
     - out
     - 0/1
     - LVCMOS33
     - SRAM word address
   * - ``sram_dq``
     - 36
     - inout
     - 0/1
     - LVCMOS33
     - SRAM data
   * - ``sram_clk``
     - 1
     - out
     - 0/1
     - LVCMOS33
     - SRAM clock, clk_125 inverted, through an ODDR
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``
     - 1, 1, 1
     - out
     - 0/1
     - LVCMOS33
     - chip enable, write enable, output enable

Ports 0 to 2 are on the left side and ports 3 to 5 on the right.

Register port
-------------

The board controller reaches 32-bit registers at 16-bit word addresses over
QSPI. The card samples ``qspi_sck`` with the 25 MHz management clock. Every
phase uses all four data lines, mode 0, most significant nibble first.

.. list-table::
   :header-rows: 1

   * - Transaction
     - Master sends
     - Card answers
   * - write
     - 0x02 (2 nibbles), address (4), data (8)
     - after 2 turnaround cycles, a status byte (2 nibbles)
   * - read
     - 0x0B (2 nibbles), address (4)
     - after 16 wait cycles, a status byte (2 nibbles) and data (8 nibbles)

The status byte is 0xA5 when the core accepted the write or returned the
data, and 0x5A when the core is in reset or still sweeping its tables ("not
ready"). The reset sweep ends 4,096 core cycles after the core reset is
released. ID, STATUS, RESET_CTRL, SCRATCH and the MDIO registers (0x0000 to
0x0007) live in the management domain and answer 0xA5 even then. ``irq_n``
is the AND of STATUS bits 0 and 1, registered on ``clk_mgmt``, so it follows
them one management cycle later. It is low from the first ``clk_mgmt`` edge
after ``rst_n`` falls until the sweep after the release ends. A refused write changes nothing. The card changes its output nibble
after it has seen the rising SCK edge on which the master sampled the previous
one, so the master samples each answer nibble on a rising edge. Writes are
applied in the order received.

A write whose CS# rises after its eighth data nibble is taken like a complete
one, and a write cut earlier is ignored. A read cut short is dropped. Either
way the slave takes the next transaction at the next CS# fall.

Register map
~~~~~~~~~~~~

Unlisted addresses read as zero and ignore writes. Table writes go through a
staging window and a commit register, so each entry changes in one core cycle.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x51B0_0100
   * - 0x0001
     - STATUS
     - RO
     - [0] core ready, [1] PLL locked, [13:8] RX clock present, [21:16] RX domain out of reset, and [13:8] and [21:16] read 0 while the core is in reset
   * - 0x0002
     - RESET_CTRL
     - RW, management domain
     - [0] and [1] each hold the core, clk_125 and every RX domain in reset, [13:8] hold RX domain p in reset
   * - 0x0003
     - SCRATCH
     - RW, management domain
     - any value (0), kept through a core reset and cleared by ``rst_n``
   * - 0x0004 + 2s
     - MDIO_CTRL[s]
     - RW, management domain
     - MDIO bus s (0 left, 1 right): [15:0] write data, [20:16] register address, [25:21] PHY address, [26] read, [31] START when written, BUSY when read
   * - 0x0005 + 2s
     - MDIO_STATUS[s]
     - RO, management domain
     - [15:0] read data, [16] read data valid, [17] no answer, [18] refused, [31] BUSY
   * - 0x0010 + p
     - PORT_CFG[p]
     - RW
     - [0] enable, [1] role (0 client, 1 server), [6:4] uplink of a server port, where 6 and 7 name no port and a frame sent there is dropped as to a disabled output (reason 5)
   * - 0x0018 + 2p
     - PORT_MAC_HI[p]
     - RW
     - [15:0] MAC bytes 0 and 1, byte 0 in bits [15:8]
   * - 0x0019 + 2p
     - PORT_MAC_LO[p]
     - RW
     - [31:0] MAC bytes 2 to 5, byte 2 in bits [31:24]
   * - 0x0024, 0x0025
     - GW_MAC_HI, GW_MAC_LO
     - RW
     - gateway MAC, as PORT_MAC
   * - 0x0026
     - UDP_PORTS
     - RW
     - [15:0] QUIC port (443), [31:16] report port (7447)
   * - 0x0027
     - EPOCH_CYCLES
     - RW
     - [23:0] core cycles per epoch (8,388,608)
   * - 0x0028
     - PATH_TIMEOUT
     - RW
     - [10:0] epochs (10)
   * - 0x0029
     - IDLE_TIMEOUT
     - RW
     - [10:0] epochs (300)
   * - 0x002A
     - BUDGET_FULL
     - RW
     - [12:0] tokens of 16 bytes (2,048)
   * - 0x002B
     - REFILL
     - RW
     - [12:0] tokens added per scan pass (64)
   * - 0x002C
     - REFILL_CAP
     - RW
     - [12:0] refill stops here (256)
   * - 0x002D
     - SCAN_INTERVAL
     - RW
     - [15:0] N (256), where the scanner offers a location N + 1 core cycles after the previous one was taken and 0 stops the scanner
   * - 0x002E
     - OUT_THRESH
     - RW
     - [9:0] cells queued per output before QUEUE_FULL (160)
   * - 0x002F
     - GLOBAL_THRESH
     - RW
     - [9:0] cells in use before QUEUE_FULL (480)
   * - 0x0030 + k
     - HASH_SEED[k]
     - RW
     - k = 0 to 3
   * - 0x0038 + i
     - FP_KEY[i]
     - RW
     - i = 0 to 7, key bit 0 is FP_KEY[0] bit 31
   * - 0x0040
     - KEY_ENABLE
     - RW
     - [6:0] codepoint enabled, effective only once KEY_STATUS ready
   * - 0x0041
     - KEY_INDEX
     - RW
     - [2:0] codepoint for the next commit
   * - 0x0042 + i
     - KEY_WORD[i]
     - RW
     - AES key, word 0 bits [31:24] is key byte 0
   * - 0x0046
     - KEY_SID_LEN
     - RW
     - [3:0] server ID length in bytes, 5 to 12, staged with the key, so a write alone changes no routing
   * - 0x0047
     - KEY_COMMIT
     - WO
     - loads the staged key and server ID length into codepoint KEY_INDEX, refused while that codepoint is enabled
   * - 0x0048
     - KEY_STATUS
     - RO
     - [6:0] round key ready, [8] last commit refused
   * - 0x0050
     - SRV_INDEX
     - RW
     - [7:0] server slot
   * - 0x0051 + i
     - SRV_SID[i]
     - RW
     - server ID bytes 4i to 4i+3, byte 4i in bits [31:24], i = 0 to 2
   * - 0x0054, 0x0055
     - SRV_MAC_HI, SRV_MAC_LO
     - RW
     - server MAC, as PORT_MAC
   * - 0x0056
     - SRV_CTRL
     - RW
     - [1:0] state (0 down, 1 up), [6:4] port, where 6 and 7 are as in PORT_CFG
   * - 0x0057
     - SRV_COMMIT
     - WO
     - writes the staged entry into slot SRV_INDEX
   * - 0x0058
     - RPT_INDEX
     - RW
     - [7:0] server slot
   * - 0x0059 + i
     - RPT_KEY[i]
     - RW
     - SipHash key, word i bits [7:0] is key byte 4i, i = 0 to 3
   * - 0x005D
     - RPT_COMMIT
     - WO
     - writes the staged key into slot RPT_INDEX and resets its sequence number to 0
   * - 0x005E
     - RPT_SEQ
     - RW
     - next sequence number expected from slot RPT_INDEX, and a write sets it and clears the slot's stored statuses
   * - 0x0060
     - MAC_INDEX
     - RW
     - [7:0] MAC table entry
   * - 0x0061
     - MAC_HI
     - RW
     - [15:0] MAC bytes 0 and 1 as PORT_MAC, [16] valid, [22:20] port, where 6 and 7 are as in PORT_CFG
   * - 0x0062
     - MAC_LO
     - RW
     - MAC bytes 2 to 5 as PORT_MAC
   * - 0x0063
     - MAC_COMMIT
     - WO
     - writes the staged entry into MAC_INDEX
   * - 0x0068
     - NB_INDEX
     - RW
     - [3:0] neighbour entry
   * - 0x0069 + i
     - NB_ADDR[i]
     - RW
     - IPv6 address bytes 4i to 4i+3, byte 4i in bits [31:24]; IPv4 as ::ffff:a.b.c.d
   * - 0x006D, 0x006E
     - NB_MAC_HI, NB_MAC_LO
     - RW
     - MAC answered for the address, as PORT_MAC
   * - 0x006F
     - NB_CTRL
     - RW
     - [0] valid, [13:8] ports that may ask
   * - 0x0070
     - NB_COMMIT
     - WO
     - writes the staged entry into NB_INDEX
   * - 0x0080
     - CARD_IPV4
     - RW
     - source address of acknowledgements
   * - 0x0800 + 16p + k
     - PORT_COUNT[p][k]
     - RO
     - k: 0 RX frames, 1 RX bytes, 2 FCS errors, 3 runts, 4 too long, 5 RX overflow, 6 TX frames, 7 TX bytes, 8 TX aborts, 9 clock losses
   * - 0x0880 + r
     - DROP_COUNT[r]
     - RO
     - frames dropped for reason r (table below)
   * - 0x08A0 + e
     - EVENT_COUNT[e]
     - RO
     - e: 0 clean table hits, 1 routable misses forwarded, 2 ambiguous hits forwarded, 3 record server mismatches, 4 Initials by decrypted server, 5 Initials hashed, 6 reports applied, 7 reports refused, 8 reports repeated, 9 acknowledgements sent, 10 ARP replies, 11 neighbour advertisements, 12 scanner deletes, 13 pending paths timed out, 14 records in use, 15 table entries
   * - 0x1000 + i
     - BUCKET[i]
     - RW
     - [7:0] server slot of hash bucket i, i = 0 to 4,095

Reset values are in parentheses. Counters are 32 bits, count up, wrap, and are
cleared by a core reset only. EVENT_COUNT 14 and 15 are not counters but the
current numbers of records in use and of table entries, and they never wrap.
The WO registers (KEY_COMMIT, SRV_COMMIT, RPT_COMMIT, MAC_COMMIT and
NB_COMMIT) read as zero. An event reaches its counter within 100 clk_core
cycles (1.3 us), so a read shows every event counted before that.

MDIO
~~~~

Each side has its own MDIO bus (``mdc[s]``, ``mdio[s]``) to its three PHYs,
driven by a clause 22 master in the management domain. A write of
MDIO_CTRL[s] with bit 31 set starts one frame with the PHY address, register
address, operation and write data of that same write. The master sends 32
preamble ones, ST (01), OP (01 write, 10 read), the PHY address, the register
address, TA and 16 data bits, most significant bit first. On a write it
drives TA as 10 and then the data. On a read it releases MDIO from the first
TA bit to the end of the frame and samples the second TA bit and the data from
the PHY. Every frame ends with one bit time in which MDIO is released and MDC
stays low, so that a PHY that is still driving its last bit is off the line
before the next frame.

For example, to read register 1 of the PHY at address 2 on the right bus, the
board controller writes 0x8441_0000 to 0x0006 (START, read, PHY address 2,
register 1) and reads 0x0007 until bit 31 is clear. A value of 0x0001_796D
then means that the PHY returned 0x796D.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - MDC
     - ``clk_mgmt`` / 10, 2.5 MHz, 200 ns high and 200 ns low, running only during a frame and low otherwise
   * - MDIO output
     - changes on the ``clk_mgmt`` edge that lowers MDC, the first preamble bit 200 ns before the first rising edge
   * - Read sampling
     - on the ``clk_mgmt`` edge that raises MDC, 400 ns after the previous rising edge
   * - BUSY
     - set from the ``clk_mgmt`` cycle after the accepted write for 650 cycles (26 us), 64 bits of 400 ns and the released bit

The rules below settle what happens around a frame.

- BUSY reads the same in both registers of a bus. The write is applied before
  the QSPI status byte of its transaction, so any later read sees BUSY set.
- A write of MDIO_CTRL while BUSY is set is refused whole. The frame in flight,
  the stored fields and the other status bits are unchanged, REFUSED (bit 18)
  is set, and the QSPI status byte is still 0xA5. The board controller must
  therefore poll BUSY before each start.
- A write while idle stores the fields, and it starts a frame only with bit 31
  set.
- A start clears the read data, VALID, NO_ANSWER and REFUSED. When a read
  frame ends, the read data takes the 16 sampled bits and VALID is set. The
  data is valid only while VALID is set, and it stays until the next start.
  After a write frame VALID stays clear and the read data is zero.
- NO_ANSWER is set at the end of a read whose second TA bit was sampled high,
  which means that no PHY answered. The line is pulled up on the board, so
  such a read returns 0xFFFF.
- The PHYs are held in reset with the core (``phy_rst_n``), so a frame sent
  while the core is in reset gets no answer, and every core reset returns the
  PHY registers to their defaults. The MDIO registers keep their values
  through a core reset. The board reset clears them and stops a frame in
  flight with MDC low and MDIO released.
- MDIO_STATUS ignores writes. The two buses are independent.

Frame handling
--------------

Classification
~~~~~~~~~~~~~~

The parser looks at the Ethernet header, at most one 802.1Q tag, IPv4 (any
header length, not fragmented) or IPv6 (UDP as the first next header), and the
UDP and QUIC headers. A frame shorter than 60 bytes without FCS is a runt and
one longer than 1,518 bytes (1,522 with a tag) is too long, and both are
dropped. A frame on a disabled port is dropped.

.. list-table::
   :header-rows: 1

   * - Ingress role
     - Frame
     - Class
   * - any
     - ARP request, or ICMPv6 neighbour solicitation
     - answered from the neighbour table, consumed
   * - client
     - to the port MAC, UDP to the QUIC port, first byte bit 7 clear
     - short header, DCID is the next 17 bytes
   * - client
     - to the port MAC, UDP to the QUIC port, long header, version not 0
     - Initial, 0-RTT, Handshake by type bits [5:4] = 0, 1, 2; Retry is dropped (not forwarded)
   * - client
     - other unicast
     - forwarded by destination MAC
   * - server
     - to the port MAC, IPv4, UDP to the report port
     - report, consumed
   * - server
     - other unicast
     - to the port's uplink
   * - any
     - other broadcast or multicast
     - dropped, not forwarded

A long header whose DCID length is over 20 bytes, or a QUIC header that ends
past the UDP payload, is malformed.

Steering
~~~~~~~~

A 17-byte DCID splits into codepoint ``dcid[0][7:5]`` and the ciphertext of
bytes 1 to 16. Codepoint 7, a disabled codepoint, or one whose server ID
length is not 5 to 12 bytes, is unroutable. Otherwise the ciphertext is
decrypted with that codepoint's AES-128 key. The plaintext is the server ID
(length L from KEY_SID_LEN) followed by the nonce. Plaintext byte L-1 indexes
the server table, and the CID routes to that slot S when the entry is up and
its server ID bytes 0 to L-1 equal the plaintext's.

.. list-table::
   :header-rows: 1

   * - Class
     - Table result
     - Action
   * - short, Handshake
     - clean hit, record valid, record slot = S
     - path check, then to S
   * - short, Handshake
     - miss, or record slot differs
     - to S without path check
   * - short, Handshake
     - ambiguous
     - to S without path check
   * - short, Handshake
     - not routable
     - dropped, unroutable
   * - Initial, 0-RTT, DCID of 17 bytes
     - clean hit, record valid, record slot = S
     - path check, then to S
   * - Initial, 0-RTT
     - otherwise, routable
     - to S without path check
   * - Initial, 0-RTT
     - otherwise
     - bucket table, below

Initial and 0-RTT packets that do not route by CID are hashed. Let c be the
CRC-32 of the Ethernet FCS (reflected, polynomial 0xEDB88320, initial value
and final XOR 0xFFFFFFFF) over 18 bytes: the DCID length, then DCID bytes 0 to
16 with bytes at or past the length set to zero. For k = 0 to 3, x = c XOR
HASH_SEED[k] and h = (x XOR x >> 12 XOR x >> 24) mod 4096. The first k whose
BUCKET[h] slot is up wins. After four misses the packet goes to the first up
slot after BUCKET[h] of k = 0 in slot order, wrapping at 256. With no slot up
it is dropped, no server.

A frame goes to the port of its server table entry with that entry's MAC as
destination and the output port's MAC as source. A frame from a server port
goes to PORT_CFG uplink with GW_MAC as destination. A frame forwarded by
destination MAC uses MAC table entry (XOR of the six MAC bytes); it needs
valid and an equal MAC, keeps its destination and goes to the entry's port,
else it is dropped, no MAC. Every forwarded frame gets the output port's MAC
as source. A frame to a disabled output is dropped. The rest of the frame,
VLAN tag included, is unchanged, and the FCS is recomputed.

Path check
~~~~~~~~~~

The fingerprint of a packet is the Toeplitz hash of 18 bytes, the source IPv6
address (IPv4 as ::ffff:a.b.c.d) and the source UDP port, under the 256-bit
FP_KEY. For each input bit i (bit 7 of byte 0 is i = 0) that is set, the 64
key bits i to i+63 are XORed into the result, key bit i as its most
significant bit.

A packet whose fingerprint equals the record's current path is forwarded. Any
other packet makes its fingerprint the pending path (keeping the start time if
it already was) and costs ceil(UDP length / 16) tokens. It is forwarded if the
record holds that many tokens, which are then taken, and dropped for budget
otherwise. The current path never changes from packet traffic.

Reports
-------

A report is an IPv4 UDP datagram to the report port with exactly 64 bytes of
payload, accepted only on the port of its server slot.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - version, 1
   * - 1
     - type: 1 ISSUE_NEW, 2 ISSUE_SIBLING, 3 RETIRE, 4 ACTIVE_PATH
   * - 2
     - server slot
   * - 3
     - zero
   * - 4 to 7
     - sequence number
   * - 8 to 24
     - CID, 17 bytes
   * - 25 to 41
     - ISSUE_SIBLING: sibling CID, 17 bytes
   * - 25 to 42
     - ISSUE_NEW, ACTIVE_PATH: client address (16 bytes, IPv4 as ::ffff:a.b.c.d) and UDP port
   * - 43 to 55
     - zero
   * - 56 to 63
     - SipHash-2-4 of bytes 0 to 55 under RPT_KEY of the slot, least significant byte first

A report with a wrong version, type, port or tag is dropped (report bad). The
card keeps the next expected sequence number per slot. A report with exactly
that number is decided and the number advances, modulo 2^32, whether the
report is applied or refused. The card also keeps the status of the last 16
decided reports of each slot. A repeat of one of them changes nothing and is
acknowledged with its stored status, which is repeat (1) for a report that was
applied and the original refusal otherwise, so a server whose first
acknowledgement was lost learns the true outcome. A repeat of a report still
being decided waits in the report unit and is acknowledged with the first
copy's status once that is known, never before. Anything
else, ahead of the expected number or older than the last 16, is dropped as
report gap (14). A server therefore keeps at most 16 reports outstanding.
RPT_COMMIT and a core reset set the expected number to 0 and clear the stored
statuses. The host writes RPT_COMMIT for a live server only when it has no
report outstanding, and always with a key that slot has not used before,
because copies under the old key would otherwise be taken for new reports.

.. list-table::
   :header-rows: 1

   * - Type
     - Applied when
     - Effect
   * - ISSUE_NEW
     - a free record exists and the insert succeeds
     - record words 0 to 5 written (slot, count 1, current path, no pending path, full budget, epoch now), CID inserted, words 6 and 7 at the entry's location hold ciphertext bits
   * - ISSUE_SIBLING
     - the sibling hits cleanly, its words 6 and 7 match, its record is valid with this slot and a count under 15, and the insert succeeds
     - CID inserted with the sibling's pointer, count incremented
   * - RETIRE
     - the CID hits cleanly, words 6 and 7 match, record slot is this slot
     - entry deleted, count decremented, record freed at zero
   * - ACTIVE_PATH
     - as RETIRE
     - current path set, a pending path equal to it cleared, tokens set to BUDGET_FULL

A server sends ACTIVE_PATH only for an address that it has validated and to
which it has moved its own non-probing traffic, including a return to an
address validated earlier. It never sends one for a probe, nor on a move to an
address whose validation is still running, because the card makes the address
current and refills the budget on the report alone.

Words 6 and 7 of SRAM record index L, where L is the table location
{bank, bucket, way} of an entry, hold ciphertext bits [127:92] and [91:56] of
that entry's CID. An applied or refused report is acknowledged.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0 applied
     - done
   * - 1 repeat
     - a repeat of a report that was applied, nothing done
   * - 2 unknown
     - the CID (or sibling) is not in the table, or words 6 and 7 differ, or the record is not this slot's
   * - 3 exists
     - the CID's tag is already in one of its eight buckets; those entries are now aliased
   * - 4 full
     - all eight candidate buckets are full
   * - 5 ambiguous
     - the CID (or sibling) hits an aliased entry or more than one entry
   * - 6 no record
     - no free record
   * - 7 count full
     - the sibling's record already holds 15 CIDs

The acknowledgement is an IPv4 UDP frame on the report's port, to the report's
source MAC, address and UDP port, from PORT_MAC, CARD_IPV4 and the report
port, with UDP checksum 0 and 16 bytes of payload: version 1, 0x80 plus the
type, slot, status, the sequence number, and SipHash-2-4 of those 8 bytes under
the slot's key, least significant byte first.

Memories
--------

CID table
~~~~~~~~~

The key is the 128-bit ciphertext ``ct``, byte 1 of the DCID in bits
[127:120]. Bank b (0 to 7) uses bucket ``ct[10b+9:10b]``, and every bank uses
tag ``ct[98:80]``. A bucket holds four 36-bit ways: valid [35], alias [34],
tag [33:15], record pointer [14:0].

.. list-table::
   :header-rows: 1

   * - Operation
     - Rule
   * - lookup
     - reads the key's bucket in every bank; one valid equal tag and not aliased is a clean hit, none is a miss, anything else is ambiguous
   * - insert
     - refused (exists) if any of the eight buckets holds the tag, and every matching entry gets its alias bit; refused (full) if all eight are full; otherwise written to the bank with the fewest valid ways, lowest bank on a tie, in its lowest free way
   * - delete
     - clears the entry at a location only if it still equals the entry found earlier
   * - read
     - returns the entry at a location (aging scanner)

The table takes at most one operation a cycle, keeps them in order, and every
operation sees the effect of every earlier one. An operation that shares a
bucket with the insert or delete of the cycle before waits one cycle (a
bubble), so responses come 7 to 9 cycles after their request. Its response carries a hit result for lookups only (a miss
for the other operations). A refused insert of a present tag returns the
location and entry of the first matching entry, now aliased, and a full
refusal or a lookup miss returns zeros. DELETE_IF returns the expected entry
when done and the entry it found when refused, and it refuses an expected
entry that is not valid.

A key commit is refused while its codepoint is enabled, for codepoint 7, and
while another commit's key expansion (12 cycles) is running. A core reset
clears every codepoint's ready bit, so keys are committed again after it.

Connection records
~~~~~~~~~~~~~~~~~~

Record r occupies SRAM words {r, w} for w = 0 to 5.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
   * - 0
     - [35] valid, [34:27] server slot, [26:23] CID count, [22:11] zero, [10:0] epoch last seen
   * - 1, 2
     - current path fingerprint, bits [63:32] in word 1 [31:0], bits [31:0] in word 2 [31:0]
   * - 3, 4
     - [35] of word 3 pending valid, pending fingerprint as words 1 and 2
   * - 5
     - [35] scan pass, [34:22] tokens, [21:11] pending path start epoch, [10:0] epoch last seen
   * - 6, 7
     - ciphertext bits of the table entry at location r (see Reports)

A data packet that writes nothing else writes word 0 only when its epoch
changed. A packet that changes the pending path or tokens writes words 3 to 5
with the epoch in word 5. The last-seen epoch of a record is the more recent
of the two.

Ordering
--------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - operations on one bucket
     - applied in grant order, each seeing all earlier ones
   * - operations on one record
     - decided in grant order, each seeing all earlier decisions, including frame updates whose FCS is still pending
   * - a frame update and its FCS
     - written when the FCS passes, discarded when it fails; a later update computed from it keeps its effect
   * - frames to one output
     - sent in decision order; frames from one input keep their order, order between inputs is free
   * - a key commit and an enabled codepoint
     - the commit is refused
   * - an MDIO start and a frame in flight on the same bus
     - the start is refused and sets REFUSED, and the frame in flight is unchanged
   * - a table write, bucket write or key commit and operations in flight
     - order free for operations granted before the write is applied; later ones see it
   * - a configuration write and frames in flight
     - each use takes the value of its own unit's copy at its point of use (see Configuration writes); a use at least 1 us after the write's QSPI transaction ends sees the new value, a use before the transaction begins sees the old, and in between the outcome is free for each use
   * - a PORT_MAC write and a frame leaving the card
     - steering rewrites the source MAC from its copy when the output reads the frame's first quarter, and the frame generator uses its copy when it starts a frame; a frame between the PORT_MAC_HI and PORT_MAC_LO writes carries the new high and the old low words
   * - a report and a packet on one CID
     - grant order; a packet granted before the ISSUE's insert misses

Detailed rules
--------------

These rules settle the cases that the sections above leave open. The
reference model follows them, and the RTL must too.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

The register file applies a write to a configuration register (ports, MACs,
UDP ports, timers, budgets, thresholds, hash seeds, fingerprint key, key
enables, card address) to its own copy at once and sends it along the
configuration bus, one register a hop. Every accepted write leaves the
register file as exactly one transfer with the address and the 32-bit data
as written, in the order of the writes. Each unit applies the write when it
reaches the unit's node, within about 200 ns of the register file. Inside
the host the report unit's node comes first and the frame generator's
second, and the parsers' chain starts behind it. Reads return the register
file's copy, so a read that follows a write returns the new value even while
the write travels along the bus.

KEY_ENABLE travels as written. The decryptors use a codepoint only while its
bit is set and its round key is ready, and they refuse a KEY_COMMIT whenever
the codepoint's bit is set, ready or not. A KEY_COMMIT holds off every later
register access until the decryptors have answered it, so a KEY_STATUS read
that follows it shows its result.

A frame in flight while a write travels may see the old value in one unit
and the new value in another. Each unit uses its own copy at one point.

.. list-table::
   :header-rows: 1

   * - Unit
     - Fields
     - Point of use
   * - parser
     - port enable and role, port MAC (destination check), QUIC and report UDP ports, fingerprint key
     - the frame's first word from the RX FIFO, for the whole frame
   * - route stage
     - uplink, hash seeds, port enable, gateway MAC
     - the frame's grant
   * - decryptors
     - key enables
     - the decryption request
   * - record manager
     - epoch length, timeouts, budget, refill, refill cap, scan interval
     - the decision or the scanner step
   * - steering
     - output and global thresholds
     - the frame's link onto its output
   * - steering
     - port MAC (source rewrite)
     - the output's read of the frame's first quarter
   * - frame generator
     - port MAC, report port, card address
     - the start of the generated frame, for the whole frame
   * - report unit
     - fingerprint key
     - the start of the report's fingerprint, once its path is loaded

A testbench that checks frames against the model keeps traffic that a write
affects off the card from the start of the write's QSPI transaction until
1 us after its end, or accepts both outcomes for frames in that window.

Parser
~~~~~~

- Length limits apply to the frame without its FCS. When a frame ends bad, its
  reason is taken in this order: clock loss (17), PHY error (1) or RX
  overflow (4), runt (2), too long (3), FCS error (1), and a UDP datagram that
  runs past the frame end (7). Version 0 is checked before the DCID length.
- A frame that sent a descriptor reports outcome descriptor in its parse
  event, with the ``CLS_DROP`` reason or its bad-end reason as the event's
  reason.
- A frame that ends bad may reach the arbiter as a descriptor, because the
  parser can send it before the end, and then gets a bad ``frame_end_t``. It may
  instead be a parser drop with its end reason. Both are accepted. Runts, frames
  whose headers are cut short, reports and neighbour requests that end bad are
  always parser drops.
- Frames on a disabled port and reports whose UDP payload is not 64 bytes are
  parser drops without cells (reasons 5 and 13). Broadcast, multicast, Retry, version 0 and
  malformed QUIC headers are descriptors of class ``CLS_DROP`` and are granted
  like any other frame.
- The QUIC header of a short header packet is the first byte and 17 DCID
  bytes. That of a long header packet is the first byte, the version, the DCID
  length and the DCID. Both are checked against the UDP length, and a UDP
  length under 8 is malformed.
- An IPv4 fragment, an IPv4 header with a version other than 4 or an IHL under
  5, and any IP packet that is not UDP are not QUIC. They are classed like
  other unicast frames.
- QUIC and report classification needs the destination MAC to be the port MAC.
  Reports must be IPv4.
- A Handshake packet whose DCID is not 17 bytes is unroutable. An Initial or
  0-RTT packet with such a DCID is hashed, and a DCID longer than 17 bytes
  contributes its first 17 bytes to the hash.
- An ARP request is hardware type 1, protocol 0x0800, lengths 6 and 4 and
  opcode 1, to any destination MAC. Other ARP frames are classed like other
  frames. A neighbour solicitation is ICMPv6 type 135 directly behind the IPv6
  header. Its checksum and hop limit are not checked.

Neighbour replies and acknowledgements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A request is answered from the lowest neighbour entry that is valid, allows
  the ingress port and holds the target address. A solicitation from the
  unspecified address is not answered.
- An ARP reply is untagged and padded with zeros to 60 bytes. It goes to the
  requester's sender hardware address from PORT_MAC, with NB_MAC as sender
  hardware address, the target as sender protocol address, and the
  requester's addresses as target. The request's Ethernet source is not used,
  because a bridge or proxy may have sent the request.
- A neighbour advertisement goes to the requester's Ethernet source from
  PORT_MAC, from the target address to the requester's source address, with
  hop limit 255, the solicited and override flags, and a target link-layer
  option holding NB_MAC. It is 86 bytes without FCS.
- An acknowledgement is untagged, with IPv4 identification 0, DF set, TTL 64
  and type of service 0, and is padded with zeros to 60 bytes.

The frame generator serves one request at a time, picked in round robin over
the ports, and an acknowledgement that is waiting goes first. From one pick
to the next, a request takes 30 core cycles when it is not answered, 23 + e
cycles for an ARP reply from neighbour entry e and 33 + e for a neighbour
advertisement. Waits for the copy port (one report load, at most 10 cycles),
the cell buffer and the link to steering come on top. The frame generator
therefore takes at most one request every 23 cycles (294 ns). While requests
wait, it takes at least one every 48 cycles (614 ns) when nothing else holds
it up, which is 1.6 million requests a second over all ports.

A request waits to be picked only until the first word of its port's next
frame is at the parser. If it has not been picked by then, it is released
unanswered and counts drop reason 16. The parser goes on with the next frame
at most 15 cycles after that word arrived, or after the request was raised
if the word was there first. A request with no frame behind it waits for its
pick as long as needed, so requests that arrive on several ports together
are all served when nothing follows them. A picked request holds its parser
until 11 cycles after the pick, later when the copy port is busy, and the
frame is built without it. The frames behind requests are therefore never
lost, even when every port carries requests at line rate.

Every request counts exactly one of event 10 (ARP reply), event 11
(neighbour advertisement) and drop reason 16. Reason 16 covers a request
that no entry answers, a solicitation from the unspecified address and a
request that was not picked in time. A reply refused as queue full counts
reason 11 besides its event, as described under Port counters.

Steering and counters
~~~~~~~~~~~~~~~~~~~~~

- Routability is decided first. An unroutable short header or Handshake
  packet is dropped even when its CID hits the table.
- A routable QUIC frame with a 17-byte DCID counts exactly one of events 0
  (clean hit with a matching record), 1 (miss), 2 (ambiguous) and 3 (hit on a
  record that is invalid or of another slot). An Initial or 0-RTT packet also
  counts event 4 when it goes by its decrypted server, or event 5 when hashed.
  A frame to a disabled output is dropped at the route stage (reason 5)
  before its record is read, so it changes no record and counts none of
  events 0 to 5, whether it hit or missed and whether it is an Initial that
  goes by its decrypted server or by hash. An Initial dropped because no
  server is up (reason 9) counts no event 5.
- A server slot is up when its state is 1. A report is accepted on its slot's
  port whatever the slot's state.
- A frame steered to a disabled output port is dropped with reason 5.
- Every frame counts at most one drop reason, the first one found. A frame
  that was forwarded and then ends bad counts its end reason. It counts a TX
  frame and a TX abort on its output only if that output had started it (see
  Port counters below).
- A frame dropped at its header (reason 5 or 6) that also ends bad counts one
  of the two reasons, and which one is free. Likewise a frame that ends bad
  close to its refusal as queue full counts either 11 or its end reason.
- A frame dropped for queue full keeps its record update, which is written
  when its FCS passes.

Port counters
~~~~~~~~~~~~~

Each port counter counts at one point of the frame path. The RX counters
count at the parser, when it reaches the end of a frame. The TX counters
count at the TX MAC, which reports every frame whose preamble it has sent
once the last FCS byte has left. The report crosses from clk_125 to the core
clock, so a frame is counted a few core cycles after it ends on the wire.

.. list-table::
   :header-rows: 1

   * - k
     - Counter
     - Counts
   * - 0
     - RX frames
     - every frame that reached the parser, dropped ones included
   * - 1
     - RX bytes
     - the bytes after the SFD of each of those frames, FCS included, up to the end of RX_DV also after RX_ER or an RX FIFO overflow, saturating at 65,535 bytes a frame. A frame cut by a stop of its RX clock counts only the words that its RX MAC wrote to the RX FIFO before the stop, which leaves out the bytes still in the MAC
   * - 2, 3, 4
     - FCS errors, runts, too long
     - frames that end with that reason (drop reasons 1, 2 and 3), also after their descriptor went out
   * - 5
     - RX overflow
     - frames cut by a full RX FIFO, and frames lost whole because the FIFO was full before their first word, which count on no other counter
   * - 6
     - TX frames
     - every frame the TX MAC has started on the wire, sent or aborted
   * - 7
     - TX bytes
     - the bytes of each of those frames after the SFD, padding and FCS included, so at least 64
   * - 8
     - TX aborts
     - those of them that left with an inverted FCS
   * - 9
     - clock losses
     - every stop of the RX clock, inside a frame or between frames

The TX MAC aborts a frame when steering ends it with ``FW_ABORT``, because
its input ended bad after the output had started it, and when the TX FIFO runs
dry in the middle of it (an underrun, for example behind an input whose RX
clock stopped, or behind a frame with RX_ER, whose abort reaches the core only
at the end of RX_DV). An aborted frame counts the bytes that left, so a 1,518-byte
frame aborted after 500 bytes of data adds 504 to TX bytes.

Frames that never reach the TX FIFO are not TX frames. This takes in a frame
refused as queue full (link above OUT_THRESH or GLOBAL_THRESH), a frame to a
disabled output, and a forwarded frame whose input ended bad before its output
started it, for example while it waited behind a long frame. Each counts only
its drop reason.

A generated frame (acknowledgement, ARP reply or neighbour advertisement)
refused as queue full counts drop reason 11 once and no TX frame. Events 9 to
11 count it all the same, because they count a generated frame when the frame
generator hands it to steering.

A frame that a core or clk_125 reset reaches before its last FCS byte has left
is not counted on any counter. It leaves with an inverted FCS, or whole when
the reset meets its padding or FCS. Both RESET_CTRL bits and the other reset
sources reset the core and clk_125 together, so the counters are cleared by
the same reset. Without this rule a reset shorter than the closing of the
frame (at most 72 byte times) would count the frame after the clear.

A frame longer than 65,535 bytes adds 65,535 to RX bytes. Every frame over
1,518 bytes (1,522 with a tag) counts as too long, whatever its length.

Path check and records
~~~~~~~~~~~~~~~~~~~~~~

- A packet from the current path writes word 0 only when the epoch in word 0
  differs from the current epoch.
- A packet dropped for budget still sets the pending path and the epoch in
  word 5.
- Clearing a pending path (ACTIVE_PATH or timeout) clears word 3 bit 35 only,
  and the fingerprint bits stay.
- Report and scanner record updates are written at once. A frame update that
  has been overtaken by a later written update of the same record is not
  written when its FCS passes, because the later value already holds its
  effect.
- Freeing a record writes word 0 with the valid bit and the count cleared,
  other bits unchanged.
- A core reset frees every record and discards pending updates, and the SRAM
  keeps its contents. ISSUE_NEW rewrites words 0 to 5, so no stale value is
  ever read.

Reports
~~~~~~~

- The report unit checks version, type, port and tag, then the sequence
  number, when it takes the report. A report that fails the first checks is
  dropped without an acknowledgement.
- A refused report advances the expected sequence number like an applied one.
- ISSUE_NEW with no free record is still granted. Its pointer is ignored, the
  table is not written and the status is no record.
- The ISSUE_SIBLING find pass increments the sibling record's count, so two
  siblings in flight cannot pass 15. A refused add pass decrements it again and
  frees the record at zero.
- A RETIRE whose delete finds a changed entry is refused as unknown.
- A new record gets the scanner's current pass bit, no pending path, a pending
  start of 0 and the current epoch in words 0 and 5. ACTIVE_PATH changes
  neither the pass bit nor the epochs.

Aging scanner
~~~~~~~~~~~~~

- The scanner takes one grant per table location, in location order
  {bank, bucket, way} from 0 to 32,767, empty locations included. Its pass bit
  is 0 after a core reset and toggles when the location wraps to 0.
- With SCAN_INTERVAL N the scanner offers a location N + 1 core cycles after
  the previous one was taken. Its link to the lookup holds one location at a
  time, and the lookup keeps each location in one of its four follow-up places
  until the record manager has decided it. The scanner therefore needs at
  least 8.5 core cycles a location on average over empty locations, and more
  where locations hold entries, whatever N. Every N from 1 to 7 gives this
  floor.
- Ages are the current epoch minus a stored one, modulo 2,048. A timeout has
  passed when the age is strictly greater than it.
- An entry whose record is invalid or idle gets a SCAN_DEL follow-up and no
  other change on that visit. A deleted entry counts event 12, decrements the
  count and frees the record at zero.
- Otherwise a pending path past PATH_TIMEOUT is cleared (event 13). When the
  record's pass bit differs from the scanner's, the bit is set and tokens under
  REFILL_CAP grow by REFILL, up to REFILL_CAP.

Registers
~~~~~~~~~

- A core reset restores every register to its reset value and clears the
  server, bucket, MAC and neighbour tables, the codepoint keys with their
  ready bits and the report keys. RESET_CTRL, SCRATCH and the MDIO registers
  are in the management domain and keep their values.
- KEY_COMMIT with KEY_INDEX 7 is refused like a commit to an enabled
  codepoint.
- Fields read back masked to their width, and unused bits read as zero.
- The epoch counter starts at 0 on a core reset and advances every
  EPOCH_CYCLES core cycles. EPOCH_CYCLES 0 stops it.

Drop reasons
------------

.. list-table::
   :header-rows: 1

   * - r
     - Reason
   * - 1
     - FCS error, PHY error or truncated frame
   * - 2
     - runt
   * - 3
     - too long
   * - 4
     - RX FIFO or cell buffer overflow
   * - 5
     - disabled port
   * - 6
     - not forwarded (broadcast, multicast, Retry, version 0)
   * - 7
     - malformed header
   * - 8
     - unroutable CID
   * - 9
     - no server for an Initial
   * - 10
     - path budget exhausted
   * - 11
     - output queue full
   * - 12
     - no MAC table entry
   * - 13
     - report bad
   * - 14
     - report ahead of a gap
   * - 15
     - report unit busy
   * - 16
     - neighbour request not answered
   * - 17
     - clock loss during the frame
