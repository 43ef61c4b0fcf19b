I/O timing
==========

Every fast pin of the card is registered in its I/O cell, so each external
interface is a fixed path from a register to a pin or back, and its margin
follows from the device figures, the board and the part at the other end.
nextpnr does not time these paths, because it stops at the I/O cell, and the
Trellis database holds no figures for the global clock network. The budgets below are therefore worked by hand
for speed grades 8 and 7, on the same pins and clocks.

The device figures should come from the ECP5 and ECP5-5G Family Data Sheet
(the sysI/O section and the section on external switching characteristics).
The data sheet is not on this machine, so we take every device figure that
exists there from the Trellis timing database for the speed grade
(``cells.json``, the arcs of ``IOLOGIC`` and ``PIO`` cells), which gives three
values per arc. We use the smallest for hold and the largest for setup. The
figures that no database on this machine holds are marked as assumed, as are
all PHY, SRAM and board figures. They must be replaced by data sheet and part
figures before a board is built.

Device figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 8 (ns)
     - Grade 7 (ns)
     - Source
   * - LVCMOS25 input buffer, pad to fabric
     - 0.826 to 0.876
     - 0.857 to 0.940
     - Trellis, PIO LVCMOS25 PAD to PADDI
   * - LVCMOS25 output buffer
     - 1.736 to 1.766
     - 1.841 to 1.844
     - Trellis, PIO LVCMOS25 PADDO to PAD
   * - LVCMOS33 input buffer
     - 0.921 to 0.970
     - 0.956 to 1.055
     - Trellis, PIO LVCMOS33 PAD to PADDI
   * - LVCMOS33 output buffer
     - 1.819 to 2.193
     - 1.903 to 2.433
     - Trellis, PIO LVCMOS33 PADDO to PAD
   * - LVCMOS33 output enable to pad
     - 2.113 to 2.542
     - 2.158 to 2.783
     - Trellis, PIO LVCMOS33 PADDT to PAD
   * - IDDRX1F setup, hold
     - 0.305, 0.197
     - 0.353, 0.215
     - Trellis, IOLOGIC IDDRX1F
   * - ODDRX1F clock to output
     - 0.739 to 0.743
     - 0.861 to 0.865
     - Trellis, IOLOGIC ODDRX1F
   * - Input register setup, hold
     - 0.317, 0.258
     - 0.378, 0.285
     - Trellis, IOLOGIC IREG
   * - Output register clock to output
     - 1.018
     - 1.109
     - Trellis, IOLOGIC OREG
   * - Tristate register clock to output
     - 0.763
     - 0.898
     - Trellis, IOLOGIC TSREG
   * - Clock insertion, PCLKT pad buffer to an I/O register (assumed)
     - 0.8 to 1.8
     - 0.8 to 1.8
     - see below
   * - Skew between two I/O registers on one global clock (assumed)
     - 0.1
     - 0.1
     - not in the database
   * - PLL phase error CLKOS2 to CLKOP, jitter, duty cycle error (assumed)
     - 0.15, 0.1, 0.1
     - 0.15, 0.1, 0.1
     - not in the database
   * - DELAYG tap (assumed)
     - 0.025
     - 0.025
     - not in the database

The clock insertion figure matters only for RGMII receive, where the clock
comes from a pin and the data does not pass through the clock network. We
take its nominal value from nextpnr, which writes 59 taps for the DELAYG mode
SCLK_ZEROHOLD, the delay that the vendor sets to give zero hold for a PCLKT
clock. At 25 ps a tap that is 1.475 ns, and zero hold means the clock path
exceeds the data path by that delay less the IDDRX1F hold, about 1.3 ns. We
allow 0.5 ns either side. Everywhere else the launching and capturing
registers sit on one global clock and the insertion cancels.

RGMII receive
-------------

The PHYs run RGMII-ID on receive. The PHY delays RXC inside itself, so data
and clock reach the FPGA with the clock edge near the middle of each 4 ns
data eye. In the FPGA the data goes straight into the IDDRX1F while RXC
travels through the PCLKT buffer and the global network, so the capturing
edge arrives later than at the pin by the clock insertion. That eats the hold
time. A DELAYG on every RXD and RX_CTL input, between the pad and the
IDDRX1F, moves the data back into the window.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value (ns)
   * - PHY data setup to RXC at the FPGA pins (RGMII-ID)
     - 1.2
   * - PHY data hold after RXC at the FPGA pins
     - 1.2
   * - Trace skew between RXC and RXD
     - 0.1

Setup margin = 1.2 - 0.1 + (fastest input buffer + shortest insertion) -
(slowest input buffer + DELAYG) - IDDRX1F setup. Hold margin = 1.2 - 0.1 +
(fastest input buffer + DELAYG) - (slowest input buffer + longest insertion)
- IDDRX1F hold.

.. list-table::
   :header-rows: 1

   * - DELAYG
     - Grade 8 setup, hold (ns)
     - Grade 7 setup, hold (ns)
   * - none
     - 1.545, -0.947
     - 1.464, -0.998
   * - 39 taps (SCLK_CENTERED)
     - 0.570, 0.028
     - 0.489, -0.023
   * - 50 taps (USER_DEFINED 50)
     - 0.295, 0.303
     - 0.214, 0.252
   * - 59 taps (SCLK_ZEROHOLD)
     - 0.070, 0.528
     - -0.011, 0.477

Without a delay the receive path fails hold by about 1 ns. Every RXD and
RX_CTL pin therefore has a DELAYG with ``DEL_MODE = "USER_DEFINED"`` and
``DEL_VALUE = 50``, which balances the two margins on both grades. The margin
is about 0.2 ns at grade 7 and rests on the assumed clock insertion, so this
is the first figure to confirm from the data sheet's input timing for a
centred DDR input on a PCLK clock.

The RX port sets the delay through the ``DELAY_TAPS`` parameter of its DDR
input cells (``qlb_ddr_in``), which place the DELAYG directly on the pad.
nextpnr packs it into the pad's I/O logic together with the IDDRX1F and
writes the taps as that I/O logic's ``DELAY.DEL_VALUE`` word (``0110010``) in
the tile configuration. No other input of the card has a delay. The release
report reads that word for each of the 30 receive inputs of the LPF, and the
I/O-logic check requires 50 taps on them and none on any other input of the
routed netlist. The testbenches have no pin delays, so simulation cannot show
the delay. The simulation model of ``qlb_ddr_in`` and the netlist model of
DELAYG pass the pin through unchanged.

RGMII transmit
--------------

TXD and TX_CTL leave through ODDRX1F cells on ``clk_125`` and TXC through an
ODDRX1F on ``clk_125_90`` (D0 high, D1 low). Both take the same cell and
buffer path, so TXC reaches the PHY 2.0 ns after each data change. The PHY's
own TX clock delay must be off (RGMII-RXID strapping or the MDIO setting),
or the clock would move by another 2 ns onto the next data change.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value (ns)
   * - PHY TXD setup to TXC, clock delay off
     - 1.0
   * - PHY TXD hold after TXC
     - 0.8
   * - Trace skew between TXC and TXD
     - 0.1

The error on the 2.0 ns offset is the spread of the ODDRX1F and buffer delays
plus the skew between I/O registers, the PLL phase error, jitter, duty cycle
error and trace skew, 0.584 ns at grade 8 and 0.557 ns at grade 7. The setup
margin is 2.0 - error - 1.0 and the hold margin is 4.0 - 2.0 - error - 0.8.

.. list-table::
   :header-rows: 1

   * - Margin
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - Setup at the PHY
     - 0.416
     - 0.443
   * - Hold at the PHY
     - 0.616
     - 0.643

SRAM
----

The SRAM is a 256K x 36 pipelined ZBT part at 125 MHz. Address, control and
write data leave from output registers, the data output enable from the
tristate register and read data enters an input register, all in the I/O
cells on ``clk_125``. ``sram_clk`` leaves through an ODDRX1F with D0 low and
D1 high, so it is ``clk_125`` inverted and rises at the falling edge of
``clk_125``. Times below are measured from the rising edge of ``clk_125`` at
the I/O registers that launches a command.

.. list-table::
   :header-rows: 1

   * - Assumed figure (typical 133 MHz pipelined ZBT part run at 125 MHz)
     - Value (ns)
   * - Clock to output, tCO (maximum)
     - 4.2
   * - Output hold after clock, tDOH (minimum)
     - 1.5
   * - Address, control and data setup, tS
     - 1.5
   * - Address, control and data hold, tH
     - 0.5
   * - Clock to output low-Z, tCLZ (minimum)
     - 1.0
   * - Clock to output high-Z, tCHZ (maximum)
     - 3.0
   * - Board trace, each direction
     - 0.9 to 1.1

**Write.** A command reaches the SRAM pins 3.737 to 4.311 ns after its launch
(output register, 3.3 V buffer, trace) at grade 8. The SRAM clock edge that
takes it arrives 7.258 to 8.236 ns after the launch (half a period, ODDRX1F,
buffer, trace, and 0.2 ns of register skew and duty cycle error). Write data
follows the same path two cycles later, as the ZBT part takes it.

.. list-table::
   :header-rows: 1

   * - Margin
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - Address, control and data setup at the SRAM
     - 1.447
     - 1.322
   * - Address, control and data hold at the SRAM
     - 3.001
     - 2.814

With a non-inverted clock the hold margin would be close to zero, which is
why the clock is forwarded inverted.

**Read.** The SRAM registers a read at its clock edge n (7.258 to 8.236 ns
after the launch), drives the data tCO after edge n + 1, and holds it until
tDOH after edge n + 2. At the FPGA input registers, after the trace and the
3.3 V input buffer, the data is valid from 22.506 ns to 26.579 ns at grade 8
(22.953 ns to 26.820 ns at grade 7). The rising edge of ``clk_125`` three
cycles after the launch, at 24 ns, captures it, which the SRAM controller
holds as ``CAPTURE_DELAY = 3``.

.. list-table::
   :header-rows: 1

   * - Capture at the third edge
     - Grade 8 (ns)
     - Grade 7 (ns)
   * - Setup at the input register
     - 1.077
     - 0.569
   * - Hold at the input register
     - 2.221
     - 2.435

The read capture needs no DELAYG trim. The smaller margin is setup, and a
DELAYG only delays the data, which would move margin from setup to hold, the
side that already has more. So the trim value is 0 (no DELAYG) on both
grades. A slower part or longer traces shrink setup, and then the next
capture edge is not usable either (hold fails by more than 5 ns), so the
budget must be kept with the part and board.

Note that a zero-delay simulation puts the same data in front of the second
edge instead of the third, because it leaves out the 3.7 ns between a launch
and the SRAM's clock edge. The SRAM model of the top-level testbench must
therefore delay ``sram_clk`` and the command pins by the nominal path (about
3.7 ns and 4.0 ns) and its read data by tCO, so that RTL with
``CAPTURE_DELAY = 3`` sees the data at the edge the hardware uses.

**Bus turnaround.** The FPGA releases the data bus at the SRAM pins 3.776 to
4.405 ns after the edge that turns the tristate register off (4.781 ns at
grade 7). A write whose data is driven from the edge at 16 ns and released at
the edge at 24 ns leaves the bus free by 28.405 ns. A read issued one cycle
after that write would have the SRAM driving from 24.258 ns, so the controller
inserts one deselected cycle between a write and a following read, after which
the SRAM drives from 32.258 ns, 3.853 ns after the release (3.683 ns at grade
7). In the other direction the SRAM stops driving read data by 27.236 ns, and
the FPGA starts driving the data of a write issued in the next cycle at 27.776
ns at the earliest, 0.540 ns later (0.358 ns at grade 7), so a read can be
followed directly by a write. This assumes ``sram_oe_n`` stays low while read
data is on the bus, so that the clocked tCLZ and tCHZ of the part govern the
bus.

QSPI
----

The register port is sampled, not clocked. ``qspi_sck``, ``qspi_cs_n`` and the
four data lines pass through one two-flop synchronizer on ``clk_mgmt``
(40 ns), and the slave acts on what that synchronizer shows. SCK is at most
6.25 MHz, so each SCK level lasts at least 80 ns and is seen in at least two
samples.

.. list-table::
   :header-rows: 1

   * - Assumed figure
     - Value (ns)
   * - SCK period (minimum), high and low time (minimum)
     - 160, 76
   * - Master data out after SCK falls
     - 0 to 10
   * - Master setup and hold before and after SCK rises
     - 10, 5
   * - Skew from the SCK pin to the first flop against any data pin, board included
     - 5

**Master to card.** In mode 0 the master changes its data on the falling
edge, so data is stable from 66 ns before a rising edge (76 - 10) until
76 ns after it. The slave takes the data from the same sample in which it
first sees SCK high, which lies 0 to 40 ns after the rising edge. The setup
margin is 66 - 5 = 61 ns and the hold margin is 76 - 40 - 5 = 31 ns.

**Card to master.** The slave changes its output nibble on the second
``clk_mgmt`` edge after the sample that first sees SCK high (the second
synchronizer stage, then the output register), 80 to 120 ns after the rising
edge, plus about 5 ns of output path. The master samples the new nibble on the next
rising edge, 160 ns after the last one, for a setup margin of
160 - 125 - 10 = 25 ns. The old nibble holds for at least 80 ns after the
rising edge on which the master takes it, a hold margin of 75 ns. One more
register stage in the slave would use up the setup margin at 6.25 MHz, so
two ``clk_mgmt`` edges from the first sample to the output register is a
limit of the slave.

MDIO
----

Each master runs on ``clk_mgmt`` (40 ns) and makes MDC itself as
``clk_mgmt`` / 10, a 400 ns period with 200 ns high and 200 ns low, against
the clause 22 minimums of 400 ns and 160 ns (IEEE 802.3, Clause 22.2.2.11).
MDC, the MDIO output and its enable come straight from flip-flops, and the
input passes one flip-flop before the master uses it. These flops sit in the
fabric and not in the I/O cells, because the budget below has room for a
fabric route, so the route is an assumed figure here. The PHY figures are the
limits of IEEE 802.3, Clause 22.3.4, which every compliant PHY meets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (ns)
   * - Flip-flop to pad or pad to flip-flop, fabric route and clock-to-output included (assumed)
     - 0.5 to 5.0
   * - Fabric flip-flop setup, hold (assumed)
     - 0.5, 0.5
   * - Board trace, each way (assumed)
     - 0.2 to 1.0
   * - PHY setup and hold of MDIO at the rising MDC edge (clause 22)
     - 10, 10
   * - PHY read data after the rising MDC edge (clause 22)
     - 0 to 300
   * - Board pull-up and bus load (assumed)
     - 1.5 kOhm, 50 pF

With the LVCMOS25 buffers of the device table, the path from a master's flop
to the PHY pin takes 2.436 to 7.766 ns at grade 8 (2.541 to 7.844 at grade 7),
and the path from the PHY pin to the input flop 1.526 to 6.876 ns (1.557 to
6.940).

**Card to PHY.** MDIO changes on the ``clk_mgmt`` edge that lowers MDC, so
both pins leave on one edge and the next rising MDC edge follows 200 ns later.
The worst case pairs a slow MDIO path with a fast MDC path, which gives a
setup margin of 200 + 2.436 - 7.766 - 10 = 184.7 ns, and the hold margin is
the same because the next change again comes 200 ns after the rising edge.

**PHY to card.** The master samples each read bit on the ``clk_mgmt`` edge
that raises MDC for the next bit, 400 ns after the edge that raised it for
this one. At grade 8 the bit reaches the input flop at most
7.766 + 300 + 6.876 = 314.6 ns after the earlier edge, for a setup margin of
400 - 314.6 - 0.5 = 84.9 ns. The PHY may change the bit as soon as it sees the
sampling edge's own MDC rise, which reaches the input flop again after at
least 2.436 + 0 + 1.526 = 3.96 ns, for a hold margin of 3.5 ns. Sampling one
``clk_mgmt`` cycle later would turn that hold margin negative, and sampling a
cycle earlier would leave the 300 ns PHY delay 44.9 ns of margin instead of
84.9 ns.

**Turnaround.** On a read the master releases MDIO on the edge that lowers MDC
in the first TA bit, 200 ns before the PHY may start to drive, and it drives
again no earlier than 640 ns after the last rising edge, when the PHY has
released the line by 307.8 ns at the latest. A released line has to rise
through the pull-up before the master samples the second TA bit 600 ns later,
and with the assumed 75 ns time constant it reaches 90% in 173 ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Grade 8 margin (ns)
     - Grade 7 margin (ns)
   * - MDIO setup at the PHY
     - 184.7
     - 184.7
   * - MDIO hold at the PHY
     - 184.7
     - 184.7
   * - Read data setup at the input flop
     - 84.9
     - 84.7
   * - Read data hold at the input flop
     - 3.5
     - 3.6
   * - Line free before the PHY drives TA
     - 194.7
     - 194.7
   * - Line free before the next frame
     - 334.7
     - 334.7

The read hold margin is the smallest. It stays positive with no fabric route
at all, because the buffers and the board alone delay the round trip by
1.736 + 0.2 + 0.826 + 0.2 = 2.96 ns against the assumed 0.5 ns hold.
